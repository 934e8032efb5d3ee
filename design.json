{
  "top": "portia_blw",
  "files": [
    "rtl/blw_pkg.sv",
    "rtl/blw_sync.sv",
    "rtl/blw_clock_gate.sv",
    "rtl/blw_clock_control.sv",
    "rtl/blw_packet_node.sv",
    "rtl/blw_registers.sv",
    "rtl/blw_domain_bridge.sv",
    "rtl/blw_input.sv",
    "rtl/blw_slicer.sv",
    "rtl/blw_loop.sv",
    "rtl/blw_near_tail.sv",
    "rtl/blw_estimate.sv",
    "rtl/blw_output.sv",
    "rtl/blw_sram_128x64.sv",
    "rtl/blw_far_config.sv",
    "rtl/blw_far_error.sv",
    "rtl/blw_far_history.sv",
    "rtl/blw_far_mac.sv",
    "rtl/blw_far_regressor.sv",
    "rtl/blw_far_sequencer.sv",
    "rtl/blw_far_tap_update.sv",
    "rtl/blw_far_update.sv",
    "rtl/blw_far_tail.sv",
    "rtl/portia_blw.sv"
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
      "tb/portia_blw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=packets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blw_model.py",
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
