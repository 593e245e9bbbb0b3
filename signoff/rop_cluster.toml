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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*", "slice_scan_in*", "slice_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in, the chains stitched and the lockup latches added after the floorplan; a slice's scan inputs, which it reads only while scan_en is 1, come through those latches from the slice before it, so they are held at 0 too"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
reason = "asynchronous reset pins, each taken in by a two-stage synchronizer"

[power]
workload = "test=workload"

# reserved fields of the fragment beat and the AXI byte offsets
[[allow]]
what = "unread_input"
names = ["frag0_data[202]", "frag0_data[203]", "frag0_data[204]", "frag0_data[205]",
  "frag0_data[206]", "frag0_data[207]", "frag0_data[208]", "frag0_data[209]", "frag0_data[210]",
  "frag0_data[211]", "frag0_data[212]", "frag0_data[213]", "frag0_data[214]", "frag0_data[215]",
  "frag0_data[216]", "frag0_data[217]", "frag0_data[218]", "frag0_data[219]", "frag0_data[220]",
  "frag0_data[221]", "frag0_data[222]", "frag0_data[223]", "frag0_data[224]", "frag0_data[225]",
  "frag0_data[226]", "frag0_data[227]", "frag0_data[228]", "frag0_data[229]", "frag0_data[230]",
  "frag0_data[231]", "frag0_data[232]", "frag0_data[233]", "frag0_data[234]", "frag0_data[235]",
  "frag0_data[236]", "frag0_data[237]", "frag0_data[238]", "frag0_data[239]", "frag0_data[240]",
  "frag0_data[241]", "frag0_data[242]", "frag0_data[243]", "frag0_data[244]", "frag0_data[245]",
  "frag0_data[246]", "frag0_data[247]", "frag0_data[248]", "frag0_data[249]", "frag0_data[250]",
  "frag0_data[251]", "frag0_data[252]", "frag0_data[253]", "frag0_data[254]", "frag0_data[255]",
  "frag1_data[202]", "frag1_data[203]", "frag1_data[204]", "frag1_data[205]", "frag1_data[206]",
  "frag1_data[207]", "frag1_data[208]", "frag1_data[209]", "frag1_data[210]", "frag1_data[211]",
  "frag1_data[212]", "frag1_data[213]", "frag1_data[214]", "frag1_data[215]", "frag1_data[216]",
  "frag1_data[217]", "frag1_data[218]", "frag1_data[219]", "frag1_data[220]", "frag1_data[221]",
  "frag1_data[222]", "frag1_data[223]", "frag1_data[224]", "frag1_data[225]", "frag1_data[226]",
  "frag1_data[227]", "frag1_data[228]", "frag1_data[229]", "frag1_data[230]", "frag1_data[231]",
  "frag1_data[232]", "frag1_data[233]", "frag1_data[234]", "frag1_data[235]", "frag1_data[236]",
  "frag1_data[237]", "frag1_data[238]", "frag1_data[239]", "frag1_data[240]", "frag1_data[241]",
  "frag1_data[242]", "frag1_data[243]", "frag1_data[244]", "frag1_data[245]", "frag1_data[246]",
  "frag1_data[247]", "frag1_data[248]", "frag1_data[249]", "frag1_data[250]", "frag1_data[251]",
  "frag1_data[252]", "frag1_data[253]", "frag1_data[254]", "frag1_data[255]", "axi_awaddr[0]",
  "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "bits 255:202 of a fragment beat are reserved and ignored on input, and axi_awaddr[1:0] and axi_araddr[1:0] are byte offsets that a 32-bit register file does not decode (the Chickweed-ROP interface, sections Fragment beats and Registers)"

# one lockup latch at each hop of a slice chain between slices, and at its
# entry and exit at the top
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches: each slice chain passes six slices, and a latch at each hop holds the bit for half a cycle so that the next slice's first flop, on a later clock branch, can't take it early (the Chickweed-ROP plan, section Test)"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "the register file answers every read and write with OKAY, also at an unlisted address (the Chickweed-ROP interface, section Registers)"

# design review hazards, each planted in the RTL for the bench to catch
[[fault]]
patch = "tests/cases/faults/depth_write_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/request_lane_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/request_source_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/retire_before_last_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/port_violation_rebind.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/stale_fine_passed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ports_ready_early.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/ctl_phase_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/credit_uncapped.patch"
fails = "bench"
