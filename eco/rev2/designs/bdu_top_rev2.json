{
  "top": "bdu_top",
  "files": [
    "build/rev2/src/rtl/bdu_pkg.sv",
    "build/rev2/src/rtl/bdu_sram_512x32.sv",
    "build/rev2/src/rtl/bdu_sram_256x64.sv",
    "build/rev2/src/rtl/bdu_clock_gate.sv",
    "build/rev2/src/rtl/bdu_sync.sv",
    "build/rev2/src/rtl/bdu_sync_no_reset.sv",
    "build/rev2/src/rtl/bdu_reset_sync.sv",
    "build/rev2/src/rtl/bdu_reset_mux.sv",
    "build/rev2/src/rtl/bdu_lane_reset.sv",
    "build/rev2/src/rtl/bdu_lane_table.sv",
    "build/rev2/src/rtl/bdu_lane_gather.sv",
    "build/rev2/src/rtl/bdu_lane_interp.sv",
    "build/rev2/src/rtl/bdu_lane_jacobian.sv",
    "build/rev2/src/rtl/bdu_lane_stage.sv",
    "build/rev2/src/rtl/bdu_lane.sv",
    "build/rev2/src/rtl/bdu_ingress.sv",
    "build/rev2/src/rtl/bdu_egress.sv",
    "build/rev2/src/rtl/bdu_registers.sv",
    "build/rev2/src/rtl/bdu_ahb_slave.sv",
    "build/rev2/src/rtl/bdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "build/rev2/src/tb/bdu_tb_pkg.sv",
      "build/rev2/src/tb/bdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rst_main +seed=1",
      "+test=rst_main +seed=2",
      "+test=rst_fabric",
      "+test=rst_pulse",
      "+test=run_mid",
      "+test=pair_err",
      "+test=gaps",
      "+test=reset_load +seed=1",
      "+test=reset_load +seed=2",
      "+test=bounds,range_sign",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/rev2/src/model/bdu_model.py",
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
