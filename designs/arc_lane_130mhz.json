{
  "top": "arc_lane",
  "files": [
    "rtl/arc_pkg.sv",
    "rtl/arc_clock_gate.sv",
    "rtl/arc_sram_512x64.sv",
    "rtl/arc_lane_memories.sv",
    "rtl/arc_window.sv",
    "rtl/arc_sad_bank.sv",
    "rtl/arc_offset_estimator.sv",
    "rtl/arc_interpolator.sv",
    "rtl/arc_median3.sv",
    "rtl/arc_thresholds.sv",
    "rtl/arc_residual.sv",
    "rtl/arc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.69,
      "target_ns": 7.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "arc_tb",
    "files": [
      "rtl/arc_sync.sv",
      "rtl/arc_reset_sync.sv",
      "rtl/arc_band_split.sv",
      "rtl/arc_sequencer.sv",
      "rtl/arc_result_merge.sv",
      "rtl/arc_summary.sv",
      "rtl/arc_summary_fifo.sv",
      "rtl/arc_ahb_slave.sv",
      "rtl/arc_pix_regs.sv",
      "rtl/mekong_arc.sv",
      "tb/arc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "model": "model/arc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/arc_lane.sdc"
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
