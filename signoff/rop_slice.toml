# Slice partition: the implementation's side of sign-off
include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/1_synth.v"
def = "build/rop_slice/6_final.def"
gds = "build/rop_slice/6_final.gds"

# slice port budgets, derived in the plan (section Timing budgets); rst_n
# feeds the root clock gate and has the tighter budget
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.02, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.400]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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

# test_mode is wired to every slice by the top, but the slice's clock gates
# open on scan_en while shifting, so no logic inside reads it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept on the slice's boundary for the top's test wiring; every clock gate of the slice takes scan_en as its test enable"

# design review hazards, each planted in the RTL for the bench to catch
[[fault]]
patch = "tests/cases/faults/depth_write_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/fine_entry_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/request_source_pending.patch"
fails = "bench"
