{
  "top": "dpp_lane",
  "files": [
    "rtl/common/clk_buf.sv",
    "rtl/common/clk_mux.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/mem/sram_sp_256x16.sv",
    "rtl/mem/sram_sp_256x32.sv",
    "rtl/lane/lane_baseline.sv",
    "rtl/lane/lane_capture.sv",
    "rtl/lane/lane_deskew.sv",
    "rtl/lane/lane_divider.sv",
    "rtl/lane/lane_efifo.sv",
    "rtl/lane/lane_event.sv",
    "rtl/lane/lane_fitter.sv",
    "rtl/lane/lane_multiplier.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/lane_trigger.sv",
    "rtl/lane/lane_window.sv",
    "rtl/lane/dpp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142857,
      "target_ns": 7.142857
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=evt_stall",
      "+test=template",
      "+test=adc_reset",
      "+test=adc_clock",
      "+test=core_reset",
      "+test=resync",
      "+test=flags",
      "+test=registers",
      "+test=cases",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
