{
  "top": "mekong_arc",
  "files": [
    "build/eco1/src/rtl/arc_pkg.sv",
    "build/eco1/src/rtl/arc_clock_gate.sv",
    "build/eco1/src/rtl/arc_sram_512x64.sv",
    "build/eco1/src/rtl/arc_lane_memories.sv",
    "build/eco1/src/rtl/arc_window.sv",
    "build/eco1/src/rtl/arc_sad_bank.sv",
    "build/eco1/src/rtl/arc_offset_estimator.sv",
    "build/eco1/src/rtl/arc_interpolator.sv",
    "build/eco1/src/rtl/arc_median3.sv",
    "build/eco1/src/rtl/arc_thresholds.sv",
    "build/eco1/src/rtl/arc_residual.sv",
    "build/eco1/src/rtl/arc_lane.sv",
    "build/eco1/src/rtl/arc_sync.sv",
    "build/eco1/src/rtl/arc_reset_sync.sv",
    "build/eco1/src/rtl/arc_band_split.sv",
    "build/eco1/src/rtl/arc_sequencer.sv",
    "build/eco1/src/rtl/arc_result_merge.sv",
    "build/eco1/src/rtl/arc_summary.sv",
    "build/eco1/src/rtl/arc_summary_fifo.sv",
    "build/eco1/src/rtl/arc_ahb_slave.sv",
    "build/eco1/src/rtl/arc_pix_regs.sv",
    "build/eco1/src/rtl/mekong_arc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "arc_tb",
    "files": [
      "build/eco1/src/tb/arc_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=framing",
      "+test=arming",
      "+test=fifo_full_rate",
      "+test=fifo_stalled",
      "+test=offsets",
      "+test=broken",
      "+test=resets",
      "+test=registers",
      "+test=edges",
      "+test=counter_clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/arc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "arc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/mekong_arc.sdc"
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
