{
  "top": "mce",
  "files": [
    "build/eco/rtl/mce_sync.sv",
    "build/eco/rtl/mce_reset_sync.sv",
    "build/eco/rtl/mce_clock_gate.sv",
    "build/eco/rtl/mce_sram_256x64.sv",
    "build/eco/rtl/mce_sram_128x64.sv",
    "build/eco/rtl/mce_toggle_receiver.sv",
    "build/eco/rtl/mce_multiplier.sv",
    "build/eco/rtl/mce_reciprocal.sv",
    "build/eco/rtl/mce_decoder_segment.sv",
    "build/eco/rtl/mce_decoder.sv",
    "build/eco/rtl/mce_lane_fifo.sv",
    "build/eco/rtl/mce_lane_front.sv",
    "build/eco/rtl/mce_capture_buffer.sv",
    "build/eco/rtl/mce_capture_codes.sv",
    "build/eco/rtl/mce_capture_samples.sv",
    "build/eco/rtl/mce_capture.sv",
    "build/eco/rtl/mce_solver_lane.sv",
    "build/eco/rtl/mce_solver_fetch.sv",
    "build/eco/rtl/mce_solver_weights.sv",
    "build/eco/rtl/mce_solver.sv",
    "build/eco/rtl/mce_selector.sv",
    "build/eco/rtl/mce_core_ctrl.sv",
    "build/eco/rtl/mce_ahb_regs.sv",
    "build/eco/rtl/mce.sv"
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
      "build/eco/tb/mce_ref_pkg.sv",
      "build/eco/tb/mce_ahb_master.sv",
      "build/eco/tb/mce_code_source.sv",
      "build/eco/tb/mce_feedback_model.sv",
      "build/eco/tb/mce_drive_checker.sv",
      "build/eco/tb/mce_tb.sv"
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
