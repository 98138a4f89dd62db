source flow/kit.tcl

read_db $out/cts.odb
load_layers
load_dont_use
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDT_SDC)
set_propagated_clock [all_clocks]

set hold_margin $::env(SDT_HOLD_MARGIN)
set slew_margin $::env(SDT_SLEW_MARGIN)
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_rounds 1

# effort, settable from make
proc effort {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set antenna_iterations [effort SDT_ANTENNA_ITERATIONS 5]
set repair_iterations [effort SDT_SETUP_MOVES 3000]
set route_iterations [effort SDT_ROUTE_PASSES 12]
set global_repair [effort SDT_GLOBAL_REPAIR 1]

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

# global route
# Signals stay on met1 to met4, and met5 carries the grid only.
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1
# Fifteen rounds against overflow: on place-6 five left 3,251 (the place
# stage's thirty had left 90 before the tree).
tee -file $reports/route_global.txt -quiet \
  [list global_route -congestion_iterations 15 -congestion_report_file $reports/route_congestion.rpt \
    -allow_congestion -verbose]

# antennas at global route
# The SRAM pins carry a gate area in the run-time LEF, so nets into the macros
# are repaired like any other. Diodes go in ahead of the timing repair, which
# then sees their load. No ratio margin is asked for, since one of 30% put up
# to 90 diodes on a single net and slowed its edges past 1.2 ns.
# The repair's own reroute must allow the overflow that the global route
# left: without -allow_congestion it fought that overflow single-threaded
# and had not finished after 20 minutes on place-6 (and on place-5).
if {$antenna_iterations > 0} {
  repair_antennas $diode_cell -iterations $antenna_iterations -allow_congestion
}
check_placement -verbose

# repair at global route
estimate_parasitics -global_routing
set timing $reports/route_timing.txt
file delete $timing
tee -file $timing -append -quiet [list timing_summary "global route, before repair"]
if {$global_repair} {
  repair_design -slew_margin $slew_margin
  if {$repair_iterations > 0} {
    repair_timing -setup -max_iterations $repair_iterations -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_route -start_incremental
  detailed_placement -max_displacement {1000 300}
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  tee -file $timing -append -quiet [list timing_summary "global route, after repair"]
}
check_antennas -report_file $reports/route_antennas_global.txt
write_db $out/grouted.odb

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
# router's passes are bounded, one round of repair follows it.
for {set round 1} {$antenna_iterations > 0 && $round <= $antenna_rounds} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $diode_cell -iterations $antenna_iterations
  global_connect
  tee -file $route_log -append [list detailed_route {*}$route_args]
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
tee -file $timing -append -quiet [list timing_summary "routed"]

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
