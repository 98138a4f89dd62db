source flow/settings.tcl

set odb [expr {[info exists ::env(SDT_ODB)] ? $::env(SDT_ODB) : "build/sdt/placed.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    puts [format "FAIL  %-22s %s" $name $text]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# flow settings
# These are the plan's targets as the flow scripts read them.
set wanted {
  utilization 0.46
  aspect_ratio 2.0
  signal_layers met1-met4
  scan_chains_acq 7
  scan_chain_reg 7
}
set differing {}
dict for {name value} $wanted {
  if {[set $name] ne $value} {
    lappend differing "$name = [set $name] (plan $value)"
  }
}
verdict settings [expr {![llength $differing]}] [expr {[llength $differing] ? [join $differing {, }] : "utilization, outline, layers and chains as planned"}]
verdict settings/margins [expr {$macro_corridor >= 95.0 && $macro_gap_min >= 60.0}] \
  "macro corridor $macro_corridor um (plan 95), gap at least $macro_gap_min um (plan 60)"
lassign [split $clock_layers -] low high
verdict settings/clock_layers [expr {$low in {met1 met2 met3 met4} && $high in {met1 met2 met3 met4}}] "clock nets on $clock_layers"

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [near $die_ratio $aspect_ratio 0.25] \
  [format "die %.1f x %.1f um, %.2f:1 with the long side west to east (plan about %.0f:1)" [um [$die dx]] [um [$die dy]] $die_ratio $aspect_ratio]

# utilization
# Cells with taps, plus macros, over the core; fill and decap do not count. The
# settings size the outline for 7 to 10 points of growth from taps, repair and
# the clock tree. A placed database has its taps and first repair, and must
# leave at least 3 points for the tree and timing repair, so it lies between 10
# and 3 points under the target. A routed one lies within 2 points of it.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match *__decap_* [$master getName]] && ![string match *__fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set measured [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [expr {100.0 * $utilization}]
if {$routed} {
  set low [expr {$target - 2.0}]
  set high [expr {$target + 2.0}]
  set stage routed
} else {
  set low [expr {$target - 10.0}]
  set high [expr {$target - 3.0}]
  set stage placed
}
verdict utilization [expr {$measured >= $low && $measured <= $high}] \
  [format "%.1f%% on the %s database (%.1f to %.1f%% for %.0f%% routed)" $measured $stage $low $high $target]

# macros
# Found by master. The role comes from the instance name, and decides the row,
# the order from west to east and the edge that faces the channel.
set roles {
  u_context0 {small north 0 MX}
  u_context1 {small north 1 MX}
  u_microcode0 {large north 2 R0}
  u_context2 {small south 0 R0}
  u_context3 {small south 1 R0}
  u_microcode1 {large south 2 MX}
  u_config {small west 0 R0}
}
set masters [dict create small $sram_small large $sram_large]
set found {}
set strays {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set role ""
  dict for {name entry} $roles {
    if {[string match "*.$name.*" [$inst getName]] && [dict get $masters [lindex $entry 0]] eq $master} {
      set role $name
    }
  }
  if {$role eq "" || [dict exists $found $role]} {
    lappend strays "[$inst getName] ($master)"
  } else {
    dict set found $role $inst
  }
}
set missing {}
foreach role [dict keys $roles] {
  if {![dict exists $found $role]} {
    lappend missing $role
  }
}
verdict macros/masters [expr {![llength $strays] && ![llength $missing]}] \
  [expr {[llength $strays] || [llength $missing] ? "unplaced roles: $missing; unexpected: $strays" : "5 $sram_small and 2 $sram_large, one for each role"}]

set faults {}
dict for {role inst} $found {
  set want [lindex [dict get $roles $role] 3]
  if {[$inst getOrient] ne $want} {
    lappend faults "$role [$inst getOrient] (wants $want)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$role is [$inst getPlacementStatus]"
  }
}
verdict macros/orientation [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults {, }] : "context read ports and microcode port 0 face the channel, all fixed"}]

# Rows stand one corridor off the core edge, to within the routing grid step
# that the top edge is snapped to.
set middle_x0 [expr {$core_x0 + $west_fraction * $core_width}]
set middle_x1 [expr {$core_x1 - $east_fraction * $core_width}]
set faults {}
set rows {north {} south {}}
dict for {role inst} $found {
  lassign [dict get $roles $role] size side order
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend faults "$role outside the core"
  }
  set grid_error [expr {fmod($y1 - $macro_top_offset, $routing_gcell)}]
  if {min($grid_error, $routing_gcell - $grid_error) > 0.01} {
    lappend faults [format "%s top edge %.3f um is off the %.1f um routing grid" $role $y1 $routing_gcell]
  }
  switch $side {
    north {
      set corridor [expr {$core_y1 - $y1}]
    }
    default {
      set corridor [expr {$y0 - $core_y0}]
    }
  }
  if {![near $corridor $macro_corridor $routing_gcell]} {
    lappend faults [format "%s stands %.1f um off the %s core edge (%.0f)" $role $corridor [expr {$side eq "north" ? "north" : "south"}] $macro_corridor]
  }
  if {$side eq "west"} {
    if {$x1 > $middle_x0} {
      lappend faults "$role reaches past the west region"
    }
  } else {
    if {$x0 < $middle_x0 || $x1 > $middle_x1} {
      lappend faults "$role is outside the middle region"
    }
    dict lappend rows $side [list $order $role $x0 $x1 $y0 $y1]
  }
}
set channel_top $core_y1
set channel_bottom $core_y0
dict for {side members} $rows {
  set members [lsort -integer -index 0 $members]
  set roles_in_order [lmap member [lsort -real -index 2 $members] {lindex $member 1}]
  if {$roles_in_order ne [lmap member $members {lindex $member 1}]} {
    lappend faults "$side row runs $roles_in_order from west to east"
  }
  foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
    set gap [expr {[lindex $right 2] - [lindex $left 3]}]
    if {$gap < $macro_gap_min} {
      lappend faults [format "%s to %s gap %.1f um (at least %.0f)" [lindex $left 1] [lindex $right 1] $gap $macro_gap_min]
    }
  }
  foreach member $members {
    if {$side eq "north"} {
      set channel_top [expr {min($channel_top, [lindex $member 4])}]
    } else {
      set channel_bottom [expr {max($channel_bottom, [lindex $member 5])}]
    }
  }
}
# The plan asks for a channel of about 480 um for the bit engine; 10% less is accepted.
set channel [expr {$channel_top - $channel_bottom}]
if {$channel < 430.0} {
  lappend faults [format "central channel %.1f um (at least 430)" $channel]
}
verdict macros/positions [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults {; }] : [format "rows %.0f um off the core edges, gaps of %.0f um or more, channel %.0f um" $macro_corridor $macro_gap_min $channel]}]

# keep-outs
# Each row has a hard blockage over its corridor, from the row to the core
# edge, and a soft one in each gap. No standard cell may stand in a hard
# blockage or on a macro.
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$blockage isSoft]} {
    lappend soft $rect
  } else {
    lappend hard $rect
  }
}
proc covers {outer inner} {
  lassign $outer ax0 ay0 ax1 ay1
  lassign $inner bx0 by0 bx1 by1
  set slack 0.01
  return [expr {$ax0 <= $bx0 + $slack && $ay0 <= $by0 + $slack && $ax1 >= $bx1 - $slack && $ay1 >= $by1 - $slack}]
}
proc covered_by {rects inner} {
  foreach rect $rects {
    if {[covers $rect $inner]} {
      return 1
    }
  }
  return 0
}
set faults {}
dict for {side members} $rows {
  set members [lsort -real -index 2 $members]
  set x0 [lindex $members 0 2]
  set x1 [lindex $members end 3]
  if {$side eq "north"} {
    set edge [tcl::mathfunc::min {*}[lmap member $members {lindex $member 5}]]
    set corridor [list $x0 $edge $x1 $core_y1]
  } else {
    set edge [tcl::mathfunc::max {*}[lmap member $members {lindex $member 4}]]
    set corridor [list $x0 $core_y0 $x1 $edge]
  }
  if {![covered_by $hard $corridor]} {
    lappend faults "the $side corridor has no hard blockage"
  }
  foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
    set gap [list [lindex $left 3] [expr {max([lindex $left 4], [lindex $right 4])}] [lindex $right 2] [expr {min([lindex $left 5], [lindex $right 5])}]]
    if {![covered_by $soft $gap]} {
      lappend faults "the gap between [lindex $left 1] and [lindex $right 1] has no soft blockage"
    }
  }
}
set keepouts [concat $hard [lmap inst $macros {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]]
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach rect $keepouts {
    lassign $rect kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {[llength $intruders]} {
  lappend faults "[llength $intruders] cells in hard blockages or on macros, such as [lrange $intruders 0 2]"
}
verdict keepouts [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults {; }] : "[llength $hard] hard and [llength $soft] soft blockages, corridors and gaps covered, no cell inside"}]

# pins
proc side_of {name} {
  if {[regexp {^(smp_|clk_acq$)} $name]} {
    return west
  }
  if {[regexp {^(trg_|fld_)} $name]} {
    return east
  }
  if {[regexp {^(reg_|clk_reg$|rst_|scan_|test_mode$)} $name]} {
    return north
  }
  return ""
}
set faults {}
set counts {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want [side_of $name]
  set pins [$bterm getBPins]
  if {$want eq "" || ![llength $pins]} {
    lappend faults "$name [expr {$want eq "" ? "has no planned side" : "is not placed"}]"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      set layer_want [expr {$want eq "north" ? $pin_layer_horizontal_edge : $pin_layer_vertical_edge}]
      if {$side ne $want || $layer ne $layer_want} {
        lappend faults "$name on the $side edge in $layer (wants $want, $layer_want)"
      }
    }
  }
  dict incr counts $want
}
verdict pins [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[llength $faults] misplaced, such as [join [lrange $faults 0 2] {; }]" : "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north]"}]

# routing layers
# Signals stay on met1 to met4. The grid has met1 rails and met4 and met5
# straps, and nothing above met5.
set levels {met1 1 met2 2 met3 3 met4 4 met5 5}
set faults {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        # pdngen pads its via stacks with met2 and met3 fill, which is no stripe
        if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
          dict set layers [[$wire getTechLayer] getName] 1
        }
      }
    }
    foreach layer {met1 met4 met5} {
      if {![dict exists $layers $layer]} {
        lappend faults "[$net getName] has no $layer stripes"
      }
    }
    foreach layer [dict keys $layers] {
      if {$layer ni {met1 met4 met5}} {
        lappend faults "[$net getName] has stripes on $layer"
      }
    }
  } elseif {[set wire [$net getWire]] ne "NULL"} {
    # A path that starts on a cell pin on li1 and leaves it through mcon is
    # no wire on li1: only two points of one path on one layer make a wire.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set last {}
        continue
      }
      set layer [[$decoder getLayer] getName]
      set point [list $layer {*}[$decoder getPoint]]
      if {[lindex $last 0] eq $layer && $last ne $point &&
          (![dict exists $levels $layer] || [dict get $levels $layer] > 4)} {
        lappend faults "[$net getName] is routed on $layer"
        break
      }
      set last $point
    }
  }
}
verdict layers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "signals within met1 to met4, grid on met1, met4 and met5"}]

# power sources
# Sign-off feeds the grid at the met5 strap ends on the west and east die
# edges, whose coordinates stand in signoff/sdt.toml. They must still be the
# strap ends of this database.
set ends {}
foreach name {VPWR VGND} {
  set points {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
          continue
        }
        set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        if {[$wire xMin] <= [$die xMin]} {
          lappend points [format "%.3f %.3f" [um [expr {[$wire xMin] + 500}]] $y]
        }
        if {[$wire xMax] >= [$die xMax]} {
          lappend points [format "%.3f %.3f" [um [expr {[$wire xMax] - 500}]] $y]
        }
      }
    }
  }
  dict set ends $name [lsort $points]
}
set configuration [read [open signoff/sdt.toml]]
set faults {}
foreach name {VPWR VGND} {
  set stated {}
  if {[regexp "\nsources\\.$name = \\\[(.*?)\n\\\]" $configuration match body]} {
    foreach {match x y} [regexp -all -inline {\["met5", ([0-9.]+), ([0-9.]+)\]} $body] {
      lappend stated [format "%.3f %.3f" $x $y]
    }
  }
  if {![llength [dict get $ends $name]]} {
    lappend faults "no met5 strap of $name reaches the west or east die edge"
  } elseif {[lsort $stated] ne [dict get $ends $name]} {
    lappend faults "$name: [llength $stated] sources in signoff/sdt.toml, [llength [dict get $ends $name]] strap ends here, and they differ (copy them from the flow's power_sources.txt)"
  }
}
verdict power_sources [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults {; }] : "[llength [dict get $ends VPWR]] VPWR and [llength [dict get $ends VGND]] VGND strap ends, as signoff/sdt.toml gives them"}]

# scan chains
# Chain k runs from scan_in[k] to scan_out[k] through the flops' SCD pins and
# any buffers on the way. Chains 0 to 6 hold clk_acq flops and chain 7 clk_reg
# flops only, and no chain may end on the first stage of a synchronizer.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc passes {master} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)\w*_[0-9]+$} [$master getName]]
}

# clock port behind a flop's clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match *__sdlclkp_* [$master getName]] || [string match *__dlclkp_* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[passes $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# the SCD pins and scan outputs that a net reaches through buffers, and
# through the AND with scan_en that ends each chain
proc scan_gate {iterm} {
  global block
  set inst [$iterm getInst]
  if {![string match *__and2_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  # repair may have buffered scan_en on its way to the gate
  set port_net [[$block findBTerm scan_en] getNet]
  set enable [[$inst findITerm B] getNet]
  for {set depth 0} {$depth < 64 && $enable ne "NULL"} {incr depth} {
    if {$enable eq $port_net} {
      return 1
    }
    set driver [driver_of $enable]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return 0
    }
    set buffer [$driver getInst]
    if {![passes [$buffer getMaster]] || [string match *inv* [[$buffer getMaster] getName]]} {
      return 0
    }
    set enable [[$buffer findITerm A] getNet]
  }
  return 0
}

proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {([passes [$inst getMaster]] && ![string match *__inv* [[$inst getMaster] getName]]) || [scan_gate $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {__e?df} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set chain_lengths {}
set faults {}
if {[llength $plain_flops]} {
  lappend faults "[llength $plain_flops] flops have no scan input, such as [lrange $plain_flops 0 2]"
}
set chains [expr {$scan_chains_acq + 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain == $scan_chain_reg ? "clk_reg" : "clk_acq"}]
  set start [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$start eq "NULL" ? "NULL" : [$start getNet]}]
  set length 0
  set last ""
  set ended 0
  set other_clocks {}
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend faults "chain $chain [expr {$length ? "after $last" : "at scan_in"}] reaches [llength $sinks] scan inputs"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on [$sink getName]"
      }
      set ended 1
      break
    }
    set inst [$sink getInst]
    set name [$inst getName]
    if {[dict get $scan_flops $name]} {
      lappend faults "chain $chain passes $name twice or shares it"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $name
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne $clock} {
      lappend other_clocks "$name ([expr {$root eq "" ? "no clock port" : $root}])"
    }
    set output [$inst findITerm Q]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  if {!$ended && ![llength [lsearch -all -inline $faults "chain $chain *"]]} {
    lappend faults "chain $chain is not stitched"
  }
  if {[llength $other_clocks]} {
    lappend faults "chain $chain ($clock) holds [llength $other_clocks] flops of another clock, such as [lrange $other_clocks 0 1]"
  }
  if {[regexp {\.(meta|first)(\$|\[|$)} $last]} {
    lappend faults "chain $chain ends on $last, the first stage of a synchronizer"
  }
  lappend chain_lengths $length
}
set loose {}
dict for {name used} $scan_flops {
  if {!$used} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  lappend faults "[llength $loose] scan flops are in no chain, such as [lrange $loose 0 2]"
}
verdict scan [expr {![llength $faults] && [dict size $scan_flops]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] {; }] : "[dict size $scan_flops] scan flops in chains of $chain_lengths, one clock each"}]

puts "$failures failed"
if {$failures} {
  exit 1
}
