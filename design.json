{
  "top": "gouda_trk",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/smp_capture.sv",
    "rtl/frame_sched.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_nco.sv",
    "rtl/pcode_gen.sv",
    "rtl/correlator.sv",
    "rtl/window_close.sv",
    "rtl/lane_ctx.sv",
    "rtl/trk_lane.sv",
    "rtl/loop_filter.sv",
    "rtl/meas_pages.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_bridge.sv",
    "rtl/ctrl_regs.sv",
    "rtl/mbist_march.sv",
    "rtl/mbist.sv",
    "rtl/trk_core.sv",
    "rtl/gouda_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.145,
      "target_ns": 8.145
    },
    {
      "port": "smp_clk",
      "period_ns": 24.437,
      "target_ns": 24.437
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gouda_trk_tb",
    "files": [
      "tb/gouda_trk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 6,
    "plusargs": [
      "+scenario=workload",
      "+scenario=late_tracking +test=frame_count_reset",
      "+scenario=enable_disable +test=record_fast",
      "+scenario=saturation +test=bist_frame",
      "+scenario=arming +test=carrier_saturation",
      "+scenario=reload +test=ctx_race",
      "+scenario=epoch_minimum +test=page_hold",
      "+test=smp_reset",
      "+test=spi_reset",
      "+test=trk_reset",
      "+test=control_port",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gouda_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gouda_trk_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
