{
  "top": "lane",
  "files": [
    "rtl/aoa_pkg.sv",
    "rtl/arith_pkg.sv",
    "rtl/cal_table_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/lane.sv",
    "rtl/lane_cordic.sv",
    "rtl/lane_formation.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_params.sv",
    "rtl/snapshot_ram.sv",
    "rtl/steering_ram.sv"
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
      "rtl/angle_amplitude.sv",
      "rtl/angle_step_fixed.sv",
      "rtl/angle_theta_cordic.sv",
      "rtl/angle_update.sv",
      "rtl/aoa_estimator.sv",
      "rtl/bin_to_u_rom.sv",
      "rtl/crossing.sv",
      "rtl/crossing_gray_fifo.sv",
      "rtl/fixed_to_float.sv",
      "rtl/float_add.sv",
      "rtl/float_mul.sv",
      "rtl/float_recip.sv",
      "rtl/formatter.sv",
      "rtl/ingress.sv",
      "rtl/order_test.sv",
      "rtl/reduction.sv",
      "rtl/reset_sync.sv",
      "rtl/sequencer.sv",
      "rtl/sequencer_config.sv",
      "rtl/sequencer_context.sv",
      "rtl/sequencer_issue.sv",
      "rtl/solver.sv",
      "rtl/solver_program.sv",
      "rtl/sync_bit.sv",
      "tb/models/activity_record.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/aoa_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=back_to_back +seed=2",
      "+test=stall +seed=9",
      "+test=edges +seed=3",
      "+test=malformed +seed=4",
      "+test=order +seed=5",
      "+test=calibration +seed=6",
      "+test=in_reset +seed=7",
      "+test=core_reset +seed=8",
      "+test=bins +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detection.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lane_flow.sdc",
      "constraints/lane.sdc"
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
