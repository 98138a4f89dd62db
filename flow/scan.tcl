proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  return [$bterm getNet]
}

proc swap_to_scan {block scan_enable} {
  set flops {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin ne ""} {
      lappend flops $inst $twin
    }
  }
  foreach {inst twin} $flops {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
  }
  return [expr {[llength $flops] / 2}]
}

# Flops reached from a clock port through buffers, inverters and clock gates.
proc clock_domain {block port} {
  set flops {}
  set nets [list [net_of_port $block $port]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
          lappend flops $inst
        }
      } elseif {[string match *dlclkp* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# First stage of a two-flop synchronizer: D comes straight from a port, a tie
# or a flop of the other domain, and Q feeds exactly one flop of this domain.
# Returns that second stage, or "".
proc second_stage {inst domain_of} {
  set d [[$inst findITerm D] getNet]
  set q [[$inst findITerm Q] getNet]
  if {$d eq "NULL" || $q eq "NULL"} {
    return ""
  }
  # look through buffers that placement may have put in front of D
  set foreign 0
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[llength [$d getBTerms]] > 0} {
      set foreign 1
      break
    }
    set driver ""
    foreach iterm [$d getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    set name [$driver getName]
    if {[string match *conb* $master]} {
      set foreign 1
      break
    }
    if {[dict exists $domain_of $name]} {
      set foreign [expr {[dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
      break
    }
    if {![regexp {__(buf|clkbuf|dlygate)} $master] || [$driver findITerm A] eq "NULL"} {
      break
    }
    set d [[$driver findITerm A] getNet]
    if {$d eq "NULL"} {
      break
    }
  }
  set loads [lmap iterm [$q getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {!$foreign || [llength $loads] != 1 || [llength [$q getBTerms]] > 0} {
    return ""
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} {
    return ""
  }
  return [[$load getInst] getName]
}

# Serpentine order over columns of a group of flops, starting and ending at
# its north edge.
proc serpentine {flops} {
  set points [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(2, 2 * round(sqrt([llength $points] * double($width) / $height) / 2.0))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach point $points {
      set index [expr {min($columns - 1, int(($columns * double([lindex $point 1] - $x0)) / $width))}]
      if {$index == $column} {
        lappend members $point
      }
    }
    set direction [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 2 $members] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# A synchronizer's second stage follows its first stage, and no chain ends on a
# first stage.
proc keep_synchronizers {chain pairs} {
  set names [lmap inst $chain {$inst getName}]
  set by_name [dict create]
  foreach inst $chain {
    dict set by_name [$inst getName] $inst
  }
  foreach {first second} $pairs {
    set at [lsearch -exact $names $first]
    set from [lsearch -exact $names $second]
    if {$at < 0 || $from < 0} {
      continue
    }
    set names [lreplace $names $from $from]
    set at [lsearch -exact $names $first]
    set names [linsert $names [expr {$at + 1}] $second]
  }
  set last [lindex $names end]
  if {[dict exists $pairs $last] && [llength $names] > 1} {
    set names [linsert [lrange $names 0 end-1] end-1 $last]
  }
  return [lmap name $names {dict get $by_name $name}]
}

proc connect_chain {block chain index} {
  set previous [net_of_port $block "scan_in\[$index\]"]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$index]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd connect $previous
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
      set q [odb::dbNet_create $block [$inst getName]_scan_q]
      [$inst findITerm Q] connect $q
    }
    set previous $q
  }

  # scan_out is a constant in the netlist: its port buffer, or else the port
  # itself, moves to the end of the chain
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  set driver ""
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {__buf_} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set constant [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    $port disconnect
    $port connect $previous
    set constant $tied
  }
  remove_unloaded $constant
}

# Remove a net that drives nothing, and its driver once all of the driver's
# outputs drive nothing.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set used 0
    foreach output [$inst getITerms] {
      set other [$output getNet]
      if {[$output isOutputSignal] && $other ne "NULL" && $other ne $net} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The last flop of a chain drives scan_out, which must be known once reset is
# applied. A flop without reset (an SRAM read register) or a synchronizer's
# first stage there would leave it unknown, so the last flop with a reset that
# is neither moves to the end.
proc end_on_reset {chain pairs} {
  set seconds [dict values $pairs]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $pairs $name] || $name in $seconds} {
      continue
    }
    return [concat [lreplace $chain $index $index] [list $inst]]
  }
  error "no flop with a reset for the end of a chain of [llength $chain] flops"
}
