rtl/clock_gate.v
rtl/sram_512x32.v
rtl/steering.v
rtl/steering_attitude.v
rtl/steering_multiplier.v
rtl/steering_sine_table.v
rtl/channel_state.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_fd_sc_hd__sdlclkp_1.v
tests/unit/steering/steering_tb.sv
