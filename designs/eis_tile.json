{
  "top": "eis_tile",
  "files": ["rtl/eis_pkg.sv", "rtl/common/eis_clock_gate.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "eis_top_tb",
    "files": ["rtl/common/eis_sram_bank.sv", "rtl/common/eis_sram_table.sv", "rtl/common/eis_sync.sv", "rtl/top/*.sv",
              "tb/eis_axi_mem.sv", "tb/eis_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=basic", "+test=fullwidth", "+test=conflict", "+test=farfill", "+test=workload",
                 "+test=apb_reset", "+test=abort", "+test=reset_midjob", "+test=yaw180", "+test=awstall",
                 "+test=status_readback", "+test=reset_edges"]
  },
  "spec": "doc/specification.rst",
  "model": "model/eis_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/eis_tile/setup.tcl", "sdc": ["flow/eis_tile/eis_tile.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
