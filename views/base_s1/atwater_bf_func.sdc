set core_period 12.218

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# In the functional mode the APB domain runs on pclk through the clock mux,
# the reset synchronizers are in use and every scan register takes its data
# input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# RESULT STREAM
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 6.7 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 6.7 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]

# SAMPLES
set_input_delay {*}$core -max 5.5 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data[*] smp_valid}]

# COMMAND STREAM
set_input_delay {*}$core -max 6.1 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 6.1 [get_ports cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports cmd_ready]

# SCAN PORTS
# The chains stay wired in this mode, but the tester holds scan_in and ignores
# scan_out, so the ports get a nominal 2 ns outside the block in place of the
# 10 ns of the shift mode, which would leave too little of the core period.
set_input_delay {*}$core -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 8.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# RESET INPUTS
# Both resets are asserted asynchronously and released through a two-register
# synchronizer, so only a bound on the wire to the synchronizer is needed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB REQUEST INTO THE CORE
# The request toggles into a synchronizer, and its write flag, address and data
# are held from before the request rises until the acknowledge is seen.
set apb_request [get_cells {u_apb_config.u_apb_slave.request*}]
set_max_delay $core_period -ignore_clock_latency -from $apb_request -to [get_clocks clk]
set_false_path -hold -from $apb_request -to [get_clocks clk]

# ACKNOWLEDGE AND READ DATA INTO THE APB DOMAIN
# The acknowledge enters a synchronizer, and the read data is held while the
# acknowledge is high.
set core_response [get_cells {u_apb_config.u_apb_registers.acknowledge* u_apb_config.u_apb_registers.response_data*}]
set_max_delay $core_period -ignore_clock_latency -from $core_response -to [get_clocks pclk]
set_false_path -hold -from $core_response -to [get_clocks pclk]

# CORE RESET STATE INTO THE APB DOMAIN
# The released core reset is synchronized into pclk so the slave refuses
# transfers while the core is in reset.
set core_reset_state [get_cells {u_core_reset.u_sync.stage2*}]
set apb_core_state [get_cells {u_apb_config.u_apb_slave.u_core_state_sync.stage1*}]
set_max_delay $core_period -ignore_clock_latency -from $core_reset_state -to $apb_core_state
set_false_path -hold -from $core_reset_state -to $apb_core_state

# SCAN LINKS AT THE ENDS OF THE APB SEGMENT
# The APB registers form one contiguous segment of one chain, so one scan link
# enters it from a clk register and one leaves it for a clk register. The scan
# data check has no condition, so these links are timed as crossings here. The
# links exist once the chains are stitched.
set apb_registers [all_registers -clock pclk]
set apb_names [dict create]
foreach register $apb_registers {
    dict set apb_names [get_full_name $register] 1
}

# The clock mux passes clk to the APB registers as well, so they are taken
# out of the core set, or the links inside the APB segment would lose their
# hold check.
set core_registers {}
foreach register [all_registers -clock clk] {
    if {![dict exists $apb_names [get_full_name $register]]} {
        lappend core_registers $register
    }
}
set apb_scan_inputs [get_pins -quiet -of_objects $apb_registers -filter "lib_pin_name == SCD"]
set core_scan_inputs [get_pins -quiet -of_objects $core_registers -filter "lib_pin_name == SCD"]
if {[llength $apb_scan_inputs] > 0} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $apb_scan_inputs
    set_false_path -hold -from [get_clocks clk] -to $apb_scan_inputs
    set_max_delay $core_period -ignore_clock_latency -from $apb_registers -to $core_scan_inputs
    set_false_path -hold -from $apb_registers -to $core_scan_inputs
}
