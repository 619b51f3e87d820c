name,figure,value
atwater_bf,bench_aligned_batch_cycles,4086
atwater_bf,bench_channels_per_window,24
atwater_bf,bench_engine_latency_cycles,176
atwater_bf,bench_samples_per_cycle,4
atwater_bf,cell_area_um2,540004
atwater_bf,channels_per_lane,6
atwater_bf,core_area_um2,6.39474e+06
atwater_bf,die_area_um2,6.50866e+06
atwater_bf,excepted_endpoints,3814
atwater_bf,exceptions,18
atwater_bf,hold_slack_ns,0.092663
atwater_bf,max_delays_ns,12.218
atwater_bf,period_ns,12.218
atwater_bf,power_mw,104.371
atwater_bf,setup_slack_ns,0.928609
atwater_bf,synth_cells,42482
atwater_bf,timed_endpoints,38985
atwater_bf,wire_length_um,2.97732e+06
atwater_bf-final,bench_aligned_batch_cycles,4100
atwater_bf-final,bench_channels_per_window,24
atwater_bf-final,bench_engine_latency_cycles,190
atwater_bf-final,bench_samples_per_cycle,4
atwater_bf-final,cell_area_um2,588965
atwater_bf-final,channels_per_lane,6
atwater_bf-final,core_area_um2,6.39474e+06
atwater_bf-final,die_area_um2,6.50866e+06
atwater_bf-final,excepted_endpoints,3966
atwater_bf-final,exceptions,18
atwater_bf-final,hold_slack_ns,0.089682
atwater_bf-final,max_delays_ns,12.218
atwater_bf-final,period_ns,12.218
atwater_bf-final,power_mw,104.651
atwater_bf-final,setup_slack_ns,0.917815
atwater_bf-final,synth_cells,46904
atwater_bf-final,timed_endpoints,42429
atwater_bf-final,wire_length_um,3.20312e+06
