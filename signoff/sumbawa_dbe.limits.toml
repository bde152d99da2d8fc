# Sumbawa-DBE limits, from the statement of work
kind = "block"
kit = "sky130hd"

# planned size: about 38,000 placed cells (sign-off allows 1.5 times it)
cells = 38000

[limits]
ir_drop_pct = 3

# signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# macro power for the static drop
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0

# clocks: setup uncertainty 3% of each period, hold 50 ps
# The pin clocks run in every mode and clock at least the root controllers' own flops.
[[timing.clock]]
name = "clk_samp"
period_ns = 13.333
uncertainty_ns = [0.05, 0.400]
modes = ["func", "shift", "capture"]

[[timing.clock]]
name = "clk_sub"
period_ns = 15.625
uncertainty_ns = [0.05, 0.469]
modes = ["func", "shift", "capture"]

[[timing.clock]]
name = "aclk"
period_ns = 26.666
uncertainty_ns = [0.05, 0.800]
modes = ["func", "shift", "capture"]

[[timing.clock]]
name = "scan_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]
modes = ["shift", "capture"]

# port budgets in functional mode and at-speed capture
[[timing.port]]
name = "in_*"
input_ns = [0.5, 6.0]
modes = ["func", "capture"]

[[timing.port]]
name = "s_axi_*"
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]
modes = ["func", "capture"]

[[timing.port]]
name = "fmt_*"
output_ns = [0.0, 6.25]
modes = ["func", "capture"]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput: subband samples per 75 input samples, smaller sideband
[[goal]]
figure = "bench_subband_per_75"
min = 64

# outline at RTL freeze: 46% starting utilization at 2:1 gives a core of
# 2983.56 x 1490.56 um and a die of 3003.80 x 1512.32 um
[[goal]]
figure = "die_area_um2"
max = 4543000
