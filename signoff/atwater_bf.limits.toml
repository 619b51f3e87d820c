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

# PORTS
# The stream and APB ports keep their budgets in both modes, so no port is
# left untimed while the chains shift.
[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "smp_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "cmd_*"
modes = ["func", "shift"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# SCAN PORTS
# The tester drives them at 25 MHz in shift. In func they carry no traffic and
# are held only to a nominal 2 ns outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# EVERY PORT, CLOCKS, RESETS AND TEST CONTROLS INCLUDED
[[timing.port]]
name = "*"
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

# OUTLINE
# Set at base RTL freeze: die 3550.28 x 1833.28 um, 43% utilization with the
# SRAMs counted. The final revision keeps it.
[[goal]]
figure = "die_area_um2"
max = 6510000
