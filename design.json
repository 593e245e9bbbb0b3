{
  "top": "rop_cluster",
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
    "rtl/rop_slice.sv",
    "rtl/rop_sync.sv",
    "rtl/rop_clock_mux.sv",
    "rtl/rop_clocks.sv",
    "rtl/rop_reset_sync.sv",
    "rtl/rop_frag_port.sv",
    "rtl/rop_router.sv",
    "rtl/rop_spine_stop.sv",
    "rtl/rop_req_merge.sv",
    "rtl/rop_res_merge.sv",
    "rtl/rop_cfg_bcast.sv",
    "rtl/rop_axi.sv",
    "rtl/rop_regs.sv",
    "rtl/rop_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "scan_clk",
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
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rop_cluster_tb",
    "files": [
      "tb/rop_model_pkg.sv",
      "tb/rop_cluster_tb_pkg.sv",
      "tb/rop_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=throughput",
      "+test=workload",
      "+test=refine",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=axi",
      "+test=idle",
      "+test=rules",
      "+test=scan_clock",
      "+test=credit_overrun"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rop_model_pkg.sv",
  "macros": [
    "rop_slice",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_cluster/setup.tcl",
    "sdc": [
      "constraints/rop_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_cycle",
    "claimed": 1.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
