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

**Status: release 1.1 is the last release signed off.** `make signoff` from
a clean clone of commit f43c3b3 (run record Chickweed-ROP release 1.1, from
2026-12-23T23:28Z to 2026-12-24T01:39Z) gave SIGNOFF PASS at both levels
with `--release`: the slice 30 passed, the top 31 passed, every own check and
fault run passed, and `signoff lock` passed. Release 1.1 meets every target
of the requirements. It misses three targets of its own, which are not
limits of the requirements: the top's standard cells, its hold delay cells
and the top's worst hold at sign-off (rows marked missed below). To rebuild
it, run `git checkout f43c3b3`, then `make signoff`. `make ci` passed from a
clean clone of commit 42184e9 (16 passed).

Release 1.0 stays buildable: `make signoff` from a clean clone of commit
09c89f0 (run record Chickweed-ROP release 1.0) gave SIGNOFF PASS at both
levels with `--release` (the slice 30 passed, the top 31 passed). To rebuild
it, run `git checkout 09c89f0`, then `make signoff`. The RTL is frozen at
commit 5dbe113, apart from the slice's row clock gates of release 1.1. The
outlines follow from the frozen netlist (the Chickweed-ROP plan, section
Outline at RTL freeze) and are goals in the locked limits.

Release 1.1 cuts the cluster's standard-cell power by 29% and the top's
cells by 14%, and the flow repairs the shift mode too. The table gives both
releases' figures for the release 1.1 targets. Release 1.1's figures come
from its release run, and its cell counts from `make own-cell-kinds` in the
same clone.

| figure | target | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| top standard cells, final | at most 30,000 | 35,119 | 30,032 (missed) | `own-cell-kinds` |
| hold delay cells at the top | at most 500 | 2,055 (1,412 on ports) | 1,090 (928 on ports) (missed) | `own-cell-kinds` |
| standard-cell power, workload, TT | at least 5% below 119.8 mW | 119.8 mW | 84.5 mW (-29.5%) | `own-power` |
| idle share, TT and SS 100 C | at most 15% | 3.30%, 5.79% | 5.13%, 8.28% | `own-power` |
| mean clock insertion of the top's registers, SS and FF | aim at 400 ps at SS | 469.0, 275.7 ps | 452.1, 270.0 ps (missed) | `own-clock` |
| the same, slice alone from its pin | | 246.5, 145.6 ps | 225.3, 136.0 ps | `own-clock` |
| gap between the levels' mean register arrivals, flat, SS and FF | at most 5 ps | +3.1, -3.9 ps | -2.7, -1.5 ps | `own-flat-timing` |
| worst setup, SS, both modes | slice +12, top +5, flat +10 ps | +16.0, +5.4, +12.6 ps | +21.1, +7.4, +16.9 ps | sign-off slack, `own-flat-timing` |
| worst hold, every corner and mode | +10 ps at each level and flat | +12.0, +10.2, +10.5 ps | +12.3, +6.0 (missed), +10.4 ps | sign-off slack, `own-flat-timing` |
| static IR drop at 1.25 times, sum of the levels | 3% per rail | 1.77% VDD, 1.66% VSS | 1.48% VDD, 1.44% VSS | sign-off ir, `own-ir` |

The missed rows had three or more attempts each (run records rop_cluster
clock insertion, entry registers and repair buffers, and Chickweed-ROP
release 1.1), and the integration notes say what limits each. Run record
hold-correlation-1 measures why the flow reads the top's hold better than
sign-off. The DRC windows read on the release's layouts are in run records
drc-coverage-2 (slice) and drc-coverage-3 (top).

## Targets and results of release 1.0

The slice's figures come from slice-signoff-7 (its layout unchanged since
commit 7708a54) and slice-record-1 (the benches of commit b23c3db), the top's
from cluster-record-1 on the layout of cluster-route-39 (commit 9c1c1bb), and
the own checks' from runs on those two layouts; `runs/runs.csv` has each
run. SS is the slow corner (0.63 V, 100 C), FF the fast one, TT
the typical one. Figures that rest on the SRAMs' typical-only views, and all
power and IR figures, are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 740.7 ps at SS, 22 ps setup and 8 ps hold uncertainty, 5% OCV | slice: setup +16.0 ps, hold +12.0 ps; top: setup +5.4 ps, hold +10.2 ps (with the slice's timing views); flat over both levels: setup +12.6 ps, hold +10.5 ps between registers | slice-signoff-7, cluster-record-1, `own-flat-timing` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed) on the same layout before the bench changes; bench, power and faults pass with them (44.9 mW, 3 of 3 faults caught) | slice-signoff-7, slice-record-1 |
| top sign-off | SIGNOFF PASS | bench, size, placement, routing, slack, power, IR, exceptions, constraints, sdc, clocks, electrical, grid and structure pass on the final layout; the last whole run (SIGNOFF PASS, 29 passed) was on an earlier layout | cluster-record-1, cluster-signoff-3 |
| outline | slice at most 17,850 um2, top at most 140,750 um2 | 17,847 um2 and 140,745 um2 | `signoff --only goals` |
| throughput | `fragments_per_cycle` at least 1.49 | 1.50 | cluster bench `+test=throughput` |
| port budgets | fragments 335 ps, requests 370 ps, resolved pixels 400 ps, AXI4-Lite 600 ps | met; port registers within 24.7 ps of their mean clock arrival (at most 37.0 ps) | cluster-record-1 |
| south ports | (a known, small load) | first cell at most 17.3 um from its pin, at most 3.5 fF and 31.5 ps of slew | `own-ports` on cluster-route-39 |
| Vt mix | SLVT at most 28% of cells | 3.77% in the slice, 8.82% at the top, 4.35% over the cluster | `own-cells` |
| slice floorplan | 1.4:1, 63% at start, ports on the spine edge | 108.864 x 153.360 um core (1.409), 62.4% at the floorplan, 66.6% final; on the same core the build of commit f43c3b3 reads 62.0% and 64.7% (the slice's floorplan and final stage reports) | `check-floorplan`, slice flow |
| top floorplan | two rows of three, upper row mirrored, channels at most 10 um | channels 8.064 um, spine 58.86 um | `check-floorplan` |
| routing layers | slices M1 to M6, top M1 to M7, M8 and M9 power | as required; signals from M2 up | flow settings |
| scan | slices 16 chains, top 8, each set within 2% | slice 644 to 645 flops (0.16%), top 1,051 to 1,052 (0.10%), slice chains through six slices with 7 lockup latches; every chain shifts in simulation, every flop is on a chain or listed | `check-floorplan`, `own-scan-slice`, `own-scan-cluster` |
| clock between the levels | (register arrivals balanced) | the spine's registers 3.1 ps after the slices' at SS, flat | `own-flat-timing` on cluster-route-39 |
| static IR drop | 3% per rail at 1.25 times peak power | VDD (0.289% + 1.131%) x 1.25 = 1.775%, VSS (0.272% + 1.058%) x 1.25 = 1.663%; the flow's own slice estimate 0.245% at 1.25 times against the slice's 0.5% | slice-signoff-7, cluster-record-1, `own-ir`, `make rop_slice-ir` |
| peak power | the workload run is the peak | 287.2 mW at TT; the workload draws the most of all 11 bench runs at every level | cluster-record-1, `own-power-runs` |
| idle power | standard cells idle at most 15% of full load | 3.30% at TT (3.96 mW against 119.8 mW); 5.79% at SS and 100 C (5.65 mW against 97.6 mW) | `own-power` |
| cells | about 45,000 a slice, 30,000 at the top | 44,969 a slice and 35,119 at the top, final; about 304,900 over the cluster | slice-signoff-7, cluster-route-39 |

## Closed and open

Closed: the specification, the protocol models, the RTL of both levels
(frozen), both benches, the constraints of both modes, both levels from RTL
to GDS with their hand-off folders (`make handoff`, read back by
`make handoff-check`), the own checks and their fault runs, and the design
review's hazards as sign-off faults (11 entries, each caught by a bench).

Open: release 1.2 (spare cells at both levels, the flow timed as sign-off times it, the top's hold at +10.13 ps) is not made yet. Its first release run from commit 90323bf gave SIGNOFF PASS at the slice but failed the top's gate-level simulation, where the netlist drives `res_valid` in a core reset (run record Chickweed-ROP release 1.2, first release run). Its DRC draws read every slice window with cells and 270 of the top's 272 with top cells (drc-coverage-4). Nothing is in `signoff/pending`. Release 1.1 misses three targets of its
own (above). The flow still reads three of the top's hold ends at SS about
2.7 ps better than sign-off after the correlation fix (run record
hold-correlation-1). The top's DRC draws have read 1,263 of its 1,443 windows, every one with
top cells
(run record drc-coverage-3). The weaknesses below stay listed.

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
