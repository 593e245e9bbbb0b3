rtl/rop_clock_gate.sv
rtl/rop_sram_color.sv
rtl/rop_sram_depth.sv
rtl/rop_slice_cfg.sv
rtl/rop_slice_in.sv
rtl/rop_slice_pipe.sv
rtl/rop_depth.sv
rtl/rop_edge.sv
rtl/rop_requeue.sv
rtl/rop_broadcast.sv
rtl/rop_fp16_mean.sv
rtl/rop_resolve.sv
rtl/rop_slice.sv
