{
  "top": "fde",
  "files": [
    "rtl/fde_sync.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_sram_256x32.sv",
    "rtl/fde_sram_256x64.sv",
    "rtl/fde_coefficient_banks.sv",
    "rtl/fde_feedback_term.sv",
    "rtl/fde_prefix_adder.sv",
    "rtl/fde_feedback_loop.sv",
    "rtl/fde_feedback_partial.sv",
    "rtl/fde_feedback_soft.sv",
    "rtl/fde_llr_scale.sv",
    "rtl/fde_skid_buffer.sv",
    "rtl/fde_feedback.sv",
    "rtl/fde_feedforward.sv",
    "rtl/fde_multiplier.sv",
    "rtl/fde_levinson.sv",
    "rtl/fde_mac_lane.sv",
    "rtl/fde_reciprocal.sv",
    "rtl/fde_register_crossing.sv",
    "rtl/fde_registers.sv",
    "rtl/fde_sample_buffer.sv",
    "rtl/fde_sine_table.sv",
    "rtl/fde_solver_coefficient.sv",
    "rtl/fde_twiddle.sv",
    "rtl/fde_solver.sv",
    "rtl/fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=product_stall",
      "+test=compute_reset",
      "+test=register_reset",
      "+test=swap_in_flight",
      "+test=limits",
      "+test=estimate_during_solve",
      "+test=solve_before_swap",
      "+test=ready_after_valid",
      "+test=reset_stalled",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fde_model",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/fde_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
