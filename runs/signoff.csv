name,figure,value
mpa_part,bench_clocks_per_sample,2
mpa_part,bench_latency_cycles,14
mpa_part,bench_latency_spread_cycles,0
mpa_part,bench_window_end_ns,130299
mpa_part,bench_window_start_ns,23598
mpa_part,cell_area_um2,513658
mpa_part,core_area_um2,1.41731e+06
mpa_part,die_area_um2,1.47513e+06
mpa_part,excepted_endpoints,0
mpa_part,exceptions,4
mpa_part,hold_slack_ns,0.053976
mpa_part,period_ns,7.272
mpa_part,power_mw,11.5416
mpa_part,setup_slack_ns,0.731616
mpa_part,standard_cell_power_mw,11.3471
mpa_part,synth_cells,26646
mpa_part,timed_endpoints,22276
mpa_part,wire_length_um,1.56297e+06
mpa_part_f160,bench_clocks_per_sample,2
mpa_part_f160,bench_latency_cycles,14
mpa_part_f160,bench_latency_spread_cycles,0
mpa_part_f160,bench_window_end_ns,130299
mpa_part_f160,bench_window_start_ns,23598
mpa_part_f160,cell_area_um2,513658
mpa_part_f160,core_area_um2,1.41731e+06
mpa_part_f160,die_area_um2,1.47513e+06
mpa_part_f160,excepted_endpoints,0
mpa_part_f160,exceptions,4
mpa_part_f160,hold_slack_ns,0.053976
mpa_part_f160,period_ns,6.25
mpa_part_f160,power_mw,12.7867
mpa_part_f160,setup_slack_ns,0.11673
mpa_part_f160,standard_cell_power_mw,12.5798
mpa_part_f160,synth_cells,26646
mpa_part_f160,timed_endpoints,22276
mpa_part_f160,wire_length_um,1.56297e+06
mpa_part_t512,bench_clocks_per_sample,2
mpa_part_t512,bench_latency_cycles,14
mpa_part_t512,bench_latency_spread_cycles,0
mpa_part_t512,bench_window_end_ns,130299
mpa_part_t512,bench_window_start_ns,23598
mpa_part_t512,cell_area_um2,496128
mpa_part_t512,core_area_um2,1.3336e+06
mpa_part_t512,die_area_um2,1.38968e+06
mpa_part_t512,excepted_endpoints,768
mpa_part_t512,exceptions,6
mpa_part_t512,hold_slack_ns,0.067722
mpa_part_t512,multicycles,3
mpa_part_t512,period_ns,7.272
mpa_part_t512,power_mw,11.405
mpa_part_t512,setup_slack_ns,1.00242
mpa_part_t512,standard_cell_power_mw,11.2103
mpa_part_t512,synth_cells,26315
mpa_part_t512,timed_endpoints,21060
mpa_part_t512,wire_length_um,1.44254e+06
mpa_part_t512_f160,bench_clocks_per_sample,2
mpa_part_t512_f160,bench_latency_cycles,14
mpa_part_t512_f160,bench_latency_spread_cycles,0
mpa_part_t512_f160,bench_window_end_ns,130299
mpa_part_t512_f160,bench_window_start_ns,23598
mpa_part_t512_f160,cell_area_um2,496128
mpa_part_t512_f160,core_area_um2,1.3336e+06
mpa_part_t512_f160,die_area_um2,1.38968e+06
mpa_part_t512_f160,excepted_endpoints,768
mpa_part_t512_f160,exceptions,6
mpa_part_t512_f160,hold_slack_ns,0.067722
mpa_part_t512_f160,multicycles,3
mpa_part_t512_f160,period_ns,6.25
mpa_part_t512_f160,power_mw,12.624
mpa_part_t512_f160,setup_slack_ns,0.230966
mpa_part_t512_f160,standard_cell_power_mw,12.4169
mpa_part_t512_f160,synth_cells,26315
mpa_part_t512_f160,timed_endpoints,21060
mpa_part_t512_f160,wire_length_um,1.44254e+06
mpa_top,bench_clocks_per_sample,2
mpa_top,bench_latency_cycles,14
mpa_top,bench_latency_spread_cycles,0
mpa_top,bench_window_end_ns,130299
mpa_top,bench_window_start_ns,23598
mpa_top,cell_area_um2,225376
mpa_top,core_area_um2,7.6343e+06
mpa_top,die_area_um2,7.75416e+06
mpa_top,excepted_endpoints,1232
mpa_top,exceptions,12
mpa_top,hold_slack_ns,0.103747
mpa_top,max_delays_ns,67.272
mpa_top,period_ns,7.272
mpa_top,power_mw,54.3151
mpa_top,setup_slack_ns,1.28918
mpa_top,synth_cells,7280
mpa_top,timed_endpoints,10852
mpa_top,wire_length_um,1.35554e+06
mpa_top_f160,bench_clocks_per_sample,2
mpa_top_f160,bench_latency_cycles,14
mpa_top_f160,bench_latency_spread_cycles,0
mpa_top_f160,bench_window_end_ns,130299
mpa_top_f160,bench_window_start_ns,23598
mpa_top_f160,cell_area_um2,225376
mpa_top_f160,core_area_um2,7.6343e+06
mpa_top_f160,die_area_um2,7.75416e+06
mpa_top_f160,excepted_endpoints,1232
mpa_top_f160,exceptions,12
mpa_top_f160,hold_slack_ns,0.103747
mpa_top_f160,max_delays_ns,66.25
mpa_top_f160,period_ns,6.25
mpa_top_f160,power_mw,60.2071
mpa_top_f160,setup_slack_ns,0.50699
mpa_top_f160,synth_cells,7280
mpa_top_f160,timed_endpoints,10852
mpa_top_f160,wire_length_um,1.35554e+06
mpa_top_t512,bench_clocks_per_sample,2
mpa_top_t512,bench_latency_cycles,14
mpa_top_t512,bench_latency_spread_cycles,0
mpa_top_t512,bench_window_end_ns,130299
mpa_top_t512,bench_window_start_ns,23598
mpa_top_t512,cell_area_um2,227136
mpa_top_t512,core_area_um2,7.23046e+06
mpa_top_t512,die_area_um2,7.34712e+06
mpa_top_t512,excepted_endpoints,1234
mpa_top_t512,exceptions,12
mpa_top_t512,hold_slack_ns,0.104637
mpa_top_t512,max_delays_ns,67.272
mpa_top_t512,period_ns,7.272
mpa_top_t512,power_mw,53.7166
mpa_top_t512,setup_slack_ns,1.18334
mpa_top_t512,synth_cells,7280
mpa_top_t512,timed_endpoints,10852
mpa_top_t512,wire_length_um,1.30254e+06
mpa_top_t512_f160,bench_clocks_per_sample,2
mpa_top_t512_f160,bench_latency_cycles,14
mpa_top_t512_f160,bench_latency_spread_cycles,0
mpa_top_t512_f160,bench_window_end_ns,130299
mpa_top_t512_f160,bench_window_start_ns,23598
mpa_top_t512_f160,cell_area_um2,227136
mpa_top_t512_f160,core_area_um2,7.23046e+06
mpa_top_t512_f160,die_area_um2,7.34712e+06
mpa_top_t512_f160,excepted_endpoints,1234
mpa_top_t512_f160,exceptions,12
mpa_top_t512_f160,hold_slack_ns,0.104637
mpa_top_t512_f160,max_delays_ns,66.25
mpa_top_t512_f160,period_ns,6.25
mpa_top_t512_f160,power_mw,59.4948
mpa_top_t512_f160,setup_slack_ns,0.161344
mpa_top_t512_f160,synth_cells,7280
mpa_top_t512_f160,timed_endpoints,10852
mpa_top_t512_f160,wire_length_um,1.30254e+06
