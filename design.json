{
  "top": "channelizer",
  "files": [
    "rtl/apb_bridge.v",
    "rtl/bin_crossbar.v",
    "rtl/bin_store.v",
    "rtl/carrier_scheduler.v",
    "rtl/channelizer.v",
    "rtl/clock_gate.v",
    "rtl/config_regs.v",
    "rtl/fwd_fft.v",
    "rtl/fwd_fft_stage.v",
    "rtl/fwd_fft_twiddle.v",
    "rtl/fwd_twiddle_rom.v",
    "rtl/inv_twiddle_rom.v",
    "rtl/inverse_engine.v",
    "rtl/mask_lane.v",
    "rtl/output_fifo.v",
    "rtl/output_formatter.v",
    "rtl/overlap_buffer.v",
    "rtl/radix4_butterfly.v",
    "rtl/reset_sync.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sync_2ff.v",
    "rtl/twiddle_multiplier.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.85,
      "target_ns": 8.85
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "channelizer_tb",
    "files": [
      "tb/channelizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=small25",
      "+test=edge_bins",
      "+test=overload",
      "+test=rewrite",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=wide_mask",
      "+test=backpressure",
      "+test=gaps",
      "+test=random",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/channelizer_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Flexible FS-FBMC Receiver for Dynamic Access in the TVWS"
    ]
  }
}
