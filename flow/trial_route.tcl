source flow/kit.tcl

# Trial global route of the globally placed database, before any repair, to
# judge a floorplan or placement setting in minutes rather than after the
# place stage. Three rounds against overflow; the congestion report and a
# picture go to reports/trial_route*.
read_db $out/gplaced.odb
load_layers
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/trial_route.txt -quiet \
  [list global_route -congestion_iterations 3 -congestion_report_file $reports/trial_route_congestion.rpt \
    -allow_congestion -verbose]
set hidden {}
foreach control {Nets/Power Nets/Ground Tracks/Pref "Tracks/Non Pref" Instances/Physical/Welltap} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden $reports/trial_route.png
