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

# macro pin buffers
# An SRAM input carries only 0.06 um2 of gate, so a net that reaches it from
# afar can break the side-area rule on met4 beyond what diodes repair (route-10:
# 560 um of met4 around the configuration macro, 16,376 against 11,676 with 44
# diodes). Such a pin gets a buffer of its own in front of it, whose input gate
# carries the long wire. An SRAM output may drive 27.6 fF, which a routed wire
# of about 150 um reaches (route-11: u_context0 dout1[13], 132 um to its load
# at the tree stage, 29.8 fF), so an output whose loads lie that far gets a
# buffer beside it that drives them.
set macro_buffer_cell sky130_fd_sc_hd__buf_6
set macro_buffer_reach 100.0
set macro_output_reach 100.0
set macro_buffer_gap 4.0
set dbu [$block getDefUnits]
set macro_buffers 0
set macro_output_buffers 0
set macro_inputs_blocked 0
# pins that face a routing corridor keep their net, since the nearest free
# site lies beyond the macro
set free_areas {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend free_areas [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard_blockages [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# nearest point of a row, as {distance x y}
proc nearest_row_point {x y} {
  global free_areas
  set best {1e9 0 0}
  foreach box $free_areas {
    lassign $box x0 y0 x1 y1
    set near_x [expr {min(max($x, $x0), $x1)}]
    set near_y [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set direction [$iterm getIoType]
    if {$direction ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set far [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
    set reach 0.0
    set loads {}
    foreach other [$net getITerms] {
      if {[$other getIoType] ne $far} continue
      set box [[$other getInst] getBBox]
      set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y))}]
      lappend loads [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
    }
    set limit [expr {$direction eq "INPUT" ? $macro_buffer_reach : $macro_output_reach}]
    if {$reach <= $limit || [llength $loads] == 0} continue

    # just outside the macro edge that holds the pin
    set x $pin_x
    set y $pin_y
    if {[$pin_box yMin] <= [$macro_box yMin]} {
      set y [expr {[$macro_box yMin] / double($dbu) - $macro_buffer_gap}]
    } elseif {[$pin_box yMax] >= [$macro_box yMax]} {
      set y [expr {[$macro_box yMax] / double($dbu) + $macro_buffer_gap}]
    } elseif {[$pin_box xMin] <= [$macro_box xMin]} {
      set x [expr {[$macro_box xMin] / double($dbu) - $macro_buffer_gap}]
    } else {
      set x [expr {[$macro_box xMax] / double($dbu) + $macro_buffer_gap}]
    }
    lassign [nearest_row_point $x $y] distance x y
    set blocked [expr {$distance > $macro_buffer_gap + 10.0 || [inside $x $y $hard_blockages]}]
    if {$blocked} {
      incr macro_inputs_blocked
      continue
    }
    if {$direction eq "INPUT"} {
      set name macro_input_buffer_$macro_buffers
      insert_buffer -buffer_cell $macro_buffer_cell -load_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr macro_buffers
    } else {
      set name macro_output_buffer_$macro_output_buffers
      insert_buffer -buffer_cell $macro_buffer_cell -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr macro_output_buffers
    }
  }
}
puts "groute: $macro_buffers macro inputs and $macro_output_buffers outputs buffered, $macro_inputs_blocked pins left as they are in front of a blockage"
detailed_placement -max_displacement {200 100}
check_placement -verbose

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

  # The setup and hold repair sizes sinks up, which can overload their
  # drivers on the rerouted wires (route-16: a buf_2 driving 268.7 fF, 2.05 ns
  # at its sinks), so slew and capacitance are repaired once more.
  repair_design -slew_margin $slew_margin
  global_route -start_incremental
  detailed_placement -max_displacement {1000 300}
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair2.rpt
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  tee -file $timing -append -quiet [list timing_summary "global route, after repair"]
}
check_antennas -report_file $reports/route_antennas_global.txt
write_db $out/grouted.odb

