source flow/kit.tcl

read_db $out/grouted.odb
load_layers
load_dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDT_SDC)
set_propagated_clock [all_clocks]

set hold_margin $::env(SDT_HOLD_MARGIN)
set slew_margin $::env(SDT_SLEW_MARGIN)
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_rounds 2

# effort, settable from make
proc effort {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set antenna_iterations [effort SDT_ANTENNA_ITERATIONS 5]
set route_iterations [effort SDT_ROUTE_PASSES 12]
set antenna_route_iterations [effort SDT_ANTENNA_ROUTE_PASSES 12]

proc timing_summary {label} {
  global slow_corner fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    set scene [sta::find_scene $corner]
    puts "== $corner, $label"
    puts "setup wns [sta::format_time [sta::worst_slack_scene $scene max] 3] ns"
    puts "setup tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] ns"
    puts "hold wns [sta::format_time [sta::worst_slack_scene $scene min] 3] ns"
    puts "hold tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3] ns"
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# detailed route
# The router stops after SDT_ROUTE_PASSES passes (twelve from make), so that a
# layout whose global route still overflows reaches the GDS and sign-off with
# its violations counted.
# The router's own log is kept, since its marker report holds at most 10,000
# markers of each kind and the summary counts from the log's last total.
set route_args [list -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
set route_log $reports/route_detailed.txt
file delete $route_log
tee -file $route_log -append [list detailed_route {*}$route_args]

# A diode added after detailed routing needs another routing pass. While the
# router's passes are bounded, one round of repair follows it, and the repair
# itself runs once, as the tool asks of a repair on detailed routes
# (GRT-0121). On route-5 five repair rounds put in 1,567 diodes and the three
# router passes after them left 197 violations of a clean route; one round
# (933 diodes) and up to twelve passes routed it clean again in eight.
# A second round follows while any net still breaks the rule: after the one
# round, check_antennas and sign-off both found 40 nets on route-5b and 38 on
# route-6.
set antenna_route_args [lreplace $route_args 3 3 $antenna_route_iterations]
for {set round 1} {$antenna_iterations > 0 && $round <= $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $diode_cell -iterations 1
  global_connect
  tee -file $route_log -append [list detailed_route {*}$antenna_route_args]
}
check_antennas -report_file $reports/route_antennas.txt

report_design_area
write_db $out/routed.odb

# timing on the routed wires
# The extraction rules hold no via resistance, so the cut layers get the kit's
# figures first, as sign-off does.
dict for {via resistance} $via_resistance {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
set rcx_rules [dict create \
  $slow_corner $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  $fast_corner $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
dict for {corner rules} $rcx_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/routed_$corner.spef
}
dict for {corner rules} $rcx_rules {
  read_spef -corner $corner $out/routed_$corner.spef
}
tee -file $reports/routed_timing.txt -quiet [list timing_summary "routed"]

# router figures
set overflow ?
regexp -line {^Total\s.*\s(\d+)\s*$} [read [open $reports/route_global.txt]] match overflow
set totals [regexp -all -inline -line {Number of violations = (\d+)} [read [open $route_log]]]
if {[llength $totals] == 0} {
  error "no violation total in the router's log $route_log"
}
set violations [lindex $totals end]
set report [open $reports/route_summary.txt w]
puts $report "global route overflow $overflow"
puts $report "router violations $violations"
puts $report "antenna violations [check_antennas]"
foreach corner [list $slow_corner $fast_corner] {
  set scene [sta::find_scene $corner]
  puts $report [format "%s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# B-stepping misses
# The B stepping checks hold with 60 ps of uncertainty against the 40 ps here,
# and transitions against 0.8 ns. The counts on the first routed database set
# the repair margins. The tighter transition limit is set last, since it stays.
set hold_ends {}
foreach corner [list $slow_corner $fast_corner] {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 0.020 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set hold_ends [get_full_name [$path_end pin]] 1
  }
}
set_max_transition 0.8 [current_design]
report_check_types -max_slew -violators -max_count 1000000 > $reports/route_slew_0v8.txt
set slow_nets {}
foreach line [split [read [open $reports/route_slew_0v8.txt]] \n] {
  if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line match pin]} {
    set net {}
    catch {set net [get_nets -quiet -of_objects [sta::find_pin $pin]]}
    dict set slow_nets [expr {[llength $net] == 1 && $net ne "NULL" ? [get_full_name $net] : $pin}] 1
  }
}
puts $report "B-stepping misses: [dict size $hold_ends] endpoints under 20 ps of hold slack\
  (under 60 ps without the 40 ps uncertainty), [dict size $slow_nets] nets over 0.8 ns of transition"
puts $report "repair margins: hold $hold_margin ns, slew $slew_margin%"
close $report
