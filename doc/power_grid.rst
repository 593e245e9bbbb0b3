Chickweed-ROP power grid
========================

The cluster takes its supply only from flip-chip bumps on a 50 um array, with
VDD and VSS alternating along rows and columns. Each bump lands on the M9
straps under its pad. M9 and M8 form a wide, dense mesh that carries power
alone, M7 straps take it down onto the M6 supply pins of the six slices, and in
the spine M6 and M5 straps feed the rails of the top's own cells. Inside each
slice, M6 straps (its supply pins) feed M5 straps and the cell rails. The
grids are built by ``flow/rop_slice/pdn.tcl`` and ``flow/rop_cluster/pdn.tcl``.
The bump map is generated from the built grid by ``flow/rop_cluster/bumps.tcl``
into ``signoff/rop_cluster.bumps.toml``, which sign-off reads as the supply's
feed points.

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

The bumps form an 8 x 8 array at 50 um, centred on the die, with 16 um pads
and 32 bumps on each net. The bump in row r (counted from the south, from 0)
and column c (from the west) is named ``B<r>_<c>`` in the bump file and has
its pad centre at x = 8.033 + 50c um and y = 17.240 + 50r um. It is on VDD
where r + c is even and on VSS where it is odd, so ``B0_0`` in the south-west
corner is VDD and each bump's four nearest neighbours are on the other net.

The bump pitch is ten M9 strap pitches, so every pad centre lies at the same
place relative to the straps. ``pdn.tcl`` puts the M9 straps a quarter of
their pitch off the die's middle line, which places each pad centre midway
between a VDD and a VSS strap, 1.25 um from each. A 16 um pad then covers
three straps of its own net, 5 um apart, and each of them gets three feed
points, 6 um apart along the strap and centred on the pad. That makes nine
points a bump and 288 on each net. For example, ``B0_0`` at (8.033, 17.240) feeds
the VDD straps at x = 1.783, 6.783 and 11.783 um, each at y = 11.240, 17.240
and 23.240 um. Sign-off holds the net at each point over a square of the
strap's width (1.5 um).

``signoff/rop_cluster.bumps.toml`` lists every bump with its net, centre and
point count, and then the feed points by net. It is made from the M9 straps of
the built grid whenever the die changes (``make rop_cluster-bumps``). Its M9
strap positions are those of the final layout (VDD at x = 1.783 + 5k um and
VSS at 4.283 + 5k um, k from 0 to 72).

Slice grid
----------

The slice's grid is the same in every copy, and the top only adds vias onto
its M6 straps. Figures come from ``flow/rop_slice/pdn.tcl`` and are counted
on the final database of slice-signoff-7.

.. list-table:: Slice layers
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch of a VDD and VSS pair (um)
     - count a net
   * - M1, M2
     - horizontal
     - 0.018
     - rails
     - 0.54
     - 220, on every row
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 2.16
     - 73 straps, those over the memories included
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 4.32
     - 36, which are the supply pins

The drop inside a slice is set by the rails' way to the nearest M5 strap,
hence the fine M5 pitch, and M6 barely counts. The memories' supply pins are
M4 bars across their width. Every memory gets M5 straps at 2.16 um that cross
each bar and join the M6 straps above it, with a 1.08 um halo around the
memory.

.. list-table:: Slice vias, a net
   :header-rows: 1

   * - layers
     - cuts a via
     - vias
   * - M1 to M2
     - along each rail
     - 220
   * - M2 to M5, stacked
     - 3, 2 and 2
     - 9,492 (VDD) and 9,510 (VSS)
   * - M4 bars of the memories to M5
     - 2
     - 2,376
   * - M5 to M6
     - 2
     - 1,764

Slice supply pins
-----------------

The slice's supply pins are its 36 VDD and 36 VSS M6 straps, each 0.288 um
wide and running the core's width, from x = 2.160 to 111.024 um in the
slice's own coordinates. VDD straps sit at y = 3.057 + 4.32k um and VSS
straps 0.384 um below them (y = 2.673 + 4.32k um), k from 0 to 35. The
slice's LEF gives them as pins, and sign-off's IR check of the slice holds
each net ideal over all of them.

At the top, M7 straps run the full die height over every slice. Wherever an
M7 strap crosses a slice pin of its own net, the top's grid puts a via of six
cuts (two across the M7 strap at 0.34 um, three along it at 0.08 um). Each
slice is crossed by 50 M7 straps of each net, so it gets 1,800 vias on each
net (36 pins times 50 straps, 10,800 cuts), spread evenly over its area. In
the upper row the slices are mirrored about the X axis, so the order of their
VDD and VSS pins is reversed, but the vias land the same way, since M7 is
continuous and only the crossings of one net are joined. The 2 um halo of the
slices keeps the spine's M5 and M6 straps off the slices' pin edges.

Top grid
--------

Figures come from ``flow/rop_cluster/pdn.tcl`` and are counted on the final
database of cluster-route-29.

.. list-table:: Top layers
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch of a VDD and VSS pair (um)
     - extent and count a net
   * - M1, M2
     - horizontal
     - 0.018
     - rails
     - 0.54
     - spine rows, 101 (VDD) and 102 (VSS)
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - spine, 2 um clear of the slices, 66
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - spine, 5, and short pieces in the channels between slices
   * - M7
     - vertical
     - 0.544
     - 0.536
     - 2.176 (2.16 on the M7 track grid)
     - whole die, 164 (VDD) and 163 (VSS)
   * - M8
     - horizontal
     - 1.5
     - 1.0
     - 5.0
     - whole die, 76
   * - M9
     - vertical
     - 1.5
     - 1.0
     - 5.0, placed by the bump array
     - whole die, 73

M8 and M9 carry power alone, so they are as wide and dense as the deck
allows. Any M8 or M9 edge of 1 um or more needs 1.0 um to its neighbour, and
neither layer may be wider than 2.0 um. Straps of 1.5 um at 1.0 um spacing
cover 60% of each layer, and ten pairs fit a bump pitch exactly.

M7 uses the widest strap of its width table. Five or six M7 tracks are left
between two straps for the few top nets that cross a slice.

In the spine, M6 is kept sparse because the spine's bus needs its tracks: the
M6 straps take about 8% of them. M5 takes the kit's stock pitch, about 6% of
its tracks, which halves the drop of the spine's cells against a 10.8 um
pitch. Both end 2 um from the slices' pin edges, which leaves room for a short
jog where a strap lines up with a slice pin.

.. list-table:: Top vias
   :header-rows: 1

   * - layers
     - cut pitch (um)
     - cuts a via
     - vias, VDD and VSS
   * - M1 to M2
     - default
     - along each rail
     - 101 and 102
   * - M2 to M5, stacked
     - default
     - 3, 2 and 2
     - 6,666 and 6,732
   * - M5 to M6
     - default, bar cuts
     - 2
     - 390 and 360
   * - M6 to M7 in the spine
     - 0.34 across M7, 0.08 along it
     - 6
     - 940 and 935
   * - M7 onto the slices' M6 pins
     - 0.34 across M7, 0.08 along it
     - 6
     - 10,800 and 10,872
   * - M7 to M8
     - 0.08
     - 133
     - 12,464 and 12,388
   * - M8 to M9
     - 0.114
     - 169
     - 5,548 and 5,548

The cut pitches above M6 are given because pdngen's own arrays break the
deck's via spacing there (45 nm for V6 and V7, 57 nm for V8). On VSS, 36
crossings on each slice of the middle column are made as two vias of three
cuts, so those slices get 1,836 vias with the same 10,800 cuts.

IR drop budget
--------------

Static drop must stay within 3% per rail at 1.25 times the peak workload's
power. Drop is linear in current, so that is 2.4% at the workload's power,
shared as 0.4% inside a slice (from its M6 pins) and 2.0% at the top, from the
bumps to the slices' pins and the top's own rails. At the typical corner's
0.70 V the top's share is 14.0 mV on each rail and the slice's 2.8 mV. Each
level's limit in ``signoff/<level>.limits.toml`` is its share at the
workload's power.

Sign-off measures the workload's power on the final netlists at the typical
corner, each memory at its specified power:

.. list-table:: Power at the workload
   :header-rows: 1

   * - part
     - power
     - run
   * - each slice
     - 38.84 mW: 26.06 mW of memories, 12.78 mW of standard cells
     - release 1.1's run, the slice bench's ``+test=workload``
   * - top cells
     - 16.9 mW
     - release 1.1's run, the cluster bench's ``+test=workload``
   * - cluster
     - 249.9 mW, 0.36 A a rail at 0.70 V, 11.2 mA a bump
     - release 1.1's run, each slice at its own 38.84 mW

Release 1.0 drew 45.0 mW a slice and 283.4 mW over the cluster
(slice-signoff-7 and cluster-signoff-3). The workload run draws the most of
the cluster bench's runs at every level (the Chickweed-ROP idle power,
section Full load among the bench runs).

IR runs
-------

Three runs measure the drop on the final layouts at the workload's power,
and the IR run on the floorplan (below) estimated it before placement. All
are static, at the typical corner, with ideal supplies at the feed points.
The figures are those of the release run of release 1.1 (commit f43c3b3).

.. list-table:: Worst static drop at the workload's power
   :header-rows: 1

   * - run
     - what it solves
     - VDD
     - VSS
     - limit
   * - sign-off's ir check of the slice
     - the final slice at 38.84 mW, fed over its 36 M6 pins a net
     - 1.44 mV, 0.205% (``clkbuf_memory_3``)
     - 1.62 mV, 0.232% (``clkbuf_memory_3``)
     - 0.4%
   * - ``make rop_slice-ir``, on the clock-tree database of the same layout
     - the slice at 38.84 mW, cells scaled from the activity-0.2 run
     - 1.21 mV, 0.173%
     - 1.16 mV, 0.166%
     - 0.4%
   * - sign-off's ir check of the top, at a slice
     - the final top at 249.94 mW, fed at the 288 feed points a net
     - 6.85 mV, 0.978% (``u_slice4``)
     - 6.42 mV, 0.917% (``u_slice1``)
     - 2.0%
   * - the same, at a cell of the spine
     - as above
     - 5.31 mV, 0.758% (``rebuffer1909``)
     - 5.36 mV, 0.766% (``slice_clock_root``)
     - 2.0%

Release 1.0's runs (slice-signoff-7 and cluster-signoff-3) read 0.289% and
0.272% in the slice at 45.0 mW, and 1.128% and 1.057% at the top at
283.4 mW.

Slice IR run in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

``make rop_slice-ir`` (``flow/lib/stage_ir.tcl``) solves the slice's grid on
its clock-tree database with placement parasitics, fed at the M6 straps. It
takes the workload's power from the run record (``power_mw`` of
``rop_slice`` in ``runs/signoff.csv``, 38.840 mW), which sign-off measured on
``+test=workload`` at the typical corner, the corner of this run. The
memories keep their specified 26.0 mW, and every standard cell's power at an
activity of 0.2 with the clocks ungated is scaled by 0.3094, so that the cells
add up to the other 12.84 mW. The report (``reports/ir_drop.txt``) states the
figure and its source, judges 1.25 times the drop against 1.25 times the
slice's 0.4%, and fails where a rail misses. At 1.25 times the drop is 0.216%
(VDD) and 0.208% (VSS) against 0.5%.

The run at activity 0.2 itself, with 67.5 mW in all, reads 2.93 mV (0.419%)
on VDD and 2.61 mV (0.373%) on VSS. That is no workload of the design, so the
report prints it as a margin figure and judges it against nothing.

The scaled run reads lower than sign-off, because scaling spreads the cells'
current as the fixed activity does, while in the workload the clock tree
draws a larger share, and the worst point of the slice is at a memory's
clock buffer. On release 1.0's layout, the clock tree kept at its ungated
power with only the other cells scaled read 0.412% on VDD, above sign-off's
figure there. Sign-off's figure on the final layout, with the workload's own
activity, is the one that counts.

Drop over both levels
~~~~~~~~~~~~~~~~~~~~~

``make own-ir`` (``scripts/check_ir.tcl``) adds, per rail, the slice's drop
from sign-off's ir check of the slice to the top's drop at the slices from
sign-off's ir check of the top, since a cell in a slice sees both. A cell of
the spine sees the top's drop alone. Both are read from the voltage tables
that sign-off writes for each rail (``ir/VDD.voltage.csv``, with the voltage
at every instance's supply pin), leaving out fill cells. Each sum is taken
1.25 times and judged against 3%. The check fails when an input is missing,
a line can't be read or a part has no figure.

.. list-table:: Drop over both levels, own-ir on the sign-off runs above
   :header-rows: 1

   * - rail
     - where
     - slice
     - top
     - sum
     - times 1.25 (at most 3%)
   * - VDD
     - in a slice
     - 0.205%
     - 0.978%
     - 1.183%
     - 1.479%
   * - VDD
     - in the spine
     -
     - 0.758%
     - 0.758%
     - 0.947%
   * - VSS
     - in a slice
     - 0.232%
     - 0.917%
     - 1.149%
     - 1.436%
   * - VSS
     - in the spine
     -
     - 0.766%
     - 0.766%
     - 0.957%

``make own-fault-ir`` runs the check on a slice table in which the first
memory's clock buffer sits 14 mV (2%) low and a top table of the ground rail
without the spine's cells, and expects it to fail on both. It also runs the
flow's slice IR run on a record that puts the slice at 150 mW, which must
fail.

IR run on the floorplan
-----------------------

``flow/rop_cluster/ir_floorplan.tcl`` builds the floorplan and the grid from
the synthesized netlist and the slice's abstract, writes the bump map, and
solves the static drop of both rails before placement
(``make rop_cluster-ir-floorplan``). It fails when a rail misses the limit,
and was seen to do so at 1.2 W (2.42% at a top cell). Until the first power
run the cluster was taken at 0.35 W: each slice at 55.1 mW (26 mW of SRAMs
and 29.1 mW of cells) and the top's cells at 19.4 mW (the 194 mW of cells
shared by count, 30,000 of 300,000), so each rail carried 0.50 A. The run
works as follows.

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
higher figures.

.. list-table:: Worst static drop at 0.35 W on the floorplan (limit 14.0 mV, 2.0%)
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
19.4 mW through the spine's M6, M5 and rails. The final layout's sign-off run
at 283.4 mW reads 7.90 mV at a slice, close to the open solver's 8.80 mV at
0.35 W scaled to that power (7.1 mV), and the die did not have to grow.

What the runs leave out
~~~~~~~~~~~~~~~~~~~~~~~

- The memories' power is the specification's figure, and their views are
  typical only, so every figure here is an estimate.
- The bumps, the package and the V9 via are ideal. Current density and dynamic
  drop are not judged.
- The top's sign-off run draws each slice's current at the middle of its pin
  shapes, so the top's figure at a slice is one point a slice, not a figure
  for each pin.
