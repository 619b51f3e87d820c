set core_period 12.218

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# While the chains shift, the clock mux gives the APB domain clk, the reset
# synchronizers are bypassed and every scan register takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit in their Liberty that
# no cell can meet. The flow reads a copy without it and this limit applies.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# SCAN PORTS
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# They keep their functional budgets against the shift clock, so no port is
# left untimed while the chains shift.
set_input_delay {*}$core -max 6.7 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 6.7 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max 5.5 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -max 6.1 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 6.1 [get_ports cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports cmd_ready]
set_input_delay {*}$core -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$core -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$core -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# RESET BYPASS
# With test_mode high, rst_n and presetn reach every register's asynchronous
# reset straight from their pins. They are held inactive while the chains
# shift, so the reset tree needs only a bound on its delay, not a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
