{
  "top": "portia_blw",
  "files": [
    "build/eco1/src/rtl/blw_pkg.sv",
    "build/eco1/src/rtl/blw_sync.sv",
    "build/eco1/src/rtl/blw_clock_gate.sv",
    "build/eco1/src/rtl/blw_clock_control.sv",
    "build/eco1/src/rtl/blw_packet_node.sv",
    "build/eco1/src/rtl/blw_registers.sv",
    "build/eco1/src/rtl/blw_domain_bridge.sv",
    "build/eco1/src/rtl/blw_input.sv",
    "build/eco1/src/rtl/blw_slicer.sv",
    "build/eco1/src/rtl/blw_loop.sv",
    "build/eco1/src/rtl/blw_near_tail.sv",
    "build/eco1/src/rtl/blw_estimate.sv",
    "build/eco1/src/rtl/blw_output.sv",
    "build/eco1/src/rtl/blw_sram_128x64.sv",
    "build/eco1/src/rtl/blw_far_config.sv",
    "build/eco1/src/rtl/blw_far_error.sv",
    "build/eco1/src/rtl/blw_far_history.sv",
    "build/eco1/src/rtl/blw_far_mac.sv",
    "build/eco1/src/rtl/blw_far_regressor.sv",
    "build/eco1/src/rtl/blw_far_sequencer.sv",
    "build/eco1/src/rtl/blw_far_tap_update.sv",
    "build/eco1/src/rtl/blw_far_update.sv",
    "build/eco1/src/rtl/blw_far_tail.sv",
    "build/eco1/src/rtl/portia_blw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "portia_blw_tb",
    "files": [
      "build/eco1/src/tb/portia_blw_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=saturation",
      "+test=drift",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=sleep",
      "+test=packets",
      "+test=clips"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/blw_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
