{
  "top": "fde",
  "files": [
    "build/fde_eco3/src/rtl/fde_sync.sv",
    "build/fde_eco3/src/rtl/fde_clock_gate.sv",
    "build/fde_eco3/src/rtl/fde_sram_256x32.sv",
    "build/fde_eco3/src/rtl/fde_sram_256x64.sv",
    "build/fde_eco3/src/rtl/fde_coefficient_banks.sv",
    "build/fde_eco3/src/rtl/fde_feedback_term.sv",
    "build/fde_eco3/src/rtl/fde_prefix_adder.sv",
    "build/fde_eco3/src/rtl/fde_feedback_loop.sv",
    "build/fde_eco3/src/rtl/fde_feedback_partial.sv",
    "build/fde_eco3/src/rtl/fde_feedback_soft.sv",
    "build/fde_eco3/src/rtl/fde_llr_scale.sv",
    "build/fde_eco3/src/rtl/fde_skid_buffer.sv",
    "build/fde_eco3/src/rtl/fde_feedback.sv",
    "build/fde_eco3/src/rtl/fde_feedforward.sv",
    "build/fde_eco3/src/rtl/fde_multiplier.sv",
    "build/fde_eco3/src/rtl/fde_levinson.sv",
    "build/fde_eco3/src/rtl/fde_mac_lane.sv",
    "build/fde_eco3/src/rtl/fde_reciprocal.sv",
    "build/fde_eco3/src/rtl/fde_register_crossing.sv",
    "build/fde_eco3/src/rtl/fde_registers.sv",
    "build/fde_eco3/src/rtl/fde_sample_buffer.sv",
    "build/fde_eco3/src/rtl/fde_sine_table.sv",
    "build/fde_eco3/src/rtl/fde_solver_coefficient.sv",
    "build/fde_eco3/src/rtl/fde_twiddle.sv",
    "build/fde_eco3/src/rtl/fde_solver.sv",
    "build/fde_eco3/src/rtl/fde.sv"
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
      "build/fde_eco3/src/tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fde_eco3/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=product_stall,stall_clear,stall_clear_merge",
      "+test=compute_reset",
      "+test=register_reset,stall_clear_register_reset,register_reset_status",
      "+test=swap_in_flight",
      "+test=limits",
      "+test=estimate_during_solve",
      "+test=solve_before_swap",
      "+test=ready_after_valid,ready_equals_valid,workload_ready_high",
      "+test=reset_stalled,stall_resets,register_reset_status_random",
      "+test=registers,control_stall_clear,stall_status_bits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/fde_eco3/src/model/fde_model",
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
