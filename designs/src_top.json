{
  "top": "src_top",
  "files": [
    "rtl/src_pkg.sv",
    "rtl/src_clock_gate.sv",
    "rtl/src_sync.sv",
    "rtl/src_deskew_ram.sv",
    "rtl/src_store_ram.sv",
    "rtl/src_slice_input.sv",
    "rtl/src_slice_capture.sv",
    "rtl/src_slice_store.sv",
    "rtl/src_slice_control.sv",
    "rtl/src_slice_detect.sv",
    "rtl/src_slice_locate.sv",
    "rtl/src_slice_combine.sv",
    "rtl/src_slice_counters.sv",
    "rtl/src_slice_weights.sv",
    "rtl/src_slice_readout.sv",
    "rtl/src_slice_output.sv",
    "rtl/src_slice.sv",
    "rtl/src_top_reset.sv",
    "rtl/src_top_register_port.sv",
    "rtl/src_top_register_access.sv",
    "rtl/src_top_registers.sv",
    "rtl/src_top_station.sv",
    "rtl/src_top_input.sv",
    "rtl/src_top_ready_select.sv",
    "rtl/src_top_output.sv",
    "rtl/src_top_feedback.sv",
    "rtl/src_top_sequencer.sv",
    "rtl/src_top_weight.sv",
    "rtl/src_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "src_tb",
    "files": [
      "tb/src_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready",
      "+test=skew",
      "+test=feedback",
      "+test=reset_replay",
      "+test=handshake",
      "+test=capture_replay",
      "+test=erasure",
      "+test=saturation",
      "+test=weights",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/src_model.py",
  "macros": [
    {
      "name": "src_slice"
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/macro/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/macro/fakeregfile_64x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/src_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replay_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
