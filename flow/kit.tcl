source flow/settings.tcl
set_thread_count $threads

set top $::env(SDT_TOP)
set out $::env(SDT_OUT)
set reports $out/reports
file mkdir $reports

define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  # The SRAMs have a typical view only, read at both corners. STA warns that
  # the library exists already, and gives both corners its arcs.
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}

proc load_layers {} {
  global layer_rc via_resistance signal_layers clock_layers
  dict for {layer rc} $layer_rc {
    lassign $rc capacitance resistance
    set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Placement padding, set before each legalisation: the tie cell on both
# sides, and the cells of flow/npc_padding.tcl on the side where they meet a
# cell with which they break npc.2 (signoff-7: two markers, o21ai_0 beside
# and2_0, with only the tie cell padded).
proc pad_cells {} {
  global tie_cell
  source flow/npc_padding.tcl
  dict for {master sides} $npc_padding {
    lassign $sides left right
    set_placement_padding -masters $master -left $left -right $right
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
}

proc load_dont_use {} {
  global dont_use_patterns
  set_dont_use $dont_use_patterns
}

# scan twin of a plain flop master, or "" for any other cell
proc scan_twin {master} {
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} [$master getName] match kind drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach name [list sky130_fd_sc_hd__s${kind}_$drive sky130_fd_sc_hd__s${kind}_1] {
    set twin [$db findMaster $name]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  error "[$master getName] has no scan flop in the library"
}
