name,figure,value
mpa_part,bench_clocks_per_sample,2
mpa_part,bench_latency_cycles,14
mpa_part,bench_latency_spread_cycles,0
mpa_part,bench_window_end_ns,130299
mpa_part,bench_window_start_ns,23598
mpa_part,cell_area_um2,502288
mpa_part,core_area_um2,1.40593e+06
mpa_part,die_area_um2,1.46354e+06
mpa_part,excepted_endpoints,0
mpa_part,exceptions,4
mpa_part,hold_slack_ns,0.066546
mpa_part,period_ns,7.272
mpa_part,power_mw,10.8164
mpa_part,setup_slack_ns,0.678093
mpa_part,standard_cell_power_mw,10.6207
mpa_part,synth_cells,26191
mpa_part,timed_endpoints,21702
mpa_part,wire_length_um,1.52489e+06
mpa_top,bench_clocks_per_sample,2
mpa_top,bench_latency_cycles,14
mpa_top,bench_latency_spread_cycles,0
mpa_top,bench_window_end_ns,130299
mpa_top,bench_window_start_ns,23598
mpa_top,cell_area_um2,219985
mpa_top,core_area_um2,7.56623e+06
mpa_top,die_area_um2,7.68556e+06
mpa_top,excepted_endpoints,1192
mpa_top,exceptions,12
mpa_top,hold_slack_ns,0.097002
mpa_top,max_delays_ns,67.272
mpa_top,period_ns,7.272
mpa_top,power_mw,51.3806
mpa_top,setup_slack_ns,0.750902
mpa_top,synth_cells,7262
mpa_top,timed_endpoints,10788
mpa_top,wire_length_um,1.30297e+06
