rop_cluster: clock balance between the levels, and the top's hold cells
=======================================================================

The top's clock script puts delay cells in front of the slices' trunk or the
spine's tree until the two levels' mean register arrivals are within 10 ps
at the slow corner. On the layout of cluster-route-29 the clock tree report
read a gap of 3.6 ps, but flat timing of the routed top over the slices'
routed netlists put the spine's registers 41.6 ps later than the slices'. The
same layout grew from 31,005 cells after the clock tree to 40,514 in the final
database, 7,953 of them hold delay cells. Runs cluster-route-31 and -32 are
the same top with the changes below, rebuilt from synthesis to GDS.

Where the 38 ps came from
-------------------------

The script's figure and the flat one were taken apart on the clock tree's
database (estimated wires) and the final one (extracted wires), pin by pin.
Three things added up.

- The slices' insertion delay came from the slice's slow timing view, as the
  middle of its shortest and longest clock-tree paths: 260.1 ps at 20 ps of
  slew. The longest path ends at a memory's clock pin (266 to 302 ps in the
  slice's own clock report, against 238 to 257 ps for its registers), so the
  middle lies 22 ps above the registers' mean. Timed on the slice's routed
  database, the registers' mean is 237.2 ps at 20 ps of slew and 238.1 ps
  flat.
- The script took the late arrival at each column buffer's output for the
  slices, and the spine's registers midway between early and late. The late
  arrival is about 11 ps later than the middle at the slow corner's 5% derate.
- The routed trunk is about 11 ps faster than its estimate, and the spine's
  tree about 7 ps, which leaves about 5 ps between the two.

The ECO round plays no part. It adds no clock buffer, and the lockup latches
that it moves up one level of the tree are not in either mean.

.. code-block:: text

   cluster-route-29, reports/5_cts_clock.rpt
   slice insertion at the slow corner: 260.1 ps (220.3 to 299.9), from build/rop_slice/rop_slice_slow.lib at 20 ps
   delay cells: 4 BUFx4_ASAP7_75t_R in front of clkbuf_0__11905_
   slow: slice registers, pins and insertion, mean 506.9 ps; gap to the spine 3.6 ps

   cluster-route-29, own-flat-timing
   func slow clock by level: top registers 503.9 ps (8157), slice registers 462.2 ps (61854), top later by 41.6 ps

Hold cells by the path they repair
----------------------------------

``make own-cell-kinds`` counts every cell of each stage's database by kind and
follows each hold delay cell through buffers to its driver and loads. On
cluster-route-29, 5,514 of the 7,953 sat on shift paths, 5,338 of them into
a top flop's scan input, 1,724 on port paths, 32 on paths from a slice to the
spine and 683 elsewhere. The top's chains were stitched by place after the
first global placement, before there was a tree, so that only 1,706 of
8,274 shifts ran between two flops on one leaf. On a trial of the clock tree
stage the shifts within a leaf had at least 20.5 ps of hold slack before
repair, and those between leaves as little as -13.4 ps, with 1,270 of them
under the 10 ps margin.

Fix
---

- ``flow/rop_cluster/slice_clock.tcl`` times the slice's registers behind its
  clock pin on the slice's routed database and slow parasitics, at 10, 20,
  40 and 80 ps of slew, into ``build/rop_cluster/slice_clock.txt``. The
  clock tree stage sums it, and the clock script reads the insertion at each
  slice pin's own slew.
- Every arrival in the clock script is taken midway between early and late,
  at the slices' clock pins.
- The balance figure is 5 ps, and the last delay cell is sized from a list
  of eight buffers for the smallest gap, since one ``BUFx4_ASAP7_75t_R`` moves
  the balance by about 30 ps. The 5 ps leaves room for the routed trunk.
- After the tree each of the top's 8 chains is stitched again with its own
  flops, one clock leaf after another, nearest leaf first
  (``scan_order_by_clock`` in ``flow/lib/scan.tcl``). The chains keep their
  lengths, 1,051 to 1,052 flops. 600 shifts now run between leaves.

In cluster-route-31 the layout netlist was not equivalent to the synthesized
one (``req_data[99]``). Repair had hung functional loads on
``scan_out_buffer_0``, between chain 0's last flop and its scan output, and
the new stitch moved that buffer's input to the chain's new last flop. The
stitch now moves only the part of the path that leads to the scan output
alone, and a trial on the placed database changed no input but those eight
and removed four buffers that had fed a scan input alone. Cluster-route-32
proves equivalent, and its figures are the ones below.

.. code-block:: text

   cluster-route-32, clock tree stage
   clock: spine registers at 479.3 ps, slice registers at 474.0 ps, gap 5.3 ps
   clock: last delay cell BUFx5_ASAP7_75t_R, gap -0.3 ps
   clock: scan chains ordered by clock leaf, 600 hops between leaves

   cluster-route-32, own-flat-timing
   func slow clock by level: top registers 467.2 ps (8157), slice registers 462.8 ps (61854), top later by 4.3 ps, 258 on derived clocks left out, 0 without an arrival
   func fast clock by level: top registers 273.0 ps (8157), slice registers 276.7 ps (61854), top later by -3.7 ps, 258 on derived clocks left out, 0 without an arrival

Figures
-------

.. list-table:: Flat timing (``make own-flat-timing``), functional mode, between registers; ports reported, not judged
   :header-rows: 1

   * - figure
     - cluster-route-29
     - cluster-route-32
   * - mean register arrival, spine / slices, SS (ps)
     - 503.9 / 462.2
     - 467.2 / 462.8
   * - spine later than slices, SS / FF (ps)
     - 41.6 / 15.3
     - 4.3 / -3.7
   * - setup, SS / FF (ps)
     - +12.64 / +179.09
     - +12.64 / +189.21
   * - hold, SS / FF (ps)
     - +30.12 / +10.45
     - +30.14 / +12.12
   * - worst port setup, SS (ps)
     - -41.69 (``res_data[476]``)
     - +16.24 (``res_ready``)
   * - worst port hold, SS / FF (ps)
     - -3.95 / +3.63 (``frag1_valid``)
     - +39.11 / +27.39

The worst setup and hold paths between registers lie inside the slices in
both runs. Port paths count from the mean arrival over both levels, so they
moved with the balance.

.. list-table:: Top cells by kind (``make own-cell-kinds``), final database
   :header-rows: 1

   * - kind
     - cluster-route-29
     - cluster-route-32
   * - logic from synthesis
     - 13,517
     - 13,666
   * - logic restructured by repair
     - 506
     - 401
   * - flops
     - 8,415
     - 8,415
   * - lockup latches
     - 112
     - 112
   * - clock gates
     - 328
     - 328
   * - clock buffers
     - 444
     - 444
   * - clock delay cells
     - 4
     - 3
   * - port buffers
     - 1,079
     - 1,088
   * - repair buffers
     - 8,156
     - 7,993
   * - hold delay cells
     - 7,953
     - 2,149
   * - all standard cells
     - 40,514
     - 34,599
   * - hold: scan shift into a scan input
     - 5,514
     - 555
   * - hold: slice to spine
     - 32
     - 0
   * - hold: spine to slice
     - 0
     - 0
   * - hold: port
     - 1,724
     - 1,511
   * - hold: other
     - 683
     - 83

.. list-table:: Standard cells and flow figures by stage (``reports/summary.txt``), slow corner unless named
   :header-rows: 1

   * - stage
     - cluster-route-29
     - cluster-route-32
   * - placement
     - 28,817
     - 28,817
   * - clock tree
     - 31,005 (2,130 hold cells)
     - 29,626 (822 hold cells)
   * - global routes: WNS, hold FF (ps)
     - -14.7, -2.1
     - -8.8, +0.9
   * - detailed routes
     - 38,674 (6,112 hold cells)
     - 34,059 (1,608 hold cells)
   * - ECO round and final
     - 40,514 (7,953 hold cells)
     - 34,599 (2,149 hold cells)
   * - final: WNS, hold SS / FF (ps)
     - +16.9, +24.9 / +10.4
     - +17.8, +32.4 / +12.9

The whole top was built once more from synthesis with the files as they now
stand, and gave the same final DEF.

Global routing of cluster-route-32 left no gcell edge over its capacity
(two edges two tracks over the adjusted capacity, with free tracks), and
detailed routing and the ECO round ended with no violation. The layout
netlist proves equivalent to the RTL (``make equiv-cluster``). The scan shift
simulation (``make own-scan-cluster``) passes every chain of the top and of
the slices, and each top chain's order matches the flow's record. The flow
check of the routed top passes. Sign-off's parasitics, slack, clocks and
electrical checks all pass on it (``signoff run --only``, setup +8.8 ps, hold
+12.3 ps, port skew 23.9 ps at SS against 37.0 ps), where cluster-signoff-3
read +8.0 ps and +11.1 ps on cluster-route-29.

Still open
----------

1,511 hold cells stay on port paths, 1,509 of them on the fragment data
inputs. Their least input delay is 0 from the register at the mean arrival,
and their entry registers sit behind clock gates deeper in the tree. Before
hold repair at the clock tree stage the worst of them read -59.1 ps, with
the reference register clocked at 437.2 ps and the entry register at
512.6 ps (``frag1_data[66]``), so each bit takes about three delay cells. The remaining 4.3 ps between the
levels is the routed trunk against its estimate. Neither was worked on.

Not checked
-----------

No whole sign-off run was made on cluster-route-32, so there is no DRC, LVS,
IR, power or structure check by sign-off. The slice was not rebuilt, and
every figure above reads its present layout.
