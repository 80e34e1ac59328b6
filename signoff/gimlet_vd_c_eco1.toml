include = ["signoff/gimlet_vd_c_eco1.limits.toml", "signoff/gimlet_vd.common.toml"]
design = "build/eco1/src/designs/gimlet_vd_c.json"

[vars]
flow = "build/c/eco1/flow"

[files]
synth = "build/c/eco1/synth/gimlet_vd.v"
def = "build/c/eco1/flow/final.def"
gds = "build/c/eco1/flow/final.gds"

# The constraints take the detector clock period of the grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DET_PERIOD = "13.157" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DET_PERIOD = "13.157" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { DET_PERIOD = "13.157" }

# Crossings settle within one clk_det period
[timing]
max_delay_ns = 13.157

# Scan ports in functional mode: half the clk_det period, rounded up to 0.1 ns
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

# Metal-only ECO on the base's routed layout
# Every cell, tap, decap and fill cell keeps its place, and only mcon, met1
# to met4 and the vias between them are drawn again: via4 and met5 stay
# as the base has them, and the layers below mcon are held by base_layers
# and by the GDS comparison of check-eco-layers.
[frozen]
start = "build/c/flow/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "ECO 1 reconnects spare cells of the base gimlet_vd_c and routes them on met1 to met4, so that the base masks below mcon and met5 with via4 are reused"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
