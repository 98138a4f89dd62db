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
pad_cells
detailed_placement -max_displacement {1000 300}
check_placement -verbose

# congestion
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global router can stop in a round against overflow with an edge usage
# of 65,535 (a count below zero): GRT-0229 on a vertical edge, seen in round 3
# of 30 on the placement with the configuration macro at the west region's
# east end, and GRT-0228 on a horizontal one, seen in round 4 on the
# placement of faf992b, where the stage failed. The route is then made again
# with the rounds that came before the failing one, and the report says so.
set grt_rounds $grt_iterations
while {[catch {tee -file $reports/place_congestion.txt -quiet \
    [list global_route -congestion_iterations $grt_rounds -congestion_report_file $reports/place_congestion.rpt \
      -allow_congestion -verbose]} message]} {
  set failed {}
  regexp {Start extra iteration (\d+)/\d+[^\[]*\[ERROR GRT-022[89]\]} [read [open $reports/place_congestion.txt]] match failed
  if {![regexp {GRT-022[89]} $message] || $failed eq "" || $failed > $grt_rounds} {
    error $message
  }
  set grt_rounds [expr {$failed - 1}]
  puts "place: global route stopped on [lindex [regexp -inline {GRT-022[89]} $message] 0] in round $failed; routed again with $grt_rounds rounds"
  file copy -force $reports/place_congestion.txt $reports/place_congestion_failed.txt
}
set report [open $reports/place_congestion.txt a]
puts $report "rounds against overflow: $grt_rounds of $grt_iterations"
close $report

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
