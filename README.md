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

**Status: the slice is signed off; the top is not.** Both levels run
from RTL through detailed routing. What is still open is listed below and, item by item, in
`signoff/pending`.

## Targets and results

Figures come from the runs named in `runs/runs.csv`, on the layouts of
commit 94b1c67 unless the row says otherwise. SS is the slow corner (0.63 V,
100 C), FF the fast one.

| target | requirement | measured | from |
|---|---|---|---|
| core clock | 740.7 ps at SS, 22 ps setup and 8 ps hold uncertainty, 5% OCV | slice: +7.6 ps setup, +30.1 / +12.1 ps hold (SS / FF) on the flow's final stage; top: -0.0 ps after placement and the clock tree, **-56.9 ps after routing** | slice flow 6_final; cluster-route-17 |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, goals and faults not applicable): setup +16.0 ps, hold +12.0 ps, IR 0.289%, 45.0 mW; the ASAP7 DRC deck checks a sample of 39 of 192 windows per run (three draws clean) | slice-signoff-6, layout of commit 7708a54 |
| top sign-off | SIGNOFF PASS | **not run**; `--early` on the placed top passes | cluster early run |
| throughput | `fragments_per_cycle` at least 1.49 | 1.50 | cluster bench `+test=throughput` |
| fragment ports | 335 ps outside, in and out | in the constraints; timed in the top's runs | `constraints/rop_cluster.func.sdc` |
| request port | 370 ps | as above | |
| resolved-pixel port | 400 ps | as above; the port's selects are among the top's failing paths after routing | cluster-route-17 |
| AXI4-Lite | 600 ps on `ctl_clk` | as above | |
| Vt mix | SLVT at most 28% of cells | 3.8% in the slice, 5.5% at the top, 5.75% over the cluster | own check `own-cells` |
| slice floorplan | 1.4:1, 63% at start, ports on the spine edge | 108.864 x 153.36 um core (1.409), 62.4% at the floorplan, 66.6% final, 826 pins on the top edge | `check-floorplan`, slice flow |
| top floorplan | two rows of three, upper row mirrored, channels at most 10 um | channels 8.064 um, spine 58.86 um, die 366.066 x 384.480 um | `check-floorplan` |
| routing layers | slices M1 to M6, top M1 to M7, M8 and M9 power | as required; signals from M2 up | flow settings |
| scan | slices 16 chains, top 8, each set within 2% | slice 644 to 645 flops (0.16%), top 1,047 to 1,048 (0.10%), slice chains through six slices with 7 lockup latches each | `check-floorplan` |
| static IR drop | 3% per rail at 1.25 times peak power | slice 0.34% VDD and 0.35% VSS (limit 0.4%); top 1.26% on the floorplan with estimated currents (limit 2.0%); summed at 1.25 times, 1.10% and 1.09% (estimate) | slice flow IR, top floorplan IR, `own-ir` |
| idle power | standard cells idle at most 15% of full load | 5.0% (4.63 mW against 92.8 mW, typical corner) | `own-power` |
| cells | about 45,000 a slice, 30,000 at the top | 36,600 a slice at synthesis and 45,000 final; 22,600 at the top at synthesis and 39,100 after routing | flow reports |

Figures that rest on the SRAMs' typical-only views, and all power and IR
figures, are estimates.

What is closed: the specification, the protocol models, the RTL of both
levels, both benches (lock, design, bench, coverage and mutants pass at both
levels), the constraints of both modes, the slice from RTL to GDS with its
hand-off views, and the top through detailed routing with no router
violation.

What is open, and listed in `signoff/pending` where sign-off names it:

- the top's setup after routing (-56.9 ps): the east spine stop's beat
  registers into `u_slice2` and `u_slice5`, and the resolved port's selects
  into `res_data`;
- a whole sign-off run of the top, and flat timing across the hierarchy;
- the scan shift simulation, which failed until the inferred clock gates got
  `scan_en` as their test enable, has not been rerun on the layouts since;
- equivalence checks in CI are being set up (see `tools/README.rst`).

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

The documents to start from are the Chickweed-ROP plan (`doc/plan.rst`), the
interface (`doc/interface.rst`) and the design review
(`doc/design_review.rst`).

## Building

The project needs the installed sign-off command `signoff`, the tools named
in `tools/README.rst`, the ASAP7 platform under `$FLOW_HOME`, Verilator and
KLayout. `build/` holds every output and can be a link to a cache folder.

    make rop_slice-route        # the slice from RTL to detailed routing
    make rop_cluster-route      # the top, with the slice's views
    make sim-cluster TEST=smoke # one bench run in the simulator
    make model                  # the Murphi models (needs rumur)

The test command of every landing is

    make ci

which runs `signoff run --only lock,design,bench,mutants` at both levels,
the four-state reset checks, the flow at full size, `signoff run --early` on
each level's placed DEF, and the own checks of floorplan, scan chains and
flow results, with each own check also run on a damaged input.
