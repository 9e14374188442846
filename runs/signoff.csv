name,figure,value
mpa_part,bench_clocks_per_sample,2
mpa_part,bench_latency_cycles,14
mpa_part,bench_latency_spread_cycles,0
mpa_part,bench_window_end_ns,130299
mpa_part,bench_window_start_ns,23598
mpa_part,cell_area_um2,517995
mpa_part,core_area_um2,1.14142e+06
mpa_part,die_area_um2,1.40533e+06
mpa_part,excepted_endpoints,0
mpa_part,exceptions,4
mpa_part,hold_slack_ns,0.076799
mpa_part,period_ns,7.272
mpa_part,power_mw,22.1597
mpa_part,setup_slack_ns,0.666208
mpa_part,synth_cells,29077
mpa_part,timed_endpoints,20906
mpa_part,wire_length_um,1.5119e+06
