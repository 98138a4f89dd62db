source flow/kit.tcl
source flow/npc_padding.tcl
source flow/port_skew.tcl

# ECO on the routed database
# The route stage leaves misses that only the extracted wires show: hold on
# scan inputs, slew and capacitance, clock-pin slew on long gated leaf nets,
# setup, npc.2 between abutting cells and nets that still break an antenna
# rule. This stage repairs them on the routed database against the route
# stage's extraction, at all three sign-off corners: new and resized cells
# are legalised while the others stay where they are, the wires of the nets
# whose pins changed are taken off and routed again, and the rest of the
# routing stays.

# The typical corner joins the flow's two: sign-off checks hold there too, and
# on route-7 it found the worst hold (-97 ps against -88 ps at ff), on scan
# inputs that the two-corner repair had left at +31 ps. Its scene comes
# before the layers' resistance and capacitance, which go only to the scenes
# that exist when they are set (without, repair_design stopped on an
# assertion in the parasitics estimate).
set typical_corner tt_025C_1v80
define_scene $typical_corner -mode [sta::cmd_mode_name] \
  -liberty [list $cell_lib_dir/sky130_fd_sc_hd__$typical_corner.lib]
read_liberty -corner $typical_corner $cell_lib_dir/sky130_fd_sc_hd__$typical_corner.lib
foreach lib $sram_libs {
  read_liberty -corner $typical_corner $lib
}
set corners [list $slow_corner $typical_corner $fast_corner]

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
set setup_moves [effort SDT_ECO_SETUP_MOVES 1000]
set reroute_all [effort SDT_ECO_REROUTE_ALL 1]
# The clock edits (port and useful skew buffers, leaf net cuts) are left out
# by default: the repair below sees their new nets through wire-load models
# only, and on signoff-8 the cut leaf nets clocked the lane timers' control
# registers about 1 ns late, which took hold at ss to -0.969 ns and setup to
# -2.475 ns.
set clock_edits [effort SDT_ECO_CLOCK_EDITS 0]
set route_attempts 8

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

# extraction as the route stage does it, the cut layers' resistance first;
# the route stage extracted the slow and fast corners, the typical one is
# extracted here
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
  $slow_corner $rcx_dir/rules.openrcx.sky130A.max.calibre \
  $typical_corner $rcx_dir/rules.openrcx.sky130A.nom.calibre \
  $fast_corner $rcx_dir/rules.openrcx.sky130A.min.calibre]
dict for {via resistance} $via_resistance {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $rcx_rules $typical_corner]
write_spef $out/routed_$typical_corner.spef
# The nets that the repair changes have no parasitics until the ECO's own
# extraction, and the resizer gives them wire-load models (EST-0027).
# Placement estimates under the extraction took setup repair into the
# incremental global route, which stopped on GRT-0703 (a pin away from its
# net's route) after 520 moves.
foreach corner $corners {
  read_spef -corner $corner $out/routed_$corner.spef
}
set timing $reports/route_eco_timing.txt
file delete $timing
tee -file $timing -append -quiet [list timing_summary "routed, before the ECO"]

# every instance and every net's pins as they stand, to find what the ECO
# changes: a pin swap changes two nets and no cell
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Instances of one row, west to east, as {x inst} pairs, per row origin y.
proc rows_of_cells {} {
  global block
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
  dict map {y cells} $rows {lsort -integer -index 0 $cells}
}

# The incremental global route follows every change from here on, so that
# the new and changed nets get guides.
global_route -start_incremental

# port registers against the mean clock arrival
# Sign-off allows port registers 3% of the period or 0.5 ns off their clock's
# mean register arrival, the larger. After routing, the mean at ss moved
# later than the port registers of the trigger unit (signoff-7: 161 of 680
# over, worst 0.601 ns early). Each leaf net's early port registers, more
# than the limit less port_guard ahead of the mean at the slow corner, get
# one clock buffer in front of them, beside them, which delays them by about
# its own delay. Late ones would need a shorter tree, and are left.
set port_guard 0.1
set port_registers [port_register_set {smp_* reg_req reg_write reg_addr* reg_wdata* scan_in*} \
  {trg_* fld_* reg_ack reg_rdata* reg_error scan_out*}]
set offsets [port_offsets $port_registers $slow_corner]
set port_before [port_summary $offsets $slow_corner]
set early [early_ports $offsets $port_guard]
set port_buffers 0
if {!$clock_edits} {
  set early {}
}
dict for {net pins} $early {
  delay_clock $pins port_clock_delay_$port_buffers sky130_fd_sc_hd__clkbuf_2
  incr port_buffers
}
puts "route_eco: $port_before; $port_buffers clock buffers in front of [tcl::mathop::+ 0 {*}[lmap pins [dict values $early] {llength $pins}]] early port registers"

# useful skew on failing setup endpoints
# On route-7 the worst setup paths end in the merger's first stage (m1_levels,
# m1_point, slot_after: -0.857 ns at ss) and start at the word queue's head,
# whose gated registers are clocked 0.7 ns after the merger's; the merger's
# registers then launch into paths with over 10 ns of slack. Each leaf net's
# registers whose data input (D) misses setup at the slow corner by more
# than skew_floor, and
# whose own outputs have skew_room more slack than a buffer's delay, get one
# clock buffer in front of them. Hold at their inputs is repaired below with
# the rest. Scan inputs are left out: the flow's constraints leave the scan
# enable free, and its paths into SCE and SCD, which sign-off times only in
# shift mode, made 2,097 registers of route-7 candidates where the data
# inputs miss on a few hundred.
set skew_floor 0.05
set skew_room 1.0
# The endpoints' names are taken first: a slack query updates the timing,
# which leaves the path ends of an earlier search dangling.
set missed {}
foreach path_end [find_timing_paths -path_delay max -scenes $slow_corner -slack_max -$skew_floor \
    -group_path_count 100000 -endpoint_path_count 1] {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm ne "NULL" && $iterm ne "" && [[$iterm getMTerm] getName] eq "D"} {
    lappend missed [$iterm getInst]
  }
}
set late {}
foreach inst [lsort -unique $missed] {
  set clock_pin [$inst findITerm CLK]
  set output [$inst findITerm Q]
  if {$clock_pin eq "NULL" || $output eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[get_property [sta::find_pin $name/Q] slack_max] < $skew_room} {
    continue
  }
  dict set late [[$clock_pin getNet] getName] $name/CLK 1
}
if {!$clock_edits} {
  set late {}
}
set skew_buffers 0
set skew_registers 0
dict for {net pins} $late {
  delay_clock [lmap name [dict keys $pins] {sta::find_pin $name}] skew_clock_delay_$skew_buffers \
    sky130_fd_sc_hd__clkbuf_2
  incr skew_buffers
  incr skew_registers [dict size $pins]
}
puts "route_eco: $skew_buffers clock buffers delay $skew_registers registers that miss setup"

# npc.2: abutting pairs that break it (flow/npc_padding.tcl) are freed for
# the legaliser, which keeps them apart by the padding below
set npc_pair_set {}
foreach pair $npc_pairs {
  dict set npc_pair_set $pair 1
}
set npc_free {}
dict for {y cells} [rows_of_cells] {
  foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
    lassign $left left_x left_inst
    lassign $right right_x right_inst
    set left_master [$left_inst getMaster]
    if {$left_x + [$left_master getWidth] == $right_x && \
        [dict exists $npc_pair_set [list [$left_master getName] [[$right_inst getMaster] getName]]]} {
      dict set npc_free [$left_inst getName] 1
      dict set npc_free [$right_inst getName] 1
    }
  }
}
puts "route_eco: [expr {[dict size $npc_free] / 2}] abutting pairs break npc.2"

# clock-pin slew on long leaf nets
# The gated leaf nets of the word queue's slices and the lane timers' control
# registers span 430 to 800 um, and their register clock pins saw up to
# 323 ps at tt against sign-off's 150 ps (signoff-7, 286 pins; every failing
# net spanned over 430 um). A leaf net whose registers span more than
# split_span is cut into pieces of at most piece_span along its longer side;
# each piece after the first gets a copy of the leaf buffer, on the same
# input net and at the piece's centre, so the clock passes as many buffers as
# before.
set split_span [expr {400.0 * $dbu}]
set piece_span [expr {250.0 * $dbu}]
proc clock_leaf_nets {} {
  global block diode_cell
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers {}
    set other 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *sdlclkp* $master]} {
        lappend registers $iterm
      } elseif {$master ne $diode_cell && ![string match clkload* [$inst getName]]} {
        incr other
      }
    }
    if {$driver ne "" && $other == 0 && [llength $registers] > 1 && \
        [regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]]} {
      lappend found $net $driver $registers
    }
  }
  return $found
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set split_nets 0
set split_buffers 0
set split_free {}
foreach {net driver registers} [expr {$clock_edits ? [clock_leaf_nets] : {}}] {
  set points {}
  foreach iterm $registers {
    lappend points [list {*}[pin_center $iterm] $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $split_span} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set pieces [expr {int(ceil(double(max($width, $height)) / $piece_span))}]
  set pieces [expr {min($pieces, [llength $points])}]
  set points [lsort -integer -index $axis $points]
  set input [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  set count [llength $points]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set members [lrange $points [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
    set center_x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    if {$piece == 0} {
      set buffer $driver
    } else {
      set name [$driver getName]_piece_$piece
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm A] connect $input
      set piece_net [odb::dbNet_create $block [$net getName]_piece_$piece]
      $piece_net setSigType CLOCK
      [$buffer findITerm X] connect $piece_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $piece_net
      }
      incr split_buffers
    }
    $buffer setLocation [expr {round($center_x - [$master getWidth] / 2.0)}] \
      [expr {round($center_y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    dict set split_free [$buffer getName] 1
  }
  incr split_nets
}
puts "route_eco: $split_nets clock leaf nets cut, $split_buffers leaf buffers added"

# repair
repair_design -slew_margin $slew_margin
if {$setup_moves > 0} {
  repair_timing -setup -max_iterations $setup_moves -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose

# legalisation
# Unchanged cells are locked while the new, resized, npc-freed and moved
# leaf buffers are legalised, so that only those move. Tie cells stay free: the legaliser keeps
# padding only on cells it may move, and a new cell beside a locked one broke
# it. For the same reason each movable cell of an npc.2 pair is padded on the
# side where it meets its partner.
set pad_left {}
set pad_right {}
foreach pair $npc_pairs {
  lassign $pair left right
  dict set pad_right $left 1
  dict set pad_left $right 1
}
set locked {}
set changed {}
set padded_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set kept [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master_name}]
  if {$kept && ![dict exists $npc_free $name] && ![dict exists $split_free $name] && $master_name ne $tie_cell} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  if {!$kept} {
    dict set changed $name $inst
  }
  set left [dict exists $pad_left $master_name]
  set right [dict exists $pad_right $master_name]
  if {$left || $right} {
    dpl::set_padding_inst $inst $left $right
    lappend padded_insts $inst
  }
}
set padded [llength $padded_insts]
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement -max_displacement {200 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
proc inst_moved {inst record} {
  lassign $record master location orient
  expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [inst_moved $inst [dict get $before $name]]} {
    dict set changed $name $inst
  }
}
check_placement -verbose

# wires taken off: the nets of every changed cell, those of the cells that
# abut one in its row, whose pin access the new neighbour changes, and every
# other net whose pins changed (pin swaps: the router stopped on their old
# wires with DRT-1010)
set abutting {}
dict for {y cells} [rows_of_cells] {
  foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
    lassign $left left_x left_inst
    lassign $right right_x right_inst
    if {$left_x + [[$left_inst getMaster] getWidth] != $right_x} {
      continue
    }
    if {[dict exists $changed [$left_inst getName]]} {
      dict set abutting [$right_inst getName] $right_inst
    }
    if {[dict exists $changed [$right_inst getName]]} {
      dict set abutting [$left_inst getName] $left_inst
    }
  }
}
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
proc take_off {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set nets [signal_nets [concat [dict values $changed] [dict values $abutting]]]
set repinned 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $nets $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set nets $name $net
    incr repinned
  }
}
# Wires with a point extension (POINT_EXT) that the route stage wrote and a
# later session read back: the router refused 198 of route-7's 1,933 such
# nets as non-orthogonal (DRT-1010), a few at each of six attempts, and they
# had nothing else in common; all of them are routed again.
set extended 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $nets [$net getName]]} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set nets [$net getName] $net
      incr extended
      break
    }
  }
}
# With reroute_all (the default), every net's wires come off and the router
# lays all nets again along their guides. Taking off only the nets above
# left route-7's router with 1,253,467 violations after its first pass
# (shorts on met1 to met4 between new and kept wires), against 62,473 on the
# route stage's full route.
if {$reroute_all} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted [take_off $nets]
puts "route_eco: [dict size $changed] new, resized or moved cells, [dict size $abutting] cells beside them,\
  $repinned more nets whose pins changed, $extended with extended wires; wires of $rerouted of [dict size $nets] nets taken off"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_eco_congestion.rpt
global_connect

# detailed route of the nets without wires
# A pin whose cell keeps its wires can lose its access point once a new cell
# abuts it or a new wire passes (DRT-1231), and the router cannot read back
# some wires of its own (DRT-1010, a non-orthogonal wire: 147 nets of route-7,
# among them tie nets to SRAM pins); it stops then. The wires of the nets
# that it names come off too, and it starts again.
set route_args [list -output_drc $reports/route_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
set route_log $reports/route_eco_detailed.txt
file delete $route_log
set retried 0
proc route_again {} {
  global route_args route_log route_attempts block retried
  for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
    set start [expr {[file exists $route_log] ? [file size $route_log] : 0}]
    if {![catch {tee -file $route_log -append [list detailed_route {*}$route_args]} message]} {
      return
    }
    set log [open $route_log]
    seek $log $start
    set text [read $log]
    close $log
    set nets {}
    foreach line [split $text \n] {
      if {[regexp {DRT-1010\].* on net (\S+)\s*$} $line match net_name]} {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          dict set nets $net_name $net
        }
        continue
      }
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach {match inst_name pin_name} [regexp -all -inline {([^\s/()]+)/([^\s/()]+)} $line] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    if {[dict size $nets] == 0} {
      error "detailed_route failed without a net to free: $message"
    }
    if {$attempt < $route_attempts - 1} {
      puts "route_eco: attempt $attempt stopped on [dict size $nets] nets; their wires come off"
      incr retried [take_off $nets]
    } else {
      # the last attempt routes every net again along its guide, as
      # route-eco-2 did, where the router never stopped
      set every {}
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          dict set every [$net getName] $net
        }
      }
      puts "route_eco: attempt $attempt stopped on [dict size $nets] nets; every net's wires come off"
      incr retried [take_off $every]
    }
  }
  error "detailed_route still fails after $route_attempts attempts"
}
route_again

# antennas: two rounds, as the route stage runs them. The repair's own global
# route must allow the overflow that the incremental route left, or the
# router refuses its guides (DRT-0352).
for {set round 1} {$round <= 2} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $diode_cell -iterations 1 -allow_congestion
  global_connect
  route_again
}
check_antennas -report_file $reports/route_eco_antennas.txt
# The antenna repair places its diodes without regard to padding (signoff-8's
# first run: three padded cells with a diode beside them, which break no
# rule), so the last check is of overlaps and sites only.
foreach inst $padded_insts {
  dpl::set_padding_inst $inst 0 0
}
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose

report_design_area
write_db $out/route_eco.odb

dict for {corner rules} $rcx_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/route_eco_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out/route_eco_$corner.spef
}
tee -file $timing -append -quiet [list timing_summary "after the ECO"]
set port_after [port_summary [port_offsets $port_registers $slow_corner] $slow_corner]

set totals [regexp -all -inline -line {Number of violations = (\d+)} [read [open $route_log]]]
if {[llength $totals] == 0} {
  error "no violation total in the router's log $route_log"
}
set report [open $reports/route_eco_summary.txt w]
puts $report "npc.2 pairs freed [expr {[dict size $npc_free] / 2}], cells padded $padded"
puts $report "clock leaf nets cut $split_nets, leaf buffers added $split_buffers"
puts $report "before: $port_before"
puts $report "$port_buffers clock buffers in front of early port registers"
puts $report "after: $port_after"
puts $report "$skew_buffers clock buffers delay $skew_registers registers that missed setup"
puts $report "cells changed [dict size $changed], beside them [dict size $abutting], nets repinned $repinned,\
  nets with extended wires $extended;\
  wires taken off on $rerouted nets, and on $retried more after router stops"
puts $report "router violations [lindex $totals end]"
puts $report "antenna violations [check_antennas]"
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $report [format "%s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $report
