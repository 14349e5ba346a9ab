{
  "top": "kediri_doa",
  "files": [
    "rtl/doa_apb_bridge.v",
    "rtl/doa_chol.v",
    "rtl/doa_chol_mult.v",
    "rtl/doa_chol_rsqrt.v",
    "rtl/doa_clock_gate.v",
    "rtl/doa_cov.v",
    "rtl/doa_handoff.v",
    "rtl/doa_intake.v",
    "rtl/doa_lane.v",
    "rtl/doa_mbist.v",
    "rtl/doa_peak.v",
    "rtl/doa_regs.v",
    "rtl/doa_reset_sync.v",
    "rtl/doa_scan.v",
    "rtl/doa_sram_256x32.v",
    "rtl/doa_sram_256x48.v",
    "rtl/doa_sram_64x64.v",
    "rtl/doa_sram_control.v",
    "rtl/doa_sync.v",
    "rtl/doa_sync_noreset.v",
    "rtl/kediri_doa.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kediri_doa_tb",
    "files": [
      "tb/kediri_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=quarter",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=registers",
      "+test=errors",
      "+test=gap",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/doa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_detection_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
