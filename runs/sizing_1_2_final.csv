unit,module,cells_release_1_1,cells_release_1_2,cells_change,flops_release_1_1,flops_release_1_2,flops_change
u_apb_clock_mux,clock_mux,1,1,0,0,0,0
u_apb_config,apb_config,1112,1152,40,384,384,0
u_apb_config.u_apb_registers,apb_registers,938,978,40,307,307,0
u_apb_config.u_apb_slave,apb_slave,173,174,1,77,77,0
u_apb_config.(own cells),apb_config,1,0,-1,0,0,0
u_apb_reset,reset_sync$1,3,3,0,2,2,0
u_channel_state,channel_state,193,166,-27,34,34,0
u_command_input,command_input,1355,1355,0,401,401,0
u_core_reset,reset_sync,3,3,0,2,2,0
u_correlator,correlator,9589,9509,-80,2266,2266,0
u_correlator.u_accumulators,correlator_accumulators,2799,2804,5,1152,1152,0
u_correlator.u_carrier_nco,correlator_carrier_nco,674,662,-12,108,108,0
u_correlator.u_code_generator,correlator_code_generator,434,433,-1,20,20,0
u_correlator.u_code_jump,correlator_code_jump,66,68,2,10,10,0
u_correlator.u_code_nco,correlator_code_nco,1195,1192,-3,233,233,0
u_correlator.u_despread,correlator_despread,2488,2428,-60,403,403,0
u_correlator.u_wipeoff,correlator_wipeoff,989,1002,13,196,196,0
u_correlator.(own cells),correlator,944,920,-24,144,144,0
u_covariance,sram_512x32$4,34,34,0,32,32,0
u_result_output,result_output,1938,1942,4,1102,1102,0
u_rls_engine,rls_engine,28648,28278,-370,3966,3870,-96
u_rls_engine.g_discriminator.u_discriminator,engine_discriminator,3662,3696,34,512,512,0
u_rls_engine.u_datapath,engine_datapath,10562,10397,-165,758,758,0
u_rls_engine.u_datapath.u_multiplier_ii,engine_multiplier$1,1507,1489,-18,100,100,0
u_rls_engine.u_datapath.u_multiplier_ir,engine_multiplier$2,1505,1515,10,100,100,0
u_rls_engine.u_datapath.u_multiplier_ri,engine_multiplier$3,1508,1501,-7,100,100,0
u_rls_engine.u_datapath.u_multiplier_rr,engine_multiplier,1496,1492,-4,100,100,0
u_rls_engine.u_datapath.(own cells),engine_datapath,4546,4400,-146,358,358,0
u_rls_engine.u_datapath_clock_gate,clock_gate,1,1,0,0,0,0
u_rls_engine.u_epoch_queue,engine_epoch_queue,1615,1378,-237,417,321,-96
u_rls_engine.u_reciprocal,engine_reciprocal,1435,1386,-49,107,107,0
u_rls_engine.u_register_file,engine_register_file,9828,9901,73,1950,1950,0
u_rls_engine.u_sequencer,engine_sequencer,775,788,13,172,172,0
u_rls_engine.(own cells),rls_engine,770,731,-39,50,50,0
u_sample_buffer_0,sample_buffer,34,34,0,32,32,0
u_sample_buffer_1,sample_buffer,34,34,0,32,32,0
u_sample_buffer_2,sample_buffer,34,34,0,32,32,0
u_sample_buffer_3,sample_buffer,34,34,0,32,32,0
u_sample_input,sample_input,512,510,-2,232,232,0
u_steering,steering,2931,2921,-10,826,826,0
u_steering.u_attitude,steering_attitude,299,299,0,289,289,0
u_steering.u_datapath_gate,clock_gate,1,1,0,0,0,0
u_steering.u_multiplier,steering_multiplier,905,877,-28,110,110,0
u_steering.u_sine_table,steering_sine_table,300,313,13,0,0,0
u_steering.u_vector_gate,clock_gate,1,1,0,0,0,0
u_steering.(own cells),steering,1425,1430,5,427,427,0
u_tap_access,tap_access,1350,1405,55,72,72,0
u_tap_early,sram_512x32$3,34,34,0,32,32,0
u_tap_late,sram_512x32$1,34,34,0,32,32,0
u_tap_prompt,sram_512x32$2,34,34,0,32,32,0
(own cells),atwater_bf,19,27,8,0,0,0
total,atwater_bf,47926,47544,-382,9543,9447,-96
flat netlist,atwater_bf,46904,46114,-790,9543,9447,-96
