Chickweed-ROP power grid
========================

The cluster takes its supply only from flip-chip bumps on a 50 um array, with
VDD and VSS alternating along rows and columns. Each bump lands on the M9
straps under its pad. M9 and M8 form a wide, dense mesh that carries power
alone, M7 straps take it down onto the M6 supply pins of the six slices, and in
the spine M6 and M5 straps feed the rails of the top's own cells. The grid is
built by ``flow/rop_cluster/pdn.tcl``. The bump map is generated from the built
grid by ``flow/rop_cluster/bumps.tcl`` into ``signoff/rop_cluster.bumps.toml``,
which sign-off reads as the supply's feed points.

.. image:: images/rop_cluster_floorplan.png
   :width: 600

The picture shows the slices, the spine with its M5 and M6 straps, the slices'
M6 supply pins, the M9 straps and the pin groups on the west, east and south
edges.

Floorplan that the grid serves
------------------------------

Two rows of three slices face each other across the spine. The lower row
(``u_slice0`` to ``u_slice2``, west to east) has its pins on its top edge, and
the upper row is mirrored about the X axis, so its pins face down. The top's
own cells sit only in the spine: rows elsewhere would be slivers beside the
slices, too short to take taps. ``floorplan.tcl`` derives every size from the
slice's abstract and the settings in ``setup.tcl``, so the floorplan follows the
slice as it grows.

.. list-table::
   :header-rows: 1

   * - size
     - derivation
     - now
   * - slice outline
     - the slice's LEF
     - 113.184 x 157.68 um
   * - spine height
     - 1,070 wires on half of the M4 and M6 tracks (20.8 and 15.6 a um), so
       1,070 / 18.23 = 58.7 um, rounded up to 218 rows
     - 58.86 um
   * - channels in a row
     - 8 um, rounded up so that slice origins fall on the 0.144 um grid of the
       M3 and M5 tracks
     - 8.064 um
   * - margin at the die edge
     - 5 um, on the site and row grid
     - 5.184 um, 5.13 um
   * - die
     - 3 slices and 2 channels wide, 2 slices and the spine high, plus margins
     - 366.066 x 384.480 um

With the slice first planned at 106 x 149 um of core and a few um more for its
die, the same derivation gave about 350 x 372 um. The slices' pins land on
the top's tracks in both orientations (all 4,956 were checked on the current
abstract). The spine keeps 2.16 um free of rows at each slice edge for pin
access, which leaves 202 rows for the top's cells.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports, in order
     - count
     - room
   * - west, at the spine
     - ``frag0_*``, ``req_*``, ``frag1_*`` from bottom to top, ``clk`` in the
       middle
     - 258, 130, 258, 1
     - 1,072 places on M4 and M6, two tracks apart
   * - east, at the spine
     - ``res_*``
     - 533
     - 1,072 places on M4 and M6
   * - south, west half of 20 um centred on the channel between ``u_slice0``
       and ``u_slice1``
     - ``axi_*``, ``ctl_phase``, ``ctl_rst_n``
     - 108
     - 242 places on M3 and M5
   * - south, east half
     - ``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``slice_scan_in``, ``slice_scan_out``
     - 52
     - 242 places on M3 and M5

A buffer next to the ``clk`` pin drives the clock trunk along the spine to the
test clock mux, which is placed in the middle of the spine, and the clock
tree grows from there.

Bumps
-----

The bumps form an 8 x 8 array at 50 um, centred on the die, with 32 bumps on
each net. Since the bump pitch is ten M9 strap pitches, every bump centre lies
at the same place relative to the straps. ``pdn.tcl`` puts the M9 straps a
quarter of their pitch off the die's middle line, so that each pad centre lies
midway between a VDD and a VSS strap. A 16 um pad then covers three straps of
its own net, and each of them gets three feed points, 6 um apart along the
strap: nine points a bump, 288 on each net. Sign-off holds the net at each
point over a square of the strap's width.

.. list-table:: Bump nets (pad centres in um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 8.033
     - 58.033
     - 108.033
     - 158.033
     - 208.033
     - 258.033
     - 308.033
     - 358.033
   * - 367.240
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 317.240
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 267.240
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 217.240
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 167.240
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 117.240
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 67.240
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 17.240
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The generated file lists every bump with its feed points and is the one to
hand on. It is made again whenever the die changes
(``make rop_cluster-bumps``), and this table with it.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch of a VDD and VSS pair (um)
     - extent
   * - M1, M2
     - horizontal
     - 0.018
     - rails
     - 0.54
     - spine rows
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - core, 2 um clear of the slices
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - core, 2 um clear of the slices
   * - M7
     - vertical
     - 0.544
     - 0.536
     - 2.16, on tracks
     - whole die
   * - M8
     - horizontal
     - 1.5
     - 1.0
     - 5.0
     - whole die
   * - M9
     - vertical
     - 1.5
     - 1.0
     - 5.0, placed by the bump array
     - whole die

M8 and M9 carry power alone, so they are as wide and dense as the deck
allows. Any M8 or M9 edge of 1 um or more needs 1.0 um to its neighbour, and
neither layer may be wider than 2.0 um. Straps of 1.5 um at 1.0 um spacing
cover 60% of each layer, and ten pairs fit a bump pitch exactly.

M7 uses the widest strap of its width table. With a strap every 1.08 um,
about 105 cross each slice, and every crossing with one of the slice's M6 pins
gets vias, so the slices' pins are fed nearly evenly. Five or six M7 tracks
are left between two straps for the few top nets that cross a slice.

In the spine, M6 is kept sparse because the spine's bus needs its tracks: the
M6 straps take about 8% of them. M5 takes the kit's stock pitch, about 6% of
its tracks, which halves the drop of the spine's cells against a 10.8 um
pitch. Both end 2 um from the slices' pin edges, which leaves room for a short
jog where a strap lines up with a slice pin.

Vias
----

.. list-table::
   :header-rows: 1

   * - layers
     - cut pitch (um)
     - cuts at a full crossing
   * - M1 to M2
     - default
     - along the rails
   * - M2 to M5, stacked
     - default
     - 3, 2 and 2
   * - M5 to M6
     - default, bar cuts
     - 2
   * - M6 to M7, and M7 onto the slices' M6 pins
     - 0.34 across M7, 0.08 along it
     - 6
   * - M7 to M8
     - 0.08
     - 133
   * - M8 to M9
     - 0.114
     - 169

The cut pitches above M6 are given because pdngen's own arrays break the
deck's via spacing there (45 nm for V6 and V7, 57 nm for V8).

IR drop budget
--------------

Static drop must stay within 3% per rail at 1.25 times the peak workload's
power. Drop is linear in current, so that is 2.4% at the workload's power,
shared as 0.4% inside a slice (from its M6 pins) and 2.0% at the top, from the
bumps to the slices' pins and the top's own rails. At the typical corner's
0.70 V the top's share is 14.0 mV on each rail.

Until the first power run the cluster is taken at 0.35 W, so each rail carries
0.50 A, about 16 mA a bump.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - basis
   * - each slice
     - 55.1 mW
     - 26 mW of SRAMs (four at 3.5 mW, four at 3.0 mW) and 29.1 mW of cells
   * - top cells
     - 19.4 mW
     - the 194 mW of cells shared by count, 30,000 of 300,000
   * - cluster
     - 350 mW
     -

IR run on the floorplan
-----------------------

``flow/rop_cluster/ir_floorplan.tcl`` builds the floorplan and the grid from
the synthesized netlist and the slice's abstract, writes the bump map, and
solves the static drop of both rails before placement
(``make rop_cluster-ir-floorplan``). It fails when a rail misses the limit,
and was seen to do so at 1.2 W (2.42% at a top cell). The run works as
follows.

- Each slice is an instance that draws its estimated power. The router's
  solver spreads that current over the vias on the slice's M6 pins.
- The top's cells are not placed yet. Tap cells on every spine row, 8.64 um
  apart and staggered from row to row, stand in for them and share their
  power.
- The supply is held ideal at the feed points of the bump map, on M9, as
  sign-off holds it.
- Layer resistances are the platform's wire values times each layer's least
  width (1.268 ohms a square on M1 down to 0.401 on M7) and its via values
  (17.2 ohms a cut on V1 down to 6.3 on V8). The kit gives M8 and M9 none, so
  they are taken at M7's 0.401, which is 13 to 19% above the 0.336 and 0.356
  of the extraction rules.

The same script also runs in the open solver that sign-off uses
(``make rop_cluster-ir-floorplan-open``). That solver draws a block's current at
the middle of each supply pin shape rather than over all its vias, so each
slice's current enters the grid along the slice's middle, and it gives the
higher figures. Sign-off will judge by it.

.. list-table:: Worst static drop at 0.35 W, on the current abstract (limit 14.0 mV, 2.0%)
   :header-rows: 1

   * - solver
     - rail
     - at a slice
     - at a top cell
   * - router
     - VDD
     - 3.56 mV (0.51%)
     - 3.77 mV (0.54%)
   * - router
     - VSS
     - 3.54 mV (0.51%)
     - 3.66 mV (0.52%)
   * - open
     - VDD
     - 8.80 mV (1.26%)
     - 7.17 mV (1.02%)
   * - open
     - VSS
     - 7.92 mV (1.13%)
     - 7.64 mV (1.09%)

In the router's run, about 1.8 mV of the drop at a top cell comes from the
slices' current through M9, M8 and M7, and 2.1 mV from the top cells' own
19.4 mW through the spine's M6, M5 and rails. The worst figure scales with
power, so the grid keeps the limit up to about 0.56 W by the open solver and
1.3 W by the router's, and the die did not have to grow.

What the run leaves out
~~~~~~~~~~~~~~~~~~~~~~~

- The powers are estimates. Sign-off takes each slice's power from its own
  workload run and the top cells' from the top's.
- The top's cells are spread evenly over the spine. Placed logic clusters, and
  a part of the spine at three times the mean density would add about 4 mV
  there.
- The bumps, the package and the V9 via are ideal. Current density and dynamic
  drop are not judged.
- Each slice's own drop from its M6 pins inward is the slice's budget of 0.4%
  and is not part of these figures.
