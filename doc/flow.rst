Implementation flow
===================

The flow takes one level of the design, ``rop_slice`` or ``rop_cluster``, from
its RTL to a routed database. Make runs it stage by stage, and each stage reads
the database of the one before, so a change restarts the flow at the first
stage that it touches. The tools are named only in ``tools/`` (see its
README); the layout scripts keep to OpenROAD's commands.

Running it
----------

``make LEVEL=rop_slice place`` runs every stage up to placement, and
``make rop_slice-place`` does the same. ``make rop_slice`` runs the whole
level. The RTL comes from ``rtl/<level>.f``, which may nest other lists with
``-f``; ``RTL_FILELIST`` points elsewhere while a level's RTL is written.

A stage depends on a file of SHA-256 sums of its inputs (the stage before, its
scripts, the constraints, the level's settings and the tool options), which is
rewritten only when a sum changes. Touching a file therefore reruns nothing,
while an edit of ``flow/rop_slice/clock.tcl`` reruns the clock tree and
routing but not placement. Every run uses four threads, set in
``tools/tools.mk``, so that runs repeat.

Everything lands in ``build/<level>/``: a database (``.odb``) and a DEF after
every stage, ``logs/``, and ``reports/`` with ``summary.txt``, one row a stage
with cells, area, utilization, SLVT share, and setup and hold at the slow and
fast corners.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - output
     - what it does
   * - ``views``
     - ``build/views/*.lib``
     - copies of the memories' Liberty views without power tables
   * - ``synth``
     - ``1_synth.v``
     - synthesis at the slow corner, LVT, RVT and SLVT
   * - ``floorplan``
     - ``2_floorplan``
     - die, memories, ports, taps, root clock gate, then the scan flops
   * - ``pdn``
     - ``3_pdn``
     - power grid and its connectivity check
   * - ``abstract``
     - ``<level>.lef``
     - abstract for the level above, from the floorplan with its grid
   * - ``place``
     - ``4_place``
     - first spread, scan chains, timing-driven placement, repair
   * - ``cts``
     - ``5_cts``
     - clock tree, constraints against its latencies, setup and hold repair
   * - ``ir``
     - ``reports/ir.rpt``
     - static drop at the typical corner with estimated activity, held to the
       specification's limit
   * - ``route``
     - ``6_route``
     - global routes, repair on their wires, detailed routes
   * - ``eco``
     - ``7_eco``
     - the level's own edits on the routed database, touched nets routed again
   * - ``image``
     - ``doc/images/<level>_placed.png``
     - picture of the placed layout, drawn from the DEF

``flow/lib/`` holds what all levels share: ``kit.tcl`` (ASAP7 files, corners
and cell choices), ``flow.tcl`` (loading, constraints, saving, port buffers),
``scan.tcl`` (scan swap and stitch as database edits), ``report.tcl``,
``filelist.tcl``, ``strip_power.tcl``, the runner ``run.tcl`` and one
``stage_<name>.tcl`` for each stage. ``flow/<level>/`` holds the level's
``setup.tcl`` (its settings, by stage) and its own ``floorplan.tcl``,
``pdn.tcl``, ``clock.tcl`` and ``eco.tcl``.

Synthesis
---------

Synthesis reads the slow-corner Liberty of all three flavors and the memories'
views last, and maps only to flops that have a scan twin (``DFFHQN*``, which
becomes ``SDFH*``). Registers keep their names and polarity for the checks
that pair them. The clock gates of the RTL stay, and enables of four bits or
more get gates of their own. The clock has no latency in synthesis, since the
port budgets count from the registers' mean clock arrival, and synthesis keeps
5% of path delay beyond the constraints' derates for what layout loses.

Constraints
-----------

``constraints/rop_slice.func.sdc`` and ``rop_slice.shift.sdc`` hold the two
modes. In ``func`` the clock ``clk`` has 740.7 ps with 22 ps of setup and 8 ps
of hold uncertainty, and ``test_mode`` and ``scan_en`` are 0. In ``shift`` the
scan clock of 10 ns comes in on port ``clk``, ``scan_en`` and ``test_mode``
are 1, and every port has 4 ns outside. Cells and nets take 5% early and late
derates, the memories 10%. Every input is driven by a ``BUFx2_ASAP7_75t_R``
and every output sees 4 fF, about 20 um of spine wire and the stop's buffer.

The layout flow reads the functional file and then frees ``scan_en``, so that
the shift paths (scan output to the next scan input) get hold repair at the
fast corner. It gives the paths from ``scan_en`` two core cycles, because the
enable is static while the flops capture or shift, and repair would otherwise
build a tree for a speed that no mode asks for.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is wired to the spine stop of its column, and each side has a
register right at the port. A path from a stop register to the slice's port
register, or back, must fit one period with flat timing: 740.7 ps less 22 ps
of uncertainty leaves 718.7 ps. The pieces at the slow corner, with the 5%
derate, are about these:

.. list-table::
   :header-rows: 1

   * - piece
     - ps
   * - clock to output of a port flop (DFFHQNx2, RVT, 6 fF)
     - 110
   * - port buffer driving half the spine wire (BUFx4)
     - 55
   * - 60 um of spine wire, each side's half
     - 5
   * - input buffer on the far side (BUFx4)
     - 45
   * - wire from the buffer to the flop inside the slice
     - 10
   * - setup of a scan flop (SDFHx2, data input)
     - 35
   * - the stop's merge select in front of its register
     - 40

A beat into the slice needs 170 ps outside (flop, buffer, half wire) and 95 ps
inside (half wire, buffer, wire, setup), so 453.7 ps are spare. Split evenly,
the outside gets 397 ps, rounded to an input delay of 400 ps, which leaves
318.7 ps inside. A result out of the slice needs 170 ps inside and 125 ps
outside (half wire, buffer, merge select, setup), so 423.7 ps are spare; the
outside gets 337 ps, rounded to an output delay of 340 ps, which leaves
378.7 ps inside. The least input delay is 20 ps, a stop register's fastest
clock to output at the fast corner (about 30 ps) less 10 ps of skew between
the levels, and the least output delay is 0, the stop register's hold time.
The top must meet the same figures from the other side: 400 ps from its
registers to a slice input, and 340 ps from a slice output to its registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps)
     - output delay (ps)
     - inside the slice (ps)
   * - every slice port in ``func``
     - 20 to 400
     - 0 to 340
     - 318.7 in, 378.7 out
   * - every slice port in ``shift``
     - 0 to 4,000
     - 0 to 4,000
     - 5,978 each way

Floorplan
---------

The core is sized from the netlist after the scan swap: standard cells plus
memories over the core at 63%, in a rectangle 1.4 times taller than wide, its
width on a 0.432 um grid (sites and the M3 and M5 tracks) and its height on a
2.16 um grid (rows and the memories' M4 pins on M4 tracks). The core sits
2.16 um inside the die. With the slice's RTL this gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after the scan swap
     - 6,447.7 um2
   * - memories, 4 x 702.2 + 4 x 280.9
     - 3,932.5 um2
   * - core at 63%, 10,380.2 / 0.63
     - 16,476.5 um2
   * - core, width x height
     - 108.864 x 153.360 um
   * - die
     - 113.184 x 157.680 um
   * - utilization at the floorplan, taps included
     - 62.4%

The memories form a U open toward the spine. The color banks stand two high
at the bottom of each long edge, the left ones mirrored so that every pin edge
faces inward. The depth banks stand along the bottom edge in back-to-back
pairs, which leaves three channels: lane 0's color and depth pins face the
left channel, lane 3's the right one, and lanes 1 and 2 meet in the middle
channel under the resolve logic, with their color banks on the upper halves
of the columns. Banks are found by master name and the lane index in their
instance names. A depth bank's pins lie 0.144 um apart, too close for stacked
vias, so such a bank moves by whole sites until no M3 or M5 track crosses its
pin edge, and an M5 keep-out 0.21 um wide along that edge holds the nearest M5
track free. The router then leaves the pins on M4 from the side. Without the
keep-out, detailed routing ended with 7 violations at the pin edges of depth
banks 0 and 2. The channels are about 13.5 um wide. Rows under 14 um beside a
memory would get no tap, so they are removed, which leaves the channels to
routing.

All 825 signal ports are on the top edge, which faces the spine, alternating
between M3 and M5 on their own tracks. From west to east they come by
interface: requests, beats and credits, configuration, status, test and scan,
then the reset beside the clock in the middle of the edge, then the resolved
beats. The order holds in the mirrored upper row, so the stop's lanes line up
with both rows. The root clock gate stands on the top row below the clock pin.

Power grid
----------

The standard cells have M1 and M2 rails, M5 straps 0.12 um wide at 2.16 um
and M6 straps 0.288 um wide at 4.32 um. The M6 straps are the slice's supply
pins, which the top joins from M7. Every memory gets M5 straps of its own at
2.16 um, which cross each of its M4 supply bars and join the M6 straps.

The drop inside the slice is set by the rails' way to the nearest M5 strap.
The ``ir`` target measures it at the typical corner (0.7 V) with a fifth of
the data nets toggling each cycle, the clocks running ungated, and the
memories at 3.5 mW (256x64) and 3.0 mW (128x64), fed at the M6 pins, and
fails where a rail drops more than the specification's limit for the level
(0.4% for the slice). These figures are estimates until the workload's own
activity is used.

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - cells
     - worst drop VDD
     - worst drop VSS
   * - 2.88 um
     - 41.9 mW
     - 3.23 mV, 0.46%
     - 3.26 mV, 0.47%
   * - 2.16 um
     - 41.7 mW
     - 2.32 mV, 0.33%
     - 2.44 mV, 0.35%

Scan
----

The swap after the floorplan replaces each plain flop with its scan twin of the
same drive and flavor. Scan inputs wait on the flop's own output and every
scan enable joins ``scan_en`` until the stitch. After a first global placement
the flops are cut into 16 chains of equal length: chain k takes the k-th strip
of the core from the west, runs down the strip's west half and back up its
east half, so it starts at ``scan_in[k]`` and ends at ``scan_out[k]`` near the
top edge. Since ``SDFH`` has only an inverting output, a chain of n flops
inverts the shifted data n times; ``reports/scan_chains.txt`` lists every
chain in order with its length. No chain ends on a synchronizer's first
stage. Repair builds the buffer tree of ``scan_en``.

Clock tree
----------

The tree is built from LVT buffers with wires estimated on M5, and its skew is
held to 30 ps so that the port registers stay near the mean arrival. The
memories' clock pins come off the tree while it is built, because the builder
would otherwise give them a tree of their own far from the registers'. Each
memory then gets a buffer beside its clock pins, fed from the net that feeds
the nearest leaf buffer, so that it sits at the depth of the registers around
it. After the tree the constraints are read again, so that the port budgets
count from the registers' mean clock arrival, and setup and hold are repaired
at both corners.

Results
-------

The slice's RTL as it stood when the flow first routed it:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - utilization
     - SLVT
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - WNS FF (ps)
     - hold FF (ps)
   * - synthesis
     - 36,752
     - 5,696
     -
     - 13.0%
     -
     -
     -
     -
     -
   * - placement
     - 39,183
     - 6,659
     - 63.7%
     - 4.3%
     - 30.0
     - 0
     - 32.3
     - 167.2
     - -2.0
   * - clock tree
     - 40,640
     - 6,842
     - 64.8%
     - 9.8%
     - -25.0
     - -25.0
     - 17.9
     - 127.3
     - 10.0
   * - global routes
     - 40,640
     - 6,842
     - 64.8%
     - 9.8%
     - -25.7
     - -43.1
     - 18.6
     - 125.5
     - -4.1
   * - detailed routes
     - 42,113
     - 6,934
     - 65.4%
     - 9.9%
     - -26.1
     - -26.1
     - 26.9
     - 125.3
     - 10.1

The 10,325 scan flops form 16 chains of 644 and 645 flops, and repair gave
``scan_en`` a tree of 562 buffers. Hold at placement is before the tree and
is repaired after it.

The one path that fails after the tree runs from ``rst_n`` to the enable of
the root clock gate, which takes the reset straight from the port. The gate
stands at the clock entry, where the clock arrives about 250 ps before the
registers' mean arrival from which the 400 ps input budget counts, and its
enable needs 60 ps of setup. So the reset arrives at 684 ps against a
required 689 ps before it has passed the port buffer and one gate, and the
path misses by 26 ps. A register for the enable on the ungated clock, as the
Chickweed-ROP plan (section Clocks, resets and modes) has it, removes the
path. Global routing left no gcell edge over its
capacity, and detailed routing ended with no violation.
