tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/AO22x2_ASAP7_75t_R.sv
tb/models/INVx2_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
-f rtl/rop_cluster.f
tb/rop_model_pkg.sv
tb/rop_cluster_tb_pkg.sv
tb/rop_cluster_tb.sv
