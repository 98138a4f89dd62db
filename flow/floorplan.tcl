source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $out/synth.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
  global dbu manufacturing_grid
  set grid [expr {round($manufacturing_grid * $dbu)}]
  return [expr {round($value * $dbu / $grid) * $grid}]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# outline
# The core is sized from the cell area with every flop already a scan flop.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / ($utilization - $utilization_growth)}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]

# macro masters and the rows they stand in
set small_master [$db findMaster $sram_small]
set large_master [$db findMaster $sram_large]
set small_width [um [$small_master getWidth]]
set small_height [um [$small_master getHeight]]
set large_width [um [$large_master getWidth]]
set large_height [um [$large_master getHeight]]
set row_width [expr {2 * $small_width + $large_width}]
set middle_fraction [expr {1.0 - $west_fraction - $east_fraction}]

# The middle region must hold a row of three macros with two gaps of at least
# the minimum, and the height two rows with their corridors and a channel.
set channel_min 300.0
set width_min [expr {($row_width + 3 * $macro_gap_min) / $middle_fraction}]
set height_min [expr {2 * ($macro_corridor + $large_height) + $channel_min}]
set core_width [expr {max($core_width, $width_min)}]
# The height follows the width, so that a width raised to its minimum does not
# leave the core larger than the cell area asks for (with the height taken
# before the width's minimum, place-14 to place-19 had 5% more core than
# planned and route-11 43.7% utilization against the planned 46%).
set core_height [expr {$core_area / $core_width}]
set core_height [expr {max($core_height, $height_min)}]
set core_width [expr {ceil($core_width / $outline_step_x) * $outline_step_x}]
set core_height [expr {ceil($core_height / $outline_step_y) * $outline_step_y}]

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks
load_layers

# macros, found by master and instance name
proc find_macro {master pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro with its lower left corner near (x, y), its top edge moved onto
# the routing grid and its left edge onto the site grid.
proc place_sram {inst x y orient} {
  global core_x0 site_width routing_gcell macro_top_offset
  set master [$inst getMaster]
  set height [expr {[um [$master getHeight]]}]
  set top [snap [expr {$y + $height}] $macro_top_offset $routing_gcell]
  set x [snap $x $core_x0 $site_width]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu [expr {$top - $height}]]
  $inst setPlacementStatus FIRM
  return [$inst getBBox]
}

# Context macros turn their read port (top edge, dout1) and microcode macros
# their port 0 (bottom edge) to the central channel. The far edges face the
# corridors along the core's north and south edges.
set north_row [list \
  [find_macro $sram_small *u_context0.*] MX \
  [find_macro $sram_small *u_context1.*] MX \
  [find_macro $sram_large *u_microcode0.*] R0]
set south_row [list \
  [find_macro $sram_small *u_context2.*] R0 \
  [find_macro $sram_small *u_context3.*] R0 \
  [find_macro $sram_large *u_microcode1.*] MX]
set config [find_macro $sram_small *u_config.*]

set middle_x0 [expr {$core_x0 + $west_fraction * $core_width}]
set middle_width [expr {$middle_fraction * $core_width}]
set macro_gap [expr {($middle_width - $row_width) / 3.0}]
if {$macro_gap < $macro_gap_min} {
  error [format "macro gap %.1f um is under %.1f um" $macro_gap $macro_gap_min]
}
set macro_boxes {}
foreach row [list $north_row $south_row] side {north south} {
  set x [expr {$middle_x0 + $macro_gap / 2.0}]
  foreach {inst orient} $row {
    set height [um [[$inst getMaster] getHeight]]
    if {$side eq "north"} {
      set y [expr {$core_y1 - $macro_corridor - $height}]
    } else {
      set y [expr {$core_y0 + $macro_corridor}]
    }
    lappend macro_boxes $side [place_sram $inst $x $y $orient]
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + $macro_gap}]
  }
}

# The configuration macro stands at the east end of the west region, above the
# south corridor and one macro gap west of context 2, so that it heads the
# south row and keeps logic on both long edges (dout0 below, dout1 above):
# the south corridor starts east of it. With the corridor running on under
# it (signoff-7), no buffer could stand beside its dout0 pins, 34 of which
# exceeded the SRAM's capacitance limit.
# Centred in the west region (route-6), it stood inside the front end's
# logic: the global route after the tree overflowed 899 times, most of it on
# and around its upper west corner, the router's, LVS and DRC faults of
# signoff-6 lay there, and legalising moved the lane timers' gated clock
# buffers out of its footprint to its edge, up to 580 um from their
# registers (592 clock pins over the slew limit at tt).
set config_x [expr {$middle_x0 + $macro_gap / 2.0 - $macro_gap - $small_width}]
set config_box [place_sram $config $config_x [expr {$core_y0 + $macro_corridor}] R0]
set macro_boxes [linsert $macro_boxes [lsearch -exact $macro_boxes south] west $config_box]

# every macro placed, inside the core, on the grid and clear of the others
set grid [to_dbu $manufacturing_grid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# rows and taps
# Rows are cut around each macro and its halo. Row pieces shorter than a tap
# pitch would get no tap, so they are dropped.
tapcell -distance 14 -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 15

# placement blockages
# The corridors behind the macro rows are kept free for the wires to the far
# pins, and a hard blockage takes away the rows and taps under it. The gaps
# between macros get soft blockages, so that the placer leaves them to buffers
# and the wires through them.
proc blockage {x0 y0 x1 y1 soft} {
  global block
  set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  if {$soft} {
    $blockage setSoft
    return
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" &&
        [$bounds xMin] < [$box xMax] && [$bounds xMax] > [$box xMin] &&
        [$bounds yMin] < [$box yMax] && [$bounds yMax] > [$box yMin]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= [$box yMax] || [$bounds yMax] <= [$box yMin] ||
        [$bounds xMin] >= [$box xMax] || [$bounds xMax] <= [$box xMin]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$bounds yMin]
    set left [expr {([$box xMin] - [$bounds xMin]) / $step}]
    set right_x [expr {[$bounds xMin] + int(ceil(double([$box xMax] - [$bounds xMin]) / $step)) * $step}]
    set right [expr {([$bounds xMax] - $right_x) / $step}]
    set origin [$bounds xMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin $y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right $step
    }
  }
}
foreach side {north south} {
  # The configuration macro heads the south row, and the gap to context 2 is
  # a channel like the others. The corridor starts at context 2: both of the
  # configuration macro's ports are read, and its dout0 pins on the south
  # edge need logic and buffers below it (place-12: 22 of them over the
  # SRAM's capacitance limit with the corridor running on under it).
  set boxes [lmap {row box} $macro_boxes {if {$row eq $side} {set box} else continue}]
  set first [lindex $boxes 0]
  set last [lindex $boxes end]
  set x0 [expr {[um [$first xMin]] - $macro_halo}]
  set x1 [expr {[um [$last xMax]] + $macro_halo}]
  if {$side eq "north"} {
    set edge [tcl::mathfunc::min {*}[lmap box $boxes {um [$box yMax]}]]
    blockage $x0 $edge $x1 $core_y1 0
  } else {
    set edge [tcl::mathfunc::max {*}[lmap box $boxes {um [$box yMin]}]]
    blockage $x0 $core_y0 $x1 $edge 0
  }
  if {$side eq "south"} {
    set boxes [concat [lmap {row box} $macro_boxes {if {$row eq "west"} {set box} else continue}] $boxes]
  }
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    blockage [um [$left xMax]] [um [$left yMin]] [um [$right xMin]] [um [$left yMax]] 1
  }
}

# Rows along a corridor have lost the taps of the row beyond it, which served
# their shared well, so they get a tap of their own every tap pitch.
set tap_master [$db findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set pitch [to_dbu 14]
set added 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set height [expr {[$bounds yMax] - [$bounds yMin]}]
    set below [expr {[$bounds yMax] <= [$box yMin] && [$box yMin] - [$bounds yMax] < $height}]
    set above [expr {[$bounds yMin] >= [$box yMax] && [$bounds yMin] - [$box yMax] < $height}]
    if {!($below || $above) ||
        [$bounds xMax] <= [$box xMin] || [$bounds xMin] >= [$box xMax]} {
      continue
    }
    set taken {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMin] == [$bounds yMin]} {
        dict set taken [[$inst getBBox] xMin] 1
      }
    }
    set step [$row getSpacing]
    set last [expr {[$bounds xMax] - $tap_width}]
    for {set x [$bounds xMin]} {$x <= $last} {incr x $pitch} {
      set x [expr {[$bounds xMin] + (($x - [$bounds xMin]) / $step) * $step}]
      foreach position [list $x $last] {
        if {[dict exists $taken $position]} {
          continue
        }
        set tap [odb::dbInst_create $block $tap_master TAP_CORRIDOR_$added]
        $tap setOrient [$row getOrient]
        $tap setLocation $position [$bounds yMin]
        $tap setPlacementStatus LOCKED
        dict set taken $position 1
        incr added
      }
    }
  }
}
puts "taps: $added added along the corridors"

# pins
# West: the sample bus in lane order from the north, with clk_acq and
# smp_valid at the middle of the edge. East: field and trigger records.
# North: the register port over the west region, and the pins of clk_acq
# chains 0 to 6 over seven equal strips of the core, west to east.
proc port_bits {pattern} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[([0-9]+)\]$} $name match index
      lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
      unset -nocomplain index
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc track_origin {layer axis} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [um $origin] [um $step]]
}

set placed_pins {}
proc place_edge {pins edge from to} {
  global die_x1 die_y1 pin_layer_vertical_edge pin_layer_horizontal_edge placed_pins
  if {$edge in {west east}} {
    set layer $pin_layer_vertical_edge
    lassign [track_origin $layer y] origin step
    set size {1.2 0.3}
  } else {
    set layer $pin_layer_horizontal_edge
    lassign [track_origin $layer x] origin step
    set size {0.14 1.2}
  }
  set count [llength $pins]
  set pitch [expr {($to - $from) / double($count)}]
  if {$count > 1 && $pitch < 2 * $step} {
    error "$count pins on the $edge edge between $from and $to are closer than two tracks"
  }
  set position [expr {$from + $pitch / 2.0}]
  foreach pin $pins {
    set along [snap $position $origin $step]
    switch $edge {
      west {set location [list 0.6 $along]}
      east {set location [list [expr {$die_x1 - 0.6}] $along]}
      north {set location [list $along [expr {$die_y1 - 0.6}]]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed_pins $pin
    set position [expr {$position + $pitch}]
  }
}

set samples [port_bits smp_data*]
set west [concat [lrange $samples 0 255] clk_acq smp_valid [lrange $samples 256 end]]
place_edge [lreverse $west] west $core_y0 $core_y1

set east {}
foreach bus {fld_valid fld_context* fld_type* fld_time* fld_data* trg_valid trg_fired* trg_comparator* trg_time*} {
  lappend east {*}[port_bits $bus]
}
set east_span [expr {0.7 * $core_height}]
set east_from [expr {$core_y0 + ($core_height - $east_span) / 2.0}]
place_edge [lreverse $east] east $east_from [expr {$east_from + $east_span}]

set chain_pitch [expr {$core_width / $scan_chains_acq}]
set scan_in [port_bits scan_in*]
set scan_out [port_bits scan_out*]
for {set chain 0} {$chain < $scan_chains_acq} {incr chain} {
  set center [expr {$core_x0 + ($chain + 0.5) * $chain_pitch}]
  place_edge [list [lindex $scan_in $chain] [lindex $scan_out $chain]] north [expr {$center - 4}] [expr {$center + 4}]
}
set register_port [list [lindex $scan_in $scan_chain_reg] [lindex $scan_out $scan_chain_reg] clk_reg rst_reg_n reg_req reg_write]
foreach bus {reg_addr* reg_wdata* reg_ack reg_error reg_rdata*} {
  lappend register_port {*}[port_bits $bus]
}
lappend register_port rst_acq_n test_mode scan_en
set register_from [expr {$core_x0 + 0.5 * $chain_pitch + 20}]
set register_to [expr {$core_x0 + 1.5 * $chain_pitch - 20}]
place_edge $register_port north $register_from $register_to

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed_pins} {
    error "port [$bterm getName] has no side in the floorplan"
  }
}

# summary
set report [open $reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um (%.3f mm2)" $die_x1 $die_y1 $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts $report [format "cells %.0f um2 with %d scan flops, macros %.0f um2" $cell_area $flops $macro_area]
puts $report [format "utilization at the floorplan %.1f%%, planned on the routed database %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $utilization}]]
puts $report [format "macro gap %.1f um, middle region from x = %.1f um, %.1f um wide" $macro_gap $middle_x0 $middle_width]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-40s %-36s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $report

write_db $out/floorplan.odb
