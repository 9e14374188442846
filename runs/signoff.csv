name,figure,value
mpa_part,bench_clocks_per_sample,2
mpa_part,bench_latency_cycles,14
mpa_part,bench_latency_spread_cycles,0
mpa_part,bench_window_end_ns,130299
mpa_part,bench_window_start_ns,23598
mpa_part,cell_area_um2,509159
mpa_part,core_area_um2,1.41731e+06
mpa_part,die_area_um2,1.47513e+06
mpa_part,excepted_endpoints,0
mpa_part,exceptions,4
mpa_part,hold_slack_ns,0.022275
mpa_part,period_ns,7.272
mpa_part,power_mw,11.4302
mpa_part,setup_slack_ns,0.730261
mpa_part,standard_cell_power_mw,11.2354
mpa_part,synth_cells,26191
mpa_part,timed_endpoints,21702
mpa_part,wire_length_um,1.54974e+06
mpa_part_eco2,bench_clocks_per_sample,2
mpa_part_eco2,bench_latency_cycles,14
mpa_part_eco2,bench_latency_spread_cycles,0
mpa_part_eco2,bench_window_end_ns,130299
mpa_part_eco2,bench_window_start_ns,23598
mpa_part_eco2,cell_area_um2,509159
mpa_part_eco2,core_area_um2,1.41731e+06
mpa_part_eco2,die_area_um2,1.47513e+06
mpa_part_eco2,excepted_endpoints,0
mpa_part_eco2,exceptions,4
mpa_part_eco2,hold_slack_ns,0.022592
mpa_part_eco2,period_ns,7.272
mpa_part_eco2,power_mw,11.484
mpa_part_eco2,setup_slack_ns,0.732562
mpa_part_eco2,standard_cell_power_mw,11.2892
mpa_part_eco2,synth_cells,26141
mpa_part_eco2,timed_endpoints,21754
mpa_part_eco2,wire_length_um,1.57632e+06
mpa_top,bench_clocks_per_sample,2
mpa_top,bench_latency_cycles,14
mpa_top,bench_latency_spread_cycles,0
mpa_top,bench_window_end_ns,130299
mpa_top,bench_window_start_ns,23598
mpa_top,cell_area_um2,218835
mpa_top,core_area_um2,7.6343e+06
mpa_top,die_area_um2,7.75416e+06
mpa_top,excepted_endpoints,1228
mpa_top,exceptions,12
mpa_top,hold_slack_ns,0.099024
mpa_top,max_delays_ns,67.272
mpa_top,period_ns,7.272
mpa_top,power_mw,53.7362
mpa_top,setup_slack_ns,0.654359
mpa_top,synth_cells,7262
mpa_top,timed_endpoints,10788
mpa_top,wire_length_um,1.28249e+06
mpa_top_eco2,bench_clocks_per_sample,2
mpa_top_eco2,bench_latency_cycles,14
mpa_top_eco2,bench_latency_spread_cycles,0
mpa_top_eco2,bench_window_end_ns,130299
mpa_top_eco2,bench_window_start_ns,23598
mpa_top_eco2,cell_area_um2,218835
mpa_top_eco2,core_area_um2,7.6343e+06
mpa_top_eco2,die_area_um2,7.75416e+06
mpa_top_eco2,excepted_endpoints,1228
mpa_top_eco2,exceptions,12
mpa_top_eco2,hold_slack_ns,0.088912
mpa_top_eco2,max_delays_ns,67.272
mpa_top_eco2,period_ns,7.272
mpa_top_eco2,power_mw,53.9533
mpa_top_eco2,setup_slack_ns,0.653559
mpa_top_eco2,synth_cells,7262
mpa_top_eco2,timed_endpoints,10824
mpa_top_eco2,wire_length_um,1.28249e+06
