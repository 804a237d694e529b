{
  "top": "dpp_chip",
  "files": [
    "build/eco1/src/rtl/common/clk_buf.sv",
    "build/eco1/src/rtl/common/clk_mux.sv",
    "build/eco1/src/rtl/common/clock_gate.sv",
    "build/eco1/src/rtl/common/reset_sync.sv",
    "build/eco1/src/rtl/common/sync_2ff.sv",
    "build/eco1/src/rtl/mem/sram_dp_256x32.sv",
    "build/eco1/src/rtl/mem/sram_sp_256x16.sv",
    "build/eco1/src/rtl/mem/sram_sp_256x32.sv",
    "build/eco1/src/rtl/lane/lane_baseline.sv",
    "build/eco1/src/rtl/lane/lane_capture.sv",
    "build/eco1/src/rtl/lane/lane_deskew.sv",
    "build/eco1/src/rtl/lane/lane_divider.sv",
    "build/eco1/src/rtl/lane/lane_efifo.sv",
    "build/eco1/src/rtl/lane/lane_event.sv",
    "build/eco1/src/rtl/lane/lane_fitter.sv",
    "build/eco1/src/rtl/lane/lane_multiplier.sv",
    "build/eco1/src/rtl/lane/lane_regs.sv",
    "build/eco1/src/rtl/lane/lane_trigger.sv",
    "build/eco1/src/rtl/lane/lane_window.sv",
    "build/eco1/src/rtl/lane/dpp_lane.sv",
    "build/eco1/src/rtl/top/clk_rst.sv",
    "build/eco1/src/rtl/top/cmd_decode.sv",
    "build/eco1/src/rtl/top/cmd_rx.sv",
    "build/eco1/src/rtl/top/dsk_control.sv",
    "build/eco1/src/rtl/top/evt_merge.sv",
    "build/eco1/src/rtl/top/evt_skid.sv",
    "build/eco1/src/rtl/top/hist_bank.sv",
    "build/eco1/src/rtl/top/hist_dump.sv",
    "build/eco1/src/rtl/top/ro_format.sv",
    "build/eco1/src/rtl/top/saturating_counter.sv",
    "build/eco1/src/rtl/top/dpp_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142857,
      "target_ns": 7.142857
    },
    {
      "port": "adc0_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc1_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc2_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "adc3_clk",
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
    "top": "chip_tb",
    "files": [
      "tb/chip_tb.sv"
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
      "+test=deskew",
      "+test=adc_stop",
      "+test=adc_reset",
      "+test=t0",
      "+test=packets",
      "+test=histogram",
      "+test=reset",
      "+test=congestion",
      "+test=residual",
      "+test=dsk_saturate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dpp_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/config.mk",
    "sdc": [
      "constraints/chip_func.sdc"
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
