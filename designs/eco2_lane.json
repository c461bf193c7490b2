{
  "top": "lane",
  "files": [
    "build/eco2_lane_tree/rtl/aoa_pkg.sv",
    "build/eco2_lane_tree/rtl/arith_pkg.sv",
    "build/eco2_lane_tree/rtl/cal_table_ram.sv",
    "build/eco2_lane_tree/rtl/clock_gate.sv",
    "build/eco2_lane_tree/rtl/lane.sv",
    "build/eco2_lane_tree/rtl/lane_cordic.sv",
    "build/eco2_lane_tree/rtl/lane_formation.sv",
    "build/eco2_lane_tree/rtl/lane_mac.sv",
    "build/eco2_lane_tree/rtl/lane_params.sv",
    "build/eco2_lane_tree/rtl/snapshot_ram.sv",
    "build/eco2_lane_tree/rtl/steering_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "aoa_estimator_tb",
    "files": [
      "build/eco2_lane_tree/rtl/angle_amplitude.sv",
      "build/eco2_lane_tree/rtl/angle_step_fixed.sv",
      "build/eco2_lane_tree/rtl/angle_theta_cordic.sv",
      "build/eco2_lane_tree/rtl/angle_update.sv",
      "build/eco2_lane_tree/rtl/aoa_estimator.sv",
      "build/eco2_lane_tree/rtl/bin_to_u_rom.sv",
      "build/eco2_lane_tree/rtl/crossing.sv",
      "build/eco2_lane_tree/rtl/crossing_gray_fifo.sv",
      "build/eco2_lane_tree/rtl/fixed_to_float.sv",
      "build/eco2_lane_tree/rtl/float_add.sv",
      "build/eco2_lane_tree/rtl/float_mul.sv",
      "build/eco2_lane_tree/rtl/float_recip.sv",
      "build/eco2_lane_tree/rtl/formatter.sv",
      "build/eco2_lane_tree/rtl/ingress.sv",
      "build/eco2_lane_tree/rtl/order_test.sv",
      "build/eco2_lane_tree/rtl/reduction.sv",
      "build/eco2_lane_tree/rtl/reset_sync.sv",
      "build/eco2_lane_tree/rtl/sequencer.sv",
      "build/eco2_lane_tree/rtl/sequencer_config.sv",
      "build/eco2_lane_tree/rtl/sequencer_context.sv",
      "build/eco2_lane_tree/rtl/sequencer_issue.sv",
      "build/eco2_lane_tree/rtl/solver.sv",
      "build/eco2_lane_tree/rtl/solver_program.sv",
      "build/eco2_lane_tree/rtl/sync_bit.sv",
      "build/eco2_lane_tree/tb/models/activity_record.sv",
      "build/eco2_lane_tree/tb/models/fakeram_256x64.sv",
      "build/eco2_lane_tree/tb/models/fakeregfile_64x64.sv",
      "build/eco2_lane_tree/tb/models/fakeregfile_128x64.sv",
      "build/eco2_lane_tree/tb/aoa_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2_lane_tree/tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +cases=build/eco2_lane_tree/tests/cases",
      "+test=mixed +seed=1 +cases=build/eco2_lane_tree/tests/cases",
      "+test=back_to_back +seed=2 +cases=build/eco2_lane_tree/tests/cases",
      "+test=stall +seed=9 +cases=build/eco2_lane_tree/tests/cases",
      "+test=edges +seed=3 +cases=build/eco2_lane_tree/tests/cases",
      "+test=malformed +seed=4 +cases=build/eco2_lane_tree/tests/cases",
      "+test=order +seed=5 +cases=build/eco2_lane_tree/tests/cases",
      "+test=calibration +seed=6 +cases=build/eco2_lane_tree/tests/cases",
      "+test=in_reset +seed=7 +cases=build/eco2_lane_tree/tests/cases",
      "+test=core_reset +seed=8 +cases=build/eco2_lane_tree/tests/cases",
      "+test=bins +seed=10 +cases=build/eco2_lane_tree/tests/cases"
    ]
  },
  "spec": "build/eco2_lane_tree/doc/specification.rst",
  "model": "build/eco2_lane_tree/model/detection.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco2_lane_tree/flow/config.mk",
    "sdc": [
      "build/eco2_lane_tree/constraints/lane_flow.sdc",
      "build/eco2_lane_tree/constraints/lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Accelerating Gauss-Newton Filters on FPGAs"
    ]
  }
}
