include = ["signoff/gimlet_vd_84.limits.toml", "signoff/gimlet_vd.common.toml"]
design = "designs/gimlet_vd_84.json"

[vars]
flow = "build/84/flow"

[files]
synth = "build/84/synth/gimlet_vd.v"
def = "build/84/flow/final.def"
gds = "build/84/flow/final.gds"

# The constraints take the detector clock period of the grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DET_PERIOD = "11.904" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DET_PERIOD = "11.904" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { DET_PERIOD = "11.904" }

# Crossings settle within one clk_det period
[timing]
max_delay_ns = 11.904

# Scan ports in functional mode: half the clk_det period, rounded up to 0.1 ns
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
