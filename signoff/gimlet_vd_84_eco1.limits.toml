# Gimlet-VD on sky130, 84 MHz speed grade with metal-only ECO 1: the specification's limits
#
# ECO 1 changes only metal and vias on the routed base gimlet_vd_84, so every
# limit and goal of that base holds unchanged.
#
# The same block as gimlet_vd, with the same function, ports, pin order and
# outline, and a detector clock of 84 MHz (two bits per cycle, 168 Mb/s).
# The port budgets are those of the 76 MHz block: the front end, the ECC
# decoder and the buffer manager keep their delays.

kind = "block"
kit = "sky130hd"

# about 36,000 placed cells planned; twice that as the ceiling
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counted as 5 mW at 76 MHz, scaled to 84 MHz and rounded up
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.6, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.6, sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.6 }

# functional clocks: 84 MHz detector clock, 62.5 MHz system clock
[[timing.clock]]
name = "clk_det"
modes = ["func"]
period_ns = 11.904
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

# port budgets in functional mode, as for the 76 MHz block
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

# one decided pair per clk_det cycle: 168 Mb/s
[[goal]]
figure = "bench_throughput_mbps"
min = 168.0

# the outline of the 76 MHz block, so that either grade drops into the same
# place: die 1.2 to 1, 4,640,000 to 4,670,000 um2
[[goal]]
figure = "die_area_um2"
min = 4640000
max = 4670000

# workload power at least 10 % below release 1.1's 127.1 mW, SRAM allowance included
[[goal]]
figure = "power_mw"
max = 114.4
