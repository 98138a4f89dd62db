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

# effort, settable from make
proc effort {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set antenna_iterations [effort SDT_ANTENNA_ITERATIONS 5]
set repair_iterations [effort SDT_SETUP_MOVES 3000]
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
pad_cells
# Fifteen rounds against overflow: on place-6 five left 3,251 (the place
# stage's thirty had left 90 before the tree).
# The global router can stop in a round against overflow with an edge usage
# of 65,535 (GRT-0229, a count below zero; seen in the place stage). The
# route is then made again with the rounds that came before the failing one,
# and the report says so.
set grt_rounds 15
while {[catch {tee -file $reports/route_global.txt -quiet \
    [list global_route -congestion_iterations $grt_rounds -congestion_report_file $reports/route_congestion.rpt \
      -allow_congestion -verbose]} message]} {
  set failed {}
  regexp {Start extra iteration (\d+)/\d+[^\[]*\[ERROR GRT-0229\]} [read [open $reports/route_global.txt]] match failed
  if {![string match *GRT-0229* $message] || $failed eq "" || $failed > $grt_rounds} {
    error $message
  }
  set grt_rounds [expr {$failed - 1}]
  puts "groute: global route stopped on GRT-0229 in round $failed; routed again with $grt_rounds rounds"
  file copy -force $reports/route_global.txt $reports/route_global_failed.txt
}
set report [open $reports/route_global.txt a]
puts $report "rounds against overflow: $grt_rounds of 15"
close $report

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

