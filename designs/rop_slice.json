{
  "top": "rop_slice",
  "files": [
    "rtl/rop_clock_gate.sv",
    "rtl/rop_sram_color.sv",
    "rtl/rop_sram_depth.sv",
    "rtl/rop_slice_cfg.sv",
    "rtl/rop_slice_in.sv",
    "rtl/rop_slice_pipe.sv",
    "rtl/rop_depth.sv",
    "rtl/rop_edge.sv",
    "rtl/rop_requeue.sv",
    "rtl/rop_broadcast.sv",
    "rtl/rop_fp16_mean.sv",
    "rtl/rop_resolve.sv",
    "rtl/rop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rop_slice_tb",
    "files": [
      "tb/rop_model_pkg.sv",
      "tb/rop_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=throughput",
      "+test=workload",
      "+test=functions",
      "+test=forwarding",
      "+test=tracker",
      "+test=resolve",
      "+test=reset",
      "+test=config",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rop_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_slice/setup.tcl",
    "sdc": [
      "constraints/rop_slice.func.sdc"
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
