# PATCH TIMING
# The patch's ports are timed against a virtual clock of the core's period.
# Its inputs from the base netlist arrive as the routed base times them at
# the slow corner; next-state nets of base registers arrive last.
create_clock -name patch_clk -period 12.218
set_input_delay 1.5 -clock patch_clk [all_inputs]
set_input_delay 6.5 -clock patch_clk [get_ports {epoch_valid_next steer_taken_n}]
set_output_delay 6.0 -clock patch_clk [all_outputs]
set_output_delay 1.0 -clock patch_clk [get_ports {marked_next take_epoch_next lost_ready_next}]
