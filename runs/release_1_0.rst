Chickweed-ROP release 1.0
=========================

``make signoff`` from a clean clone of commit 09c89f0 on an empty build
folder, started 2026-12-23T00:45:46Z. It rebuilds both levels from RTL to
GDS with their hand-off folders and runs ``signoff run --release`` at each
level, the slice first, then the own checks and their fault runs. The later
commits up to this record change documents, the tools' README, the routed
picture and the DRC window count alone.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rop_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rop_cluster: 31 passed; not applicable: frozen, antenna, rebuilt

Both ran with ``--release``, so nothing was open, and both record checks
compared their figures within 2% of ``runs/signoff.csv`` (22 and 19
figures). The slice finished at about 01:17Z and the top at about 02:15Z.

============================== ====================== ======================
figure                         ``rop_slice``          ``rop_cluster``
============================== ====================== ======================
setup, worst, all modes        +16.0 ps               +5.4 ps
hold, worst, all modes         +12.0 ps               +10.2 ps
power, workload, TT            44.9 mW                286.4 mW
static drop VDD / VSS          0.287% / 0.270%        1.127% / 1.055%
mutants caught                 30 of 30, 20 of 20     29 of 30, 20 of 20
faults caught                  3 of 3                 8 of 8
DRC                            clean, 39 of 192       clean, 289 of 1,443
                               windows                windows
die area                       17,847 um2             140,745 um2
============================== ====================== ======================

The top's surviving mutant is ``u_clocks.res_active`` stuck at 1, whose
gated clock no bench may observe. The summed drop at 1.25 times is
(0.287% + 1.127%) x 1.25 = 1.77% on VDD and (0.270% + 1.055%) x 1.25 =
1.66% on VSS, against 3%.

DRC draws
---------

The deck reads a sample of windows in each run. Besides the release runs'
own draws, ``--only drc`` ran on the same layouts with further seeds, each
with its own output folder; ``scripts/drc_windows.py`` locates every window
from the clip that the run leaves.

=========== ============================== =================== ===========
level       draws                          windows read        markers
=========== ============================== =================== ===========
rop_slice   default (twice), seeds 2 to 8  129 of 192          none
rop_cluster default, seed 2                410 of 1,443        none
=========== ============================== =================== ===========

What was not read: 63 of the slice's 192 windows and 1,033 of the top's
1,443. The SRAMs have no layout, so no draw reads inside
them.

Hand-off folders
----------------

Both folders were built in this run. The top's manifest (file, bytes):

.. code-block:: text

   rop_cluster.gds 158751792
   rop_cluster.lef 264059
   rop_cluster_slow.lib 5829683
   rop_cluster_typical.lib 5863089
   rop_cluster_fast.lib 5912527
   rop_cluster_no_physical.v 4366302
   rop_cluster_with_physical.v 35421309
   rop_cluster.spef 80271785
   rop_cluster.func.sdc 570704
   rop_cluster.shift.sdc 563539
   sdc_check.txt 6458
   rop_cluster_bumps.txt 2334
   README 467

The slice's timing views and abstract in this run have the same SHA-256 as
those of the build that made slice-signoff-7 (``rop_slice_slow.lib``
dfd1c84e..., ``rop_slice.lef`` dde6544a...), and the top's final DEF equals
the one of cluster-route-39.

Own checks
----------

Every step passed, and the run ended at 2026-12-23T02:35:00Z (109 minutes):

.. code-block:: text

   signoff: slice_build, slice_signoff, cluster_build, cluster_signoff passed
   signoff: slice_floorplan, cluster_floorplan, reset_xcheck, own_checks passed
   signoff: flat_timing, clock_report, handoff_check, own_faults passed
   signoff: every step passed
   PASS slvt_cluster: 13275 of 304972 cells SLVT (4.35%, at most 28%)
   PASS idle_power: typical corner: 3.955 mW idle against 119.839 mW at full load: 3.30% (at most 15%)
   PASS idle_power: slow corner: 5.650 mW idle against 97.639 mW at full load: 5.79% (at most 15%)
   PASS VDD: in a slice: 0.287% + 1.127% = 1.414%, times 1.25: 1.768% (at most 3.0%)
   PASS VSS: in a slice: 0.270% + 1.055% = 1.325%, times 1.25: 1.656% (at most 3.0%)
   PASS port_reach: every input below the core has its first cell within 25 um of its pin
