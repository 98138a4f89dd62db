source flow/kit.tcl

# ECO on the routed database
# The route stage leaves a few slew, capacitance and hold misses that only the
# extracted wires show, and nets that still break an antenna rule. This stage
# repairs them on the routed database against the route stage's extraction:
# new cells are placed beside the old ones, which stay where they are, the
# wires of every net whose pins changed are taken off and routed again, and
# the rest of the routing stays.

read_db $out/routed.odb
load_layers
load_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDT_SDC)
set_propagated_clock [all_clocks]

set hold_margin $::env(SDT_HOLD_MARGIN)
set slew_margin $::env(SDT_SLEW_MARGIN)
set diode_cell sky130_fd_sc_hd__diode_2

proc effort {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set route_iterations [effort SDT_ROUTE_PASSES 12]
set setup_moves [effort SDT_ECO_SETUP_MOVES 0]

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

# extraction as the route stage does it, the cut layers' resistance first
set rcx_rules [dict create \
  $slow_corner $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  $fast_corner $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
dict for {via resistance} $via_resistance {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
dict for {corner rules} $rcx_rules {
  read_spef -corner $corner $out/routed_$corner.spef
}
set timing $reports/route_eco_timing.txt
file delete $timing
tee -file $timing -append -quiet [list timing_summary "routed, before the ECO"]

# every instance as it stands, to find what the repair changes
proc inst_moved {inst record} {
  lassign $record master location orient
  expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
global_route -start_incremental
repair_design -slew_margin $slew_margin
if {$setup_moves > 0} {
  repair_timing -setup -max_iterations $setup_moves -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Unchanged cells are locked while the new and resized ones are legalised, so
# that only those move. Tie cells stay free: the legaliser keeps their padding
# only on cells it may move, and a new cell beside a locked one broke it.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne $tie_cell} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement -max_displacement {200 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [inst_moved $inst [dict get $before $name]] && $inst ni $changed} {
    lappend changed $inst
  }
}

# Every wire goes and the router lays all nets again along their guides,
# which the incremental global route has brought up to date for the changed
# nets. Taking off only the wires of changed nets left the router without an
# access point on pins of unchanged nets (DRT-1231, reset pins of flops, in
# three attempts on route-6, with other pins at each attempt).
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "route_eco: [llength $changed] new, resized or moved cells on [dict size $nets] nets; wires of $rerouted nets taken off"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_eco_congestion.rpt
global_connect
check_placement -verbose

set route_args [list -output_drc $reports/route_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
set route_log $reports/route_eco_detailed.txt
file delete $route_log

tee -file $route_log -append [list detailed_route {*}$route_args]

# antennas: the nets routed again break the rule again (182 nets after the
# ECO's route of route-6, against 38 before it). Two rounds, as the route
# stage runs them. The repair's own global route must allow the overflow that
# the incremental route left, or the router refuses its guides (DRT-0352).
for {set round 1} {$round <= 2} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $diode_cell -iterations 1 -allow_congestion
  global_connect
  tee -file $route_log -append [list detailed_route {*}$route_args]
}
check_antennas -report_file $reports/route_eco_antennas.txt

report_design_area
write_db $out/route_eco.odb

dict for {corner rules} $rcx_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/route_eco_$corner.spef
}
dict for {corner rules} $rcx_rules {
  read_spef -corner $corner $out/route_eco_$corner.spef
}
tee -file $timing -append -quiet [list timing_summary "after the ECO"]

set totals [regexp -all -inline -line {Number of violations = (\d+)} [read [open $route_log]]]
if {[llength $totals] == 0} {
  error "no violation total in the router's log $route_log"
}
set report [open $reports/route_eco_summary.txt w]
puts $report "cells changed [llength $changed] on [dict size $nets] nets, all $rerouted routed nets routed again"
puts $report "router violations [lindex $totals end]"
puts $report "antenna violations [check_antennas]"
foreach corner [list $slow_corner $fast_corner] {
  set scene [sta::find_scene $corner]
  puts $report [format "%s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $report
