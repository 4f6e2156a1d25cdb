{
  "top": "sooke_fgd",
  "files": [
    "rtl/fir_coefficients_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/fir_sram.sv",
    "rtl/channel_group.sv",
    "rtl/fir_engine.sv",
    "rtl/sooke_fgd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "hclk", "period_ns": 24.0, "target_ns": 24.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "sooke_fgd_tb",
    "files": ["tb/sooke_fgd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/sooke_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "channel_group"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sooke_fgd/setup.tcl",
    "sdc": ["constraints/sooke_fgd_func.sdc", "constraints/sooke_fgd_shift.sdc"]
  },
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
