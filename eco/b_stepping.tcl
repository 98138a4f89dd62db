source flow/kit.tcl
source flow/npc_padding.tcl

# B-stepping ECO on the routed A database
# The B stepping checks hold with 60 ps of uncertainty and every signal net
# against a transition of 0.8 ns. Function, the clock tree, the macros and the
# pins stay as they are. Drivers of slow nets are resized first, since a
# resized cell keeps its nets and their extracted parasitics; only the nets
# that the largest size of their driver cannot bring under the target get a
# buffer, each chosen so that its driver stays within its own transition and
# capacitance limits. Hold is repaired after that, at all three corners, and
# setup by sizes. Unchanged cells stay locked while the new and resized ones
# are legalised within 10 um. The first round routes every net again along
# its guide, later rounds the nets of changed cells; a closing round after
# the antenna diodes repairs what they leave, and timing steps on the
# extracted wires of the last route size for setup and repair what is left.

set typical_corner tt_025C_1v80
define_scene $typical_corner -mode [sta::cmd_mode_name] \
  -liberty [list $cell_lib_dir/sky130_fd_sc_hd__$typical_corner.lib]
read_liberty -corner $typical_corner $cell_lib_dir/sky130_fd_sc_hd__$typical_corner.lib
foreach lib $sram_libs {
  read_liberty -corner $typical_corner $lib
}
set corners [list $slow_corner $typical_corner $fast_corner]

set start $::env(SDT_ECO_START)
read_db $start/final.odb
load_layers
load_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so it is read after the parasitics;
# they are read once more after it, since a load that the SDC sets after them
# is not timed until they are read again. Read before the parasitics, the SDC
# picks its register from ideal arrivals, not those that sign-off uses. The
# clock tree is frozen, so the register stays near the mean through the
# rounds.
foreach corner $corners {
  read_spef -corner $corner $start/routed_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDT_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $start/routed_$corner.spef
}

set slew_limit 0.8
set slew_target [expr {$slew_limit * (1.0 - $::env(SDT_ECO_SLEW_MARGIN) / 100.0)}]
set hold_margin $::env(SDT_ECO_HOLD_MARGIN)
# The legaliser's bound is per axis, in whole um: 7 um each way keeps every
# move within 10 um.
set move_limit 10.0
set axis_limit 7
set diode_cell sky130_fd_sc_hd__diode_2
set route_iterations 12
set route_attempts 10
set eco_rounds $::env(SDT_ECO_ROUNDS)
set setup_margin $::env(SDT_ECO_SETUP_MARGIN)
set setup_iterations 300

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
}

# Setup is judged in functional mode, as sign-off times it; the flow
# constraints leave scan_en free, and their scan paths are timed at 40 ns in
# shift mode.
proc setup_figures {} {
  global slow_corner
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set scene [sta::find_scene $slow_corner]
  set figures [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  return $figures
}

proc hold_figure {} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  return $worst
}

# the database net of a pin (instance/pin) or port that a report names
proc reported_net {name} {
  global block
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "a report names $name, which is no pin or port"
    }
    set net [$bterm getNet]
  } else {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "a report names $name, which is no pin"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "a report names $name, which has no net"
  }
  return $net
}

# nets over a transition, each with its worst pin slew
proc slow_nets {limit} {
  global reports
  set_max_transition $limit [current_design]
  set file $reports/eco_slew_scan.txt
  report_check_types -max_slew -violators -max_count 1000000 > $file
  set nets {}
  set text [open $file]
  foreach line [split [read $text] \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line match name slew]} {
      continue
    }
    set net [reported_net $name]
    set key [$net getName]
    if {![dict exists $nets $key] || [dict get $nets $key] < $slew} {
      dict set nets $key $slew
    }
  }
  close $text
  return $nets
}

# nets over a capacitance limit (SRAM output pins among them)
proc heavy_nets {} {
  global reports block
  set file $reports/eco_capacitance_scan.txt
  report_check_types -max_capacitance -violators -max_count 1000000 > $file
  set nets {}
  set text [open $file]
  foreach line [split [read $text] \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match name]} {
      continue
    }
    set net [reported_net $name]
    dict set nets [$net getName] $net
  }
  close $text
  puts "eco: [dict size $nets] nets over a capacitance limit"
  return $nets
}

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc barred {name} {
  global dont_use_patterns
  foreach pattern $dont_use_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Larger drives of a cell's own family, smallest first: same name but the
# drive suffix, same pins, and not barred.
proc larger_sizes {inst} {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] match family drive]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^${family}_(\[0-9\]+)\$" [$other getName] match other_drive] || $other_drive <= $drive} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      if {[barred [$other getName]]} {
        continue
      }
      lappend sizes [list $other_drive [$other getName]]
    }
  }
  lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set timing $reports/eco_timing.txt
file delete $timing
tee -file $timing -append -quiet [list timing_summary "A database, B constraints"]
lassign [setup_figures] setup_wns_before setup_tns_before
set hold_before [hold_figure]
set slow_before [slow_nets $slew_limit]

remove_fillers

# transitions: resizing
# Each slow net's driver takes the smallest larger size that brings the net
# under the target. A size whose own inputs then break the target is not
# taken. Two passes catch the nets that a first resize loaded.
proc resize_slow {} {
  global block slew_target
  set unsized {}
  set resized 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    dict for {name slew} [slow_nets $slew_target] {
      set net [$block findNet $name]
      set driver [driver_of $net]
      if {$driver eq "" || [[$driver getMaster] isBlock] || [clock_cell $driver]} {
        dict set unsized $name $net
        continue
      }
      set original [[$driver getMaster] getName]
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      set input_before [tcl::mathfunc::max 0.0 {*}[lmap input $inputs {net_slew $input}]]
      set chosen ""
      foreach size [larger_sizes $driver] {
        replace_cell [$driver getName] $size
        set input_after [tcl::mathfunc::max 0.0 {*}[lmap input $inputs {net_slew $input}]]
        if {[net_slew $net] <= $slew_target && $input_after <= max($slew_target, $input_before)} {
          set chosen $size
          break
        }
      }
      if {$chosen eq ""} {
        replace_cell [$driver getName] $original
        dict set unsized $name $net
        continue
      }
      dict unset unsized $name
      incr resized
    }
  }
  set unsized [dict filter $unsized script {name net} {expr {[net_slew $net] > $slew_target}}]
  puts "eco: $resized drivers resized, [dict size $unsized] nets left for buffers"
  return $unsized
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# transitions: buffers
# A net that no size of its driver brings under the target is cut. Its loads
# are split along the longer side of their box into groups no wider than
# cluster_span and of at most group_loads pins, and each group's buffer stands
# halfway between the driver and the group's centre, which halves the wire's
# resistance on either side. Where one group is enough but the driver's own
# pin is already slow and the driver is no buffer, the driver is too weak for
# the net, and a buffer beside it takes every load. A net over a capacitance
# limit gets its buffer beside the driver too. Clock nets are frozen and are
# left.
set cluster_span 250.0
set group_loads 24
set driver_share 0.75
set buffers 0
proc is_buffer {inst} {
  regexp {__buf_[0-9]+$} [[$inst getMaster] getName]
}

# Drive budgets from the slow corner's Liberty. A buffer's input and the wire
# to it are the load of the driver that it is put on, so every buffer is
# chosen against the load that the driver can take: the load at which the
# driver's output transition reaches the stage's target, at the worst
# transition on its inputs now, and never over 90% of its pin's
# max_capacitance. Where the buffers that a net needs are more than that, a
# smaller buffer that the driver can drive stands beside it and takes every
# load, and the net beyond it is split from there. Wires count wire_per_um
# for each um from the driver to a buffer's place, and beside_span um for a
# buffer beside the driver, since the legaliser puts it where there is room.
# Hold buffers are the resizer's own (repair_timing -hold); a net that they
# leave slow or overloaded is found by the scan that decides on the next
# round or timing step.
set wire_per_um 0.0002
set beside_span 10.0
set buffer_cells {
  sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_16
}
set liberty_text {}
set liberty_cells {}
# the text of a cell's group in the slow corner's Liberty
proc liberty_cell {master} {
  global liberty_text liberty_cells cell_lib_dir slow_corner
  if {[dict exists $liberty_cells $master]} {
    return [dict get $liberty_cells $master]
  }
  if {$liberty_text eq ""} {
    set file [open $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib]
    set liberty_text [read $file]
    close $file
  }
  set at [string first "\n    cell (\"$master\")" $liberty_text]
  if {$at < 0} {
    error "cell $master is not in the $slow_corner Liberty"
  }
  set end [string first "\n    cell (" $liberty_text [expr {$at + 1}]]
  if {$end < 0} {
    set end [string length $liberty_text]
  }
  set text [string range $liberty_text $at $end]
  dict set liberty_cells $master $text
  return $text
}
proc numbers {text} {
  lmap value [split [string map {\" {} \\ {} \n {} " " {}} $text] ,] {expr {double($value)}}
}
# linear interpolation of y over x at at, held at the ends
proc interpolate {xs ys at} {
  if {$at <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    if {$at <= [lindex $xs $i]} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set x1 [lindex $xs $i]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $ys end]
}
# The largest load (pF) at which every output transition of the cell stays
# at or under target with input_slew on its inputs, and at most 90% of its
# outputs' max_capacitance.
proc liberty_load_at {master input_slew target} {
  set text [liberty_cell $master]
  set tables [regexp -all -inline \
    {(?:rise|fall)_transition \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\(([^;]*)\);} $text]
  set limit 1e9
  if {[llength $tables] == 0} {
    puts "eco: no transition table for $master in the Liberty, its budget is its max_capacitance"
  }
  foreach {match index_1 index_2 values} $tables {
    set slews [numbers $index_1]
    set loads [numbers $index_2]
    set rows [regexp -all -inline {"[^"]*"} $values]
    if {[llength $rows] != [llength $slews]} {
      error "transition table of $master: [llength $rows] rows for [llength $slews] input transitions"
    }
    set columns {}
    for {set column 0} {$column < [llength $loads]} {incr column} {
      set at_slew [interpolate $slews [lmap row $rows {lindex [numbers $row] $column}] $input_slew]
      lappend columns $at_slew
    }
    if {[lindex $columns 0] > $target} {
      set load 0.0
    } elseif {[lindex $columns end] <= $target} {
      set load [lindex $loads end]
    } else {
      set load [interpolate $columns $loads $target]
    }
    set limit [expr {min($limit, $load)}]
  }
  foreach {match cap} [regexp -all -inline {max_capacitance : ([0-9.eE+-]+);} $text] {
    set limit [expr {min($limit, 0.9 * $cap)}]
  }
  return $limit
}
proc input_capacitance {master pin} {
  set text [liberty_cell $master]
  set pattern [format {pin \("%s"\) \{[^\}]*?\n\s*capacitance : ([0-9.eE+-]+);} $pin]
  if {![regexp $pattern $text match cap]} {
    error "no capacitance for $master/$pin in the Liberty"
  }
  return $cap
}
set budget_cache {}
# the load that a driver can take now
proc drive_budget {driver} {
  global slew_target budget_cache
  set master [[$driver getMaster] getName]
  if {[[$driver getMaster] isBlock] || ![string match sky130_fd_sc_hd__* $master]} {
    return 1e9
  }
  set input_slew 0.0
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"]
      set input_slew [expr {max($input_slew, [get_property $pin slew_max])}]
    }
  }
  # in steps of 0.05 ns, rounded up
  set step [expr {ceil($input_slew / 0.05) * 0.05}]
  set key "$master $step"
  if {![dict exists $budget_cache $key]} {
    dict set budget_cache $key [liberty_load_at $master $step $slew_target]
  }
  return [dict get $budget_cache $key]
}
# each buffer cell's input capacitance and the load that it drives within the
# target with the target's transition on its input
set buffer_input {}
set buffer_drive {}
foreach cell $buffer_cells {
  dict set buffer_input $cell [input_capacitance $cell A]
  dict set buffer_drive $cell [liberty_load_at $cell $slew_target $slew_target]
  puts [format "eco: %s input %.4f pF, drives %.4f pF within %.2f ns" $cell \
    [dict get $buffer_input $cell] [dict get $buffer_drive $cell] $slew_target]
}
# The load of a net at ss as its driver sees it now; a net without wire
# parasitics counts wire_per_um for each um of the half perimeter of its
# pins.
proc net_load {net} {
  global slow_corner dbu wire_per_um
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "net [$net getName] is not known to the timer"
  }
  set scene [sta::find_scene $slow_corner]
  set load [expr {[$sta_net capacitance $scene max] * 1e12}]
  if {[$sta_net wire_capacitance $scene max] <= 0.0} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [pin_center $iterm] x y
      lappend xs [expr {$x / $dbu}]
      lappend ys [expr {$y / $dbu}]
    }
    if {[llength $xs] > 0} {
      set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set load [expr {$load + $wire_per_um * $half_perimeter}]
    }
  }
  return $load
}
# The smallest buffer that drives load within the target; the largest if
# none does.
proc driving_buffer {load} {
  global buffer_cells buffer_drive
  foreach cell $buffer_cells {
    if {[dict get $buffer_drive $cell] >= $load} {
      return $cell
    }
  }
  return [lindex $buffer_cells end]
}
# The largest buffer whose input and wire_um of wire fit a budget; the
# smallest if none fits.
proc fitting_buffer {budget wire_um} {
  global buffer_cells buffer_input wire_per_um
  foreach cell [lreverse $buffer_cells] {
    if {[dict get $buffer_input $cell] + $wire_per_um * $wire_um <= $budget} {
      return $cell
    }
  }
  return [lindex $buffer_cells 0]
}
set weak_drivers {}
proc split_slow {nets {beside {}} {depth 0}} {
  global dbu cluster_span group_loads buffers slew_target driver_share block
  global buffer_input buffer_drive wire_per_um beside_span weak_drivers
  dict for {name net} $nets {
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [clock_cell $driver]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_center $iterm] driver_x driver_y
        continue
      }
      lassign [pin_center $iterm] x y
      lappend points [list [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    if {[llength $points] == 0 || $driver eq ""} {
      continue
    }
    set driver_slew 0.0
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq $net} {
        set driver_slew [get_property [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"] slew_max]
      }
    }
    set driver_x [expr {$driver_x / $dbu}]
    set driver_y [expr {$driver_y / $dbu}]
    set load [net_load $net]
    set budget [drive_budget $driver]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set groups [expr {int(ceil(max($width, $height) / $cluster_span))}]
    set groups [expr {max(1, $groups, int(ceil([llength $points] / double($group_loads))))}]
    set groups [expr {min([llength $points], $groups)}]
    set share 0.5
    if {$depth == 0 && ([dict exists $beside $name] || \
        ($groups == 1 && $driver_slew > $driver_share * $slew_target && ![is_buffer $driver]))} {
      set groups 1
      set share 0.0
    }
    set points [lsort -real -index $axis $points]
    set count [llength $points]
    # each group's members, place and cell, and the load that they put on
    # the driver
    set plan {}
    set driver_load 0.0
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
      set x [expr {$driver_x + $share * ($x - $driver_x)}]
      set y [expr {$driver_y + $share * ($y - $driver_y)}]
      if {$share == 0.0} {
        set cell [driving_buffer $load]
        set wire $beside_span
      } else {
        set cell [expr {[llength $members] > 16 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}]
        set wire [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      }
      set driver_load [expr {$driver_load + [dict get $buffer_input $cell] + $wire_per_um * $wire}]
      lappend plan [list $members $x $y $cell]
    }
    if {$driver_load > $budget && $depth == 0} {
      # A first buffer that the driver can drive stands beside it with every
      # load; the net beyond it is split from there when that buffer cannot
      # drive it alone.
      set cell [fitting_buffer $budget $beside_span]
      if {[dict get $buffer_input $cell] + $wire_per_um * $beside_span > $budget} {
        dict set weak_drivers [$driver getName] [list $name $budget]
      }
      # insert_buffer makes the names unique with a suffix of its own and
      # returns the buffer
      set first [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell \
        -load_pins [lmap point $points {lindex $point 2}] -buffer_name eco_slew_$buffers \
        -net_name eco_slew_net_$buffers -location [list $driver_x $driver_y]]]
      if {$first eq "NULL" || $first eq ""} {
        error "insert_buffer returned no buffer for eco_slew_$buffers"
      }
      incr buffers
      set new_net NULL
      foreach iterm [$first getITerms] {
        if {[$iterm isOutputSignal]} {
          set new_net [$iterm getNet]
        }
      }
      if {$new_net eq "NULL"} {
        error "the buffer [$first getName] drives no net"
      }
      if {$groups > 1 || $share > 0.0 || $load > [dict get $buffer_drive $cell]} {
        split_slow [dict create [$new_net getName] $new_net] {} 1
      }
      continue
    }
    if {$driver_load > $budget} {
      dict set weak_drivers [$driver getName] [list $name $budget]
    }
    foreach group $plan {
      lassign $group members x y cell
      insert_buffer -buffer_cell $cell -load_pins [lmap point $members {lindex $point 2}] \
        -buffer_name eco_slew_$buffers -net_name eco_slew_net_$buffers -location [list $x $y]
      incr buffers
    }
  }
}

# legalisation and routing
# Unchanged cells are locked. The legaliser keeps padding only on cells that
# it may move, so each new or resized cell of an npc.2 pair is padded on the
# side where it meets its partner. No cell of the A database may end up more
# than move_limit from its place there.
set pad_left {}
set pad_right {}
foreach pair $npc_pairs {
  lassign $pair left right
  dict set pad_right $left 1
  dict set pad_left $right 1
}
proc snapshot {} {
  global block
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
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

# Returns the cells that the legaliser could not place within the
# displacement (DPL-0036 names them).
proc legalise_some {movable displacement} {
  global block pad_left pad_right reports
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    set master [[$inst getMaster] getName]
    set left [dict exists $pad_left $master]
    set right [dict exists $pad_right $master]
    if {$left || $right} {
      dpl::set_padding_inst $inst $left $right
      lappend padded $inst
    }
  }
  set log $reports/eco_legalise.txt
  set failed {}
  if {[catch {tee -file $log -quiet [list detailed_placement -max_displacement $displacement]} message]} {
    set text [open $log]
    foreach {match name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} [read $text]] {
      lappend failed $name
    }
    close $text
    if {[llength $failed] == 0} {
      error "detailed_placement failed and named no cell: $message"
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  return $failed
}

# Resized cells are legalised first, while the round has no new cell. One
# that finds no room within the move limit (dense rows near the word queue)
# takes its old size and place back, and the others try again from their
# places at the round's start (orientation first, since setting it moves the
# cell's box). The nets of the cells put back are cut by
# buffers instead. New cells go in last, as far as they must, since a
# buffer's place is only a target (it may fall on a macro).
# With in_place set, a slew driver that the legaliser moves is put back as
# well, in every attempt but the last two: a cell that is resized and moved
# counts twice against the 3% of instances that the B stepping may touch,
# and a buffer on its net counts once. A driver of drive 0 keeps its move,
# since its output cannot drive even a buffer a few um away within the
# target (an a2111oi_0 reaches 0.72 ns at ss into 3.5 fF).
proc cells_since {round_start} {
  global block
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_start $name]} {
      dict set added $name 1
    } elseif {[lindex [dict get $round_start $name] 0] ne [[$inst getMaster] getName]} {
      dict set resized $name 1
    }
  }
  list $added $resized
}

proc distance_from {inst record} {
  global dbu
  lassign [lindex $record 1] old_x old_y
  lassign [$inst getLocation] x y
  expr {hypot($x - $old_x, $y - $old_y) / $dbu}
}

set place_attempts 8
proc place_resized {round_start {in_place 0}} {
  global block move_limit before place_attempts
  lassign [cells_since $round_start] added pending
  set reverted {}
  set moved_back 0
  set nets {}
  for {set attempt 1} {$attempt <= $place_attempts} {incr attempt} {
    dict for {name flag} $pending {
      set inst [$block findInst $name]
      lassign [dict get $round_start $name] master location orient
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
    set failed {}
    set unplaced [legalise_some $pending {50 20}]
    foreach name $unplaced {
      foreach candidate [list $name [string map {\\ {}} $name]] {
        if {[dict exists $pending $candidate]} {
          lappend failed $candidate
          break
        }
      }
    }
    if {[llength $unplaced] > 0 && [llength $failed] == 0} {
      error "the legaliser names cells that are not being placed: $unplaced"
    }
    dict for {name flag} $pending {
      if {$name in $failed} {
        continue
      }
      set inst [$block findInst $name]
      lassign [dict get $round_start $name] master location orient
      if {$in_place && $attempt <= $place_attempts - 2 && ![string match *_0 $master]} {
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
          lappend failed $name
          incr moved_back
          continue
        }
      }
      if {[dict exists $before $name] && \
          [distance_from $inst [dict get $before $name]] > $move_limit} {
        lappend failed $name
      }
    }
    if {[llength $failed] == 0} {
      puts "eco: [dict size $pending] resized cells legalised, [dict size $reverted] put back\
        ($moved_back of them since they would have moved)"
      return $nets
    }
    foreach name $failed {
      set inst [$block findInst $name]
      lassign [dict get $round_start $name] master location orient
      replace_cell $name $master
      $inst setOrient $orient
      $inst setLocation {*}$location
      dict unset pending $name
      dict set reverted $name 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  error "resized cells still find no room within $move_limit um after $place_attempts attempts"
}

proc place_added {round_start} {
  global block move_limit before
  lassign [cells_since $round_start] added
  set failed [legalise_some $added {200 50}]
  if {[llength $failed] > 0} {
    error "new cells find no room: $failed"
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [distance_from $inst [dict get $before $name]] > $move_limit} {
      error "$name stands [distance_from $inst [dict get $before $name]] um from its place in the A database"
    }
  }
}

# Every net is routed again along its guide. The incremental global route
# gives guides to the new and changed nets and keeps every other net's guide
# as the A database has it. Kept wires do not serve: read back in a new
# session, the A database's wires beside the ECO's changes leave the router
# with shorts and spacing violations that its passes do not reduce. A router
# in a new session can also stop on pins
# without access beside kept wires (DRT-1231) or on a kept wire that it reads
# as non-orthogonal (DRT-1010); those nets' wires come off, and the route
# starts again.
set route_args [list -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
set route_log $reports/eco_route.txt
file delete $route_log
set rerouted 0
set freed 0
proc route_again {} {
  global route_args route_log route_attempts block freed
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
      if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line match inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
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
    puts "eco: route attempt $attempt stopped on [dict size $nets] nets, whose wires come off"
    incr freed [take_off $nets]
  }
  error "detailed_route still fails after $route_attempts attempts"
}

# The first round routes every net again, since the A database's wires do
# not serve a router in a new session (above). Later rounds run in the
# session whose router laid every wire, as the antenna passes do, so only
# the nets of cells that are new, resized or moved since the round's start
# lose their wires.
proc reroute {round_start full} {
  global block rerouted
  set nets {}
  if {$full} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  } else {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $round_start $name] && [dict get $round_start $name] eq \
          [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set taken [take_off $nets]
  set rerouted [expr {$rerouted + $taken}]
  puts "eco: [expr {$full ? {every net} : {changed nets}}], $taken wires taken off"
  global_route -end_incremental -allow_congestion
  global_connect
  route_again
}

# Antenna repair after the last round, by diodes, each pass followed by a
# route, on every net within a margin of the ratio. The repair legalises the
# whole block around its diodes, which moves clock buffers and other cells
# of the A database and breaks the rule on nets that an earlier pass had
# met. Every cell of the block is therefore locked while the repair runs,
# and the new diodes are legalised alone after it. The resizer's buffer
# insertion also legalises the whole block now and then, which can move a
# cell of the A database more than 10 um; while buffers go in, every placed
# cell is therefore locked, so that such a legalisation can move only the
# cells that are new since the lock.
proc lock_placed {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc release {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc repair_antenna_passes {} {
  global block diode_cell
  set passes 0
  foreach margin {10 20 20 20} {
    set found [check_antennas]
    puts "eco: antenna pass [expr {$passes + 1}], $found nets over the ratio"
    if {$found == 0} {
      break
    }
    set start [snapshot]
    set locked [lock_placed]
    repair_antennas $diode_cell -iterations 1 -ratio_margin $margin -allow_congestion
    release $locked
    lassign [cells_since $start] added
    set failed [legalise_some $added {50 20}]
    if {[llength $failed] > 0} {
      error "diodes find no room: $failed"
    }
    global_connect
    route_again
    incr passes
  }
  return $passes
}

# extraction in a session of its own, as the route stage does it
proc extract {name} {
  global out threads corners
  write_db $out/$name.odb
  exec env SDT_EXTRACT_DB=$out/$name.odb SDT_EXTRACT_SPEF=$out/$name THREADS=$threads \
    openroad -no_init -no_splash -threads $threads -exit flow/extract.tcl >& $out/logs/extract_$name.log
  foreach corner $corners {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
  global last_extraction
  set last_extraction $name
}

# rounds
# Each round repairs against the last extraction, so a second round sees the
# routed wires of the first round's buffers and resized drivers.
set before [snapshot]
set rounds 0
# Clock nets are frozen, so only signal nets count toward another round.
proc signal_nets {nets} {
  global block
  dict filter $nets script {name slew} {
    set net [$block findNet $name]
    set driver [driver_of $net]
    expr {[$net getSigType] ne "CLOCK" && ($driver eq "" || ![clock_cell $driver])}
  }
}
# A round: slew drivers resized where they keep their place, then buffers,
# hold, and setup by sizes with a margin, since the reroute moves the slack
# of the merger's paths by some 0.06 ns either way. Setup goes last, after
# the buffers that add delay; its pin swaps are left out of the rounds that
# keep wires, since a swap changes nets without moving or resizing a cell.
proc eco_round {round full} {
  global timing setup_iterations setup_margin hold_margin slew_target
  set round_start [snapshot]
  global_route -start_incremental
  set unsized [resize_slow]
  set reverted [place_resized $round_start 1]
  set locked [lock_placed]
  split_slow [dict merge $unsized [dict filter $reverted script {name net} {expr {[net_slew $net] > $slew_target}}]]
  set heavy [heavy_nets]
  split_slow $heavy $heavy
  # Hold is repaired at all three corners against the B stepping's
  # uncertainty, in both modes, since the flow constraints leave scan_en
  # free.
  repair_timing -hold -hold_margin $hold_margin -verbose
  release $locked
  place_added $round_start
  set placed [snapshot]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -sequence [expr {$full ? "sizeup,swap" : "sizeup"}] -setup_margin $setup_margin \
    -max_iterations $setup_iterations -verbose
  unset_case_analysis [get_ports {scan_en test_mode}]
  place_resized $placed
  tee -file $timing -append -quiet [list timing_summary "round $round repaired, not yet routed"]
  reroute $round_start $full
  extract eco_round_$round
  tee -file $timing -append -quiet [list timing_summary "round $round routed"]
}

# Another round is due while a signal net is over the transition limit or a
# capacitance limit, or hold or setup misses, by the last extraction.
proc round_due {} {
  global slew_limit
  set slow [signal_nets [slow_nets $slew_limit]]
  set heavy [signal_nets [heavy_nets]]
  lassign [setup_figures] wns
  set due [expr {[dict size $slow] > 0 || [dict size $heavy] > 0 || [hold_figure] < 0.0 || $wns < 0.0}]
  puts "eco: [dict size $slow] signal nets over $slew_limit ns, [dict size $heavy] over a capacitance limit,\
    hold [format %.3f [hold_figure]] ns, setup [format %.3f $wns] ns: [expr {$due ? {a round is due} : {no round is due}}]"
  return $due
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1 && ![round_due]} {
    break
  }
  eco_round $round [expr {$round == 1}]
  incr rounds
}
if {[repair_antenna_passes] > 0} {
  extract eco_antenna
  tee -file $timing -append -quiet [list timing_summary "antenna passes routed"]
}
# The diodes load their nets and their route moves others, which can leave
# diode pins over 0.8 ns and setup short. One closing round repairs what
# they left, and its own antenna passes follow.
if {[round_due]} {
  set round [expr {$rounds + 1}]
  eco_round $round 0
  incr rounds
  if {[repair_antenna_passes] > 0} {
    extract eco_closing_antenna
    tee -file $timing -append -quiet [list timing_summary "closing antenna passes routed"]
  }
}

# Timing steps after the closing round, while a round is due. Each sizes for
# setup first, on the extracted wires of the last route, where a size changes
# only its pins' loads; the rounds size for setup while their new nets are
# not yet routed. Slow and overloaded nets are then repaired as in a round,
# hold is repaired again, and the changed nets are routed and extracted, so
# that the stage ends on the slack of routed, extracted wires.
proc timing_step {step} {
  global setup_margin setup_iterations hold_margin timing slew_target
  set start [snapshot]
  global_route -start_incremental
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -sequence "sizeup" -setup_margin $setup_margin -max_iterations $setup_iterations -verbose
  unset_case_analysis [get_ports {scan_en test_mode}]
  place_resized $start
  set sized [snapshot]
  set unsized [resize_slow]
  set reverted [place_resized $sized 1]
  set locked [lock_placed]
  split_slow [dict merge $unsized [dict filter $reverted script {name net} {expr {[net_slew $net] > $slew_target}}]]
  set heavy [heavy_nets]
  split_slow $heavy $heavy
  repair_timing -hold -hold_margin $hold_margin -verbose
  release $locked
  place_added $start
  reroute $start 0
  extract eco_timing_$step
  tee -file $timing -append -quiet [list timing_summary "timing step $step routed"]
}
for {set step 1} {$step <= 2} {incr step} {
  if {![round_due]} {
    break
  }
  puts "eco: timing step $step"
  timing_step $step
  if {[repair_antenna_passes] > 0} {
    extract eco_timing_antenna_$step
  }
}
check_antennas -report_file $reports/eco_antennas.txt

# fill, as the finish stage puts it in
filler_placement {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
global_connect
check_placement -verbose
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png

foreach corner $corners {
  file copy -force $out/${last_extraction}_$corner.spef $out/final_$corner.spef
}
tee -file $timing -append -quiet [list timing_summary "B database"]
lassign [setup_figures] setup_wns setup_tns
set hold_after [hold_figure]
set slow_after [slow_nets $slew_limit]
set heavy_after [signal_nets [heavy_nets]]

# report
# Instances are counted without fill, decap and taps. Hold buffers are the
# repair's cells (named hold*) and delay cells under any name, over the
# standard-cell area without fill, decap, taps and macros.
set counted 0
set cell_area 0.0
set hold_area 0.0
set added {}
set resized {}
set moved {}
set farthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* $name]} {
    continue
  }
  incr counted
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [regexp {__(dlygate|dlymetal|clkdlybuf4s)} $name]} {
    set hold_area [expr {$hold_area + $area}]
  }
  set inst_name [$inst getName]
  if {![dict exists $before $inst_name]} {
    dict set added $inst_name $name
    continue
  }
  lassign [dict get $before $inst_name] old_master location orient
  if {$old_master ne $name} {
    dict set resized $inst_name [list $old_master $name]
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lassign [$inst getLocation] x y
    lassign $location old_x old_y
    set distance [expr {hypot($x - $old_x, $y - $old_y) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    dict set moved $inst_name $distance
  }
}
set macros_moved 0
set clock_cells_changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
    incr macros_moved
  }
  if {[clock_cell $inst] && [dict exists $before [$inst getName]] && \
      [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr clock_cells_changed
  }
}
set touched [dict size $added]
foreach name [lsort -unique [concat [dict keys $resized] [dict keys $moved]]] {
  incr touched
}
set start_count [expr {$counted - [dict size $added]}]
set buffers_added [llength [lsearch -all [dict keys $added] eco_slew_*]]
set report [open $reports/eco_report.txt w]
puts $report "B-stepping ECO on [file normalize $start/final.odb]"
puts $report [format "instances in the A database %d (fill, decap and taps left out)" $start_count]
puts $report [format "instances added %d, resized %d, moved %d (farthest %.2f um), touched %d (%.2f%%, limit 3%%)" \
  [dict size $added] [dict size $resized] [dict size $moved] $farthest $touched [expr {100.0 * $touched / $start_count}]]
# sign-off's goal counts cells added without diodes, resized and moved,
# a cell that is resized and moved twice, over the placed cells before the
# ECO
set diodes [llength [lsearch -all [dict values $added] $diode_cell]]
set goal_added [expr {[dict size $added] - $diodes}]
puts $report [format "sign-off's count: added %d (diodes left out), resized %d, moved %d: %.2f%% of %d (limit 3%%)" \
  $goal_added [dict size $resized] [dict size $moved] \
  [expr {100.0 * ($goal_added + [dict size $resized] + [dict size $moved]) / ($counted - $goal_added)}] \
  [expr {$counted - $goal_added}]]
puts $report "macros moved $macros_moved, clock cells moved or resized $clock_cells_changed, repair rounds $rounds"
set by_master {}
dict for {name master} $added {
  dict incr by_master $master
}
dict for {master number} $by_master {
  puts $report "  added $master $number"
}
puts $report [format "slew: %d nets over %.1f ns before, %d after; %d cells resized, %d slew buffers" \
  [dict size $slow_before] $slew_limit [dict size $slow_after] [dict size $resized] $buffers_added]
puts $report [format "capacitance: %d signal nets over a limit after" [dict size $heavy_after]]
puts $report "drivers that their buffers load over their drive budget: [dict size $weak_drivers]"
dict for {name info} $weak_drivers {
  puts $report [format "  weak driver %s, net %s, budget %.4f pF" $name [lindex $info 0] [lindex $info 1]]
}
puts $report [format "hold share %.2f%% of %.0f um2 of cell area (limit 8%%)" [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts $report [format "hold worst %.3f ns before, %.3f ns after, flow constraints at ss, tt and ff" $hold_before $hold_after]
puts $report [format "setup at ss in functional mode: wns %.3f ns, tns %.3f ns before; wns %.3f ns, tns %.3f ns after" \
  $setup_wns_before $setup_tns_before $setup_wns $setup_tns]
set totals [regexp -all -inline -line {Number of violations = (\d+)} [read [open $route_log]]]
if {[llength $totals] == 0} {
  error "no violation total in the router's log $route_log"
}
puts $report "nets routed again $rerouted, freed for the router $freed, router violations [lindex $totals end],\
  antenna violations [check_antennas]"
dict for {name masters} $resized {
  puts $report "  resized $name [join $masters { to }]"
}
dict for {name distance} $moved {
  puts $report [format "  moved %s %.2f um" $name $distance]
}
close $report
