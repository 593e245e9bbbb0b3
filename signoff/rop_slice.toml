# Slice partition: the implementation's side of sign-off
include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/1_synth.v"
def = "build/rop_slice/6_final.def"
gds = "build/rop_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice.shift.sdc"]

# memory views without their power tables, made by the build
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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[power]
workload = "test=workload"
