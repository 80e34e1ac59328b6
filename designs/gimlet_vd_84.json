{
  "top": "gimlet_vd",
  "files": ["rtl/*.sv", "rtl/kit/sky130/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_det", "period_ns": 11.904, "target_ns": 11.904},
    {"port": "clk_sys", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "rst_det_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_sys_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gimlet_vd_tb",
    "files": ["tb/gimlet_vd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=pages",
      "+test=long_segment",
      "+test=config",
      "+test=lead_sweep",
      "+test=reset_sys",
      "+test=reset_renumber +directed",
      "+test=reset_cross",
      "+test=reset_order",
      "+test=extremes",
      "+test=idle_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gimlet_vd.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
