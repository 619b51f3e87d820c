name,figure,value
atwater_bf,bench_aligned_batch_cycles,4086
atwater_bf,bench_channels_per_window,24
atwater_bf,bench_engine_latency_cycles,176
atwater_bf,bench_samples_per_cycle,4
atwater_bf,cell_area_um2,557074
atwater_bf,channels_per_lane,6
atwater_bf,core_area_um2,6.39474e+06
atwater_bf,die_area_um2,6.50866e+06
atwater_bf,excepted_endpoints,3604
atwater_bf,exceptions,18
atwater_bf,hold_slack_ns,0.123868
atwater_bf,max_delays_ns,12.218
atwater_bf,period_ns,12.218
atwater_bf,power_mw,103.938
atwater_bf,setup_slack_ns,0.803348
atwater_bf,synth_cells,41980
atwater_bf,timed_endpoints,38195
atwater_bf,wire_length_um,2.92081e+06
atwater_bf-base-s1,bench_aligned_batch_cycles,4086
atwater_bf-base-s1,bench_channels_per_window,24
atwater_bf-base-s1,bench_engine_latency_cycles,176
atwater_bf-base-s1,bench_samples_per_cycle,4
atwater_bf-base-s1,cell_area_um2,556482
atwater_bf-base-s1,channels_per_lane,6
atwater_bf-base-s1,core_area_um2,6.39474e+06
atwater_bf-base-s1,die_area_um2,6.50866e+06
atwater_bf-base-s1,excepted_endpoints,3612
atwater_bf-base-s1,exceptions,18
atwater_bf-base-s1,hold_slack_ns,0.123422
atwater_bf-base-s1,max_delays_ns,12.218
atwater_bf-base-s1,period_ns,12.218
atwater_bf-base-s1,power_mw,103.432
atwater_bf-base-s1,setup_slack_ns,0.865307
atwater_bf-base-s1,synth_cells,41851
atwater_bf-base-s1,timed_endpoints,38213
atwater_bf-base-s1,wire_length_um,3.00329e+06
atwater_bf-final,bench_aligned_batch_cycles,4100
atwater_bf-final,bench_channels_per_window,24
atwater_bf-final,bench_engine_latency_cycles,190
atwater_bf-final,bench_samples_per_cycle,4
atwater_bf-final,cell_area_um2,598034
atwater_bf-final,channels_per_lane,6
atwater_bf-final,core_area_um2,6.39474e+06
atwater_bf-final,die_area_um2,6.50866e+06
atwater_bf-final,excepted_endpoints,3786
atwater_bf-final,exceptions,18
atwater_bf-final,hold_slack_ns,0.129052
atwater_bf-final,max_delays_ns,12.218
atwater_bf-final,period_ns,12.218
atwater_bf-final,power_mw,76.9183
atwater_bf-final,setup_slack_ns,0.95835
atwater_bf-final,synth_cells,45503
atwater_bf-final,timed_endpoints,41866
atwater_bf-final,wire_length_um,3.17406e+06
