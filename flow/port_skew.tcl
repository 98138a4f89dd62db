# Port registers against their clock's mean register arrival
# Sign-off holds the registers on port paths to 3% of the period or 0.5 ns
# of their clock's mean register arrival, the larger, on a die with macros,
# at every corner. These procedures measure the offsets with the sign-off
# helper's own arrival measure (::clock_arrival, which the constraints load)
# and delay early registers by a clock buffer in front of their clock pins.
# Sourced by the route stage and by the ECO on the routed database.

# The registers on paths from the given input ports and to the given output
# ports, as a dict of full instance names.
proc port_register_set {inputs outputs} {
  set found {}
  foreach inst [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
    dict set found [get_full_name $inst] 1
  }
  return $found
}

# Each port register's clock pin at the corner, as pin -> {clock limit
# offset}, with the limit and the offset from the clock's mean in ns.
proc port_offsets {registers corner} {
  set found {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] == 0} {
      continue
    }
    set mean [dict get $means $corner]
    set limit [expr {max(0.03 * [get_property $clock period], 0.5)}]
    dict for {pin corners} $pins {
      if {[dict exists $registers [get_full_name [$pin instance]]]} {
        dict set found $pin [list $name $limit [expr {([dict get $corners $corner] - $mean) * 1e9}]]
      }
    }
  }
  return $found
}

# One line per clock: the port registers, how many are over the limit, and
# the worst offset with its register.
proc port_summary {offsets corner} {
  set worst {}
  dict for {pin record} $offsets {
    lassign $record clock limit offset
    if {![dict exists $worst $clock]} {
      dict set worst $clock [list 0.0 0 0 $limit ""]
    }
    lassign [dict get $worst $clock] most over count limit register
    if {abs($offset) > $most} {
      set most [expr {abs($offset)}]
      set register "[get_full_name [$pin instance]] at [format %+.3f $offset] ns"
    }
    dict set worst $clock [list $most [expr {$over + (abs($offset) > $limit)}] [expr {$count + 1}] $limit $register]
  }
  set lines {}
  dict for {clock record} $worst {
    lassign $record most over count limit register
    lappend lines [format "%s at %s: port registers %d, %d over %.2f ns, worst %.3f ns off the mean (%s)" \
      $clock $corner $count $over $limit $most $register]
  }
  join $lines "; "
}

# The early port registers, more than the limit less guard (ns) ahead of the
# mean, grouped by their clock net: a dict of net name -> pins.
proc early_ports {offsets guard} {
  set early {}
  dict for {pin record} $offsets {
    lassign $record clock limit offset
    if {$offset < -($limit - $guard)} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $early
}

# A clock buffer of the given cell in front of register clock pins, at their
# centre; they then see the clock about one buffer's delay later. The new net
# is a clock net like the tree's. Returns the buffer's database instance.
proc delay_clock {pins name cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  unset_dont_use $cell
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]]
  set_dont_use $cell
  set inst [sta::sta_to_db_inst $buffer]
  if {$inst eq "NULL" || $inst eq ""} {
    error "insert_buffer returned no buffer for $name"
  }
  [[$inst findITerm X] getNet] setSigType CLOCK
  return $inst
}
