// Cluster top level; the slice's list also brings the shared clock-gate wrapper
-f rtl/rop_slice.f
rtl/rop_sync.sv
rtl/rop_clock_mux.sv
rtl/rop_clocks.sv
rtl/rop_reset_sync.sv
rtl/rop_frag_port.sv
rtl/rop_router.sv
rtl/rop_spine_stop.sv
rtl/rop_req_merge.sv
rtl/rop_res_merge.sv
rtl/rop_cfg_bcast.sv
rtl/rop_axi.sv
rtl/rop_regs.sv
rtl/rop_cluster.sv
