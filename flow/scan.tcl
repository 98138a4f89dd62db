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

  # scan_out is a constant in the netlist. An AND with scan_en takes the place
  # of its port buffer, or else goes in front of the port, so that the port
  # stays low in functional mode and is known after reset whatever the last
  # flop of the chain holds.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  set driver ""
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {__buf_} [[$driver getMaster] getName]]} {
    set constant [[$driver findITerm A] getNet]
    set output $tied
    set location [$driver getLocation]
    odb::dbInst_destroy $driver
  } else {
    $port disconnect
    set output [odb::dbNet_create $block scan_out_$index]
    $port connect $output
    set constant $tied
    set location [[lindex $chain end] getLocation]
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] scan_out_gate_$index]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [net_of_port $block scan_en]
  [$gate findITerm X] connect $output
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

