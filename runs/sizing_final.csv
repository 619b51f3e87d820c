unit,module,cells_release_1_0,cells_release_1_1,cells_change,flops_release_1_0,flops_release_1_1,flops_change
u_apb_clock_mux,clock_mux,1,1,0,0,0,0
u_apb_config,apb_config,1117,1112,-5,384,384,0
u_apb_config.u_apb_registers,apb_registers,948,938,-10,307,307,0
u_apb_config.u_apb_slave,apb_slave,169,173,4,77,77,0
u_apb_config.(own cells),apb_config,0,1,1,0,0,0
u_apb_reset,reset_sync,3,3,0,2,2,0
u_channel_state,channel_state,204,193,-11,34,34,0
u_command_input,command_input,1319,1355,36,401,401,0
u_core_reset,reset_sync,3,3,0,2,2,0
u_correlator,correlator,9561,9589,28,2266,2266,0
u_correlator.u_accumulators,correlator_accumulators,2793,2799,6,1152,1152,0
u_correlator.u_carrier_nco,correlator_carrier_nco,699,674,-25,108,108,0
u_correlator.u_code_generator,correlator_code_generator,435,434,-1,20,20,0
u_correlator.u_code_jump,correlator_code_jump,69,66,-3,10,10,0
u_correlator.u_code_nco,correlator_code_nco,1209,1195,-14,233,233,0
u_correlator.u_despread,correlator_despread,2418,2488,70,403,403,0
u_correlator.u_wipeoff,correlator_wipeoff,993,989,-4,196,196,0
u_correlator.(own cells),correlator,945,944,-1,144,144,0
u_covariance,sram_512x32$4,34,34,0,32,32,0
u_result_output,result_output,1937,1938,1,1102,1102,0
u_rls_engine,rls_engine,28568,28648,80,3963,3966,3
u_rls_engine.g_discriminator.u_discriminator,engine_discriminator,3585,3662,77,512,512,0
u_rls_engine.u_datapath,engine_datapath,10651,10562,-89,758,758,0
u_rls_engine.u_datapath.u_multiplier_ii,engine_multiplier$1,1518,1507,-11,100,100,0
u_rls_engine.u_datapath.u_multiplier_ir,engine_multiplier$2,1515,1505,-10,100,100,0
u_rls_engine.u_datapath.u_multiplier_ri,engine_multiplier$3,1508,1508,0,100,100,0
u_rls_engine.u_datapath.u_multiplier_rr,engine_multiplier,1520,1496,-24,100,100,0
u_rls_engine.u_datapath.(own cells),engine_datapath,4590,4546,-44,358,358,0
u_rls_engine.u_datapath_clock_gate,clock_gate,1,1,0,0,0,0
u_rls_engine.u_epoch_queue,engine_epoch_queue,1462,1615,153,416,417,1
u_rls_engine.u_reciprocal,engine_reciprocal,1433,1435,2,107,107,0
u_rls_engine.u_register_file,engine_register_file,9919,9828,-91,1950,1950,0
u_rls_engine.u_sequencer,engine_sequencer,741,775,34,170,172,2
u_rls_engine.(own cells),rls_engine,776,770,-6,50,50,0
u_sample_buffer_0,sample_buffer,34,34,0,32,32,0
u_sample_buffer_1,sample_buffer,34,34,0,32,32,0
u_sample_buffer_2,sample_buffer,34,34,0,32,32,0
u_sample_buffer_3,sample_buffer,34,34,0,32,32,0
u_sample_input,sample_input,509,512,3,232,232,0
u_steering,steering,2867,2931,64,826,826,0
u_steering.u_attitude,steering_attitude,300,299,-1,289,289,0
u_steering.u_datapath_gate,clock_gate,1,1,0,0,0,0
u_steering.u_multiplier,steering_multiplier,874,905,31,110,110,0
u_steering.u_sine_table,steering_sine_table,298,300,2,0,0,0
u_steering.u_vector_gate,clock_gate,1,1,0,0,0,0
u_steering.(own cells),steering,1393,1425,32,427,427,0
u_tap_access,tap_access,1399,1350,-49,72,72,0
u_tap_early,sram_512x32$3,34,34,0,32,32,0
u_tap_late,sram_512x32$1,34,34,0,32,32,0
u_tap_prompt,sram_512x32$2,34,34,0,32,32,0
(own cells),atwater_bf,21,19,-2,0,0,0
total,atwater_bf,47781,47926,145,9540,9543,3
flat netlist,atwater_bf,46367,46904,537,9540,9543,3
