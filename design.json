{
  "top": "rubavu_sdd",
  "files": [
    "rtl/sdd_pkg.sv",
    "rtl/sdd_lane_pkg.sv",
    "rtl/sdd_labeler_pkg.sv",
    "rtl/sdd_clock_gate.sv",
    "rtl/sdd_reset_sync.sv",
    "rtl/sdd_clock_divider.sv",
    "rtl/sdd_sram_256x64.sv",
    "rtl/sdd_sram_64x64.sv",
    "rtl/sdd_sram_256x16.sv",
    "rtl/sdd_sram_256x48.sv",
    "rtl/sdd_tile_loader.sv",
    "rtl/sdd_tile_store.sv",
    "rtl/sdd_sequencer.sv",
    "rtl/sdd_row_surface.sv",
    "rtl/sdd_lane.sv",
    "rtl/sdd_moment_reduce.sv",
    "rtl/sdd_float_multiplier.sv",
    "rtl/sdd_float_adder.sv",
    "rtl/sdd_float_from_integer.sv",
    "rtl/sdd_float_to_fixed.sv",
    "rtl/sdd_solver_digit_multiplier.sv",
    "rtl/sdd_solver_ring.sv",
    "rtl/sdd_solver_fold.sv",
    "rtl/sdd_solver_reciprocal.sv",
    "rtl/sdd_solver_program.sv",
    "rtl/sdd_solver.sv",
    "rtl/sdd_labeler_input.sv",
    "rtl/sdd_labeler_label.sv",
    "rtl/sdd_labeler_queue.sv",
    "rtl/sdd_labeler_scan.sv",
    "rtl/sdd_labeler_engine.sv",
    "rtl/sdd_labeler_trailer.sv",
    "rtl/sdd_labeler.sv",
    "rtl/sdd_output.sv",
    "rtl/sdd_axil_regs.sv",
    "rtl/rubavu_sdd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.896,
      "target_ns": 6.896
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rubavu_sdd_tb",
    "files": [
      "tb/rubavu_sdd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
      "+test=malformed",
      "+test=labels",
      "+test=fallback",
      "+test=events",
      "+test=reset_core",
      "+test=reset_control",
      "+test=reset_both",
      "+test=dense_maps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rubavu_sdd.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
