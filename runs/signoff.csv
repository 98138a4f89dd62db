name,figure,value
sdt,bench_cycles,3100
sdt,bench_events_per_kcycle,1000
sdt,bench_latency_cycles,10
sdt,bench_window_end_ns,91206
sdt,bench_window_start_ns,64377
sdt,cell_area_um2,938269
sdt,core_area_um2,5.72424e+06
sdt,die_area_um2,5.83333e+06
sdt,excepted_endpoints,21008
sdt,exceptions,10
sdt,hold_slack_ns,-3.49764
sdt,max_delays_ns,12.8
sdt,period_ns,12.8
sdt,power_mw,107.401
sdt,setup_slack_ns,-14.7215
sdt,synth_cells,68006
sdt,timed_endpoints,64617
sdt,wire_length_um,9.63332e+06
