{
  "top": "eis_top",
  "files": ["rtl/eis_pkg.sv", "rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "eis_top_tb",
    "files": ["tb/eis_axi_mem.sv", "tb/eis_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=basic", "+test=fullwidth", "+test=conflict", "+test=farfill", "+test=workload",
                 "+test=apb_reset", "+test=abort", "+test=reset_midjob", "+test=yaw180", "+test=awstall",
                 "+test=status_readback", "+test=reset_edges"]
  },
  "spec": "doc/specification.rst",
  "model": "model/eis_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "eis_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/eis_top/setup.tcl", "sdc": ["flow/eis_top/eis_top.func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
