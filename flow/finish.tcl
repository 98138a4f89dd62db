source flow/kit.tcl

read_db $out/routed.odb
set block [ord::get_db_block]

# fill
# Plain fill cells only: their metal is the rails, so they go in after routing
# without touching a wire, which decap cells would not.
filler_placement {
  sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
global_connect
check_placement -verbose

# utilization as the floorplan counts it: cells, taps and macros, no fill
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set report [open $reports/final_area.txt w]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core, fill left out)" \
  [expr {100.0 * $used / $core_area}]]
puts $report [format "core %.0f um2, instances %d" [expr {$core_area / $dbu / $dbu}] [llength [$block getInsts]]]
close $report

write_db $out/final.odb
write_def $out/final.def

# netlist without fill and taps, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

# picture, without the supply grid, which would hide the rest
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
