{
  "top": "bullhead_rte",
  "files": [
    "rtl/rte_pkg.sv",
    "rtl/rte_clock_gate.sv",
    "rtl/rte_sram_sp_256x64.sv",
    "rtl/rte_sram_2p_128x64.sv",
    "rtl/rte_coef_table.sv",
    "rtl/rte_lane.sv",
    "rtl/bullhead_rte.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "bullhead_rte_tb",
    "files": ["model/rte_model_pkg.sv", "tb/bullhead_rte_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rte_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
