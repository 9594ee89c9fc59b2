{
  "top": "channelizer",
  "files": [
    "build/release_2.5/2.2/rtl/apb_bridge.v",
    "build/release_2.5/2.2/rtl/bin_crossbar.v",
    "build/release_2.5/2.2/rtl/bin_store.v",
    "build/release_2.5/2.2/rtl/carrier_scheduler.v",
    "build/release_2.5/2.2/rtl/channelizer.v",
    "build/release_2.5/2.2/rtl/clock_gate.v",
    "build/release_2.5/2.2/rtl/config_regs.v",
    "build/release_2.5/2.2/rtl/fwd_fft.v",
    "build/release_2.5/2.2/rtl/fwd_fft_stage.v",
    "build/release_2.5/2.2/rtl/fwd_fft_twiddle.v",
    "build/release_2.5/2.2/rtl/fwd_twiddle_rom.v",
    "build/release_2.5/2.2/rtl/inv_twiddle_rom.v",
    "build/release_2.5/2.2/rtl/inverse_engine.v",
    "build/release_2.5/2.2/rtl/mask_lane.v",
    "build/release_2.5/2.2/rtl/output_fifo.v",
    "build/release_2.5/2.2/rtl/output_formatter.v",
    "build/release_2.5/2.2/rtl/overlap_buffer.v",
    "build/release_2.5/2.2/rtl/radix4_butterfly.v",
    "build/release_2.5/2.2/rtl/reset_sync.v",
    "build/release_2.5/2.2/rtl/sram_2p_256x32.v",
    "build/release_2.5/2.2/rtl/sram_2p_512x32.v",
    "build/release_2.5/2.2/rtl/sync_2ff.v",
    "build/release_2.5/2.2/rtl/twiddle_multiplier.v"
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
      "build/release_2.5/2.2/tb/channelizer_tb.sv"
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
