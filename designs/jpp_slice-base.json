{
  "top": "jpp_slice",
  "files": [
    "rtl/jpp_pkg.sv",
    "rtl/revision/base/jpp_revision_pkg.sv",
    "rtl/jpp_clock_gate.sv",
    "rtl/jpp_control_regs.sv",
    "rtl/jpp_ctrl_clock.sv",
    "rtl/jpp_fp_add.sv",
    "rtl/jpp_fp_mul.sv",
    "rtl/jpp_fp_pack.sv",
    "rtl/jpp_leading_zeros.sv",
    "rtl/jpp_output_assembler.sv",
    "rtl/jpp_position_step.sv",
    "rtl/jpp_record_store.sv",
    "rtl/jpp_refill_writer.sv",
    "rtl/jpp_request_sequencer.sv",
    "rtl/jpp_reset_stage.sv",
    "rtl/jpp_slice.sv",
    "rtl/jpp_status.sv",
    "rtl/jpp_step_unit.sv",
    "rtl/jpp_store_macro.sv",
    "rtl/jpp_taylor_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jpp_slice_tb",
    "files": [
      "tb/jpp_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=latency",
      "+test=refill_during_prediction +seed=1",
      "+test=errors",
      "+test=axi +seed=2",
      "+test=gates",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=range_error",
      "+test=gate_enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jpp_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jpp_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_record",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
