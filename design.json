{
  "top": "dpd_actuator",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/csa_tree.sv",
    "rtl/lane_booth_encode.sv",
    "rtl/lane_booth_rows.sv",
    "rtl/lane_square_rows.sv",
    "rtl/lane_magnitude.sv",
    "rtl/lane_power_round.sv",
    "rtl/lane_quartic.sv",
    "rtl/lane_gain_tree.sv",
    "rtl/lane_gain_add.sv",
    "rtl/lane_output_tree.sv",
    "rtl/lane_output_round.sv",
    "rtl/dpd_lane.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/top_advance.sv",
    "rtl/top_feeder.sv",
    "rtl/top_marks.sv",
    "rtl/top_coef_bank.sv",
    "rtl/top_broadcast.sv",
    "rtl/top_swap.sv",
    "rtl/top_capture.sv",
    "rtl/top_output.sv",
    "rtl/apb_slave.sv",
    "rtl/dsp_regs.sv",
    "rtl/dpd_actuator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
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
    "top": "dpd_tb",
    "files": [
      "tb/dpd_ref_pkg.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=swap",
      "+test=capture",
      "+test=cross",
      "+test=extremes",
      "+test=reset_dsp",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=gaps +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x64",
    "dpd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpd_actuator/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
