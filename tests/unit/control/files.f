rtl/sync_cell.v
rtl/reset_sync.v
rtl/stepping_tie.v
rtl/apb_registers.v
rtl/apb_slave.v
rtl/apb_config.v
rtl/command_input.v
rtl/clock_gate.v
rtl/result_output.v
tb/models/sky130_fd_sc_hd__conb_1.v
tb/models/sky130_fd_sc_hd__sdlclkp_1.v
tests/unit/control/apb_config_tb.sv
tests/unit/control/command_input_tb.sv
tests/unit/control/result_output_tb.sv
