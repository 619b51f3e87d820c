unit,module,cells,area_um2,flops,flop_area_um2,macros,macro_area_um2,cells_flat_build,area_flat_build_um2
u_apb_clock_mux,clock_mux,1,11.3,0,0.0,0,0.0,1,11.3
u_apb_config,apb_config,1120,15029.4,384,9306.4,0,0.0,1175,14767.9
u_apb_config.u_apb_registers,apb_registers,949,12480.7,307,7551.0,0,0.0,1005,12268.0
u_apb_config.u_apb_slave,apb_slave,171,2548.7,77,1755.4,0,0.0,169,2496.1
u_apb_config.(own cells),apb_config,0,0.0,0,0.0,0,0.0,1,3.8
u_apb_reset,reset_sync,3,61.3,2,50.0,0,0.0,2,50.0
u_channel_state,channel_state,173,1686.6,34,764.5,1,284538.5,440,3515.9
u_command_input,command_input,1308,15083.2,401,8609.5,0,0.0,1075,13336.5
u_core_reset,reset_sync,3,61.3,2,50.0,0,0.0,2,50.0
u_correlator,correlator,9618,102569.6,2266,46139.3,0,0.0,9150,98891.1
u_correlator.u_accumulators,correlator_accumulators,2821,36218.5,1152,23062.1,0,0.0,2808,35888.2
u_correlator.u_carrier_nco,correlator_carrier_nco,656,5980.7,108,2167.1,0,0.0,610,5879.4
u_correlator.u_code_generator,correlator_code_generator,426,2947.8,20,400.4,0,0.0,394,2810.2
u_correlator.u_code_jump,correlator_code_jump,69,574.3,10,250.2,0,0.0,61,546.8
u_correlator.u_code_nco,correlator_code_nco,1174,10933.0,233,4673.2,0,0.0,1053,10523.8
u_correlator.u_despread,correlator_despread,2575,27840.5,403,8114.0,0,0.0,2468,26439.1
u_correlator.u_wipeoff,correlator_wipeoff,986,9949.5,196,3923.8,0,0.0,991,9744.3
u_correlator.(own cells),correlator,911,8125.3,144,3548.4,0,0.0,765,7059.3
u_covariance,sram_512x32$1,34,648.1,32,640.6,1,284538.5,34,648.1
u_result_output,result_output,1475,22242.6,846,17329.1,0,0.0,1807,24398.4
u_rls_engine,rls_engine,24185,218758.6,3401,70729.1,0,0.0,23324,210903.5
u_rls_engine.u_datapath,engine_datapath,10544,89224.3,758,15732.6,0,0.0,10768,94333.0
u_rls_engine.u_datapath.u_multiplier_ii,engine_multiplier$1,1579,13499.2,100,2001.9,0,0.0,1363,12567.1
u_rls_engine.u_datapath.u_multiplier_ir,engine_multiplier$2,1567,13574.3,100,2001.9,0,0.0,1351,12728.5
u_rls_engine.u_datapath.u_multiplier_ri,engine_multiplier$3,1527,13531.7,100,2001.9,0,0.0,1369,12669.7
u_rls_engine.u_datapath.u_multiplier_rr,engine_multiplier,1558,13578.0,100,2001.9,0,0.0,1378,12613.3
u_rls_engine.u_datapath.(own cells),engine_datapath,4313,35041.1,358,7724.9,0,0.0,5307,43754.5
u_rls_engine.u_datapath_clock_gate,clock_gate,1,18.8,0,0.0,0,0.0,2,22.5
u_rls_engine.u_epoch_queue,engine_epoch_queue,1531,16480.8,416,9609.2,0,0.0,1188,14117.3
u_rls_engine.u_reciprocal,engine_reciprocal,1393,9999.6,107,2168.3,0,0.0,1326,9362.7
u_rls_engine.u_register_file,engine_register_file,9761,93773.7,1950,39058.7,0,0.0,8966,84038.1
u_rls_engine.u_sequencer,engine_sequencer,744,7563.5,170,4160.2,0,0.0,544,6357.3
u_rls_engine.(own cells),rls_engine,211,1697.9,0,0.0,0,0.0,530,2672.6
u_sample_buffer_0,sample_buffer,34,648.1,32,640.6,1,190712.5,32,640.6
u_sample_buffer_1,sample_buffer,34,648.1,32,640.6,1,190712.5,32,640.6
u_sample_buffer_2,sample_buffer,34,648.1,32,640.6,1,190712.5,32,640.6
u_sample_buffer_3,sample_buffer,34,648.1,32,640.6,1,190712.5,32,640.6
u_sample_input,sample_input,506,7094.3,232,5014.8,0,0.0,506,7098.1
u_steering,steering,2882,33210.6,826,18112.4,0,0.0,2877,32977.9
u_steering.u_attitude,steering_attitude,299,7353.3,289,7239.4,0,0.0,300,7345.8
u_steering.u_datapath_gate,clock_gate,1,18.8,0,0.0,0,0.0,2,22.5
u_steering.u_multiplier,steering_multiplier,881,8917.3,110,2203.4,0,0.0,882,8917.3
u_steering.u_sine_table,steering_sine_table,305,1609.0,0,0.0,0,0.0,,
u_steering.u_vector_gate,clock_gate,1,18.8,0,0.0,0,0.0,2,25.0
u_steering.(own cells),steering,1395,15293.4,427,8669.6,0,0.0,1691,16667.2
u_tap_access,tap_access,1374,10109.7,72,1576.5,0,0.0,697,6233.5
u_tap_early,sram_512x32$4,34,663.1,32,655.6,1,284538.5,228,1839.3
u_tap_late,sram_512x32$2,34,669.4,32,661.9,1,284538.5,216,1836.8
u_tap_prompt,sram_512x32$3,34,648.1,32,640.6,1,284538.5,196,1660.3
(own cells),atwater_bf,23,163.9,0,0.0,0,0.0,624,3709.8
total,atwater_bf,42943,431303.7,8722,182842.9,9,2185542.6,42482,424490.9
flat netlist,atwater_bf,42482,424490.9,8722,182702.7,9,2185542.6,42482,424490.9
