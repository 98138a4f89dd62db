source flow/kit.tcl

read_db $out/gplaced.odb
load_layers
load_dont_use
read_sdc $::env(SDT_SDC)

# repair
# Setup is repaired here with ideal clocks, so that the tree stage
# starts near closure. Only the worst tenth of the failing endpoints gets TNS
# work, to keep the stage short.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 10 -verbose

# legalization
# Buffers that repair drops over a macro need more than the default reach to
# find a row.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement -max_displacement {1000 300}
check_placement -verbose

# congestion
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/place_congestion.txt -quiet \
  [list global_route -congestion_iterations $grt_iterations -congestion_report_file $reports/place_congestion.rpt \
    -allow_congestion -verbose]

# Wire parasitics of this route, one SPEF a corner, for the timing report.
estimate_parasitics -global_routing -spef_file $out/placed.spef

# picture
set hidden {}
foreach control {Nets/Power Nets/Ground Tracks/Pref "Tracks/Non Pref" Instances/Physical/Welltap} {
  lappend hidden -display_option [list $control false]
}
save_image -width 2400 {*}$hidden $reports/placed.png

# supplies of the cells added here
global_connect
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

report_design_area
write_db $out/placed.odb
