# Chickweed-ROP

Chickweed-ROP is the coarse-shading sample store and resolve cluster of a GPU
render backend, built in ASAP7 at 1.35 GHz. It takes coarse fragments (one
color for a 2x2 quad at 4x MSAA) from shader export on two 256-bit ports,
tests depth and stencil per sample, asks the shader for fine fragments where
a quad straddles a depth edge, and resolves every finished 16x16 tile to the
memory crossbar. The top level, `rop_cluster`, holds six copies of one
hardened partition, `rop_slice`, each with eight SRAMs, around a central
spine.

<img src="doc/images/rop_cluster_placed.png" alt="rop_cluster placed" width="360">

**Status: both levels give SIGNOFF PASS, also in a `make signoff` from a
clean clone (release-signoff-1), but the design is not signed off: that run
failed on one own check, the flow's IR run on the slice.** The RTL is frozen at commit 5dbe113: the
slice's outline follows from the frozen scan netlist at 63% starting
utilization (108.864 x 153.360 um core, 113.184 x 157.680 um die), and the
top's from the slice's (355.698 x 374.220 um core, 366.066 x 384.480 um die);
the Chickweed-ROP plan, section Outline at RTL freeze, has the calculation.
A later RTL change needs its reason from a report, a review or a failing
test. What is still open is listed below and, item by item, in
`signoff/pending`.

## Targets and results

Figures come from the runs named in `runs/runs.csv`: the slice's from
slice-signoff-7 (its layout unchanged since commit 7708a54), the top's from
cluster-signoff-3 on the layout of commit e67ef5e, and the own checks' from
runs on those two layouts. SS is the slow corner (0.63 V, 100 C), FF the fast one.

| target | requirement | measured | from |
|---|---|---|---|
| core clock | 740.7 ps at SS, 22 ps setup and 8 ps hold uncertainty, 5% OCV | slice: setup +16.0 ps, hold +12.0 ps; top: setup +8.0 ps, hold +11.1 ps (by the slice's timing views); flat across both levels: setup +12.6 ps and hold +10.5 ps between registers | slice-signoff-7, cluster-signoff-3, `own-flat-timing` |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, goals and faults not applicable): IR 0.289%, 45.0 mW; the DRC deck reads a sample of 39 of 192 windows per run | slice-signoff-7 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt, faults and record not applicable, the record written by this run): 283.4 mW; the DRC deck reads a sample of 289 of 1,443 windows per run | cluster-signoff-3 |
| throughput | `fragments_per_cycle` at least 1.49 | 1.50 | cluster bench `+test=throughput` |
| fragment ports | 335 ps outside, in and out | met in the top's sign-off | cluster-signoff-3 |
| request port | 370 ps | met | cluster-signoff-3 |
| resolved-pixel port | 400 ps | met | cluster-signoff-3 |
| AXI4-Lite | 600 ps on `ctl_clk` | met | cluster-signoff-3 |
| Vt mix | SLVT at most 28% of cells | 3.77% in the slice, 3.07% at the top, 3.68% over the cluster | `own-cells` |
| slice floorplan | 1.4:1, 63% at start, ports on the spine edge | 108.864 x 153.36 um core (1.409), 62.4% at the floorplan, 66.6% final, 826 pins on the top edge | `check-floorplan`, slice flow |
| top floorplan | two rows of three, upper row mirrored, channels at most 10 um | channels 8.064 um, spine 58.86 um, die 366.066 x 384.480 um | `check-floorplan` |
| routing layers | slices M1 to M6, top M1 to M7, M8 and M9 power | as required; signals from M2 up | flow settings |
| scan | slices 16 chains, top 8, each set within 2% | slice 644 to 645 flops (0.16%), top 1,051 to 1,052 (0.10%), slice chains through six slices with 7 lockup latches each; every chain shifts in simulation at both levels | `check-floorplan`, `own-scan-slice`, `own-scan-cluster` |
| clock trees | report skew and insertion delay per level | slice: insertion 246.5 ps mean (238.0 to 256.7), skew 18.7 ps at SS; top: 503.9 ps mean, skew 39.4 ps at SS, slice clock pins at 211.6 to 234.2 ps | `own-clock` |
| static IR drop | 3% per rail at 1.25 times peak power | sign-off: slice 0.289%, top within its limit; own sum over both levels at 1.25 times: 1.226% VDD and 1.133% VSS; the flow's own slice run reads 0.442% VDD against the slice's 0.4% (open) | sign-off `ir`, `own-ir`, `make rop_slice-ir` |
| idle power | standard cells idle at most 15% of full load | 3.82% (3.91 mW against 102.3 mW, typical corner) | `own-power` |
| cells | about 45,000 a slice, 30,000 at the top | 36,600 a slice at synthesis and 45,000 final; 22,800 at the top at synthesis and 40,500 final; 310,400 over the cluster | flow reports, `own-cells` |

Figures that rest on the SRAMs' typical-only views, and all power and IR
figures, are estimates.

What is closed: the specification, the protocol models, the RTL of both
levels (frozen), both benches, the constraints of both modes, the slice
from RTL to GDS with its hand-off views and a whole sign-off run that
passes, the top from RTL to GDS with the slices' layouts merged and a whole
sign-off run that passes, and every own check but the one below. `make ci`
passed from a clean clone of commit e67ef5e (15 steps).

What is open, and listed in `signoff/pending` where it applies:

- `slice_flow_ir`: the flow's own IR run on the slice (`make rop_slice-ir`,
  activity 0.2 on every net with clocks ungated) reads 0.442% VDD and
  0.383% VSS against the slice's 0.4%, so that target stops and
  `make signoff` fails at its first step. Sign-off's IR check reads 0.289%
  at the workload's power and passes, and the own sum across both levels at
  1.25 times is 1.226% against 3%.
- `make signoff` from a clean clone of commit 2dd8178 (release-signoff-1)
  rebuilt both levels, gave SIGNOFF PASS at both (the top's record compared
  within 2%) and passed every own check and fault run, but failed on the
  item above.

Known weaknesses, which stay listed until a test or run removes them:

- Four cluster mutants survive the bench (`u_clocks.res_active`, one color
  bank's enable, the test clock mux's `test_clk`, one slice's
  `resolve_read`, each stuck at 1), and one slice mutant (the root clock
  gate's enable).
- The DRC deck reads a sample of windows per run: 39 of 192 in the slice and
  289 of 1,443 at the top.
- Flat timing judges paths between registers only. Port budgets count from
  the mean clock arrival, which, flat, takes in the slices' registers and
  moves about 40 ps earlier than the top's own, so port paths are reported
  apart (`res_data` reads -42 ps against that reference) and judged by the
  top's sign-off.
- The top's equivalence and RTL checks hold the slices' scan inputs at 0
  beside `scan_en`, since the lockup latches rewire them; the scan shift
  simulation covers those connections instead.
- The scan shift simulation does not judge the simulator's warnings, check
  each flop's scan enable, or see a plain flop that was left unswapped, and
  it has no cell delays.
- The top's scan hops into the slices carry a multicycle path whose proof is
  the equivalence argument written beside it in the constraints.
- After routing the top's registers sit about 25 to 45 ps later than the
  slices' registers at SS (from the clock report, not a flat run), against
  the 10 ps that the clock script balances them to before routing.
- The east column's fine-fragment burst rate and the pairing of lanes 1 and 2
  on their SRAM pins, as the earlier run records describe.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/rop_slice.f` and `rtl/rop_cluster.f` list it |
| `tb/` | reference model, slice and cluster testbenches, four-state reset benches, memory and cell models for simulation |
| `model/` | the refinement protocol and the depth pipeline in Murphi (`make model`) |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib/`) and each level's setup, floorplan, power grid, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions; see `tools/README.rst` |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration per level, the locked limits, the bump map and the pending list |
| `doc/` | the plan, the interface, the design review, the power grid, the flow |
| `runs/` | the table of runs and a record of each run that decided something |

The documents to start from, all in `doc/`, are the Chickweed-ROP plan, the
Chickweed-ROP interface and the Chickweed-ROP design review.

## Building

The project needs the installed sign-off command `signoff`, the tools named
in `tools/README.rst`, the ASAP7 platform under `$FLOW_HOME`, Verilator and
KLayout. `build/` holds every output and can be a link to a cache folder.

    make rop_slice-handoff      # the slice to GDS, abstract and timing views
    make rop_cluster-gds        # the top to GDS, with the slices' layouts
    make sim-cluster TEST=smoke # one bench run in the simulator
    make model                  # the Murphi models (needs rumur)

The test command of every landing is

    make ci

which runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset checks, the flow at full size through detailed
routing, `signoff run --early` on each level's placed DEF, the equivalence
of each level's last layout netlist with its RTL, and the own checks of
floorplan, scan chains and flow results, with each own check also run on a
damaged input.

    make signoff

rebuilds both levels to GDS, runs `signoff run` whole at each level (the
slice first) and then the own checks: scan shift at both levels, cells and
utilization, idle power, the summed IR drop, flat timing, the clock report,
the floorplan checks and every fault run. It fails unless both levels give
SIGNOFF PASS and every own check passes. The Chickweed-ROP implementation
flow describes both.
