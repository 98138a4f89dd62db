name,figure,value
sdt,bench_cycles,3100
sdt,bench_events_per_kcycle,1000
sdt,bench_latency_cycles,10
sdt,bench_window_end_ns,91206
sdt,bench_window_start_ns,64377
sdt,cell_area_um2,910084
sdt,core_area_um2,5.72424e+06
sdt,die_area_um2,5.83333e+06
sdt,excepted_endpoints,25118
sdt,exceptions,10
sdt,hold_slack_ns,0.011062
sdt,max_delays_ns,12.8
sdt,period_ns,12.8
sdt,power_mw,105.972
sdt,setup_slack_ns,-3.9131
sdt,synth_cells,61159
sdt,timed_endpoints,77040
sdt,wire_length_um,6.19799e+06
