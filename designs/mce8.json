{
  "top": "mce",
  "files": [
    "build/mce8/src/rtl/mce_sync.sv",
    "build/mce8/src/rtl/mce_reset_sync.sv",
    "build/mce8/src/rtl/mce_clock_gate.sv",
    "build/mce8/src/rtl/mce_sram_256x64.sv",
    "build/mce8/src/rtl/mce_sram_128x64.sv",
    "build/mce8/src/rtl/mce_toggle_receiver.sv",
    "build/mce8/src/rtl/mce_multiplier.sv",
    "build/mce8/src/rtl/mce_reciprocal.sv",
    "build/mce8/src/rtl/mce_decoder_segment.sv",
    "build/mce8/src/rtl/mce_decoder.sv",
    "build/mce8/src/rtl/mce_lane_fifo.sv",
    "build/mce8/src/rtl/mce_lane_front.sv",
    "build/mce8/src/rtl/mce_capture_buffer.sv",
    "build/mce8/src/rtl/mce_capture_codes.sv",
    "build/mce8/src/rtl/mce_capture_samples.sv",
    "build/mce8/src/rtl/mce_capture.sv",
    "build/mce8/src/rtl/mce_solver_lane.sv",
    "build/mce8/src/rtl/mce_solver_fetch.sv",
    "build/mce8/src/rtl/mce_solver_weights.sv",
    "build/mce8/src/rtl/mce_solver.sv",
    "build/mce8/src/rtl/mce_selector.sv",
    "build/mce8/src/rtl/mce_core_ctrl.sv",
    "build/mce8/src/rtl/mce_ahb_regs.sv",
    "build/mce8/src/rtl/mce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fbrx_clk0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "fbrx_clk1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "mce_tb",
    "files": [
      "build/mce8/src/tb/mce_ref_pkg.sv",
      "build/mce8/src/tb/mce_ahb_master.sv",
      "build/mce8/src/tb/mce_code_source.sv",
      "build/mce8/src/tb/mce_feedback_model.sv",
      "build/mce8/src/tb/mce_drive_checker.sv",
      "build/mce8/src/tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=3",
      "+test=align",
      "+test=lanes",
      "+test=capture",
      "+test=ahb",
      "+test=swap",
      "+test=resolve"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
