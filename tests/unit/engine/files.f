+incdir+rtl
rtl/clock_gate.v
rtl/sram_512x32.v
rtl/rls_engine.v
rtl/engine_epoch_queue.v
rtl/engine_sequencer.v
rtl/engine_register_file.v
rtl/engine_datapath.v
rtl/engine_multiplier.v
rtl/engine_reciprocal.v
rtl/engine_discriminator.v
rtl/engine_cordic.v
rtl/engine_code_discriminator.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_fd_sc_hd__sdlclkp_1.v
tests/unit/engine/engine_tb.sv
