../../../rtl/sample_input.v
../../../rtl/sample_buffer.v
../../../rtl/sram_256x32.v
../../../rtl/sram_512x32.v
../../../rtl/clock_gate.v
../../../rtl/correlator.v
../../../rtl/correlator_carrier_nco.v
../../../rtl/correlator_code_nco.v
../../../rtl/correlator_code_generator.v
../../../rtl/correlator_code_jump.v
../../../rtl/correlator_wipeoff.v
../../../rtl/correlator_despread.v
../../../rtl/correlator_accumulators.v
../../../rtl/tap_access.v
../../../tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
../../../tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
../../../tb/models/sky130_fd_sc_hd__sdlclkp_1.v
tb_correlator.sv
