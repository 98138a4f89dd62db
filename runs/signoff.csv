name,figure,value
sdt,bench_cycles,3100
sdt,bench_events_per_kcycle,1000
sdt,bench_latency_cycles,11
sdt,bench_window_end_ns,91219
sdt,bench_window_start_ns,64390
sdt,cell_area_um2,962912
sdt,core_area_um2,5.6304e+06
sdt,die_area_um2,5.73894e+06
sdt,excepted_endpoints,29276
sdt,exceptions,10
sdt,hold_slack_ns,0.055147
sdt,max_delays_ns,12.8
sdt,period_ns,12.8
sdt,power_mw,113.508
sdt,setup_slack_ns,0.061283
sdt,synth_cells,63865
sdt,timed_endpoints,89522
sdt,wire_length_um,5.5998e+06
sdt_b,bench_cycles,3100
sdt_b,bench_events_per_kcycle,1000
sdt_b,bench_latency_cycles,11
sdt_b,bench_window_end_ns,91219
sdt_b,bench_window_start_ns,64390
sdt_b,cell_area_um2,981961
sdt_b,core_area_um2,5.6304e+06
sdt_b,die_area_um2,5.73894e+06
sdt_b,eco_touched_pct,2.50281
sdt_b,excepted_endpoints,29290
sdt_b,exceptions,10
sdt_b,hold_slack_ns,0.020847
sdt_b,max_delays_ns,12.8
sdt_b,period_ns,12.8
sdt_b,power_mw,113.665
sdt_b,setup_slack_ns,0.053468
sdt_b,synth_cells,76615
sdt_b,timed_endpoints,89529
sdt_b,wire_length_um,5.70852e+06
