# Gimlet-VD on sky130, memory derivative: the specification's limits
#
# The same block as gimlet_vd, with the same clocks, modes, port budgets,
# layers, drop limit and power goal, with its survivor memory on two
# 32 x 512 SRAMs (six macros), on an outline of its own at 46 %.

kind = "block"
kit = "sky130hd"

# about 36,000 placed cells planned; twice that as the ceiling
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counted as 5 mW
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0 }

# functional clocks: 76 MHz detector clock, 62.5 MHz system clock
[[timing.clock]]
name = "clk_det"
modes = ["func"]
period_ns = 13.157
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_sys"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "clk_det"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_sys"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# port budgets in functional mode
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "decision_*"
modes = ["func"]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "bus_in_*"
modes = ["func"]
input_ns = [0.0, 8.8]

[[timing.port]]
name = "bus_out_*"
modes = ["func"]
output_ns = [0.0, 8.8]

# one decided pair per clk_det cycle: 152 Mb/s
[[goal]]
figure = "bench_throughput_mbps"
min = 152.0

# outline: core about 2226 x 1855 um at 46 % (cells, taps and macros over
# the core, macros 1,544,700 um2), die 1.2 to 1 with margins of 10 to 14 um
[[goal]]
figure = "die_area_um2"
min = 4180000
max = 4260000

# workload power as for gimlet_vd, SRAM allowance included
[[goal]]
figure = "power_mw"
max = 103.6
