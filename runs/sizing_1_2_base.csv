unit,module,cells_release_1_1,cells_release_1_2,cells_change,flops_release_1_1,flops_release_1_2,flops_change
u_apb_clock_mux,clock_mux,1,1,0,0,0,0
u_apb_config,apb_config,1120,1112,-8,384,384,0
u_apb_config.u_apb_registers,apb_registers,949,939,-10,307,307,0
u_apb_config.u_apb_slave,apb_slave,171,173,2,77,77,0
u_apb_config.(own cells),apb_config,0,0,0,0,0,0
u_apb_reset,reset_sync,3,3,0,2,2,0
u_channel_state,channel_state,173,216,43,34,34,0
u_command_input,command_input,1308,1306,-2,401,401,0
u_core_reset,reset_sync,3,3,0,2,2,0
u_correlator,correlator,9618,9486,-132,2266,2266,0
u_correlator.u_accumulators,correlator_accumulators,2821,2813,-8,1152,1152,0
u_correlator.u_carrier_nco,correlator_carrier_nco,656,674,18,108,108,0
u_correlator.u_code_generator,correlator_code_generator,426,428,2,20,20,0
u_correlator.u_code_jump,correlator_code_jump,69,82,13,10,10,0
u_correlator.u_code_nco,correlator_code_nco,1174,1228,54,233,233,0
u_correlator.u_despread,correlator_despread,2575,2347,-228,403,403,0
u_correlator.u_wipeoff,correlator_wipeoff,986,994,8,196,196,0
u_correlator.(own cells),correlator,911,920,9,144,144,0
u_covariance,sram_512x32$4,34,34,0,32,32,0
u_result_output,result_output,1475,1482,7,846,846,0
u_rls_engine,rls_engine,24185,23936,-249,3401,3305,-96
u_rls_engine.u_datapath,engine_datapath,10544,10484,-60,758,758,0
u_rls_engine.u_datapath.u_multiplier_ii,engine_multiplier$1,1579,1541,-38,100,100,0
u_rls_engine.u_datapath.u_multiplier_ir,engine_multiplier$2,1567,1564,-3,100,100,0
u_rls_engine.u_datapath.u_multiplier_ri,engine_multiplier$3,1527,1508,-19,100,100,0
u_rls_engine.u_datapath.u_multiplier_rr,engine_multiplier,1558,1562,4,100,100,0
u_rls_engine.u_datapath.(own cells),engine_datapath,4313,4309,-4,358,358,0
u_rls_engine.u_datapath_clock_gate,clock_gate,1,1,0,0,0,0
u_rls_engine.u_epoch_queue,engine_epoch_queue,1531,1254,-277,416,320,-96
u_rls_engine.u_reciprocal,engine_reciprocal,1393,1407,14,107,107,0
u_rls_engine.u_register_file,engine_register_file,9761,9885,124,1950,1950,0
u_rls_engine.u_sequencer,engine_sequencer,744,731,-13,170,170,0
u_rls_engine.(own cells),rls_engine,211,174,-37,0,0,0
u_sample_buffer_0,sample_buffer,34,34,0,32,32,0
u_sample_buffer_1,sample_buffer,34,34,0,32,32,0
u_sample_buffer_2,sample_buffer,34,34,0,32,32,0
u_sample_buffer_3,sample_buffer,34,34,0,32,32,0
u_sample_input,sample_input,506,503,-3,232,232,0
u_steering,steering,2882,2865,-17,826,826,0
u_steering.u_attitude,steering_attitude,299,299,0,289,289,0
u_steering.u_datapath_gate,clock_gate,1,1,0,0,0,0
u_steering.u_multiplier,steering_multiplier,881,888,7,110,110,0
u_steering.u_sine_table,steering_sine_table,305,302,-3,0,0,0
u_steering.u_vector_gate,clock_gate,1,1,0,0,0,0
u_steering.(own cells),steering,1395,1374,-21,427,427,0
u_tap_access,tap_access,1374,1356,-18,72,72,0
u_tap_early,sram_512x32$3,34,34,0,32,32,0
u_tap_late,sram_512x32$1,34,34,0,32,32,0
u_tap_prompt,sram_512x32$2,34,34,0,32,32,0
(own cells),atwater_bf,23,47,24,0,0,0
total,atwater_bf,42943,42588,-355,8722,8626,-96
flat netlist,atwater_bf,42482,42073,-409,8722,8626,-96
