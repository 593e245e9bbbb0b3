# Chickweed-ROP

Chickweed-ROP is the coarse-shading sample store and resolve cluster of a GPU
render backend, built in ASAP7 at 1.35 GHz. It takes coarse fragments (one
color for a 2x2 quad at 4x MSAA) from shader export on two 256-bit ports,
tests depth and stencil per sample, asks the shader for fine fragments where
a quad straddles a depth edge, and resolves every finished 16x16 tile to the
memory crossbar. The top level, `rop_cluster`, holds six copies of one
hardened partition, `rop_slice`, each with eight SRAMs, around a central
spine. A GPU carries six clusters, so `rop_cluster` is handed on as a hard
block itself.

<img src="doc/images/rop_cluster_routed.png" alt="rop_cluster routed" width="360">

**Status: release 1.2 is signed off.** `make signoff` from a clean clone of
commit 669cf74 (run record Chickweed-ROP release 1.2, from 2026-12-24T22:36Z to
2026-12-25T00:45Z) gave SIGNOFF PASS at both levels with `--release`: the slice 30
passed, the top 31 passed, every own check and fault run passed, and
`signoff lock` passed. Release 1.2 meets every target of the requirements.
It adds islands of spare cells at both levels for later metal-only changes,
times the flow's ECO rounds and final report as sign-off times them, and
mends two faults of the top's RTL: the spine groups' clock gates now pass the
power-up reset's first edge with the rest of the logic, so `res_valid` is low
from edge 3, and a credit message carries 1 to 32 credits however long
`req_ready` stays low (run record top-mends-1). It misses two targets of its
own, which are not limits of the requirements (rows marked missed below). To
rebuild it, run `git checkout 669cf74`, then `make signoff`. `make ci` passed
from a clean clone of the same commit (16 passed).

Releases 1.1 (commit f43c3b3) and 1.0 (commit 09c89f0) stay buildable the
same way, and each gave SIGNOFF PASS at both levels in its release run (run
records Chickweed-ROP release 1.1 and 1.0). The RTL is frozen at commit
5dbe113, apart from the slice's row clock gates of release 1.1 and the top's
reset and credit mends of release 1.2. The outlines follow from the frozen
netlist (the Chickweed-ROP plan, section Outline at RTL freeze) and are goals
in the locked limits.

The table gives the figures of releases 1.1 and 1.2 for the release targets.
Release 1.2's figures come from its release run, and its cell counts from
`make own-cell-kinds` on the same layouts.

| figure | target | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| top standard cells, final | at most 30,000 | 30,032 (missed) | 30,722, of which 305 spare cells (missed) | `own-cell-kinds` |
| slice standard cells, final | | 41,084 | 42,007, of which 420 spare cells | `own-cell-kinds-slice` |
| hold delay cells at the top | at most 500 | 1,090 (928 on ports) (missed) | 1,071 (900 on ports) (missed) | `own-cell-kinds` |
| standard-cell power, workload, TT | within 2% of release 1.1 | 84.5 mW | 84.6 mW (+0.07%) | `own-power` |
| idle share, TT and SS 100 C | at most 15% | 5.13%, 8.28% | 5.70%, 9.30% | `own-power` |
| mean clock insertion of the top's registers, SS and FF | aim at 400 ps at SS | 452.1, 270.0 ps (missed) | 473.9, 287.8 ps (missed) | `own-clock` |
| the same, slice alone from its pin | | 225.3, 136.0 ps | 221.6, 133.8 ps | `own-clock` |
| gap between the levels' mean register arrivals, flat, SS and FF | at most 5 ps | -2.7, -1.5 ps | +0.7, +1.0 ps | `own-flat-timing` |
| worst setup, SS, both modes | slice +12, top +5, flat +10 ps | +21.1, +7.4, +16.9 ps | +27.3, +7.95, +24.3 ps | sign-off slack, `own-flat-timing` |
| worst hold, every corner and mode | +10 ps at each level and flat | +12.3, +6.0 (missed), +10.4 ps | +12.3, +10.18, +10.09 ps | sign-off slack, `own-flat-timing` |
| static IR drop at 1.25 times, sum of the levels | 3% per rail | 1.48% VDD, 1.44% VSS | 1.47% VDD, 1.40% VSS | sign-off ir, `own-ir` |

The flat setup is between registers; flat timing reads the worst port path,
`req_ready` to `u_req_merge.req_valid`, at +4.02 ps, about 4 ps below the
top's own sign-off, since it counts from the hand-off constraints' reference
register. The missed rows had three or more attempts each in release 1.1
(run records rop_cluster clock insertion, entry registers and repair
buffers, and Chickweed-ROP release 1.1), and the integration notes say what
limits each. The DRC windows read on the release's layouts are in run
records drc-coverage-4 (slice) and drc-coverage-5 (top).

## Targets and results of release 1.2

Every figure comes from the release run of commit 669cf74 (run record
Chickweed-ROP release 1.2) unless the row names another run. SS is the slow
corner (0.63 V, 100 C), FF the fast one, TT the typical one. Figures that
rest on the SRAMs' typical-only views, and all power and IR figures, are
estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 740.7 ps at SS, 22 ps setup and 8 ps hold uncertainty, 5% OCV | slice: setup +27.3 ps, hold +12.3 ps; top: setup +7.95 ps, hold +10.18 ps (with the slice's timing views); flat over both levels: setup +24.3 ps, hold +10.09 ps between registers | sign-off slack, `own-flat-timing` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) with `--release` | release run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (31 passed) with `--release`; gate-level simulation 24 of 24 | release run |
| outline | slice at most 17,850 um2, top at most 140,750 um2 | 17,847 um2 and 140,745 um2 | sign-off goals |
| throughput | `fragments_per_cycle` at least 1.49 | 1.50 | cluster bench `+test=throughput` |
| port budgets | fragments 335 ps, requests 370 ps, resolved pixels 400 ps, AXI4-Lite 600 ps | met; port registers within 22.6 ps of their mean clock arrival | sign-off slack and clocks |
| south ports | (a known, small load) | first cell at most 15.1 um from an input pin; outputs at most 7.8 fF and 66.1 ps of slew | `own-ports` |
| Vt mix | SLVT at most 28% of cells | 5.69% in the slice, 5.31% at the top, 5.65% over the cluster | `own-cells` |
| slice floorplan | 1.4:1, 63% at start, ports on the spine edge | 108.864 x 153.360 um core (1.409), 62.0% at the floorplan, 65.2% final | `check-floorplan`, slice flow |
| top floorplan | two rows of three, upper row mirrored, channels at most 10 um | channels 8.064 um, spine 58.86 um | `check-floorplan` |
| routing layers | slices M1 to M6, top M1 to M7, M8 and M9 power | as required; signals from M2 up | flow settings |
| scan | slices 16 chains, top 8, each set within 2% | slice 644 to 645 flops (0.16%), top 1,053 to 1,054 (0.09%), slice chains through six slices with 7 lockup latches; every chain shifts in simulation, every flop is on a chain or listed | `check-floorplan`, `own-scan-slice`, `own-scan-cluster` |
| clock between the levels | (register arrivals balanced) | the top's registers 0.7 ps after the slices' at SS and 1.0 ps at FF, flat | `own-flat-timing` |
| static IR drop | 3% per rail at 1.25 times peak power | VDD (0.195% + 0.977%) x 1.25 = 1.465%, VSS (0.204% + 0.916%) x 1.25 = 1.399% | sign-off ir, `own-ir` |
| peak power | the workload run is the peak | 250.0 mW at TT at the top, memories included; the workload draws the most of all bench runs in the top, the six slices and the busiest slice | sign-off power, `own-power-runs` |
| idle power | standard cells idle at most 15% of full load | 5.70% at TT (4.82 mW against 84.58 mW); 9.30% at SS and 100 C (6.54 mW against 70.32 mW) | `own-power` |
| cells | about 45,000 a slice, 30,000 at the top | 42,007 a slice and 30,722 at the top, final, spare cells included; about 282,800 over the cluster | `own-cell-kinds` |

## Closed and open

Closed: the specification, the protocol models, the RTL of both levels
(frozen, with the mends listed above), both benches, the constraints of both
modes, both levels from RTL to GDS with their hand-off folders
(`make handoff`, read back by `make handoff-check`), the spare cells, the own
checks and their fault runs, and the sign-off faults (12 entries, the design
review's hazards and the uncapped credit count, each caught by a bench).

Open: nothing is in `signoff/pending`. Release 1.2 misses two targets of its
own (above). The DRC deck reads a sample of windows in each run. On the
release's layouts, draws with no marker read all 133 of the slice's windows
with cells (drc-coverage-4, the same slice layout) and 268 of the top's 269
with top cells, 830 of its 1,443 in all (drc-coverage-5); window 19,22 of
the top is not read. The weaknesses below stay listed.

The known weaknesses are listed, with their runs, in the Chickweed-ROP
integration notes, section Open items and weaknesses, and the design
review's findings with their covering runs in the Chickweed-ROP design
review.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/rop_slice.f` and `rtl/rop_cluster.f` list it |
| `tb/` | reference model, slice and cluster testbenches, four-state reset benches, memory and cell models for simulation |
| `model/` | the refinement protocol and the depth pipeline in Murphi (`make model`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and each level's setup, floorplan, power grid, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions; see `tools/README.rst` |
| `scripts/` | the project's own checks, the hand-off build and the CI and sign-off scripts |
| `signoff/` | sign-off configuration per level, the locked limits, the bump map and the pending list |
| `tests/cases/faults/` | the own checks' damaged inputs and the deliberate bugs that sign-off's faults check plants |
| `doc/` | the plan, the interface, the design review, the power grid, the idle power, the flow and the integration notes |
| `runs/` | the table of runs, the recorded sign-off figures and a record of each run that decided something |

Start with the Chickweed-ROP plan, the Chickweed-ROP interface and the
Chickweed-ROP integration notes.

## Building

The project needs the installed sign-off command `signoff`, the tools named
in `tools/README.rst`, the ASAP7 platform under `$FLOW_HOME`, Verilator and
KLayout. `build/` holds every output and can be a link to a cache folder.

    make rop_slice-handoff      # the slice to GDS and its hand-off folder
    make rop_cluster-handoff    # the top to GDS, with the slices' layouts
    make handoff-check          # every hand-off view read back
    make sim-cluster TEST=smoke # one bench run in the simulator
    make model                  # the Murphi models (needs rumur)

The test command of every landing is

    make ci

which runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset checks, the flow at full size through detailed
routing, `signoff run --early` on each level's placed DEF, the equivalence
of each level's last layout netlist with its RTL and its fault runs, and the
own checks of floorplan, scan chains and flow results.

    make signoff

rebuilds both levels to GDS with their hand-off folders, runs
`signoff run --release` at each level (the slice first) and then the own
checks and their fault runs. It fails unless both levels give SIGNOFF PASS
and every own check passes. The Chickweed-ROP implementation flow describes
both.

Some measurements stand outside `make signoff`, each with a fault run, and
the release records name the runs that made their figures:

    make own-cell-kinds own-cell-kinds-slice   # cells by kind, hold cells by class
    make own-net-lengths                       # routed net lengths of the top, for crosstalk
    make own-hold-correlation HOLD_SIGNOFF=DIR # the flow's hold against a sign-off run's
    make drc-draws LEVEL=rop_cluster DRC_SEEDS="1 3"  # more DRC windows, then drc-coverage, drc-kinds

The sign-off command `signoff` and the tools in `tools/README.rst` are
needed for all of them.
