{
  "top": "bdu_top",
  "files": [
    "rtl/bdu_pkg.sv",
    "rtl/bdu_sram_512x32.sv",
    "rtl/bdu_sram_256x64.sv",
    "rtl/bdu_clock_gate.sv",
    "rtl/bdu_sync.sv",
    "rtl/bdu_sync_no_reset.sv",
    "rtl/bdu_reset_sync.sv",
    "rtl/bdu_reset_mux.sv",
    "rtl/bdu_lane_reset.sv",
    "rtl/bdu_lane_table.sv",
    "rtl/bdu_lane_gather.sv",
    "rtl/bdu_lane_interp.sv",
    "rtl/bdu_lane_jacobian.sv",
    "rtl/bdu_lane_stage.sv",
    "rtl/bdu_lane.sv",
    "rtl/bdu_ingress.sv",
    "rtl/bdu_egress.sv",
    "rtl/bdu_registers.sv",
    "rtl/bdu_ahb_slave.sv",
    "rtl/bdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2,
      "target_ns": 7.2
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdu_tb",
    "files": [
      "tb/bdu_tb_pkg.sv",
      "tb/bdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=7.2",
      "+test=rst_main +seed=1",
      "+test=rst_main +seed=2",
      "+test=rst_fabric",
      "+test=rst_pulse,status_reset",
      "+test=run_mid",
      "+test=pair_err",
      "+test=gaps,tile_counts",
      "+test=reset_load +seed=1",
      "+test=reset_load +seed=2",
      "+test=bounds",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bdu_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/bdu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
