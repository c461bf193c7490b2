{
  "top": "aoa_estimator",
  "files": [
    "build/eco1_tree/rtl/aoa_pkg.sv",
    "build/eco1_tree/rtl/arith_pkg.sv",
    "build/eco1_tree/rtl/angle_amplitude.sv",
    "build/eco1_tree/rtl/angle_step_fixed.sv",
    "build/eco1_tree/rtl/angle_theta_cordic.sv",
    "build/eco1_tree/rtl/angle_update.sv",
    "build/eco1_tree/rtl/aoa_estimator.sv",
    "build/eco1_tree/rtl/bin_to_u_rom.sv",
    "build/eco1_tree/rtl/cal_table_ram.sv",
    "build/eco1_tree/rtl/clock_gate.sv",
    "build/eco1_tree/rtl/crossing.sv",
    "build/eco1_tree/rtl/crossing_gray_fifo.sv",
    "build/eco1_tree/rtl/fixed_to_float.sv",
    "build/eco1_tree/rtl/float_add.sv",
    "build/eco1_tree/rtl/float_mul.sv",
    "build/eco1_tree/rtl/float_recip.sv",
    "build/eco1_tree/rtl/formatter.sv",
    "build/eco1_tree/rtl/ingress.sv",
    "build/eco1_tree/rtl/lane.sv",
    "build/eco1_tree/rtl/lane_cordic.sv",
    "build/eco1_tree/rtl/lane_formation.sv",
    "build/eco1_tree/rtl/lane_mac.sv",
    "build/eco1_tree/rtl/lane_params.sv",
    "build/eco1_tree/rtl/order_test.sv",
    "build/eco1_tree/rtl/reduction.sv",
    "build/eco1_tree/rtl/reset_sync.sv",
    "build/eco1_tree/rtl/sequencer.sv",
    "build/eco1_tree/rtl/sequencer_config.sv",
    "build/eco1_tree/rtl/sequencer_context.sv",
    "build/eco1_tree/rtl/sequencer_issue.sv",
    "build/eco1_tree/rtl/snapshot_ram.sv",
    "build/eco1_tree/rtl/solver.sv",
    "build/eco1_tree/rtl/solver_program.sv",
    "build/eco1_tree/rtl/steering_ram.sv",
    "build/eco1_tree/rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "in_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "in_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "aoa_estimator_tb",
    "files": [
      "build/eco1_tree/tb/models/activity_record.sv",
      "build/eco1_tree/tb/models/fakeram_256x64.sv",
      "build/eco1_tree/tb/models/fakeregfile_64x64.sv",
      "build/eco1_tree/tb/models/fakeregfile_128x64.sv",
      "build/eco1_tree/tb/aoa_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1_tree/tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1_tree/tests/cases",
      "+test=mixed +seed=1 +cases=build/eco1_tree/tests/cases",
      "+test=back_to_back +seed=2 +cases=build/eco1_tree/tests/cases",
      "+test=stall +seed=9 +cases=build/eco1_tree/tests/cases",
      "+test=edges +seed=3 +cases=build/eco1_tree/tests/cases",
      "+test=malformed +seed=4 +cases=build/eco1_tree/tests/cases",
      "+test=order +seed=5 +cases=build/eco1_tree/tests/cases",
      "+test=calibration +seed=6 +cases=build/eco1_tree/tests/cases",
      "+test=in_reset +seed=7 +cases=build/eco1_tree/tests/cases",
      "+test=core_reset +seed=8 +cases=build/eco1_tree/tests/cases",
      "+test=bins +seed=10 +cases=build/eco1_tree/tests/cases",
      "+test=retry +seed=11 +cases=build/eco1_tree/tests/cases"
    ]
  },
  "spec": "build/eco1_tree/doc/specification.rst",
  "model": "build/eco1_tree/model/detection.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco1_tree/flow/config.mk",
    "sdc": [
      "build/eco1_tree/constraints/flow.sdc",
      "build/eco1_tree/constraints/aoa_estimator.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_detection",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Accelerating Gauss-Newton Filters on FPGAs"
    ]
  }
}
