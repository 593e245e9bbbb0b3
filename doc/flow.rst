Chickweed-ROP implementation flow
=================================

Chickweed-ROP is built in two levels. The slice partition, ``rop_slice``, is
hardened on its own, and the top, ``rop_cluster``, places six copies of it
around the spine and reads the slice's abstract, timing views and layout, so
the slice is always built first. The flow takes each level from its RTL to a
filled, routed database and a GDS. Make runs it stage by stage, and each stage
reads the database of the one before. The tools are named only in ``tools/``
(its README lists which tool runs each step, section Steps). Everywhere else
we speak of synthesis, the layout tool, the simulator and the equivalence
checker, and the layout scripts keep to OpenROAD's commands.

Running it
----------

Every stage is a make target of one level::

   make LEVEL=rop_slice place     # the slice up to placement
   make rop_slice-place           # the same
   make rop_slice                 # the slice through detailed routing
   make rop_slice-handoff         # the slice to GDS and its hand-off folder
   make rop_cluster-gds           # the top to GDS
   make handoff                   # both levels' hand-off folders, slice first

``make <level>`` stops after detailed routing. The ECO round, the final stage
and the GDS are asked for by name. The RTL comes from ``rtl/<level>.f``, which
may nest other lists with ``-f``. The level aliases (``rop_slice-place``) drop
an exported ``LEVEL`` and ``RTL_FILELIST``, so that a make that calls them,
such as ``make ci``, can't hand one level's source list to the other. Every
run uses four threads (``FLOW_THREADS`` in ``tools/tools.mk``).

Everything lands in ``build/<level>/``: a database (``.odb``) and a DEF after
every layout stage, ``logs/``, and ``reports/``. There ``summary.txt`` has one
row a stage with cells, cell area, utilization, SLVT share, and WNS, TNS,
worst hold slack and hold TNS at the slow and fast corners, first in the
functional mode (``wns_slow``, ``hold_fast``) and then in shift mode
(``wns_shift_slow``, ``hold_shift_fast``). Its rows
``6_1_grt`` (on the global routes) and ``7_eco_<round>_before`` (on the
extracted routed wires, before each ECO round) fall between the stages.

Reruns
~~~~~~

A stage depends on a file of SHA-256 sums of its inputs (``<stage>.sum``).
Make computes the sums on every call and rewrites the file only when a sum,
the tool or its options have changed, so a stage reruns when the content of
an input changes and never because a file was touched. A layout stage sums
the database of the stage before, its ``stage_<name>.tcl``, the shared
library files, the constraints of both modes, the level's ``setup.tcl`` and its
own script for the stage where it has one, ``tools/tools.mk`` and the
memories' views, and adds the thread count and the clock tree options.
Synthesis sums the source list and every file on it. The GDS sums the final
DEF, the stream's file list and every file on that list.

An edit of ``flow/rop_slice/clock.tcl`` thus reruns the clock tree but not
placement. Routing and the stages after it then rerun when the database that
the clock tree saves has changed.

The top also sums the slice's abstract and its three timing views
(``LEVEL_INPUTS`` in ``flow/rop_cluster/rules.mk``), so a new slice layout
builds the whole top again, and its GDS sums the slice's layout. Its clock
tree stage also sums ``slice_clock.txt``, the slice's insertion delay timed
on the slice's routed database (section Why the top differs). The ``ir``
stage sums the run record and the level's limits beside its database.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - saves
     - what it does
   * - ``views``
     - ``build/views/*.lib``
     - copies of the memories' Liberty views without power tables, so that
       power and IR count each SRAM at its specified power
   * - ``synth``
     - ``1_synth.v``
     - synthesis at the slow corner in LVT, RVT and SLVT
   * - ``floorplan``
     - ``2_floorplan``
     - die, macros, ports, taps and the level's fixed cells, then the scan
       flops swapped in
   * - ``pdn``
     - ``3_pdn``
     - power grid and its connectivity check
   * - ``place``
     - ``4_place``
     - first spread, scan chains, port buffers, timing-driven placement,
       spare-cell islands, design and setup repair
   * - ``cts``
     - ``5_cts``
     - clock tree, the constraints of both modes against its latencies,
       setup and hold repair
   * - ``ir``
     - ``reports/ir.rpt``
     - the slice's static drop on the clock tree stage at the workload's
       power, held to its share at 1.25 times
   * - ``route``
     - ``6_route``
     - global routes, the level's repairs on their wires, detailed routes
   * - ``timing_<stage>``
     - ``timing_<stage>/``
     - sign-off's extraction of a routed stage's DEF, and each mode's
       constraints resolved on it at each corner, in the open timer
   * - ``eco``
     - ``7_eco_<round>``, ``7_eco``
     - the level's own repairs, one session a round, each timed on the
       ``timing_`` folder of the database before it; touched nets routed
       again
   * - ``final``
     - ``6_final``
     - fill, then the netlist and the stream's file list; its parasitics
       are ``timing_6_final/extracted.spef``
   * - ``final-report``
     - ``reports/6_final.rpt``
     - the final database timed as sign-off times it, the ``6_final`` row
       of the summary and the 20 worst hold ends of every scene
   * - ``gds``
     - ``6_final.gds``
     - GDS streamed from the final DEF with the cells' layouts
   * - ``abstract``
     - ``<level>.lef``
     - abstract for the level above, from the final database
   * - ``views-liberty``
     - ``<level>_<corner>.lib``
     - one timing view each for the slow, typical and fast corners
   * - ``handoff``
     - ``build/handoff/<level>/``
     - ``gds``, ``abstract`` and ``views-liberty``, then the hand-off folder
       (section Final stage, GDS and hand-off views)
   * - ``image``
     - ``doc/images/<level>_placed.png``
     - picture of the placed layout, drawn from the DEF

The final stage starts from ``7_eco`` when the level has an ``eco.tcl``,
which both levels have, and from ``6_route`` otherwise.

``flow/lib/`` holds what both levels share. The runner ``run.tcl`` loads
``kit.tcl`` (ASAP7 files, corners, cell choices, and where a partition's own
views and layout are found), ``flow.tcl`` (loading, constraints, repairs,
saving, port and input buffers), ``scan.tcl`` and ``scan_gates.tcl`` (scan as
database edits), ``report.tcl`` and the level's ``setup.tcl``, then the
stage's ``stage_<name>.tcl``. Beside them are ``filelist.tcl``,
``strip_power.tcl``, ``image.tcl`` and ``stream_gds.py``, and the place
stage also sources ``spares.tcl`` (section Spare cells). ``flow/<level>/``
holds the level's ``setup.tcl`` (its settings, by stage) and its own
``floorplan.tcl``, ``pdn.tcl``, ``clock.tcl`` and ``eco.tcl``. The top adds
``bumps.tcl``, ``ir_floorplan.tcl`` and ``floorplan_image.tcl``, with their
targets (``ir-floorplan``, ``bumps``, ``floorplan-image``) in its
``rules.mk``.

Synthesis
---------

Synthesis reads the slow-corner Liberty of all three flavors and the macros'
views last: the memories' at the slice, and the slice's slow view at the top.
It maps only to flops that have a scan twin (``DFFHQN*``, which becomes
``SDFH*``). Registers keep their names and polarity for the checks that pair
them. The clock gates of the RTL stay, and enables of four bits or more get
gates of their own. The clock has no latency in synthesis, since the port
budgets count from the registers' mean clock arrival, and synthesis keeps 5%
of path delay beyond the constraints' derates for what layout loses.

Constraints
-----------

Each level has two modes, ``func`` and ``shift``, in
``constraints/<level>.<mode>.sdc``. At the slice, ``func`` has the clock
``clk`` at 740.7 ps with 22 ps of setup and 8 ps of hold uncertainty, and
holds ``test_mode`` and ``scan_en`` at 0. In ``shift`` the scan clock of
10 ns comes in on port ``clk``, ``scan_en`` and ``test_mode`` are 1, and
every port has 4 ns outside. Cells and nets take 5% early and late derates,
the memories 10%. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output sees 4 fF, about 20 um of spine wire and the stop's buffer. The top's
budgets are given in the Chickweed-ROP plan, section Timing budgets.

The layout flow reads the functional file and then frees ``scan_en``, so that
the shift paths (scan output to the next scan input) get hold repair too. It
gives the paths from ``scan_en`` two cycles of the launching clock, because
the enable is static while the flops capture or shift, and repair would
otherwise build a tree for a speed that no mode asks for. The slice's
``shift`` mode gives every input 0 ps outside against 20 ps in ``func``, so
the slice repairs hold at its inputs against 0 ps (``block_hold_inputs``).
The top does not, for the reason given in section Why the top differs.

From the clock tree on, the flow also times the ``shift`` constraints, and
every repair of the clock tree, routing and ECO stages works on both modes
at both corners at once. Hold from the resets and the scan ports is thus
repaired against ``scan_clk``, as sign-off times it. Before, the functional
mode alone was timed, which exempts the resets from hold, so their shift
hold was met by chance (run cluster-route-36 missed it by 5.7 ps). The
timer keeps the shift mode in scenes of its own (``shift_slow`` and
``shift_fast``), made before its file is read, because its port delays count
from the mean clock arrival of that mode's registers. The placement stage
times shift mode for its report alone, since with ideal clocks it asks
nothing of placement's repairs. The kit has one set of extraction rules, so
the routed stages read their parasitics once for every scene.

Up to routing, the flow picks the reference register of the port delays at
both corners together, with the router's own extraction, where sign-off
picks one a corner on its own extraction. On the release 1.1 top that read
the worst hold end 5.3 ps better than sign-off (run record
hold-correlation-1). The ECO rounds and the final report therefore time the
routed database as sign-off does. For each routed stage, the ``timing_``
step runs the open timer that sign-off runs: it extracts the stage's DEF with
the kit's rules and via resistances, then reads each mode's constraints at
each corner on that extraction and writes them back with the reference
registers resolved (``flow/lib/resolve.tcl``). The router's session then
gives every mode and corner a mode of its own with those constraints, and
reads the same extraction. On release 1.1's top this session gave exactly
the slacks of one session a corner. ``make own-hold-correlation`` compares
the final report's hold with sign-off's, end by end, at each level.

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
outside (half wire, buffer, merge select, setup), so 423.7 ps are spare. The
outside gets 337 ps, rounded to an output delay of 340 ps, which leaves
378.7 ps inside. The least input delay is 20 ps, a stop register's fastest
clock to output at the fast corner (about 30 ps) less 10 ps of skew between
the levels, and the least output delay is 0, the stop register's hold time.
The top must meet the same figures from the other side.

``rst_n`` is the exception. It also opens the root clock gate, which is
clocked about 120 ps ahead of the registers at the slow corner, so the top
drives it from a register at the pin and it gets 200 ps outside. The budget
dates from when the gate stood at the clock entry, about 250 ps ahead of the
registers, and keeps that margin.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps)
     - output delay (ps)
     - inside the slice (ps)
   * - every slice port in ``func`` but ``rst_n``
     - 20 to 400
     - 0 to 340
     - 318.7 in, 378.7 out
   * - ``rst_n`` in ``func``
     - 20 to 200
     -
     - 518.7
   * - every slice port in ``shift``
     - 0 to 4,000
     - 0 to 4,000
     - 5,978 each way

The slice
---------

Floorplan
~~~~~~~~~

The core is sized from the netlist with every flop counted as its scan twin:
standard cells plus memories over the core at 63%, in a rectangle 1.4 times
taller than wide. Its width is on a 0.432 um grid (sites and the M3 and M5
tracks) and its height on a 2.16 um grid (rows, and the memories' M4 pins on
M4 tracks), and the core sits 2.16 um inside the die. The Chickweed-ROP plan,
section Outline at RTL freeze, works the figures through for the frozen
netlist. The top is built around that outline, so the slice keeps its
108.864 x 153.360 um core (``block_core_size``) when a later netlist comes
out smaller. The written bits' row gates of release 1.1 took the cells to
6,379.4 um2 at the floorplan, which gives 61.8% on that core against 62.4%
before.

The memories form a U open toward the spine. The color banks stand two high
at the bottom of each long edge, the left ones mirrored so that every pin edge
faces inward. The depth banks stand along the bottom edge in back-to-back
pairs, which leaves three channels. Lane 0's color and depth pins face the
left channel, lane 3's the right one, and lanes 1 and 2 meet in the middle
channel under the resolve logic, with their color banks on the upper halves
of the columns. Banks are found by master name and the lane index in their
instance names.

A depth bank's pins lie 0.144 um apart, too close for stacked vias, which the
router would otherwise drop onto them and short. Such a bank moves by whole
sites until no M3 or M5 track crosses its pin edge, and an M5 keep-out
0.21 um wide along that edge holds the nearest M5 track free, so the router
reaches the pins on M4 from the side. The channels are narrower than 14 um,
and rows under 14 um beside a memory would get no tap, so they are removed
and the channels are left to routing.

All signal ports are on the top edge, which faces the spine, alternating
between M3 and M5 on their own tracks. From west to east they come by
interface: requests, beats and credits, configuration, status, test and scan,
then the reset beside the clock in the middle of the edge, then the resolved
beats. The order holds in the mirrored upper row, so the stop's lanes line up
with both rows. The floorplan puts the root clock gate on the top row below
the clock pin, and the clock tree stage moves it to the centre of the
registers (section Clock tree).

Power grid
~~~~~~~~~~

The standard cells have M1 and M2 rails, M5 straps 0.12 um wide at 2.16 um
and M6 straps 0.288 um wide at 4.32 um. The M6 straps are the slice's supply
pins, which the top joins from M7. Every memory gets M5 straps of its own at
2.16 um, which cross each of its M4 supply bars and join the M6 straps. The
drop inside the slice is set by the rails' way to the nearest M5 strap, hence
the fine M5 pitch.

The ``ir`` target (``flow/lib/stage_ir.tcl``) measures the drop on the clock
tree stage at the typical corner (0.7 V), fed at the M6 pins, with the
memories at 3.5 mW (256x64) and 3.0 mW (128x64). The limit in
``signoff/<level>.limits.toml`` (0.4% for the slice) is defined at the
workload's power, so the stage takes that power from the run record
(``power_mw`` of the level in ``runs/signoff.csv``, which sign-off measures
on ``+test=workload`` at the typical corner). Each standard cell keeps its
share of the power at an activity of 0.2 with the clocks ungated, scaled so
that the cells and memories add up to the workload's figure. The stage
judges 1.25 times the drop against 1.25 times the limit and fails where a
rail misses. On the layout of slice-signoff-7 (45.0 mW) it reads 0.245% on
VDD and 0.212% on VSS against 0.5%.

The unscaled run at activity 0.2 is kept in ``reports/ir_drop.txt`` as a
margin figure and judged against nothing, since no workload of the design
toggles every net that way: 0.442% on VDD on the same layout. Both figures
are estimates, since the spread of the current is assumed and the memories'
views are typical only. Sign-off's own IR check on the final layout, with
the workload's activity, is the one that counts.

Scan
~~~~

The swap after the floorplan replaces each plain flop with its scan twin of the
same drive and flavor. Scan inputs wait on the flop's own output and every
scan enable joins ``scan_en`` until the stitch. Clock gates that synthesis
inferred come with their test enable tied low, and they take ``scan_en``
instead, as the RTL's gates do, so that their registers shift. After a first
global placement the flops are cut into 16 chains of equal length. Chain k
takes the k-th strip of the core from the west, runs down the strip's west
half and back up its east half, so it starts at ``scan_in[k]`` and ends at
``scan_out[k]`` near the top edge. Since ``SDFH`` has only an inverting
output, a chain of n flops inverts the shifted data n times.
``reports/scan_chains.txt`` lists every chain in order with its length. No
chain ends on a synchronizer's first stage. Design repair builds the buffer
tree of ``scan_en``.

Clock tree
~~~~~~~~~~

Before the tree is built, the root clock gate moves from the clock entry to
the centre of the slice's registers, about 45 um down from the top edge, and
the gated tree starts there. The clock entry then has one wire to the gate
instead of the tree's first levels. Leaf clusters hold up to 32 registers
within 40 um, and the tree uses BUFx8, BUFx12f and BUFx16f only. In run
slice-power-4 the registers are seven or eight cells from the clock port,
against eight to ten with the gate at the entry (slice-power-1), and their
mean insertion is 225.4 ps at the slow corner and 136.0 ps at the fast one.

The tree is built from LVT buffers with wires estimated on M5, and its skew is
held to 30 ps so that the port registers stay near the mean arrival. The
memories' clock pins come off the tree while it is built, because the builder
would otherwise give them a tree of their own far from the registers'. Each
memory then gets a buffer beside its clock pins, fed from the net that feeds
the nearest leaf buffer, so that it sits at the depth of the registers around
it. The buffer is a BUFx12f, because a BUFx6f on a depth bank's two clock
pins (51 fF) put the bank 40 ps after the registers that feed it and left
+8.4 ps of hold at the fast corner (run slice-power-3). After the tree the
constraints are read again, so that the port budgets count from the
registers' mean clock arrival, and setup and hold are repaired at both
corners.

The top
-------

The top's floorplan follows from the slice's abstract. The Chickweed-ROP
power grid, section Floorplan that the grid serves, describes it with its
grid and bumps, and the Chickweed-ROP plan, section Outline at RTL freeze,
gives its figures. Rows stand only in the spine, so every top cell is placed
there. The top's static drop is solved on the floorplan with estimated
currents (``make rop_cluster-ir-floorplan``), as the Chickweed-ROP power
grid, section IR run on the floorplan, describes.

The floorplan stage also places the cells that the top needs at fixed
places. The clock port feeds an entry buffer at the pin, which drives a trunk
to the test clock mux in the middle of the spine, where the tree starts. Each
of the 16 slice chains runs from ``slice_scan_in[k]`` through ``u_slice0`` to
``u_slice5`` to ``slice_scan_out[k]`` with a lockup latch on the slices'
clock at every hop and at both ends. A latch between two slices stands beside
the pin that feeds it. The top's own 8 chains start and end at the spine's
south side. Once the clock tree is built, each of them is stitched again with
the same flops, one clock leaf after another and nearest leaf first
(``scan_order_by_clock`` in ``flow/lib/scan.tcl``), so that nearly every
shift is between two flops on one leaf buffer and needs no hold padding. The
new last flop takes over only the buffers that lead to the scan output alone,
because repair may have hung functional loads on the others (run
cluster-route-31 lost its equivalence that way). ``reports/scan_chains.txt``
is then written again. In run cluster-route-32, 600 shifts ran between leaves
and 555 hold cells stayed on shift paths, against 5,514 in cluster-route-29.

Behind the last latch of each slice chain the floorplan puts an AND2 whose
other input is ``scan_en`` (``slice_scan_out_gate_<k>``), so
``slice_scan_out`` stays 0 in the functional mode, as the RTL has it.
Without the gate the last slice flop would drive the port with functional
data.
The flow leaves ``scan_en`` free (section Constraints) but holds the gates'
enable pins at 0 by case analysis (``flow_close_scan_output_gates`` in
``flow/lib/flow.tcl``, also for the timing views), so the path from the last
latch to the port is timed in the shift mode alone. The functional
constraints keep their two-cycle multicycle only on the hops from the
latches into the slices' ``scan_in``. That exception rests on the slice's
equivalence step, which holds ``scan_en`` at 0 and leaves ``scan_in`` free,
so no register or output of a slice can depend on ``scan_in`` in the
functional mode. ``make equiv-fault-scan`` shows that step failing on a
netlist whose scan input feeds a flop.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - ``rop_slice``
     - ``rop_cluster``
   * - floorplan
     - resolved-port region
     - none
     - east 15 um of the spine, with a strip 10 um wide beside it at half
       density
   * - floorplan
     - port buffer rows
     - none
     - 47 rows across the mouth of the channel between ``u_slice0`` and
       ``u_slice1``, fenced for the south pins' buffers
   * - placement
     - density
     - 0.70
     - 0.55
   * - placement
     - spare islands
     - 28: one at each memory's pin edge, 20 over the units by their cells
     - 19: 4 at the status counters, 1 beside ``u_regs``, 2 beside
       ``u_axi``, 12 along the spine
   * - placement
     - input buffers
     - placed freely
     - held at their ports (in the port buffer rows on the south edge), port
       nets left alone
   * - all repairs
     - setup and hold margin
     - 0 and 10 ps
     - 0 and 10 ps
   * - all repairs
     - delay cells (``HB*xp67``)
     - every repair
     - hold repair only
   * - constraints
     - hold at the inputs repaired against
     - 0 ps
     - the constraints' own least delays
   * - clock tree
     - slices' clock pins
     -
     - a trunk of their own, balanced with delay cells
   * - routing
     - signal and clock layers
     - M2 to M6, M4 to M6
     - M2 to M7, M4 to M7
   * - routing
     - capacity held back in global routing
     - 0.25
     - 0.05
   * - routing
     - repairs on the global routes, in order
     - setup, hold, design, hold
     - design, setup, hold, setup, hold
   * - ECO
     - repairs on the extracted wires, in order
     - hold, design, setup
     - setup with 5 ps in hand, then hold

Signal wires start at M2 at both levels, since an M1 wire across a cell's pin
breaks the kit's rule V0.M1.AUX.3, which the router does not know (run
record rop_slice: signal wires off M1).

Why the top differs
~~~~~~~~~~~~~~~~~~~

The run record rop_cluster: setup closure after routing tells how the top's
routed setup was closed. These are the settings it left.

Delay cells only for hold repair. The slice frees the kit's delay cells for
every repair, for the sake of hold repair at its memories' inputs. At the
top, setup and design repair took
them as their weakest buffers, at 70 to 90 ps each on the spine's long wires,
and the routed top of run cluster-route-18 held 12,119 of them. The top now
frees them only while hold repair runs (``block_hold_cells_hold_only``).

Design repair first on the global routes. In run cluster-route-19, design
repair after setup repair took setup from +11.5 ps to -156.7 ps with 3,506
buffers on long wires and nets over the slices. The top repairs the design
rules first and setup again after hold, which then only pads what setup
leaves (``block_route_repairs``).

ECO rounds on the extracted wires. The flow's figure after detailed routing
rests on the global routes' estimate. Each ECO round is timed on sign-off's
extraction of the routed wires and constraints resolved on it, repairs
setup and then hold, and routes the touched nets again. The round keeps
5 ps of setup in hand, through hold repair too, since the ends from
``res_ready`` need hold at the fast corner in shift mode and setup at the
slow corner, and hold repair alone took their setup from 22.8 to 5.2 ps
(run record hold-margin-1). Hold repair then leaves ends whose cell would sit
on a net shared with an end short of setup, such as
``u_req_merge.read_select`` from ``req_ready`` beside ``req_valid``. Each
such end gets a buffer of its own beside its pin, the fastest of a short
list that brings it to the margin while its own setup keeps 5 ps
(``flow_mend_hold`` in ``flow/lib/timing.tcl``).

Buffers at the test clock mux's inputs. Every input of the mux came over a
long wire, with slews at the slow corner of 45 ps (``clk``, A1), 73 ps
(``scan_clk``, B1), 49 ps (A2) and 274 ps (``test_mode``, B2). Sign-off's
timer gives the mux's output the worst slew of all its inputs, the constant
selects too, where the router's takes the timed input's own. The functional
clock's late path thus came 2.7 ps slower in sign-off, and the slow corner's
setup and hold read that much worse there (run record hold-correlation-1).
With only the clock inputs buffered the selects kept it at 3.4 ps (run
record hold-margin-1). The clock tree stage puts a buffer beside the mux on
each input (``block_test_mux_buffered_pins``). It delays every register
of a mode alike, so no balance moves.

Input buffers held at their ports. The south edge's pins face a slice, and
the nearest rows are at the spine, about 160 um up the channel. The placer
pulled each input's buffer to its loads, and eight south pins broke the
320 ps slew limit in run cluster-route-21. Each input's buffer now goes to the
legal site nearest its pin and is held there
(``block_hold_input_buffers``). In run cluster-route-22 setup repair still
replaced the held buffers with its own at the spine, so the port's net is
also left alone by every repair, which keeps a buffer on every port.

Port buffer rows at the channel's mouth. A held buffer on the south edge
still stood at the spine, because the channel between ``u_slice0`` and
``u_slice1`` had no rows, and the outside driver saw the whole wire up the
channel (332 ps and 321 ps of slew at two pins in run cluster-route-24). The
floorplan now finds the channel that the pins below the core face and lays
rows across its mouth, between the slices' halos, so that those ports'
buffers fill a quarter of the rows' sites (47 rows). Half the sites left
detailed placement short, because timing-driven placement grows the buffers
that drive the channel's wire. The rows are an exclusive fence, and the
cell of every port below the core joins it during placement
(``flow_group_port_buffers``). One more M5 strap pair, beside the stock
pitch, crosses the rows. Shifting every pair instead put one over
``u_slice2``'s resolved-beat pins and left 57 router violations there (run
record rop_cluster: port rows, clock balance and scan output gates
together). ``make own-ports`` reports the pins' load, slew and
reach to their first cell, and fails on an input whose first cell lies over
25 um from its pin. From cluster-route-29 to cluster-route-30 the inputs'
mean reach fell from 168 um to 9.9 um and their worst slew from 284 ps to
27 ps. The rule that spaced long input wires applied to no net afterwards
and was removed. The run record rop_cluster: south port rows has the
figures.

Hold at the inputs. Repairing the top's inputs against 0 ps in the
functional mode, as the slice does, was tried in run cluster-route-21 and
taken out again. The functional constraints already exempt the reset inputs
from hold, and the least delay made the flow report a setup miss on them.
Since run flow-modes-2 the shift mode gives every input, the resets
included, its hold check against ``scan_clk`` in the flow itself.

The clock trunk. Each slice has a deep tree behind its clock pin, so the
slices come off the root while the builder grows the spine's tree over the
top's registers, latches and gates. They then get a trunk of their own: a
buffer at the root and one in the spine for each column, midway between the
clock pins of its lower and upper slice. The slices' insertion delay is the
mean arrival of the slice's registers behind its clock pin, timed on the
slice's routed database and parasitics at the slow corner for four slews at
the pin (``slice_clock.txt``, made by ``flow/rop_cluster/slice_clock.tcl``).
The slice's timing view is no use for this, since it gives only the shortest
and longest clock-tree paths, and the longest ends at a memory. Every arrival
is taken midway between early and late, as the port budgets' mean arrival
is. The table is timed at the slow and the fast corner. Delay cells
(``BUFx4_ASAP7_75t_R``) then go in front of the trunk or of the spine's tree,
whichever is early, until the two mean arrivals are within 5 ps or within
half a delay cell, with at most 12 cells. One such cell moves the balance by
about 30 ps, so every delay cell is then sized in turn from a list of twelve
buffers for the smallest gap at the worse corner. Buffers in LVT and RVT
scale differently between the corners, which is what lets both gaps come
within 5 ps. The balance aims at the routed gaps, which flat timing read
1.5 ps (SS) and about 2.3 ps (FF) later on the spine's side than the clock
stage's estimate (run record rop_cluster: clock insertion, entry registers
and repair buffers). The figure is 5 ps because the routed
trunk came out about 5 ps faster than its estimate, against the spine's
tree. ``reports/5_cts_clock.rpt`` gives the figures, and flat timing gives
the routed ones: in cluster-route-38 the spine's registers are 1.8 ps later
than the slices' at the slow corner, against 41.6 ps in cluster-route-29,
when the insertion came from the slice's timing view (run record
rop_cluster: clock balance between the levels, and the top's hold cells).
The delay cells' output nets are named ``clock_delayed_N``, apart from their
cells, because a netlist holds both in one namespace and four such nets got
no parasitics in sign-off (run cluster-route-20).

The resolved-port region. The address registers of ``res_*`` take their tile
coordinates from the router at the spine's west end, and the placer left some
of them up to 250 um from their east-edge pins (run cluster-route-9, worst
slack -150.1 ps). The port's registers, and the cells between them and the
``res_*`` pins, are therefore held to the east 15 um of the spine (run
cluster-route-10, -13.9 ps). At 30 um a clock gate went back to the root (run
cluster-route-11), and at 20 um the router left nine violations at the
region's west side (run cluster-route-13). The partial blockage beside the
region cleared those (run cluster-route-14). The region still helps since
the port got its two-entry output buffer, with -127.9 ps without it (run
cluster-route-16) and -56.9 ps with it (run cluster-route-17), both before
the changes above. The gates of the two entries are split into copies of about
32 registers each, so that the tree places each copy beside its registers.
The run record rop_cluster: the resolved-beat port's gate and registers has
the whole story.

The fragment entry registers. Each fragment port's three entry gates are
split the same way into copies of about 32 registers, and the tree buffers
that the builder put below each copy are taken out again, so that each copy
drives its registers directly and clocks them ahead of the mean. The gates
stay beside their registers and behind the test clock mux, since their
enable comes from the same cycle's handshake. Each copy then takes the gate
cell (ICGx3 to ICGx5, in LVT, RVT or SLVT) that puts its registers earliest
at both corners without passing 31 ps ahead of the mean, which leaves 6 ps
of sign-off's 37 ps window for routing, and the copies are kept from later
sizing. The script can also move a copy onto another tree net within
reach. In cluster-route-42 that brought 13 copies 20 to 29 ps ahead, but the
mean moved with them and shift-mode hold failed on another port register, so
no net move is tried now. The copies' registers lead the mean by about 9 ps.

Hold repair at the top mends only ends below the 10 ps margin and aims them
2 ps past it. The router's own padding of ends that already meet the margin,
for coupling, put 413 delay cells on the entry paths in one ECO round of
cluster-route-40, and no limit asks for it. The options are the router's own
and stand in ``tools/`` (``PNR_HOLD_OPTIONS``). Without the padding, the
port paths of the shift mode, which the flow does not time yet, read down to
-2.4 ps at sign-off in cluster-route-43.

Spare cells
-----------

Both levels carry islands of spare gates, so that a later logic change can
be made in metal alone. The place stage builds them (``flow/lib/spares.tcl``)
right after timing-driven global placement, when the cells already show where
each part of the logic lives, and before legalization and repair. The
settings are in each level's ``setup.tcl`` under "spares".

An island is a compact block of two rows with its own TIEHI and TIELO. The
standard kind holds 13 gates and the counter kind 18, all RVT and none of the
kit's xp sizes, which the layout steps bar:

.. list-table::
   :header-rows: 1

   * - cell
     - standard
     - counter
   * - NAND2x1, NOR2x1
     - 2, 2
     - 2, 1
   * - AO21x1, AO22x1
     - 1, 2
     - 4, 4
   * - OA21x2, XOR2x1
     - 1, 1
     - 1, 2
   * - INVx1, INVx2, BUFx2, BUFx4
     - 1 each
     - 1 each
   * - TIEHIx1, TIELOx1
     - 1 each
     - 1 each

The kit has no 2:1 mux, so an AO22 with an inverter on its select serves as
one. Every input is tied to the island's own tie cells, high on the NOR2 and
OA21 and low elsewhere, so that each gate's series stack is off, and every
output is left open. Cells are named ``spare_<island>_<index>`` and
``spare_<island>_tie_hi`` or ``_tie_lo``, and the tie nets
``spare_<island>_hi`` and ``_lo``. The cells are FIXED and dont_touch, and so
are their nets, so no later step (repair, legalization, the tree, hold
repair, the ECO rounds, fill) moves, resizes, buffers or removes them. There
are no flops among them, so they stay off the scan chains and the clock
tree.

The islands go into a grid of slots that the script builds from the rows,
clear of fixed cells, the macros and their halos, placement blockages and
regions (at the top ``south_ports`` and ``resolved_port``), and 2 um inside
the core's edge, where the port buffers crowd. Each island takes the free
slot nearest its target:

- Units (slice). A cell belongs to the unit that begins its name. Most logic
  carries only a number from synthesis, so it takes the unit of the nearest
  named cell over nets of up to 32 pins. The 20 islands are shared out by
  these counts (``u_resolve`` 6, ``u_broadcast`` and ``u_requeue`` 3,
  ``g_lane[0]`` and ``u_in`` 2, the other lanes and ``u_edge`` 1), and each
  unit's islands go to the centres of its cells by k-means.
- Memories (slice). One island at the middle of each memory's pin edge. The
  depth banks' pins face channels without rows, so their islands stand at
  the channel's mouth.
- Spine (top). 12 islands spread along the whole spine by k-means over its
  free slots, about 26 um apart.
- ``u_regs`` and ``u_axi`` (top). Islands among each unit's own named cells.
- Counters (top). The next release loads the low four bits of each status
  counter (``u_regs.counter[16c]`` to ``[16c+3]``) with the events of a write
  cycle instead of clearing them, which takes about 30 AND-OR and mux gates
  there. The four counter islands carry 32 AO21 and AO22, 8 XOR2 and 12 NAND2
  and NOR2 between them. One goes to each counter's low bits, and the two
  nearest counters share one.

Each counter's nearest counter island, measured as the Manhattan wire from
its farthest low bit to the island's middle, must be within 20 um. The place
stage prints the distances and writes every island's region, kind and box
to ``reports/spares.txt``. After legalization the floorplan check reads
these distances on the placed top:

.. list-table::
   :header-rows: 1

   * - counter
     - island
     - distance (um)
   * - 0
     - 0
     - 6.3
   * - 1
     - 1
     - 2.8
   * - 2
     - 2
     - 6.3
   * - 3
     - 3
     - 2.7
   * - 4
     - 2
     - 6.9

A slice has 420 spare cells against 41,345 others in its final database, and
the top 305 against 30,272, about 1% each. ``make own-cell-kinds`` and
``own-cell-kinds-slice`` count them as a kind of their own, by master, and
give the standard cells with and without them.

Final stage, GDS and hand-off views
-----------------------------------

The final stage fills every gap in the rows with fill cells of all three
flavors, since a gap takes the implant of its neighbours, and uses no decap
cells, whose M1 can break spacing to routed wires. It saves the database and
DEF, writes the netlist without taps and fill (``6_final.v``), and last
``6_final.stream``, the list of files that the GDS stream reads. The final
parasitics ``6_final.spef`` are the ``timing_6_final`` step's extraction,
which equals sign-off's. The kit has one set of extraction rules, so
``6_final_<corner>.spef`` for the slow, fast and typical corners are links to
the same file.

The GDS is streamed from the final DEF with every cell as an instance of its
layout, never of its LEF geometry. The kit's memories have no layout and stay
black boxes. At the top each slice takes the slice's own ``6_final.gds``, so
the top's GDS holds the slices' layouts merged. The stream fails when any
other master has no layout or when the routing has no vias from V2 up.

The slice hands the top its abstract and one Liberty view a corner. The
abstract is written from the final database with every occupied layer
blocked. Each timing view is written in a session of its own, because with
several corners loaded every view got the slow corner's clock to output. The
session reads the final database and that corner's parasitics, with a copy of
the functional constraints that has no ``set_driving_cell``, since the clock
port's driver would otherwise be counted into every arc. ``scan_en`` is freed
as in the flow, so the view also has the shift paths' arcs, with the gates
on ``slice_scan_out`` held closed as in the flow.

``make <level>-handoff`` ends with the level's hand-off folder,
``build/handoff/<level>/``, and ``make handoff`` builds both, slice first.
Everything in it comes from the final database:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``, ``<level>.lef``
     - the layout and its abstract
   * - ``<level>_<corner>.lib``
     - a timing view at each corner at which sign-off times the slice in
       the top's configuration (slow, typical and fast)
   * - ``<level>_no_physical.v``, ``<level>_with_physical.v``
     - the netlist without and with taps, fill and other physical-only cells
   * - ``<level>.spef``
     - the parasitics, one file for every corner
   * - ``<level>.<mode>.<corner>.sdc``
     - one stand-alone file a mode and corner (slow, typical, fast), written
       back by the timer in a session of that corner alone after it read the
       project's constraints, with the port delays as numbers counted from
       the register nearest the mean arrival at that corner
   * - ``sdc_check.txt``
     - worst slacks of each mode at every corner with the project's
       constraints and with the written ones, which must agree within
       0.01 ps
   * - ``rop_cluster_bumps.txt``, ``README``
     - at the top only: the bump table from ``signoff/rop_cluster.bumps.toml``,
       and notes on the timing views taken from the slow view
   * - ``MANIFEST``
     - size and SHA-256 of every file, written last

``make handoff-check`` reads every view back with the tool that consumes it:
the abstract and the timing views in the layout tool, the netlist with its
parasitics and functional constraints in the timer, the netlist with
physical cells linked on its own, and the GDS in KLayout, which must find
one top cell of the level's name. It also compares the manifest with the
files, and it fails on a missing file, a read error or a session that ends
without its verdict. On the layout of slice-signoff-7 the slice's written
constraints gave the same 52 worst slacks as the project's at the slow
corner.

Checks
------

``make ci``
~~~~~~~~~~~

``make ci`` is the test of every landing. It runs these steps, each with its
log in ``build/ci/``:

- in the background: sign-off's lock, design, bench, coverage and mutants
  checks at both levels, and the four-state reset check with its fault run
- the slice through detailed routing, the ECO rounds, the final stage, its
  abstract and timing views
- the flow check on the slice's routed database, its floorplan check, early
  sign-off on its placed DEF, its equivalence and both equivalence fault
  runs (``equiv-fault``, ``equiv-fault-scan``)
- the top through the ECO rounds, the final stage and its final report
- the same checks on the top, the flow check on its final database,
  without the equivalence fault runs
- the fault runs of the floorplan and flow checks

A failed step does not stop the next. The run fails at the end if any step
failed.

The equivalence proof runs in two steps, since a direct proof of the RTL
against the layout netlist ended without an answer at both levels. The RTL is
proved against ``1_synth.v``, and ``1_synth.v`` against the netlist of the
level's newest layout database among ``6_final``, ``6_route`` and
``4_place``. A level passes only when both steps prove. The scan enable is
held at 0 (and ``test_mode`` at the top), the scan outputs are left out, the
lockup latches are bridged and the top's test clock mux is folded to its
``clk`` input. The slice's ``scan_in`` is left free, so its proof also shows
that no register or output depends on ``scan_in`` in the functional mode,
which the top's multicycle on the scan hops needs (section The top). At the
top each slice is a box with its ports alone, which the slice's own proof
covers.

``make signoff``
~~~~~~~~~~~~~~~~

``make signoff`` (``scripts/signoff.sh``) builds every level to GDS and
signs it off, slice first, since the top takes the slice's views and GDS and
its own sign-off checks the slice's whole run. These are its steps:

#. ``make rop_slice-handoff rop_slice-ir``: the slice to GDS, its hand-off
   folder and its IR stage
#. ``signoff run`` on the slice with ``--release``, so that no check may stay
   open
#. ``make rop_cluster-handoff rop_cluster-ir-floorplan``: the top to GDS, its
   hand-off folder and the IR run on its floorplan
#. ``signoff run`` on the top with ``--release``
#. both floorplan checks, the four-state reset check, ``own-checks`` (scan
   shift at both levels, cells, idle power, power by bench run, summed IR
   drop, south ports), flat timing, the clock report and ``handoff-check``
#. the fault runs: ``own-faults`` (scan, cells, idle power, power by bench
   run, IR, ports), ``own-fault-flat-timing``, ``own-fault-clock``,
   ``check-faults``, ``xcheck-fault``, ``handoff-check-fault`` and
   ``equiv-fault-scan``

Make reruns only the stages whose inputs changed, so on a clean build folder
every stage runs. The hand-off folders land in ``build/handoff/``, the
sign-off runs in ``build/signoff/<level>/`` and the logs in
``build/signoff/logs/``. A failed step does not stop the next. The run fails
if any step fails or if either level gives less than SIGNOFF PASS, since an
open verdict also exits with 0. ``own-cell-kinds``, ``own-net-lengths`` and
``own-hold-correlation`` are not among its steps.

Own checks
~~~~~~~~~~

These cover what sign-off does not measure. Each fails on its damaged input
in a fault run, and a check that can't run (a missing report, a crash, a
time-out) fails.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - its fault run
   * - ``check-floorplan``
     - the placed level against the floorplan and scan targets: outline,
       starting utilization, pin sides and layers, macro orientation, halos,
       channels, chains and their balance within 2%, routing layers; and the
       spare islands: their count, each island's cells together in its rows
       and in its region, each counter's island within reach, FIXED and
       dont_touch, no clock pin, off the chains, inputs on the island's ties
       alone, outputs open, out of halos, blockages and regions, and the
       same cells, places and nets in the final database (the last routed
       one where the level has no final yet)
     - ``check-faults``, a placed slice with one memory turned outward, one
       pin on the west edge and one chain cut; and a placed slice without
       island 5, on which the spare checks must fail on that island alone
   * - ``check-flow``
     - constraints of both modes that match nothing, unconstrained
       endpoints, illegal macros, loose supply pins and, once routed,
       unrouted nets and router violations; negative slack that
       ``signoff/pending`` doesn't list, in both modes at both corners, from
       the flow's report and timed again on the database (extracted wires
       once routed; sign-off's extraction and the resolved constraints
       where the stage has a ``timing_`` folder), with every stage's
       figures printed
     - ``check-faults``, slice constraints with one output delay gone and one
       line naming no port; the top's routed database with shift
       constraints in which the resets' least input delay is -80 ps, which
       must fail shift-mode hold at the fast corner alone
   * - ``xcheck``
     - four-state simulation of each level's RTL: no control output unknown
       after reset, and at the top the fragment readies, ``req_valid`` and
       ``res_valid`` low from edge 3 of the power-up reset, once from an
       unknown start and once from a forced start with the group clock
       gates closed and both port buffers full
     - ``xcheck-fault``, a copy in which the tracker's request valid has no
       reset
   * - ``equiv-slice``, ``equiv-cluster``
     - the RTL against the synthesized netlist, and that against the last
       layout netlist, with the slice's ``scan_in`` free
     - ``equiv-fault``, the slice's layout netlist with one XOR2 turned into
       an XNOR2; ``equiv-fault-scan``, the same netlist with ``scan_in[0]``
       also feeding the data input of its chain's first flop
   * - ``own-scan-slice``, ``own-scan-cluster``
     - a pattern shifted through every chain of the layout netlist, against
       the chains traced in it and the flow's record, with a lockup latch at
       every hop between slices; every sequential cell on a chain or listed
       with its reason, every scan flop's scan enable and every clock gate's
       test enable from ``scan_en``, and no report line of the simulator or
       the bench in the shift run's log
     - ``own-fault-scan``, a slice with one flop of chain 2 whose scan enable
       is tied low, one flop of chain 9 bypassed, one flop of chain 5 turned
       back into a plain flop and bypassed, and a kit buffer defined twice in
       its netlist
   * - ``own-cells``
     - SLVT at most 28% of cells at each level and over the cluster, and the
       slice's starting utilization within 1.5 points of 63%
     - ``own-fault-cells``, a fifth of the cells removed at the floorplan,
       every second cell made SLVT in the routed layout
   * - ``own-power``
     - standard-cell idle power at most 15% of full load, from bench runs on
       the netlists, at the typical and the slow corner with parasitics
     - ``own-fault-power``, slices whose root clock gate is held open
   * - ``own-power-runs``
     - the standard cells' power of every cluster bench run on the netlists
       at the typical corner: no run may draw more than ``+test=workload``
       at the top, in the six slices or in the busiest slice
     - ``own-fault-power-runs``, the top's cells at 40 mW in the ``rules``
       run and no figures for the ``axi`` run
   * - ``own-ir``
     - the slice's drop from sign-off's IR check of the slice, added per rail
       to the top's drop at the slices from sign-off's IR check of the top
       (a spine cell sees the top's alone), times 1.25, at most 3%
     - ``own-fault-ir``, a slice table with one memory's clock buffer 2% low
       on VDD, a top table of VSS without the spine's cells, and the flow's
       slice IR stage on a record that puts the slice at 150 mW
   * - ``own-ports``
     - load, slew and reach to the first cell of every pin below the top's
       core, on the routed top with slow-corner parasitics; an input whose
       first cell lies over 25 um from its pin fails
     - ``own-fault-ports``, one south input buffer moved 100 um up the
       channel
   * - ``own-flat-timing``
     - the top with every slice copy on the slice's routed netlist and
       parasitics, in both modes at both corners: parasitics, constraints,
       setup and hold between registers and memories, every port path
       against its budget from the reference register that the hand-off SDC
       names for that mode and corner, and the gap between the two levels'
       mean register arrivals (at most 5 ps at SS and FF)
     - ``own-fault-flat-timing``, one copy at ten times its resistance and
       capacitance (which also fails the gap), one with a single net's
       parasitics, a missing netlist, and hand-off SDCs whose core-clock
       reference is moved to a pin about 320 ps early
   * - ``own-clock``
     - insertion delay and skew of each level's final database at every
       corner, with parasitics; every register and memory clock pin must
       have a clock arrival
     - ``own-fault-clock``, a slice flop whose clock pin is disconnected, and
       missing parasitics
   * - ``own-cell-kinds``
     - the top's cells at every layout stage by kind (logic, flops, clock
       gates, clock buffers and delay cells, port, repair and hold cells),
       and its hold delay cells by the path they repair; every cell must have
       a kind
     - ``own-fault-cell-kinds``, a repair buffer under a name that no step
       gives, and a cut-off database
   * - ``own-net-lengths``
     - the routed length of every signal and clock net of the top's final
       database by layer, in the spine and over the slices, with the longest
       signal nets, their drivers and loads, and a count by length
       (``own-net-lengths-slice`` for the slice); every net with two or more
       pins must have a wire whose path decodes to the length that the
       database gives
     - ``own-fault-net-lengths``, the placed database, which has no routes, a
       missing database, and a net whose route ends in a virtual wire
   * - ``own-hold-correlation``
     - the top's 20 worst hold ends of a sign-off run (``HOLD_SIGNOFF``) in
       each mode at FF and in the functional mode at SS, timed by the flow as
       its final stage does, with sign-off's parasitics, and one corner a
       session on constraints that the sign-off timer resolved; the last must
       agree with sign-off within 2 ps on every end
     - ``own-fault-hold-correlation``, a fixed run 105 ps off sign-off on one
       end
   * - ``drc-coverage``
     - the DRC windows that sign-off's draws read, over the run folders of
       ``make drc-draws``, and those not read at each level; every clip must
       be readable and placed in one window, and its deck must have finished
     - ``drc-coverage-fault``, a draw with one window's clip cut to half its
       length, and a draw with no clip
   * - ``handoff-check``
     - every file of both hand-off folders read back by the tool that
       consumes it, and the manifest against the files
     - ``handoff-check-fault``, the slice's slow timing view with one group
       opened by the wrong bracket, and its functional constraints with the
       configuration port's input delays moved, which the slack comparison
       must catch

``own-power-runs`` failed on the bench of commit 8952677, where
``+test=throughput`` drew 98.1 mW in the six slices against 88.6 mW for
``+test=workload``. The workload was reworked in commit b23c3db and now
draws the most at every level (the Chickweed-ROP idle power, section Full
load among the bench runs).

Sign-off's DRC check reads a sample of windows in each run, drawn by the
seed and weighted towards windows with wired cell pins. ``make drc-draws
LEVEL=... DRC_SEEDS="..."`` runs further draws, each with its own output
folder, and ``make drc-coverage`` reports the windows read over them. Neither
is a step of ``make signoff``. The run record drc-coverage-1 gives the draw
rates and how seeds are chosen on a new layout.

The runs cited here stand in the table of runs in ``runs/``, and each run
that decided something has a record there.
