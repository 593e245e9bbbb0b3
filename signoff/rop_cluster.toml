# Cluster top level: the implementation's side of sign-off
include = ["signoff/rop_cluster.limits.toml", "signoff/rop_cluster.bumps.toml"]
design = "design.json"

[files]
synth = "build/rop_cluster/1_synth.v"
def = "build/rop_cluster/6_final.def"
gds = "build/rop_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_cluster.shift.sdc"]

# ctl_phase is a core-clock register; its budget is the request port's
[[timing.port]]
name = ["ctl_phase"]
modes = ["func"]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan pins in the functional mode, where the tester holds them
[[timing.port]]
name = ["scan_clk", "scan_in*", "scan_out*", "slice_scan_in*", "slice_scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The slice's views are written once it is placed and routed; each name is a
# pattern, so that an early run before then takes the slice as a black box.
[[macro]]
name = "rop_slice"
lef = "build/rop_slice/rop_slice.lef"
gds = "build/rop_slice/6_final.gds"
lib = { slow = "build/rop_slice/rop_slice_slow*.lib", typical = "build/rop_slice/rop_slice_typical*.lib", fast = "build/rop_slice/rop_slice_fast*.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "slice_scan_in*", "slice_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in, the chains stitched and the lockup latches added after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
reason = "asynchronous reset pins, each taken in by a two-stage synchronizer"

[power]
workload = "test=workload"
