source flow/kit.tcl

read_db $out/placed.odb
load_layers
load_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(SDT_SDC)

set hold_margin $::env(SDT_HOLD_MARGIN)
set slew_margin $::env(SDT_SLEW_MARGIN)
set clock_buffers {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_16
}

proc is_clock_gate {inst} {
  string match *sdlclkp* [[$inst getMaster] getName]
}

# any buffer met on a clock net, the tree builder's or another
proc is_clock_buffer {inst} {
  regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]}
}

# instance name as the timer spells it, without the database's escapes
proc sta_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc pin_name {iterm} {
  return "[sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Macro pins on a net that also clocks a register or a clock gate, as
# {iterm net} pairs.
proc macro_clock_pins {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {[[$other getMTerm] getName] eq "CLK" && ([is_register $load] || [is_clock_gate $load])} {
          lappend found $iterm $net
          break
        }
      }
    }
  }
  return $found
}

# A clock net walked down through the tree buffers: the nets passed, the leaf
# nets that reach register clock pins, and the clock gates met. Gated branches
# are not entered.
proc tree_below {root} {
  set leaves {}
  set gates {}
  set passed {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend passed $net
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend gates $inst
      } elseif {[is_clock_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[is_register $inst]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return [dict create nets $passed leaves $leaves gates $gates]
}

proc registers_below {net} {
  set found {}
  foreach leaf [dict get [tree_below $net] leaves] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

proc gated_registers {root} {
  set found {}
  foreach gate [dict get [tree_below $root] gates] {
    lappend found {*}[registers_below [[$gate findITerm GCLK] getNet]]
  }
  return $found
}

# Clock arrival at a pin per corner (s), midway between early and late, as the
# sign-off helper measures it. The timer must be up to date (sta::worst_slack_cmd
# brings it there), which is done once per step, not per query.
proc arrival {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    set found [dict merge $found $corners]
  }
  return $found
}

proc slow_arrival {name} {
  global slow_corner
  dict get [arrival $name] $slow_corner
}

proc mean_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [slow_arrival [sta_name $inst]/CLK]}]
  }
  return [expr {$sum / max(1, [llength $insts])}]
}

# Nets of a clock's free tree that a sink can join, as {net arrival x y}, with
# the arrival at the driving buffer's output.
proc tree_taps {root} {
  set taps {}
  foreach net [dict get [tree_below $root] nets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      continue
    }
    lassign [$driver getLocation] x y
    lappend taps [list $net [slow_arrival [sta_name $driver]/X] $x $y]
  }
  return $taps
}

# Connect a clock pin to the tap whose arrival is nearest the target, each
# micron of new wire counted as weight seconds. Returns the tap's arrival.
proc attach {iterm taps target {weight 0.3e-12}} {
  global dbu
  lassign [location_of $iterm] pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign $tap net time x y
    set cost [expr {abs($time - $target) + $weight * (abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_time $time
      set best_cost $cost
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $best
  return $best_time
}

# Remove tree buffers that drive nothing, leaves first.
proc remove_idle_buffers {roots} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach root $roots {
      foreach net [lrange [dict get [tree_below $root] nets] 1 end] {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          continue
        }
        set driver [driver_of $net]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# Clock figures per clock and corner, as sign-off takes them: arrivals at the
# register clock pins with their mean and spread, gated against free
# registers, port registers and macro clock pins against the mean, and the
# register clock pins' slew. Sign-off holds that slew to 150 ps at tt, which
# lies between the two corners loaded here.
# Sign-off allows port registers 3% of the period or 0.5 ns off the mean, the
# larger, on a die with macros.
proc clock_report {label} {
  global clock_roots slow_corner fast_corner port_registers macro_clock clock_slew_target
  puts "== clock tree, $label"
  dict for {clock root} $clock_roots {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $pins] == 0} {
      puts "$clock: no propagated arrival"
      continue
    }
    set limit [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
    set gated {}
    foreach inst [gated_registers $root] {
      dict set gated [sta_name $inst] 1
    }
    sta::worst_slack_cmd max
    foreach corner [list $slow_corner $fast_corner] {
      set mean [expr {[dict get $means $corner] * 1e9}]
      set all {}
      set kinds {free {} gated {}}
      set ports 0
      set port_offset 0.0
      set port_worst ""
      dict for {pin corners} $pins {
        set time [expr {[dict get $corners $corner] * 1e9}]
        set inst [lindex [split [sta::get_full_name $pin] /] 0]
        lappend all $time
        dict lappend kinds [expr {[dict exists $gated $inst] ? "gated" : "free"}] $time
        if {[dict exists $port_registers $inst]} {
          incr ports
          if {abs($time - $mean) > $port_offset} {
            set port_offset [expr {abs($time - $mean)}]
            set port_worst $inst
          }
        }
      }
      puts [format "%s %s: %d registers, mean %.3f ns" $clock $corner [llength $all] $mean]
      dict for {kind times} $kinds {
        if {[llength $times] > 0} {
          set least [tcl::mathfunc::min {*}$times]
          set most [tcl::mathfunc::max {*}$times]
          puts [format "  %-5s %5d registers, %.3f to %.3f ns, mean %.3f ns" $kind [llength $times] \
            $least $most [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
      }
      puts [format "  spread %.3f ns" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      puts [format "  port registers %d, worst %.3f ns off the mean (%s), limit %.3f ns" \
        $ports $port_offset $port_worst $limit]
      dict for {pin pin_clock} $macro_clock {
        if {$pin_clock eq $clock} {
          set time [expr {[dict get [arrival $pin] $corner] * 1e9}]
          puts [format "  macro %s %.3f ns, %+.3f ns from the mean" $pin $time [expr {$time - $mean}]]
        }
      }
      set scene [list [sta::find_scene $corner]]
      set worst_slew 0.0
      set slow_pins 0
      dict for {pin corners} $pins {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
        set worst_slew [expr {max($worst_slew, $slew)}]
        incr slow_pins [expr {$slew > 0.150}]
      }
      puts [format "  worst register clock pin slew %.3f ns, %d pins over 0.150 ns" $worst_slew $slow_pins]
    }
  }
  set worst 0.0
  set over 0
  dict for {clock root} $clock_roots {
    foreach net [tree_nets $root] {
      set driver [driver_of $net]
      if {$driver ne "" && [is_clock_buffer $driver]} {
        set slew [clock_net_slew $net]
        set worst [expr {max($worst, $slew)}]
        incr over [expr {$slew > $clock_slew_target}]
      }
    }
  }
  puts [format "clock nets driven by tree buffers: worst slew %.3f ns, %d over %.2f ns" $worst $over $clock_slew_target]
  report_clock_skew
}

proc timing_summary {label} {
  global slow_corner fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    set scene [sta::find_scene $corner]
    puts "== $corner, $label"
    puts "setup wns [sta::format_time [sta::worst_slack_scene $scene max] 3] ns"
    puts "setup tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] ns"
    puts "hold wns [sta::format_time [sta::worst_slack_scene $scene min] 3] ns"
    puts "hold tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 3] ns"
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format end
  }
  report_checks -scenes $slow_corner -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3
  report_checks -scenes $fast_corner -path_delay min -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# clock net slew
# Every clock net is held under clock_slew_target at ss on placement
# estimates. The B stepping keeps this tree and checks every pin against
# 0.8 ns, and route-17's tree had 103 clock pins over that at ss, on branch
# nets that the leaf cuts, the gate moves and the port rounds had loaded with
# up to 36 pins (0.87 ns estimated here, 0.99 ns routed). Routed slews came
# out up to 15% over these estimates. A slow net's driver is sized up first;
# a clkbuf_16 that is still slow gets a copy on its own input net, each
# taking half the loads split across the longer side, so that the loads keep
# their number of stages. A net with one load gets a clkbuf_16 halfway along.
set clock_slew_target 0.5
set clock_split_count 0

proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta::find_pin [pin_name $iterm]] slew_max])}]
    }
  }
  return $worst
}

proc tree_nets {root} {
  set below [tree_below $root]
  set nets [dict get $below nets]
  foreach gate [dict get $below gates] {
    lappend nets {*}[dict get [tree_below [[$gate findITerm GCLK] getNet]] nets]
  }
  return $nets
}

proc halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]
}

proc place_at_center {inst points} {
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc repair_clock_slew {label} {
  global block clock_roots clock_buffers clock_slew_target clock_split_count dbu
  set resized 0
  set split 0
  set repeated 0
  set passes 8
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set slow {}
    set worst 0.0
    dict for {clock root} $clock_roots {
      foreach net [tree_nets $root] {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_clock_buffer $driver]} {
          continue
        }
        set slew [clock_net_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $clock_slew_target} {
          lappend slow $net
        }
      }
    }
    if {[llength $slow] == 0 || $pass == $passes} {
      break
    }
    unset_dont_use $clock_buffers
    foreach net $slow {
      set driver [driver_of $net]
      set index [lsearch $clock_buffers [[$driver getMaster] getName]]
      if {$index >= 0 && $index < [llength $clock_buffers] - 1} {
        replace_cell [$driver getName] [lindex $clock_buffers [expr {$index + 1}]]
        incr resized
        continue
      }
      set points {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend points [list {*}[location_of $iterm] $iterm]
        }
      }
      if {[llength $points] == 1} {
        lassign [location_of [$driver findITerm X]] driver_x driver_y
        lassign [lindex $points 0] load_x load_y iterm
        incr clock_split_count
        set name clock_repeater_$clock_split_count
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [sta::find_pin [pin_name $iterm]] \
          -buffer_name $name -net_name ${name}_net \
          -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
        incr repeated
        continue
      }
      lassign [halves $points] first second
      incr clock_split_count
      set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$clock_split_count]
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      set copy_net [odb::dbNet_create $block clock_split_${clock_split_count}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm X] connect $copy_net
      foreach point $second {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at_center $driver $first
      place_at_center $copy $second
      incr split
    }
    set_dont_use $clock_buffers
  }
  puts [format "cts: clock slew, %s: %d passes, %d buffers sized up, %d nets split, %d repeaters, worst %.3f ns, %d nets over %.2f ns" \
    $label $pass $resized $split $repeated $worst [llength $slow] $clock_slew_target]
}

# SRAM clock pins off the clock nets
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. Their clock pins leave the clock net here and join
# the register tree once it is built.
# Each pin's clock is noted here, since buffering the port's wire later moves
# the loads to a new net.
set macro_pins {}
foreach {iterm net} [macro_clock_pins] {
  set clock ""
  foreach candidate [all_clocks] {
    set bterm [$block findBTerm [get_full_name [lindex [get_property $candidate sources] 0]]]
    if {$bterm ne "NULL" && [$bterm getNet] eq $net} {
      set clock [get_name $candidate]
    }
  }
  if {$clock eq ""} {
    error "macro pin [pin_name $iterm] is on [$net getName], where no clock starts"
  }
  lappend macro_pins $iterm $clock
  $iterm disconnect
}
puts "cts: [expr {[llength $macro_pins] / 2}] macro clock pins taken off the clock nets"

# tree
unset_dont_use $clock_buffers
pad_cells
# The builder's dummy loads (1,347 inverters of up to 16x on the leaf and
# branch nets of place-14's tree) raise the clock pin slew, and the edits
# below undo the balance they were placed for.
clock_tree_synthesis -buf_list $clock_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_roots {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  dict set clock_roots [get_name $clock] [[$block findBTerm $port] getNet]
}

# Leaf nets of every tree, gated ones too.
proc all_leaf_nets {} {
  global clock_roots
  set found {}
  dict for {clock root} $clock_roots {
    set below [tree_below $root]
    lappend found {*}[dict get $below leaves]
    foreach gate [dict get $below gates] {
      lappend found {*}[dict get [tree_below [[$gate findITerm GCLK] getNet]] leaves]
    }
  }
  return $found
}

# A leaf net's loads as {x y iterm}, halved across the longer side until each
# piece has at most piece_registers loads within piece_span um.
proc pieces {points} {
  global dbu piece_span piece_registers
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count == 1 || ($count <= $piece_registers && $width + $height <= $piece_span * $dbu)} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {$count / 2}]
  concat [pieces [lrange $points 0 [expr {$half - 1}]]] [pieces [lrange $points $half end]]
}

# Cut each leaf net into its pieces. Each piece after the first gets a copy of
# the leaf buffer on the same input net, so its loads pass as many buffers as
# before, and each buffer stands at the middle of its loads. An uncut leaf
# buffer moves there only if it stands more than 30 um away. New names are
# numbered across both cuts, since a piece may be cut again. Returns the
# counts of moved buffers, cut nets and added buffers.
proc cut_leaf_nets {nets} {
  global block dbu piece_count
  set moved 0
  set cut 0
  set added 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [list {*}[location_of $iterm] $iterm]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set master [$driver getMaster]
    set input [[$driver findITerm A] getNet]
    set parts [pieces $points]
    if {[llength $parts] > 1} {
      incr cut
    }
    set index 0
    foreach part $parts {
      set center_x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / double([llength $part])}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part])}]
      if {$index == 0} {
        set buffer $driver
        lassign [location_of [$driver findITerm X]] x y
        if {[llength $parts] == 1 && abs($x - $center_x) + abs($y - $center_y) <= 30 * $dbu} {
          continue
        }
        incr moved
      } else {
        incr piece_count
        set buffer [odb::dbInst_create $block $master [$driver getName]_piece_$piece_count]
        [$buffer findITerm A] connect $input
        set piece_net [odb::dbNet_create $block [$net getName]_piece_$piece_count]
        $piece_net setSigType CLOCK
        [$buffer findITerm X] connect $piece_net
        foreach point $part {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $piece_net
        }
        incr added
      }
      $buffer setLocation [expr {round($center_x - [$master getWidth] / 2.0)}] \
        [expr {round($center_y - [$master getHeight] / 2.0)}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  return [list $moved $cut $added]
}

# leaf nets cut beside their registers
# The tree builder leaves a leaf buffer at its branch point of the tree. In
# the gated trees of the word queue's slices and the lane timers, whose
# registers spread over the west region, a leaf net of 5 to 13 registers
# spanned up to 820 um, and the clock pins on it saw up to 316 ps of slew at
# ss and 213 ps at tt (place-14), against sign-off's 150 ps at tt. With
# pieces of at most 12 registers within 150 um, every register clock pin of
# place-14 stayed under 150 ps at ss and 100 ps at tt.
set piece_span 150.0
set piece_registers 12
set piece_count 0
set leaf_nets [all_leaf_nets]
lassign [cut_leaf_nets $leaf_nets] moved cut added
puts "cts: $moved of [llength $leaf_nets] leaf buffers moved beside their registers"
puts "cts: $cut leaf nets cut, $added leaf buffers added"
# The timer's parasitics must cover the new nets before insert_buffer runs.
estimate_parasitics -placement

# clock port wires
# The tree builder leaves the wire from a clock port to its root buffers in the
# middle of the die unbuffered (over 1 mm and 0.9 ns of slew at ss). A chain of
# buffers along it delays every sink alike. The buffer next to the loads goes
# in first, since each one takes over all loads of the port's net.
# Buffers stand 300 um apart. With 800 um, the global route of place-7 took
# clk_acq from its port buffer to the root (900 um) through the west region's
# overflow at 1.53 pF (0.21 pF estimated), with 2.2 ns edges at the root, and
# paths from the free registers' tree to the gated ones saw about 2 ns of
# skew.
set port_buffer_step 300.0
dict for {clock root} $clock_roots {
  set box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set load_x 0.0
  set load_y 0.0
  set loads [$root getITerms]
  foreach iterm $loads {
    lassign [location_of $iterm] x y
    set load_x [expr {$load_x + $x / double($dbu) / [llength $loads]}]
    set load_y [expr {$load_y + $y / double($dbu) / [llength $loads]}]
  }
  set count [expr {int((abs($load_x - $port_x) + abs($load_y - $port_y)) / $port_buffer_step)}]
  # insert_buffer keeps the port's name on the port side and moves the loads
  # to a renamed net, so each buffer goes in on the port's net
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port \
      -buffer_name ${clock}_port_buffer_$index -net_name ${clock}_port_wire \
      -location [list [expr {$load_x + $share * ($port_x - $load_x)}] [expr {$load_y + $share * ($port_y - $load_y)}]]
  }
  dict set clock_roots $clock [[$block findBTerm $port] getNet]
  puts "cts: $count buffers on the wire from port $port"
}
set_dont_use $clock_buffers
detailed_placement -max_displacement {1000 300}
repair_clock_slew "built tree"

# clock gates against the free branches
# The tree builder gives the gates a short tree of their own, so gated
# registers see a different insertion delay from free ones. Each gate moves to
# the tap of the free tree whose arrival, plus the gate's own depth, comes
# nearest the mean of the free registers.
# Every target is found before the first move, since each move makes the
# next arrival query time the whole design again.
sta::worst_slack_cmd max
set moves {}
dict for {clock root} $clock_roots {
  set taps [tree_taps $root]
  set free_mean [mean_arrival [registers_below $root]]
  foreach gate [dict get [tree_below $root] gates] {
    set gated [registers_below [[$gate findITerm GCLK] getNet]]
    if {[llength $gated] == 0 || [llength $taps] == 0} {
      continue
    }
    set pin [$gate findITerm CLK]
    lappend moves $pin $taps [expr {$free_mean - ([mean_arrival $gated] - [slow_arrival [pin_name $pin]])}]
  }
}
set attached {}
foreach {pin taps target} $moves {
  lappend attached $pin [pin_name $pin] $taps $target [attach $pin $taps $target]
}
set gates [expr {[llength $attached] / 5}]

# SRAM clock pins onto the register tree
# Each macro clock pin joins a tap near it at the mean register arrival, so
# that the half-period read paths and the bypass loop into the macro pins see
# the registers' clock. A buffer beside the pin keeps the edge there sharp,
# since the tap may lie 100 um or more away.
sta::worst_slack_cmd max
set macro_clock {}
set clock_taps {}
set register_mean {}
dict for {clock root} $clock_roots {
  dict set clock_taps $clock [tree_taps $root]
  dict set register_mean $clock [mean_arrival [concat [registers_below $root] [gated_registers $root]]]
}
unset_dont_use $clock_buffers
set macro_moves {}
foreach {iterm clock} $macro_pins {
  set pin [pin_name $iterm]
  dict set macro_clock $pin $clock
  set taps [dict get $clock_taps $clock]
  set target [dict get $register_mean $clock]
  lappend macro_moves $iterm $pin $taps $target [attach $iterm $taps $target]
}
estimate_parasitics -placement
foreach {iterm pin taps target tap_time} $macro_moves {
  lassign [location_of $iterm] x y
  set buffer [string map {/ _} $pin]_buffer
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [sta::find_pin $pin] \
    -buffer_name $buffer -net_name ${buffer}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend attached [[driver_of [$iterm getNet]] findITerm A] $pin $taps $target $tap_time
}
set_dont_use $clock_buffers

# The new wire from tap to pin adds delay that the tap's arrival leaves out, so
# each pin chooses its tap once more with the target moved by that delay.
estimate_parasitics -placement
sta::worst_slack_cmd max
set moves {}
foreach {iterm pin taps target tap_time} $attached {
  lappend moves $iterm $taps [expr {$target - ([slow_arrival $pin] - $tap_time)}]
}
foreach {iterm taps target} $moves {
  attach $iterm $taps $target
}
puts "cts: $gates clock gates and [expr {[llength $attached] / 5 - $gates}] macro clock pins moved onto the register trees"

# leaf nets cut again
# A gate or an SRAM pin's buffer may join a leaf net far from its registers
# (400 um on one engine leaf, 213 ps at ss), so each leaf net is cut once
# more. The joined pin gets its own copy of the leaf buffer and keeps its
# arrival.
lassign [cut_leaf_nets [all_leaf_nets]] moved cut added
puts "cts: $cut leaf nets cut after the moves, $added leaf buffers added"
repair_clock_slew "gates and SRAM pins moved"

# port registers toward the mean
# Sign-off holds the registers on port paths to 0.5 ns of the mean arrival of
# all registers. The port registers leave the leaf nets that they share with
# other registers and get leaf buffers of their own, cut into pieces of at
# most piece_registers within piece_span um as above, each at first on the
# input net of the leaf buffer that drove its first register, so that the
# tree's arrivals are kept. A port leaf whose registers are on average more
# than port_guard late then moves its buffer onto the branch net whose
# arrival brings them to the mean, with new wire counted at 1 ps/um; an early
# one gets clkbuf_8 stages in front of its buffer, about 0.2 ns each at ss,
# one for each port_stage_delay of its offset and at most port_stages_max in
# a round. The offsets are measured again in each of port_rounds rounds, the
# last of which only measures, and a branch net takes at most one moved
# buffer in a round. The first round's moves overshoot: on the placement of
# 77a87ee they left leaves up to 1.31 ns early, and with one stage a round
# the eight rounds ended at 0.170 ns.
# Since the port leaves drive port registers alone (758 of about 30,000), a
# move changes no other register's arrival but through the branch it leaves
# or joins, and barely moves the mean.
# The tree stage of e799a78 moved whole leaf nets instead, each with its
# other registers, one per branch in a round; on route-14 its eight rounds
# ended with leaf nets 0.488 ns off the mean (the west capture registers,
# u_edge.word_samples, late) and sign-off found 0.545 ns.
# Scan ports are left out, since sign-off times them only in shift mode,
# where both clocks run at 40 ns and the allowance is 1.2 ns.
set port_guard 0.15e-9
set port_rounds 8
set port_stage_delay 0.2e-9
set port_stages_max 4
set port_registers {}
foreach inst [concat \
  [get_fanout -from [get_ports {smp_* reg_req reg_write reg_addr* reg_wdata*}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {trg_* fld_* reg_ack reg_rdata* reg_error}] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $inst] 1
}
set port_leaves {}
set port_leaf_count 0
set port_free 0
dict for {clock root} $clock_roots {
  set points {}
  foreach inst [registers_below $root] {
    if {![dict exists $port_registers [sta_name $inst]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set leaf [driver_of [$iterm getNet]]
    if {$leaf eq "" || ![is_clock_buffer $leaf]} {
      continue
    }
    lappend points [list {*}[location_of $iterm] $iterm $leaf]
  }
  incr port_free [llength $points]
  dict set port_leaves $clock {}
  if {[llength $points] == 0} {
    continue
  }
  foreach part [pieces $points] {
    set leaf [lindex $part 0 3]
    set master [$leaf getMaster]
    incr port_leaf_count
    set buffer [odb::dbInst_create $block $master port_leaf_$port_leaf_count]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block port_leaf_${port_leaf_count}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach point $part {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    set center_x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / double([llength $part])}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part])}]
    $buffer setLocation [expr {round($center_x - [$master getWidth] / 2.0)}] \
      [expr {round($center_y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    dict lappend port_leaves $clock $buffer
  }
}
puts "cts: $port_free of [dict size $port_registers] port registers on $port_leaf_count leaf buffers of their own\
 ([expr {[dict size $port_registers] - $port_free}] below clock gates or on no leaf buffer, left in place)"

# A net that reaches a macro clock pin is no tap here: the next step puts
# delay stages in front of an early SRAM clock pin's buffer, which would delay
# a port leaf on that buffer's net too (the tree stage of da04de0 on the
# placement of faf992b: port_leaf_37 joined u_engine.u_config's clk0 buffer
# net in the rounds, which ended at 0.144 ns, and the pin's three delay
# stages took its registers to 0.717 ns late).
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set idle [remove_idle_buffers [dict values $clock_roots]]
for {set round 1} {$round <= $port_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moves {}
  set delays {}
  set worst 0.0
  set worst_leaf 0.0
  dict for {clock root} $clock_roots {
    set below [tree_below $root]
    set mean [mean_arrival [concat [registers_below $root] [gated_registers $root]]]
    set leaves {}
    foreach net [dict get $below leaves] {
      dict set leaves $net 1
    }
    set taps {}
    foreach tap [tree_taps $root] {
      set net [lindex $tap 0]
      if {![dict exists $leaves $net] && ![drives_macro $net]} {
        lappend taps $tap
      }
    }
    foreach buffer [dict get $port_leaves $clock] {
      set times {}
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend times [slow_arrival [pin_name $iterm]]
        }
      }
      foreach time $times {
        set worst [expr {max($worst, abs($time - $mean))}]
      }
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      set worst_leaf [expr {max($worst_leaf, abs($offset))}]
      set pin [$buffer findITerm A]
      if {$offset > $port_guard} {
        lappend moves [list $offset $pin $taps [expr {[slow_arrival [pin_name $pin]] - $offset}]]
      } elseif {$offset < -$port_guard} {
        lappend delays $pin [expr {min($port_stages_max, max(1, round(-$offset / $port_stage_delay)))}]
      }
    }
  }
  if {[llength $moves] + [llength $delays] == 0 || $round == $port_rounds} {
    puts [format "cts: port round %d, registers up to %.3f ns off the mean, leaves up to %.3f ns" \
      $round [expr {$worst * 1e9}] [expr {$worst_leaf * 1e9}]]
    break
  }
  puts [format "cts: port round %d, registers up to %.3f ns off the mean, leaves up to %.3f ns, %d leaf buffers moved, %d delayed" \
    $round [expr {$worst * 1e9}] [expr {$worst_leaf * 1e9}] [llength $moves] [expr {[llength $delays] / 2}]]
  unset_dont_use $clock_buffers
  foreach {pin stages} $delays {
    set leaf [$pin getInst]
    lassign [$leaf getLocation] x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [sta::find_pin [pin_name $pin]] \
        -buffer_name [sta_name $leaf]_delay_${round}_$stage -net_name [sta_name $leaf]_delay_${round}_${stage}_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set_dont_use $clock_buffers
  # the latest leaves choose first; a branch net chosen in this round is
  # offered to no other leaf
  set taken {}
  foreach move [lsort -real -decreasing -index 0 $moves] {
    lassign $move offset pin taps target
    set free {}
    foreach tap $taps {
      if {![dict exists $taken [lindex $tap 0]]} {
        lappend free $tap
      }
    }
    attach $pin $free $target 1.0e-12
    dict set taken [$pin getNet] 1
  }
  incr idle [remove_idle_buffers [dict values $clock_roots]]
  repair_clock_slew "port round $round"
}
puts "cts: $idle idle tree buffers removed"

# SRAM clock pins toward the mean
# A pin more than macro_guard late moves its buffer onto the tap whose
# arrival brings it to the mean, with new wire counted at 1 ps/um (route-17:
# u_context2's clk0 stayed 0.635 ns late here on a branch that the port
# rounds had loaded, and arrived 0.750 ns late at sign-off). Where every tap
# near a pin arrives early, the pin gets clkbuf_8 stages in front of its own
# buffer, about 0.2 ns each at ss, until it lies within macro_guard of the
# registers' mean (route-12: u_microcode1 clk0 was 0.44 ns early after the
# tree and 0.83 ns at sign-off, against 0.5 ns). On the placement of faf992b
# four stages left u_engine.u_config's clk0 0.323 ns early, so up to six are
# put in.
set macro_guard 0.15e-9
set macro_stages_max 6
set macro_delays 0
estimate_parasitics -placement
sta::worst_slack_cmd max
set clock_mean {}
dict for {clock root} $clock_roots {
  dict set clock_mean $clock [mean_arrival [concat [registers_below $root] [gated_registers $root]]]
}
set late_moves {}
dict for {pin clock} $macro_clock {
  set offset [expr {[slow_arrival $pin] - [dict get $clock_mean $clock]}]
  if {$offset <= $macro_guard} {
    continue
  }
  set buffer [driver_of [[$block findITerm $pin] getNet]]
  set input [$buffer findITerm A]
  set taps {}
  foreach tap [tree_taps [dict get $clock_roots $clock]] {
    if {[lindex $tap 0] ni [list [$input getNet] [[$buffer findITerm X] getNet]]} {
      lappend taps $tap
    }
  }
  lappend late_moves $pin $input $taps [expr {[slow_arrival [pin_name $input]] - $offset}] $offset
}
foreach {pin input taps target offset} $late_moves {
  attach $input $taps $target 1.0e-12
  puts [format "cts: %s %.3f ns late, its buffer moved to another tap" $pin [expr {$offset * 1e9}]]
}
if {[llength $late_moves] > 0} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
unset_dont_use $clock_buffers
dict for {pin clock} $macro_clock {
  set iterm [$block findITerm $pin]
  set mean [dict get $clock_mean $clock]
  for {set stage 1} {$stage <= $macro_stages_max} {incr stage} {
    if {[slow_arrival $pin] >= $mean - $macro_guard} {
      break
    }
    set buffer [driver_of [$iterm getNet]]
    lassign [$buffer getLocation] x y
    set name [string map {/ _} $pin]_delay_$stage
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [sta::find_pin [pin_name [$buffer findITerm A]]] \
      -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr macro_delays
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  if {$stage > 1} {
    puts [format "cts: %s %.3f ns from the mean after %d delay stages" $pin [expr {([slow_arrival $pin] - $mean) * 1e9}] [expr {$stage - 1}]]
  }
}
set_dont_use $clock_buffers
puts "cts: $macro_delays delay stages in front of early SRAM clock pins"
repair_clock_slew "SRAM delay stages"

detailed_placement -max_displacement {1000 300}

# constraints against the built tree
# Port budgets count from the mean register arrival, which the SDC finds once
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_file $reports/cts_clock.txt
set timing $reports/cts_timing.txt
file delete $clock_file $timing
tee -file $clock_file -append -quiet [list clock_report "built"]
tee -file $timing -append -quiet [list timing_summary "tree built, before repair"]

# repair
# Setup repair is capped, since 3,500 moves at placement did not move WNS on
# paths whose wires span the channel.
set repair_iterations 3000
repair_design -slew_margin $slew_margin
repair_timing -setup -max_iterations $repair_iterations -verbose

# A second setup pass that tries buffer removal first. On place-7's tree the
# first pass stopped at -2.54 ns with chains of up to 41 rebuffers on the
# lane timers' paths, and this pass took it to -1.23 ns (TNS -2,176 to
# -467 ns) for 0.3% of area, with hold unchanged.
repair_timing -setup -max_iterations 1000 -sequence "unbuffer,sizeup,swap,buffer,clone" -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
pad_cells
detailed_placement -max_displacement {1000 300}
check_placement -verbose

estimate_parasitics -placement
tee -file $clock_file -append -quiet [list clock_report "after repair"]
tee -file $timing -append -quiet [list timing_summary "after repair"]

# hold buffers
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set report [open $reports/cts_hold.txt w]
puts $report [format "hold buffers %d, %.0f um2 of %.0f um2 cell area (%.2f%%), hold margin %s ns, slew margin %s%%" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] $hold_margin $slew_margin]
close $report

report_design_area
write_db $out/cts.odb
