# Atwater-BF sign-off limits, from the specification's targets. Both revisions
# (base and final) are held to this one file.

kind = "block"
kit = "sky130hd"

# planned size: 37,000 cells in the final revision; this is the ceiling,
# twice that estimate
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 6 mW in every active SRAM for power and static IR drop
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[timing]
max_delay_ns = 12.218

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# THROUGHPUT AND LATENCY, FROM THE TESTBENCH'S FIGURE LINES
[[goal]]
figure = "bench_engine_latency_cycles"
max = 220

[[goal]]
figure = "bench_aligned_batch_cycles"
max = 8184

[[goal]]
figure = "bench_samples_per_cycle"
min = 3
max = 5

[[goal]]
figure = "channels_per_lane"
value = "bench_channels_per_window / bench_samples_per_cycle"
min = 6
