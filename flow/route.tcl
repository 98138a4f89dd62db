source flow/kit.tcl
source flow/npc_padding.tcl
source flow/port_skew.tcl

# The typical corner joins the flow's two for the repair on the routed wires:
# sign-off checks hold there too, and on route-7 it gave the worst hold
# (-97 ps against -88 ps at ff). Its scene comes before the layers'
# resistance and capacitance, which go only to the scenes that exist when
# they are set.
set typical_corner tt_025C_1v80
define_scene $typical_corner -mode [sta::cmd_mode_name] \
  -liberty [list $cell_lib_dir/sky130_fd_sc_hd__$typical_corner.lib]
read_liberty -corner $typical_corner $cell_lib_dir/sky130_fd_sc_hd__$typical_corner.lib
foreach lib $sram_libs {
  read_liberty -corner $typical_corner $lib
}
set corners [list $slow_corner $typical_corner $fast_corner]

read_db $out/grouted.odb
load_layers
load_dont_use
set block [ord::get_db_block]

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
set antenna_closing_rounds [effort SDT_ANTENNA_CLOSING_ROUNDS 4]
set post_setup_moves [effort SDT_POST_SETUP_MOVES 300]

proc timing_summary {label} {
  global corners
  foreach corner $corners {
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
# extraction
# Each extraction runs in a session of its own on a written database, since
# extract_parasitics drops the router's min-area patches from the database
# that it reads: route-9, extracted in this session before its repair round,
# came out with 3,637 met3 minimum-area violations at sign-off.
set rcx_corners [list $slow_corner $typical_corner $fast_corner]
proc extract_corners {name} {
  global rcx_corners out threads
  write_db $out/$name.odb
  exec env SDT_EXTRACT_DB=$out/$name.odb SDT_EXTRACT_SPEF=$out/$name THREADS=$threads \
    openroad -no_init -no_splash -threads $threads -exit flow/extract.tcl >& $out/logs/extract_$name.log
  foreach corner $rcx_corners {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
  # The constraints are read once, on the first extraction: the port budgets
  # count from the register nearest the mean clock arrival, which the SDC
  # picks when it is read, and without parasitics it picks on cell delays
  # alone (eco-b-4, read that way, held a scan input path at +22 ps at ff
  # that sign-off found at -9 ps). The parasitics are read once more after
  # it, since a load that the SDC sets after them is not timed until they
  # are read again.
  global constraints_read
  if {!$constraints_read} {
    set ::clock_tree_built 1
    read_sdc $::env(SDT_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $rcx_corners {
      read_spef -corner $corner $out/${name}_$corner.spef
    }
    set constraints_read 1
  }
}
set constraints_read 0
extract_corners routed_first
set timing $reports/routed_timing.txt
file delete $timing
tee -file $timing -append -quiet [list timing_summary "routed, before repair"]

# repair on the routed wires
# Setup and the hold of scan inputs were judged on estimates until here. The
# repair runs in the router's own session, which keeps its pin access and
# routes again only where the repair changed cells. A new session that
# reads the routed database back finds pins without access beside kept
# wires (DRT-1231), even with no cell changed. Setup moves only resize and
# swap pins, so that no net is split and every net keeps its extracted
# parasitics; the hold buffers' short nets are estimated on wire-load models
# until the next extraction. Slew is not repaired here: on route-7 the
# buffers that repair_design put on long nets, judged on wire-load models
# (EST-0027), were buf_1 cells on 600 um routes, and 13 nets came out over
# 1.2 ns where the route stage had left 2 pins.
#
# Setup is repaired in functional mode, as sign-off times it. With scan_en
# free, route-7 had 2,866 failing endpoints in the flow's constraints (TNS
# -584 ns) against sign-off's 157, and the repair spent its moves on scan
# paths that shift mode times at 40 ns.
#
# Only new and resized cells are legalised: the others are locked meanwhile,
# so that their wires stay good. The legaliser keeps padding only on cells
# that it may move, so each movable cell of an npc.2 pair is padded on the
# side where it meets its partner, which also parts it from a locked one.
set pad_left {}
set pad_right {}
foreach pair $npc_pairs {
  lassign $pair left right
  dict set pad_right $left 1
  dict set pad_left $right 1
}
# port registers against the mean clock arrival
# The tree stage brings the port registers on leaf buffers of their own to
# the mean on placement estimates, and leaves those below clock gates where
# the tree put them. On the routed wires a gated branch can lie 0.3 ns
# further from the mean than on its estimate. So each repair round measures
# the port registers on the last extraction at ss, as sign-off does, and the
# registers of a clock net that lie more than the limit less port_guard
# ahead of the mean get one clock buffer in front of them, beside them
# (clkbuf_2 for up to four registers, clkbuf_4 for up to sixteen, clkbuf_8
# beyond), which delays them by about its own delay. The round's hold and
# setup repair then sees the later clock, and a round follows while a port
# register is still that early. Late registers would need a shorter tree,
# and are reported only. The scan ports count too: sign-off takes every
# register at the end of a timed path from an input or to an output in
# functional mode, and the scan inputs reach the chains' first registers'
# scan data pins, whose checks stay with the scan enable held low, as the
# chains' last registers reach the scan outputs. The tree stage leaves
# those registers out of its own port set.
set port_guard 0.15
set port_registers [port_register_set {smp_* reg_req reg_write reg_addr* reg_wdata* scan_in*} \
  {trg_* fld_* reg_ack reg_rdata* reg_error scan_out*}]
set port_delays 0
proc port_cell {count} {
  if {$count <= 4} {
    return sky130_fd_sc_hd__clkbuf_2
  } elseif {$count <= 16} {
    return sky130_fd_sc_hd__clkbuf_4
  }
  return sky130_fd_sc_hd__clkbuf_8
}
proc delay_early_ports {round} {
  global port_registers port_guard port_delays slow_corner
  set offsets [port_offsets $port_registers $slow_corner]
  set early [early_ports $offsets $port_guard]
  set count 0
  dict for {net pins} $early {
    incr port_delays
    set buffer [delay_clock $pins port_clock_delay_$port_delays [port_cell [llength $pins]]]
    incr count [llength $pins]
    puts "route: round $round, [$buffer getName] ([[$buffer getMaster] getName]) delays [llength $pins] port registers on $net"
  }
  puts "route: round $round, [port_summary $offsets $slow_corner]; [dict size $early] clock buffers in front of $count early port registers"
}
proc ports_early {} {
  global port_registers port_guard slow_corner
  expr {[dict size [early_ports [port_offsets $port_registers $slow_corner] $port_guard]] > 0}
}

# Setup is sized to a margin, since each reroute after a round lost 0.04 to
# 0.09 ns on route-16 and the sizing stops once the estimate reaches it.
set setup_margin [effort SDT_SETUP_MARGIN 0.0]
proc repair_routed {round setup_moves} {
  global block hold_margin setup_margin pad_left pad_right route_log route_args antenna_route_args diode_cell timing
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  delay_early_ports $round
  if {$setup_moves > 0} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -sequence "sizeup,swap" -setup_margin $setup_margin -max_iterations $setup_moves -verbose
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  tee -file $timing -append -quiet [list timing_summary "round $round repaired, not yet routed"]

  set locked {}
  set padded {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    incr changed
    set left [dict exists $pad_left $master]
    set right [dict exists $pad_right $master]
    if {$left || $right} {
      dpl::set_padding_inst $inst $left $right
      lappend padded $inst
    }
  }
  detailed_placement -max_displacement {200 50}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "route: repair round $round changed $changed cells, [llength $padded] of them padded, and the legaliser moved $moved"
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  global_connect
  tee -file $route_log -append [list detailed_route {*}$route_args]
  if {[check_antennas] > 0} {
    repair_antennas $diode_cell -iterations 1 -allow_congestion
    global_connect
    tee -file $route_log -append [list detailed_route {*}$antenna_route_args]
  }
  return $changed
}

# Further rounds run while setup at the slow corner in functional mode or
# hold at any corner is missed on the last extraction, at most three rounds
# in all. A round repairs setup only where setup is missed; one that repairs
# hold alone follows a hold miss left by the last route (route-7: one
# endpoint at -17 ps at ff after the first round). Setup rounds were added
# after route-15: its first round reached -0.182 ns before the round's
# reroute and -0.305 ns after it, and the B-stepping ECO's sizing on that
# database's own extraction took the same paths from -0.177 ns to +0.005 ns
# with ten cell changes. A round that leaves setup no better than the round
# before it ends the rounds, unless hold is missed.
proc hold_missed {} {
  global corners
  foreach corner $corners {
    if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0.0} {
      return 1
    }
  }
  return 0
}
proc functional_setup {} {
  global slow_corner
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set slack [sta::worst_slack_scene [sta::find_scene $slow_corner] max]
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $slack
}
set max_repair_rounds 3
set repair_rounds 1
repair_routed 1 $post_setup_moves
extract_corners routed
set setup_slack [functional_setup]
puts "route: after round 1, functional setup at $slow_corner [sta::format_time $setup_slack 3] ns"
while {$repair_rounds < $max_repair_rounds && ($setup_slack < 0.0 || [hold_missed] || [ports_early])} {
  tee -file $timing -append -quiet [list timing_summary "round $repair_rounds routed"]
  incr repair_rounds
  repair_routed $repair_rounds [expr {$setup_slack < 0.0 ? $post_setup_moves : 0}]
  extract_corners routed
  set last_slack $setup_slack
  set setup_slack [functional_setup]
  puts "route: after round $repair_rounds, functional setup at $slow_corner [sta::format_time $setup_slack 3] ns"
  if {$setup_slack < 0.0 && $setup_slack <= $last_slack && ![hold_missed] && ![ports_early]} {
    break
  }
}

# antennas left by the last round
# A round's own antenna repair is followed by a detailed route, which can
# leave a net over the ratio again. Repair and routing are repeated until no
# net breaks the rule, at most antenna_closing_rounds times (four from make);
# a net still left is written to the summary and the report.
set antenna_nets [check_antennas]
set closing 0
while {$antenna_nets > 0 && $closing < $antenna_closing_rounds} {
  incr closing
  puts "route: antenna closing round $closing, $antenna_nets nets over the ratio"
  repair_antennas $diode_cell -iterations 1 -allow_congestion
  global_connect
  tee -file $route_log -append [list detailed_route {*}$antenna_route_args]
  set antenna_nets [check_antennas]
}
if {$antenna_nets > 0} {
  puts "route: $antenna_nets nets still over the antenna ratio after $closing closing rounds"
}
# The stage's database and parasitics are written again after closing
# rounds, so that both hold the diodes and the new wires.
if {$closing > 0} {
  extract_corners routed
}
check_antennas -report_file $reports/route_antennas.txt
tee -file $timing -append -quiet [list timing_summary "routed, after repair"]
report_design_area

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
puts $report "antenna violations [check_antennas], after $closing closing rounds of antenna repair"
puts $report "clock buffers in front of early port registers $port_delays"
foreach corner $corners {
  puts $report [port_summary [port_offsets $port_registers $corner] $corner]
}
puts $report "repair rounds on the routed wires $repair_rounds"
foreach corner $corners {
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
