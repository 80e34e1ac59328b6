include = ["signoff/gimlet_vd_m.limits.toml", "signoff/gimlet_vd.common.toml"]
design = "designs/gimlet_vd_m.json"

[vars]
flow = "build/m/flow"

[files]
synth = "build/m/synth/gimlet_vd.v"
def = "build/m/flow/final.def"
gds = "build/m/flow/final.gds"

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
