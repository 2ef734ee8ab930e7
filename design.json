{
  "top": "bullhead_rte",
  "files": [
    "rtl/rte_pkg.sv",
    "rtl/bullhead_rte.sv",
    "rtl/rte_axi_regs.sv",
    "rtl/rte_clock_gate.sv",
    "rtl/rte_coef_out.sv",
    "rtl/rte_coef_table.sv",
    "rtl/rte_desc_in.sv",
    "rtl/rte_distortion.sv",
    "rtl/rte_dq_in.sv",
    "rtl/rte_fifo.sv",
    "rtl/rte_lane.sv",
    "rtl/rte_lane_scaling.sv",
    "rtl/rte_lane_sequencer.sv",
    "rtl/rte_lane_staging.sv",
    "rtl/rte_mac_column.sv",
    "rtl/rte_recon_out.sv",
    "rtl/rte_residual_banks.sv",
    "rtl/rte_residual_in.sv",
    "rtl/rte_scheduler.sv",
    "rtl/rte_scoreboard.sv",
    "rtl/rte_sram_2p_128x64.sv",
    "rtl/rte_sram_sp_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bullhead_rte_tb",
    "files": [
      "model/rte_model_pkg.sv",
      "tb/rte_tb_pkg.sv",
      "tb/rte_tb_quantizer.sv",
      "tb/bullhead_rte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=modes_vvc +seed=1",
      "+test=modes_avs3 +seed=2",
      "+test=backpressure +seed=3",
      "+test=quantizer +seed=4",
      "+test=core_reset +seed=5",
      "+test=axi_reset +seed=6",
      "+test=registers +seed=7",
      "+test=interleave +seed=8",
      "+test=errors +seed=9",
      "+test=random +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rte_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
