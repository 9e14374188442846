name,figure,value
mpa_part,bench_clocks_per_sample,2
mpa_part,bench_latency_cycles,14
mpa_part,bench_latency_spread_cycles,0
mpa_part,bench_window_end_ns,130299
mpa_part,bench_window_start_ns,23598
mpa_part,cell_area_um2,509649
mpa_part,core_area_um2,1.42394e+06
mpa_part,die_area_um2,1.48195e+06
mpa_part,excepted_endpoints,0
mpa_part,exceptions,4
mpa_part,hold_slack_ns,0.057627
mpa_part,period_ns,7.272
mpa_part,power_mw,13.5179
mpa_part,setup_slack_ns,0.736214
mpa_part,synth_cells,27514
mpa_part,timed_endpoints,21196
mpa_part,wire_length_um,1.56292e+06
mpa_part_eco1,bench_clocks_per_sample,2
mpa_part_eco1,bench_latency_cycles,14
mpa_part_eco1,bench_latency_spread_cycles,0
mpa_part_eco1,bench_window_end_ns,130299
mpa_part_eco1,bench_window_start_ns,23598
mpa_part_eco1,cell_area_um2,509750
mpa_part_eco1,core_area_um2,1.42394e+06
mpa_part_eco1,die_area_um2,1.48195e+06
mpa_part_eco1,excepted_endpoints,0
mpa_part_eco1,exceptions,4
mpa_part_eco1,hold_slack_ns,0.057621
mpa_part_eco1,period_ns,7.272
mpa_part_eco1,power_mw,13.5279
mpa_part_eco1,setup_slack_ns,0.735906
mpa_part_eco1,synth_cells,27438
mpa_part_eco1,timed_endpoints,21196
mpa_part_eco1,wire_length_um,1.56892e+06
mpa_top,bench_clocks_per_sample,2
mpa_top,bench_latency_cycles,14
mpa_top,bench_latency_spread_cycles,0
mpa_top,bench_window_end_ns,130299
mpa_top,bench_window_start_ns,23598
mpa_top,cell_area_um2,218031
mpa_top,core_area_um2,7.64933e+06
mpa_top,die_area_um2,7.76931e+06
mpa_top,excepted_endpoints,1146
mpa_top,exceptions,12
mpa_top,hold_slack_ns,0.087604
mpa_top,max_delays_ns,67.272
mpa_top,period_ns,7.272
mpa_top,power_mw,61.7995
mpa_top,setup_slack_ns,0.8339
mpa_top,synth_cells,7337
mpa_top,timed_endpoints,10740
mpa_top,wire_length_um,1.28399e+06
mpa_top_eco1,bench_clocks_per_sample,2
mpa_top_eco1,bench_latency_cycles,14
mpa_top_eco1,bench_latency_spread_cycles,0
mpa_top_eco1,bench_window_end_ns,130299
mpa_top_eco1,bench_window_start_ns,23598
mpa_top_eco1,cell_area_um2,218031
mpa_top_eco1,core_area_um2,7.64933e+06
mpa_top_eco1,die_area_um2,7.76931e+06
mpa_top_eco1,excepted_endpoints,1146
mpa_top_eco1,exceptions,12
mpa_top_eco1,hold_slack_ns,0.087604
mpa_top_eco1,max_delays_ns,67.272
mpa_top_eco1,period_ns,7.272
mpa_top_eco1,power_mw,61.8391
mpa_top_eco1,setup_slack_ns,0.8339
mpa_top_eco1,synth_cells,7337
mpa_top_eco1,timed_endpoints,10740
mpa_top_eco1,wire_length_um,1.28399e+06
