Chickweed-ROP plan
==================

Chickweed-ROP is the coarse-shading sample store and resolve cluster of a GPU
render backend. It takes coarse fragments (one color for a 2x2 quad at 4x
MSAA) from shader export, tests depth and stencil per sample, asks the shader
for fine fragments where a quad straddles a depth edge, and resolves every
finished 16x16 tile to the memory crossbar. It is built in ASAP7 at 1.35 GHz
as one top level, ``rop_cluster``, holding six copies of one hardened
partition, ``rop_slice``. The GPU carries six such clusters.

This page is the specification of the design: units, pipeline, memories,
clocks, floorplan and budgets. What is seen at the ports and registers is in
the Chickweed-ROP interface.

Data flow
---------

A fragment beat on ``frag0_*`` or ``frag1_*`` is registered at the west edge
by a skid buffer. The tile router looks up the beat's tile in a six-entry
tile table. A tile already open goes to its slice, a new tile takes a free
slice, and a fine fragment goes to the slice named in its tag. Beats travel
east along the spine in two pipelined lanes, one per port, with one register
stop per slice column. The router keeps a credit count for each slice's
eight-beat input FIFO, so no ready signal crosses the spine in one cycle.

Each slice holds exactly one tile. Requests from the six slices merge
westward to ``req_*`` in a two-slot lane, and resolved beats merge eastward to
``res_*``. The top adds what a slice does not know: tile coordinates, slice
index and epoch in requests, and tile coordinates in resolved addresses.
When ``res_*`` has taken a tile's last beat, the router frees its slice and
sends a tile-retired message on ``req_*``.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input
     - ``rop_slice_in``
     - input FIFO, quad sequencer, tile open and close
   * - depth, one per lane
     - ``rop_depth``
     - plane evaluation at the sample positions, then the depth loop
   * - edge detector
     - ``rop_edge``
     - smallest and largest passing depth of the quad, and the flag
   * - broadcast
     - ``rop_broadcast``
     - holds a quad's color and pass mask until the flag is known, then
       writes passing samples of unflagged quads
   * - requeue tracker
     - ``rop_requeue``
     - 32 entries with remaining coverage, requests, matching of fine
       fragments, credit returns
   * - resolve
     - ``rop_resolve``
     - at flush, reads a pixel's four samples a cycle, averages them in FP16
       and packs eight pixels a beat
   * - configuration
     - ``rop_slice_cfg``
     - shadow copies of the registers, written over ``cfg_*``

The sizing parameter ``LANES`` is the number of sample lanes per slice, 2 to
4, and is set to 4. A slice always has four sample banks, each one color SRAM
and one depth SRAM. Sample s of every pixel is handled by lane s mod LANES,
so the macro count stays at eight per slice at every setting, and a coarse
fragment takes 4 x ceil(4/LANES) cycles. At LANES = 4 each lane handles one
sample of one pixel per cycle, so the slice takes one pixel of the quad per
cycle and retires a full-coverage coarse fragment every four cycles. Six
slices then retire 1.5 coarse fragments a cycle. A fine fragment covers one
pixel and takes one cycle.

Depth loop
~~~~~~~~~~

A depth word holds the 24-bit depth and 8-bit stencil of one sample of two
horizontally adjacent pixels, so a 128-word bank holds one sample of all 256
pixels of the tile, and a word never holds pixels of two quads. The loop has
four stages per lane:

- R registers the word address and issues the read of the 1R1W SRAM.
- T takes the SRAM data, tests stencil and depth, and registers the result.
- W decides the new depth and stencil and registers the masked write, since
  only one half of the word belongs to the pixel.
- D drives the write port, so the word is written at the end of D.

A coarse fragment walks the pixels of its quad in a fixed order, one pixel a
cycle at LANES = 4, and fine fragments read and write no depth. So two
accesses to one sample are always at least four cycles apart, and the write of
the first lands before the read of the second. The loop is four cycles from
read to read, SRAM read included, any fragment may follow another into the
same pixel in the very next cycle, and no forwarding registers are needed.
At LANES = 2 and 3 a fragment takes eight cycles, so the same holds with room
to spare. The plane is evaluated in two stages ahead of R, outside the loop.

The T stage is the slice's hardest path. The SRAM's read access is 218 ps at
the typical corner in the kit's view, 240 ps with the 10% derate that a
typical-only view carries. Of the 740.7 ps period, 22 ps go to uncertainty and
about 25 ps to the capturing flop's setup, which leaves about 450 ps for the
valid-bit select, the 24-bit compare and the stencil compare at the slow
corner, or about 10 gate levels. The compare's other inputs are prepared a
cycle ahead, so the SRAM data meets only one AND-OR level and the
comparators.

Flag to request
~~~~~~~~~~~~~~~

The flag is registered one cycle after the fourth pixel's T stage. In the next
cycle the tracker allocates an entry and registers the request at the slice's
pin, since the tracker's output register is the slice's request register. The
request lane is two slots wide, with one register in each column stop and
through traffic served before local requests, then the port register. A
request from the east column reaches ``req_valid`` five cycles after its flag
and never waits, one from the middle column has one cycle to spare and one
from the west column two. A slice flags at most once in four cycles, so the
limit of five cycles holds for every slice even when all six flag together,
and the port drains two requests a cycle against a peak of 1.5. Credit and
control messages take only slots that requests leave free.

Refinement without deadlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fine fragments share the in-order fragment ports with coarse fragments. The
loop stays free of deadlock because every beat at a port head waits only for
slice input credits, which every slice returns in bounded time:

1. The source holds 32 credits per tile and spends one per coarse beat. A
   quad's credit returns when it is found unflagged, or when its refinement is
   complete. Since a slice has 32 tracker entries and one tile, a flag always
   finds a free entry. If a non-conforming source exceeds this, the flag is
   dropped, the quad takes the coarse color, and a counter records it.
2. A tile's flush waits for all its refinements. When ``res_*`` has taken the
   last resolved beat, the slice is free and a tile-retired message is sent.
3. The source keeps at most six tiles not yet retired, sends all coarse beats
   of a tile on one port, and sends none between a tile's end-of-tile beat
   and its tile-retired message. Fine fragments may use either port.

A fine fragment takes no depth retest. The tracker entry keeps the samples
that its refinement may still write, and a later coarse fragment that passes
on a sample takes that sample out of every older entry of the quad. So the
last fragment to pass on a sample owns it, even where two fragments have
equal depth and their fine fragments return in the other order.

A core reset discards open tiles and outstanding refinements and advances a
2-bit epoch, carried in every beat and every tag. Only a reset of both
domains together clears the epoch. Beats that return with an old epoch are
discarded and counted, so tags never alias across a reset, and the new-epoch
message tells the source to drop its unretired tiles.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - fragment ports
     - ``rop_frag_port``
     - two skid buffers with registered ready
   * - tile router
     - ``rop_router``
     - tile table, slice allocation, end-of-tile and retire control, rule
       checks, credits per slice
   * - spine stops
     - ``rop_spine_stop``
     - one per slice column: input lanes, request and resolve merge stages
   * - request merge
     - ``rop_req_merge``
     - two-slot westbound lane, credit and control messages, skid buffer to
       ``req_*``
   * - resolve merge
     - ``rop_res_merge``
     - slot arbitration on the eastbound 512-bit bus, address insertion, skid
       buffer to ``res_*``
   * - control
     - ``rop_axi``, ``rop_regs``
     - AXI4-Lite slave and register file on the control clock
   * - configuration broadcast
     - ``rop_cfg_bcast``
     - moves changed register values into the core domain and writes them to
       all slices
   * - clocks and resets
     - ``rop_clocks``, ``rop_reset_sync``
     - test clock mux, control-clock divider, root gates, reset synchronizers

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per slice
     - total
     - size (um)
   * - color, one sample of 256 pixels, RGBA16F
     - ``fakeram_256x64``, single port
     - 4
     - 24
     - 16.72 x 42.0
   * - depth and stencil, two pixels a word
     - ``fakeregfile_128x64``, 1R1W with bit write mask
     - 4
     - 24
     - 8.36 x 33.6

Both are wrapped (``rop_sram_color``, ``rop_sram_depth``) and have behavioral
models of their own with the macros' ports. Their Liberty views are typical
only, so they carry a 10% derate, and every figure that rests on them is an
estimate. The color bank is read only by resolve and written only by
broadcast and fine fragments, and a slice never does both at once.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port ``clk``
     - 740.7 ps
     - core, both levels
   * - ``ctl_clk``
     - clock gate on the core root, enabled every second cycle
     - 1481.5 ps
     - AXI and registers, top only
   * - ``scan_clk``
     - port ``scan_clk``, selected by ``test_mode`` at the root; at a slice,
       the clock on port ``clk`` in mode shift
     - 10 ns
     - scan shift

``ctl_clk`` is made by a clock gate whose enable register toggles every core
cycle, so its edges fall on core edges and the two clocks are timed together.
The synchronized control reset holds that register high, so the gate stays
open during the reset, because synchronous resets need clock edges, and the
phase restarts when the reset ends. The phase leaves the cluster on ``ctl_phase``, a core-clock
register, so the AXI master, which has only the core clock, can find the
control-clock edges. A control-clock register would not serve there: with 600
ps outside the block, its transition could land on either side of a core edge
depending on the corner.

``rst_n`` (core) and ``ctl_rst_n`` (control) are asynchronous at the top and
synchronized there. Each slice gets a registered synchronous reset, so scan
flops, which in ASAP7 have no asynchronous reset, serve everywhere but in the
synchronizers. A core reset clears the router, spine and slices and leaves the
registers alone, which are then written to the slices again. The fragment
ports stay not ready until that rewrite has reached every slice. A control
reset restores register defaults and the control-clock phase, and leaves
traffic running.

Clock gating is at two levels. Each slice has a root clock gate at its clock
entry, enabled by its own activity (a beat arriving, an open tile, a flush, a
configuration write) and by its reset. The enable's register sits on the
ungated root. The spine groups have their own root gates, each enabled by a
register of the group's activity on the ungated root and by the core reset
itself, so that a group closed at power-up still takes its first reset edge at
edge 3 with the ungated logic. Below that, register groups are gated by their enables. Standard-cell idle
power, with clocks running and no traffic, must stay under 15% of full load.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` selects
``scan_clk`` at the root, ``scan_en`` is high, and every clock gate is open
through its test enable.

Timing budgets
--------------

The core clock is 740.7 ps at the SS corner (0.63 V, 100 C) with 22 ps of
setup and 8 ps of hold uncertainty, 5% derates early and late on cells and
nets, and 10% on the SRAMs. Port budgets count from the mean clock arrival at
the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside the block
     - left inside
   * - ``frag0_*``, ``frag1_*``
     - west
     - 335 ps
     - 384 ps
   * - ``req_*``
     - west
     - 370 ps
     - 349 ps
   * - ``res_*``
     - east
     - 400 ps
     - 319 ps
   * - ``axi_*`` on ``ctl_clk``
     - south
     - 600 ps
     - 859 ps
   * - every port in ``shift``
     -
     - 4.0 ns
     - 6.0 ns

The inside figure is the period less the outside delay and the uncertainty.
Every port has a register right behind it (a skid buffer at each valid/ready
port), so the inside path is a port buffer, the wire to the edge and a flop.

Slice port budgets are the project's own. A path from a spine-stop register
to the slice's first register crosses the stop's output buffer, up to about
60 um of wire and the slice's input buffer. The budget splits the period so
that each side has its flop, a buffer and its half of the wire, and is given
with the slice's constraints.

Floorplan
---------

The slice is a rectangle of aspect 1.4:1, taller than wide, at 63% starting
utilization (standard cells after scan insertion, plus macros, over the
core). With the first estimate of 6,000 um2 of cells and 3,932.5 um2 of
macros, the core is 15,766 um2, so 106 x 149 um. All slice ports are on the
short edge that faces the spine, on M3 and M5, whose 2,944 and 2,208 tracks on
106 um take the slice's 830 or so signal pins with room to spare. The
memories form a U open toward the spine: two color banks stacked on each long
edge at the far end, and the four depth banks along the far short edge, each
lane's pair facing a shared channel with their pin edges. The lane datapaths
sit in front of their memories, resolve sits between the two color columns,
and the input FIFO, request and resolved-beat registers sit at the port edge.

The top is two rows of three slices with the spine between them. The lower
row (``u_slice0`` to ``u_slice2``, west to east) has its ports on its top edge.
The upper row (``u_slice3`` to ``u_slice5``) is mirrored about the X axis, so
its ports face down. Channels between slices in a row are at most 10 um. The
spine carries about 1,070 horizontal wires: two input lanes of about 190 bits,
the 512-bit resolve bus with its address, requests and configuration. M4 and
M6 give 36.5 horizontal tracks per um, so at half of them the spine needs
about 59 um, and the first die is about 350 x 372 um. Fragment and request
pins are on the west edge at the spine, resolved-beat pins on the east edge
at the spine, and AXI and test pins on the south edge at the channel between
``u_slice0`` and ``u_slice1``. The clock enters at the spine's west end and
its root buffer sits at the spine's center.

Slices route on M1 to M6 and the top on M1 to M7, crossing the slices only on
M7. M8 and M9 carry power alone.

Power grid and IR drop
----------------------

Supply enters only at bumps on a 50 um array, VDD and VSS alternating,
modelled as feed points on M9 under each bump's pad. Static drop must stay
within 3% per rail at 1.25 times the peak workload's power. Drop is linear in
current, so that is 2.4% at the workload's power, shared as 0.4% inside a
slice (from its M6 pins) and 2.0% at the top (bumps to slice pins and the
top's own rails).

The SRAMs count at 3.5 mW (256x64) and 3.0 mW (128x64) each, 156 mW in all.
The kit's SRAM views also carry a clock-pin energy of about 3.6 mW per clock
pin at 1.35 GHz, which would double-count the specified figures, so sign-off
reads copies of the two views with their power tables removed, made by a
build script. Until the first power run the cluster is estimated at 0.35 W
(2.7 W/mm2), so each rail carries about 0.5 A at the typical corner. Scaled
from a measured ASAP7 grid (1.3% at 1.6 W/mm2), a stock-like top grid would
miss, so M8 and M9 are wide and dense, M7 straps land on the slices' M6 pins
at a fine pitch, and each bump feeds several points under its pad. The grid is
sized by an IR run on the floorplan with estimated currents, and the die
grows if that run misses. The grid itself is described in the Chickweed-ROP
power grid.

Size
----

The sizing parameter was set from the first synthesis at each level. LANES
stays at 4, because the throughput target needs one pixel per cycle per
slice, and every unit of the plan is present at full size. The frozen RTL
gives these counts:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rop_slice``
     - ``rop_cluster``, own cells
   * - estimate
     - 45,000
     - 30,000
   * - cells after synthesis
     - 36,571 (slice-signoff-7)
     - 22,690 (cluster-route-32)
   * - registers
     - 10,309 (slice-signoff-7)
     - 8,415 (cluster-route-38)
   * - cells in the final database
     - 44,969 (slice-signoff-7)
     - 36,338 (cluster-route-38)

Synthesis comes in under both estimates. Placement repair, the clock tree
and hold repair then bring the slice to its estimate and the top above its
own. Most of the top's growth is repair buffers (8,909 in
cluster-route-38). Its final count fell from 40,514 in cluster-route-29 to
36,338 in cluster-route-38, when the clock balance between the levels and
the stitch by clock leaf took its hold cells from 7,953 to 2,793. Six slices
and the top come to about 306,200 cells (6 x 44,969 + 36,338). The
registers are a large share, since each slice keeps a written bit for every
sample of its tile (2,048 bits), an eight-beat input FIFO of 183-bit beats
and 32 tracker entries.

Outline at RTL freeze
---------------------

The RTL is frozen, and the outlines below follow from the frozen netlist.
The slice's core is sized at 63% starting utilization from the synthesized
netlist with every flop counted as the scan flop that replaces it, since scan
insertion comes after the floorplan. The slice flow's floorplan stage gives
6,443.0 um2 of standard cells and 3,932.5 um2 for the eight memories:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - core area at 63%
     - (6,443.0 + 3,932.5) / 0.63 = 16,469.0 um2
   * - width at 1.4:1
     - sqrt(16,469.0 / 1.4) = 108.460 um, rounded up to the 0.432 um grid
       (a common multiple of the site and the M3 and M5 pitches): 108.864 um
   * - height
     - 1.4 x 108.864 = 152.410 um, rounded up to the 2.16 um grid (eight rows,
       the M4 track period): 153.360 um
   * - core
     - 108.864 x 153.360 um, 16,695.4 um2, 62.1% full at the start
   * - die
     - 2.16 um on each side: 113.184 x 157.680 um, 17,846.9 um2

Taps took the flow's figure at the floorplan to 62.4% on the frozen netlist.
The slice has kept this core since, while the row clock gates of the written
bits brought its standard cells down to 6,379.4 um2. In the build of commit
f43c3b3 the floorplan stage reads 61.8% from the netlist and 62.0% with taps,
and the final database 64.7% (the slice's floorplan log and stage summary).

The top follows from the slice's die. Columns step by the slice's width and
an 8 um channel, rounded up to 0.144 um, the common multiple of the M3 and M5
pitches, so that the slices' pins meet the top's tracks in both orientations.
That gives 121.248 um and channels of 8.064 um. The spine takes 1,070 wires
on half of the 36.5 tracks per um of M4 and M6, 58.69 um, rounded up to whole
rows: 58.860 um.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - core width
     - 2 x 121.248 + 113.184 = 355.680 um, rounded up to whole sites: 355.698 um
   * - core height
     - 2 x 157.680 + 58.860 = 374.220 um
   * - core
     - 355.698 x 374.220 um, 133,109.3 um2
   * - die
     - 5.184 um (sides) and 5.130 um (bottom and top) of margin, rounded up to
       the grid and to whole rows: 366.066 x 384.480 um, 140,745.1 um2

Test
----

Full scan uses muxed scan flops. ASAP7's scan flop has only an inverted
output, so the chains invert. Each slice has 16 chains and the top 8, each
set balanced within 2%. At the top, chain k of the six slices is joined end to
end from ``slice_scan_in[k]`` through ``u_slice0`` to ``u_slice5`` to
``slice_scan_out[k]``, with a lockup latch at each hop, and the top's own
chains run from ``scan_in`` to ``scan_out``. Scan ports are declared in the
RTL. ``scan_en`` gets its own buffer tree.
