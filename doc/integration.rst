Chickweed-ROP integration notes
===============================

``rop_cluster`` is the coarse-shading sample store and resolve cluster of the
GPU's render backend, and the GPU die carries six of them. Each copy goes to
the die as one hard block of 366.066 x 384.480 um in ASAP7, clocked at
1.35 GHz. It holds six hardened ``rop_slice`` partitions, 48 SRAMs and about
282,800 standard cells (6 x 42,007 and 30,722 in release 1.2, spare cells
included). Shader export sends it coarse fragments on two 256-bit ports, and it retires 1.5 of them a cycle (1.50 in the bench run of
cluster-record-1). It asks the shader for fine fragments where a quad
straddles a depth edge, and it sends every finished 16x16 tile to the memory
crossbar as averaged pixels. The Chickweed-ROP plan describes the design,
and the Chickweed-ROP interface specifies what is seen at its ports and
registers.

Release 1.2 (``make signoff`` from a clean clone of commit 669cf74 with
``--release`` at both levels) gave SIGNOFF PASS at both levels and passed
every own check and fault run, as releases 1.0 and 1.1 did before it.
Section Open items and weaknesses below lists what stays open.

The block on the die
--------------------

.. image:: images/rop_cluster_floorplan.png
   :width: 480

Six slices stand in two rows of three around a horizontal spine, and the
top-level cells sit in the spine, apart from the south ports' buffers, which
stand in a fenced block of rows at the mouth of the channel between
``u_slice0`` and ``u_slice1``. The fragment and request pins are on the
west edge at the spine, with ``clk`` in the middle of that group. The
resolved-pixel pins are on the east edge at the spine. The control, reset
and test pins are on the south edge, in 20 um centred on the channel between
``u_slice0`` and ``u_slice1``. West and east pins are on M4 and M6, south
pins on M3 and M5. The Chickweed-ROP power grid, section Floorplan that the
grid serves, gives the pin order and counts.

Signals route on M2 to M7 inside the cluster, and M7 to M9 carry its power
grid over the whole die, so no chip-level signal wire can cross the block.
No port ties one cluster to another, so the six copies share only what the
chip gives all of them, such as clocks, resets and test controls.

The supply enters through the bumps above the block (section Power), so the
block must sit on the chip's bump array. Its bumps are at a 50 um pitch with
pad centres 8.033 um from its west edge and 17.24 um from its south edge.
Placed 400 um apart in either direction, neighbouring clusters continue the
array without a break and keep VDD and VSS alternating. For example, a
cluster's last column is at x = 358.033 um and the next cluster's first at
400 + 8.033 = 408.033 um, one pitch on. Mirroring a cluster about either
axis puts the other net on every bump site, so a mirrored copy must be
placed an odd number of pitches away from an unmirrored one, for example
450 um instead of 400 um. A copy turned by 180 degrees keeps its nets.

Hand-off views
--------------

``make handoff`` builds the views of one level into
``build/handoff/<level>/``. The top reads the slice's abstract, timing
views and layout, so the slice comes first::

   make rop_slice-handoff      # the same as make LEVEL=rop_slice handoff
   make rop_cluster-handoff

Make reruns only the stages whose inputs have changed, so on a clean build
folder these two commands take both levels from RTL to GDS. The bump table
is generated from the built grid and follows the die whenever it changes
(``make rop_cluster-bumps``). The Chickweed-ROP implementation flow, section
Final stage, GDS and hand-off views, tells how each view is written.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the whole layout, the slices' layouts merged in
   * - LEF
     - the abstract, with every layer that the block occupies blocked
   * - Liberty
     - one timing view for each sign-off corner
   * - netlist
     - two copies, with and without the physical-only cells (taps and fill)
   * - SPEF
     - one for each RC corner
   * - SDC
     - one for each mode (``func``, ``shift``) and corner
   * - bump table
     - every bump with its net, pad centre and feed points
   * - manifest
     - every file of the folder with its size and SHA-256

.. list-table:: Sign-off corners
   :header-rows: 1

   * - corner
     - Liberty view
     - supply and temperature
   * - SS
     - slow
     - 0.63 V, 100 C
   * - TT
     - typical
     - 0.70 V, 25 C
   * - FF
     - fast
     - 0.77 V, 0 C

Sign-off times setup and hold at all three corners, and takes power, IR
drop and clock slew at TT.

A few things about these views are worth knowing before they are read:

- The kit's memories have no layout. The GDS holds all 48 SRAMs as empty
  boxes, so the memory layouts must be merged in at chip level, and DRC and
  LVS inside those boxes are not covered here.
- The kit has one set of extraction rules, so the SPEF of every RC corner
  holds the same parasitics (sign-off's corners check notes the same in
  cluster-signoff-3).
- The cluster's netlist and SPEF hold each slice as an instance of the cell
  ``rop_slice``. A flat netlist needs the slice's own netlist and SPEF from
  ``build/handoff/rop_slice/`` as well.
- The project's constraints set every port delay from the mean clock
  arrival at the port registers (section Ports and budgets), which a
  procedure of the sign-off installation finds. The hand-off SDC files stand
  alone: at each corner the timer read the project's constraints on the
  final netlist and parasitics and wrote them back, with each port delay as
  a number against the register that the procedure picked at that corner
  (``-reference_pin``). That register differs between corners, so each mode
  has one file per corner, named ``<level>.<mode>.<corner>.sdc``, and a file
  must be read only at its own corner. The folder's ``sdc_check.txt``
  compares the worst slacks under the project's constraints and under the
  written file, per mode and corner, path group, port class and endpoint
  class, and the build fails on a difference over 0.01 ps.
- The top's own scan chains exist only in the layout netlist. In the RTL,
  ``scan_out`` is tied to 0 and ``slice_scan_in`` runs through the slices'
  scan ports to ``slice_scan_out``, without the lockup latches and the
  output gates that the layout adds.

Ports and budgets
-----------------

Every port but the control port is on the core clock ``clk``, and every
functional port has a register right behind it (a skid buffer at each
valid/ready port). The budget below is the part of the 740.7 ps period that
the chip may use outside the block, counted from the mean clock arrival at
the cluster's port registers. The least delay is 0 ps at every port. The
inside figure is what the block keeps for its port buffer, wire and flop.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - clock
     - outside, in and out (ps)
     - inside (ps)
     - load (fF)
   * - fragments
     - west
     - ``frag0_valid``, ``frag0_ready``, ``frag0_data[255:0]``, and
       ``frag1_*`` alike
     - ``clk``
     - 335
     - 384
     - 4
   * - requests
     - west
     - ``req_valid``, ``req_ready``, ``req_data[127:0]``
     - ``clk``
     - 370
     - 349
     - 4
   * - resolved pixels
     - east
     - ``res_valid``, ``res_ready``, ``res_data[511:0]``, ``res_addr[18:0]``
     - ``clk``
     - 400
     - 319
     - 10
   * - control
     - south
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
       (AXI4-Lite, 32-bit data, 12-bit address, no ``*prot``)
     - ``ctl_clk``
     - 600
     - 859
     - 4
   * - control phase
     - south
     - ``ctl_phase``
     - ``clk``
     - 370, output only
     - 349
     - 4
   * - resets
     - south
     - ``rst_n``, ``ctl_rst_n``
     - none
     - asynchronous
     - at most 740.7 from the pin to the synchronizer, no hold check
     -
   * - test controls
     - south
     - ``test_mode``, ``scan_en``
     - static
     - 0 in ``func``
     -
     -
   * - scan
     - south
     - ``scan_clk``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       ``slice_scan_in[15:0]``, ``slice_scan_out[15:0]``
     - ``scan_clk``
     - 100 in ``func``
     -
     - 4
   * - every port in ``shift``
     -
     -
     - ``scan_clk``
     - 4,000
     - 6,000
     - as above

The constraints assume that a ``BUFx2_ASAP7_75t_R`` drives every input, the
clock pins included, and that every output sees 4 fF, with 10 fF on the
resolved-pixel outputs because the crossbar is farther off. The budgets hold
only for these drivers and loads. A weaker driver or a heavier load takes
its delay out of the outside budget. On the south edge every input's first
cell stands at most 17.3 um from its pin and loads it with at most 3.5 fF
(``make own-ports`` on cluster-route-39), so the pin's load is known and
small. The Chickweed-ROP plan, section Timing budgets, derives the split.

The reference for every budget is the mean clock arrival at the port
registers, not the ``clk`` pin. In cluster-record-1 that mean was 473.2 ps
after the ``clk`` pin at SS, 349.8 ps at TT and 280.0 ps at FF, the port
registers lay within 24.7 ps of it, and in ``shift`` the mean arrival of
``scan_clk`` was 706.5 ps at SS. The chip's clock tree must therefore deliver
``clk`` to each cluster that much earlier than to the neighbour's registers,
or the neighbour's side of the budget shrinks by the difference. Data from a
neighbour must not change at a cluster input before that mean arrival, since
the least delay is 0 ps. In cluster-record-1 every port met its budget,
and the worst slack in the block was +5.4 ps for setup and +10.2 ps for
hold.

The register nearest the mean is found afresh at every corner, and the
hand-off SDC of each corner names its own. On the layout of release 1.0
(run handoff-corners-1) they are these:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - SS
     - TT
     - FF
   * - ``func``
     - ``clk``
     - ``u_router.stage_beat[139]``
     - ``u_router.stage_beat[139]``
     - ``u_router.table_port[2]``
   * - ``func``
     - ``ctl_clk``
     - ``u_axi.write_data[12]``
     - ``u_axi.write_data[12]``
     - ``u_axi.write_data[12]``
   * - ``shift``
     - ``scan_clk``
     - ``u_frag_port0.count[0]``
     - ``u_clocks.lane_enable``
     - ``u_stop0.cfg_out_data[20]``

A file read at another corner moves every port's slack by the distance
between the two registers there. Timed at FF, the slow corner's files of the
same layout put the top's worst slacks up to 0.65 ps (``func``) and 5.38 ps
(``shift``) away from the project's constraints, some input hold slacks on
the optimistic side.

Flat timing over both levels (``make own-flat-timing``) judges every port
path against its budget from the same registers, read from the hand-off SDC
of each mode and corner, and judges the distance between the two levels'
mean register arrivals, at most 5 ps at SS and FF. On release 1.0's layout
(run flat-ports-1) the worst port paths were +2.08 ps for setup at SS
(``frag0_data[36]``) and +23.93 ps for hold at FF in ``func``, and the
levels stood 3.1 ps apart at SS and 3.9 ps at FF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port, west edge
     - 740.7 ps
     - core, at both levels
   * - ``ctl_clk``
     - made inside, by a clock gate on the core root that opens every second
       cycle
     - 1,481.5 ps
     - AXI port and registers
   * - ``scan_clk``
     - port, south edge, asynchronous to ``clk``
     - 10 ns
     - scan shift, selected by ``test_mode`` at the clock root

``ctl_clk`` does not leave the block. Its rising edges fall on rising edges
of ``clk``, and the output ``ctl_phase``, a core-clock register, tells the
AXI master which ones. The master has only the core clock, and it launches
and samples AXI signals only at the end of the core cycles in which
``ctl_phase`` is high (the Chickweed-ROP interface, section Clocks). There is
no ``axi_phase`` port. The Chickweed-ROP design review, case 15, explains
why the phase became a core-clock output.

The top's timing views cannot show this. They have no ``ctl_clk`` pin, so
every arc of an AXI port is related to ``clk``, and a Liberty view holds no
multicycle path. A timer that reads the views therefore checks each AXI path
within one ``clk`` period, where inside the block it is timed against
``ctl_clk`` over two. In the views of release 1.0 (layout of
cluster-route-39) the figures at SS are these, over every entry of their
tables:

.. list-table::
   :header-rows: 1

   * - arcs to ``clk``
     - pins
     - ps
   * - setup of the AXI inputs
     - 61
     - -212.1 to +67.0
   * - hold of the AXI inputs
     - 61
     - 102.5 to 349.7
   * - clock to output of the AXI outputs
     - 37
     - 734.8 to 1,244.4

The outputs alone take about a period or more, so single-cycle timing from
the views fails on them. At chip level the AXI inputs and outputs therefore
need ``set_multicycle_path 2 -setup`` and ``set_multicycle_path 1 -hold``
against ``clk``, and the master must keep to the ``ctl_phase`` rule above,
since the views can't tell which ``clk`` edges are control-clock edges. The
address bits ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, which are not
read, and the responses ``axi_bresp`` and ``axi_rresp``, which are tied to
0, have no arcs. The README in the hand-off folder gives the same figures
for every corner's view, read from the views when the folder is built.

Resets
------

``rst_n`` (core) and ``ctl_rst_n`` (control) are asynchronous and active low,
and each passes a two-stage synchronizer on ``clk``. Everything behind them
is reset synchronously, so ``clk`` must run while either is low. At power-up
both are asserted together for at least the time that the Chickweed-ROP
interface, section Resets, gives. That section also gives the cycles from the
pin to the effect, and the longest wait before the fragment ports and the AXI
port are ready again.

Either reset may also be asserted alone:

- A core reset alone clears the router, the spine and the slices, and every
  open tile and outstanding refinement is lost. The registers keep their
  values and are written to the slices again, and the fragment ports stay
  not ready until that is done. The epoch advances, and the first message on
  ``req_*`` is a new-epoch message, on which the source drops its unretired
  tiles. A second core reset must wait until the source has taken that
  message (the Chickweed-ROP interface, section Tiles, credits and the
  source's rules).
- A control reset alone returns the registers to their defaults and clears
  the status counters, and traffic keeps running. The defaults reach the
  slices as a configuration write would, so the configuration changes under
  running traffic and software must program it again, between tiles. AXI
  transfers in the first cycles of the reset are lost, and ``ctl_phase`` is
  high throughout it.
- Both together also return the epoch to 0.

No port accepts a transfer while the logic behind it is in reset.

The source's duties
-------------------

The shader side of the fragment and request ports must keep the refinement
protocol of the Chickweed-ROP interface, section Tiles, credits and the
source's rules. In short, the source:

- holds 32 credits per tile, spends one on each coarse beat and sends a
  coarse beat only with a credit in hand, taking credits back from credit
  and tile-retired messages on ``req_*``
- sends all coarse beats of a tile on one fragment port (fine fragments may
  use either)
- sends no coarse beat of a tile between its end-of-tile beat and its
  tile-retired message, so a tile's coordinates are not used again before
  it retires
- keeps at most six tiles that are not yet retired
- answers every refinement request with one fine fragment for each pixel in
  the request's coverage, in any order and on either port
- on a new-epoch message, drops its unretired tiles, their credits and the
  refinements it still owes

With these rules a beat at a port head waits only for credits inside the
cluster, which every slice returns in bounded time. The router counts every
breach in a status register (the Chickweed-ROP interface, section
Registers).

.. list-table::
   :header-rows: 1

   * - breach
     - what happens
     - counted in
   * - a seventh unretired tile
     - its first beat waits at its port until a slice is free, and every
       beat behind it waits too
     - ``STAT_TILE_VIOLATIONS``
   * - a coarse beat after end of tile, before the tile retires
     - the beat is discarded
     - ``STAT_TILE_VIOLATIONS``
   * - coarse beats of one tile on both ports
     - the beat is processed, and the tile's end-of-tile beat may overtake
       its last quads (the Chickweed-ROP design review, case 4)
     - ``STAT_PORT_VIOLATIONS``
   * - more coarse beats than credits
     - a flag that finds the tracker full is dropped, and the quad keeps its
       coarse color. While more than 32 of the tile's credits wait at the
       request port, the tile's coarse beats wait at their port
     - ``STAT_DROPPED_FLAGS``
   * - a beat of an old epoch
     - discarded
     - ``STAT_STALE_FINE`` (fine), ``STAT_TILE_VIOLATIONS`` (coarse)

We suggest that chip-level tests read these counters, and
``STAT_FINE_DISCARDED``, at the end of every run and expect zero in runs
without a core reset.

Scan
----

Scan is full, with muxed scan flops. ASAP7's scan flop has only an inverted
output, so a chain of odd length inverts. The chain lengths below come from
the flow's chain reports of the layouts of slice-signoff-7 and
cluster-route-39, and the own scan shift check on those layouts shifted a
pattern through every chain and found them as listed.

.. list-table::
   :header-rows: 1

   * - chains
     - from and to
     - length
     - inverts
   * - 16 in each slice
     - a slice's ``scan_in[k]`` to its ``scan_out[k]``
     - 645 for k = 3, 6, 9, 12 and 15, 644 for the rest
     - the chains of 645
   * - 16 through the six slices
     - ``slice_scan_in[k]``, then chain k of ``u_slice0`` to ``u_slice5``, to
       ``slice_scan_out[k]``
     - 3,870 flops for k = 3, 6, 9, 12 and 15, 3,864 for the rest, and 7
       lockup latches
     - none
   * - 8 of the top's own
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,051 for k = 0, 1,052 for the rest
     - chain 0

Each slice chain has a lockup latch on the slices' clock at its entry,
between each pair of slices and at its exit, and its exit latch drives
``slice_scan_out`` through an AND gate with ``scan_en``. The latches are transparent
while the clock is low, so they hold each bit for half a cycle and add no
shift cycle. The longest chain is 3,870 flops, so a full load takes 3,870
shift cycles, 38.7 us at 10 ns.

In ``shift``, ``test_mode`` selects ``scan_clk`` at the clock root and
``scan_en`` opens every clock gate and selects every scan input. Only shift
is a timed test mode. Capture (``test_mode`` high and ``scan_en`` low) has no
mode of its own in the constraints.

In functional mode the chip must hold ``test_mode`` and ``scan_en`` low, and
should hold ``scan_clk``, ``scan_in`` and ``slice_scan_in`` steady, at 0
for example. ``slice_scan_out`` passes an AND gate with ``scan_en`` after its
last lockup latch, so it is 0 in functional mode. ``scan_out`` comes from the
last flop of each of the top's chains and toggles with functional data.

Power
-----

The cluster has no supply pins on its edges. VDD and VSS enter only through
an 8 x 8 array of bumps at 50 um, centred on the die, with 16 um pads and 32
bumps on each net, alternating along rows and columns. The bump nearest the
south-west corner, at (8.033, 17.240) um, is VDD. Each pad lands on three
M9 straps of its own net with three feed points on each, 288 points a net.
The Chickweed-ROP power grid, section Bumps, has the map, and the bump table
in the hand-off folder lists every bump with its feed points. The grid below
the bumps is a dense M9 and M8 mesh, M7 straps onto the slices' M6 pins, and
M5 and M6 straps in the spine (the same document, section Layers).

Sign-off counts each 256x64 SRAM at 3.5 mW and each 128x64 at 3.0 mW, as
the specification gives, 26 mW a slice and 156 mW for the cluster. The kit's
SRAM views also state a clock-pin energy that would count on top of these,
so power and IR are computed on copies of the two views with their power
tables removed, made by the build (``make views``). The SRAM share of every
power figure is therefore the specified one, not a measured one.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - basis
     - run
   * - peak power, cluster
     - 287.2 mW
     - TT, the workload run (full coverage, every quad refined, flushes
       included)
     - cluster-record-1
   * - of which the six slices
     - 270.1 mW, about 45 mW each, of which 26.1 mW in the SRAMs
     - each slice at its own workload run
     - slice-signoff-7, slice-record-1
   * - of which the top's own cells
     - 17.1 mW
     - as the peak
     - cluster-record-1
   * - supply current at peak
     - about 0.41 A a rail, 12.8 mA a bump
     - 287.2 mW at 0.70 V over 32 bumps
     - cluster-record-1
   * - idle power, standard cells
     - 3.96 mW against 119.8 mW at full load, 3.30% (at most 15%)
     - TT, clocks running, no traffic, SRAMs left out
     - own idle power check on the layouts of slice-signoff-7 and cluster-route-39
   * - idle power at SS, 100 C
     - 5.65 mW against 97.6 mW, 5.79% (at most 15%)
     - as above, at the slow corner, where leakage counts fully
     - own idle power check on the layouts of slice-signoff-7 and cluster-route-39
   * - static drop, top
     - VDD 1.131% (7.9 mV), VSS 1.058% (7.4 mV), at most 2.0%
     - TT, at the workload's power, ideal supply at the feed points
     - cluster-record-1
   * - static drop, slice
     - 0.289% (2.0 mV), at most 0.4%
     - as above, from the slice's M6 pins
     - slice-signoff-7
   * - static drop, slice, the flow's own run
     - VDD 0.245%, VSS 0.212% at 1.25 times the workload's power, at most
       0.5%; 0.442% with activity 0.2 on every net, judged against nothing
     - the cells scaled to the workload's recorded power
     - ``make rop_slice-ir`` on slice-record-1's figure
   * - static drop over both levels at 1.25 times peak
     - VDD (0.289% + 1.131%) x 1.25 = 1.775%, VSS (0.272% + 1.058%) x 1.25
       = 1.663%, at most 3%
     - both sign-off IR runs on the final layouts
     - slice-signoff-7, cluster-record-1

Two full-load figures appear above, and they differ. Sign-off counts each
slice at the power of its own slice workload run, while the idle check takes
each slice's activity from the cluster's bench and counts standard cells
alone. The Chickweed-ROP idle power, section Limits, lists what that check
leaves out. Every drop figure here is static, with ideal bumps and package.
The package's own drop, current density and dynamic drop are not judged and
are left to the chip.

Spare cells
-----------

Both levels carry islands of spare gates, so that a later change of logic
can be made in the metal layers alone. An island is two rows of 13 or 18
gates with a TIEHI and a TIELO of its own. Every input is tied to the
island's tie cells and every output is open. The cells are named
``spare_<island>_<index>``, ``spare_<island>_tie_hi`` and
``spare_<island>_tie_lo``, on the nets ``spare_<island>_hi`` and
``spare_<island>_lo``, so that an ECO can name the ones it uses. They are
fixed in place and dont_touch, and no flow step after placement moves,
sizes or buffers them. There is no flop among them. A change that needs
new state therefore needs every layer again.

============  ======  =====  ============================================
cell          slice   top    use
============  ======  =====  ============================================
NAND2x1       56      38     any two-input function with the inverters
NOR2x1        56      34
AO21x1        28      31     a bit loaded or kept (``a & b | c``)
AO22x1        56      46     a 2:1 mux with an inverter on its select;
                             the kit has no mux cell
OA21x2        28      19
XOR2x1        28      23     an adder bit, a compare
INVx1, INVx2  56      38
BUFx2, BUFx4  56      38     a buffer on a rerouted long net
TIEHI, TIELO  56      38     one each an island
all           420     305    about 1% of the level's standard cells
============  ======  =====  ============================================

All are RVT. The slice has 28 islands of the standard kind. The top has 19,
four of them of the counter kind (4 AO21, 4 AO22 and 2 XOR2 in 18 gates)
beside the status counters of ``u_regs``. The next planned change loads
each counter's low four bits with the events of a write cycle instead of
clearing them, which takes about 30 AND-OR and mux gates there, and the four
counter islands hold 32 AO21 and AO22, 8 XOR2 and 12 NAND2 and NOR2. The
low four bits of each counter are at most 3.6 um of wire from the nearest
of them (``make check-floorplan``, which also holds each island's place
and cells against the placement stage's record).

.. image:: images/rop_cluster_spares.png
   :width: 480

The top's islands (red) lie along the spine about 26 um apart, and beside
``u_regs`` (blue) and ``u_axi``:

======  ===================  ========  =====  ================
island  where                kind      cells  lower left (um)
======  ===================  ========  =====  ================
0       status counters 0    counter   20     116.856, 185.490
1       status counters 1,4  counter   20     113.076, 183.060
2       status counters 2    counter   20     105.516, 181.710
3       status counters 3    counter   20     109.296, 171.720
4       unit ``u_regs``      standard  15     120.636, 179.280
5       unit ``u_axi``       standard  15     116.856, 164.970
6       unit ``u_axi``       standard  15     120.636, 170.370
7       spine                standard  15     14.796, 191.970
8       spine                standard  15     41.256, 191.970
9       spine                standard  15     67.716, 191.970
10      spine                standard  15     94.176, 191.970
11      spine                standard  15     120.636, 191.970
12      spine                standard  15     150.876, 191.970
13      spine                standard  15     184.896, 191.970
14      spine                standard  15     211.356, 191.970
15      spine                standard  15     237.816, 191.970
16      spine                standard  15     264.276, 191.970
17      spine                standard  15     290.736, 191.970
18      spine                standard  15     317.196, 191.970
======  ===================  ========  =====  ================

.. image:: images/rop_slice_spares.png
   :width: 320

In the slice, one island stands at the middle of each memory's pin edge,
and 20 are shared among the units by their cell counts and put at the
centres of each unit's cells:

======  ===========================================  ========  =====  ===============
island  where                                        kind      cells  lower left (um)
======  ===========================================  ========  =====  ===============
0       memory ``g_bank[0].u_color_bank.u_ram``      standard  15     22.680, 36.990
1       memory ``g_bank[0].u_depth_bank.u_regfile``  standard  15     30.780, 36.990
2       memory ``g_bank[1].u_color_bank.u_ram``      standard  15     22.680, 65.880
3       memory ``g_bank[1].u_depth_bank.u_regfile``  standard  15     49.680, 36.990
4       memory ``g_bank[2].u_color_bank.u_ram``      standard  15     90.180, 65.880
5       memory ``g_bank[2].u_depth_bank.u_regfile``  standard  15     63.180, 36.990
6       memory ``g_bank[3].u_color_bank.u_ram``      standard  15     90.180, 36.990
7       memory ``g_bank[3].u_depth_bank.u_regfile``  standard  15     79.380, 36.990
8       unit ``g_lane[0]``                           standard  15     36.180, 50.220
9       unit ``g_lane[0]``                           standard  15     39.312, 97.200
10      unit ``g_lane[1]``                           standard  15     33.480, 67.770
11      unit ``g_lane[2]``                           standard  15     33.480, 80.190
12      unit ``g_lane[3]``                           standard  15     46.980, 71.280
13      unit ``u_broadcast``                         standard  15     12.312, 94.230
14      unit ``u_broadcast``                         standard  15     93.312, 123.120
15      unit ``u_broadcast``                         standard  15     96.012, 102.870
16      unit ``u_edge``                              standard  15     38.880, 57.240
17      unit ``u_in``                                standard  15     23.112, 119.610
18      unit ``u_in``                                standard  15     23.112, 144.450
19      unit ``u_requeue``                           standard  15     47.412, 134.460
20      unit ``u_requeue``                           standard  15     60.912, 108.810
21      unit ``u_requeue``                           standard  15     69.012, 126.090
22      unit ``u_resolve``                           standard  15     60.480, 61.560
23      unit ``u_resolve``                           standard  15     82.080, 55.620
24      unit ``u_resolve``                           standard  15     65.880, 77.760
25      unit ``u_resolve``                           standard  15     82.080, 84.240
26      unit ``u_resolve``                           standard  15     71.712, 149.040
27      unit ``u_resolve``                           standard  15     93.312, 146.070
======  ===========================================  ========  =====  ===============

The placement stage writes the same list, with each island's box, to
``build/<level>/reports/spares.txt``.

A metal-only ECO on a level uses them as follows. It takes the islands
nearest the logic that changes, disconnects the inputs of the gates it
needs from the tie nets, connects them and their outputs to the logic's
nets, and routes only those nets, so that the base layers, placement and
clock tree stay as they are. The changed design's netlist is proved against
the new RTL by the equivalence check. Unused spares stay tied.

The spares cost the cluster 2,825 cells (420 in each slice and 305 at the
top). Their leakage, with every input tied, is 0.04 uW a slice and 0.03 uW
at the top at TT, 0.09% and 0.10% of each level's standard-cell leakage,
and 0.16% and 0.18% at SS (``make own-spare-power`` on the layouts of
commit 90323bf). They switch at no time, so they draw nothing else.

Memories and estimates
----------------------

The kit gives the two SRAMs a typical-corner Liberty view only. Every corner
reads that one view, with a 10% derate early and late in place of the 5% on
cells and wires. So every path into or out of an SRAM (the slice's depth
loop holds its hardest path) rests on a scaled typical model, and so do the
arcs of the slice's SS and FF timing views that pass through the memories.
Figures that rest on it, and every power and IR figure, are estimates. The
power figures also come from a simulation without cell delays, so glitch
power is not counted.

Crosstalk exposure
------------------

Crosstalk is not analysed for this block. Sign-off times every path without
coupling between neighbouring wires, and none of the project's own checks
looks at it. The layout tool has a crosstalk repair of its own, which
buffers nets into or over hardened blocks against switching neighbours. It
is off at the top from the clock tree stage on, because no limit asks for
it and it put about 4,100 buffers on the global routes of cluster-route-39
(the project's Tools notes, section Options of the tools' own). In the top's
placement stage it is still on, and in the build of commit f43c3b3 it found
38 nets into or over the slices to treat there. The slice flow sets nothing, so at the slice the repair stays
at the tool's default, which is on. The slice's layout logs of the same
build name no net that it treated.

So that the chip team can judge the exposure, we give the lengths of the
top's routed nets. The figures come from the routed top of commit 41f09ce's
layouts (cluster-route-44), read by ``make own-net-lengths``. That target
writes a report and a table of every net into ``build/own/net_lengths/``
from the final database of whichever build it is pointed at. The database
read here was made by the build of commit f43c3b3, whose flow is that of
41f09ce, and it has the same 30,032 cells and 1,090 hold cells as
cluster-route-44. A clock net is one that feeds a clock pin, is typed as a
clock, or is buffered from one. The spine is the band between the two rows
of slices, 58.86 um high, and a net counts as in the spine when more than
half of its length lies there.

.. list-table:: Routed nets of the top by length
   :header-rows: 1

   * - length (um)
     - signal nets
     - of them in the spine
     - clock nets
   * - under 50
     - 30,238
     - 29,921
     - 557
   * - 50 to 100
     - 2,845
     - 2,626
     - 133
   * - 100 to 200
     - 286
     - 245
     - 15
   * - 200 to 400
     - 0
     - 0
     - 3
   * - 400 and over
     - 0
     - 0
     - 0
   * - all
     - 33,369
     - 32,792
     - 708

No signal net is longer than 200 um, and the longest is 141.4 um. The top's
cells all stand in the spine and the south port block, and repair buffering
cuts the spine's long nets into pieces. The three clock nets over 200 um are
the slices' clock trunk (242.9 um, 238.9 um of it on M6) and two nets of the
top's own tree (221.4 and 202.3 um, on M6 and M7).

The signal wire comes to 615.6 mm, of which 589.5 mm lies in the spine, and
by layer to 84.8 mm on M2, 104.9 mm on M3, 176.7 mm on M4, 107.8 mm on M5,
127.9 mm on M6 and 13.5 mm on M7. No signal wire runs over a slice. The
deepest that a wire reaches into a slice is 0.075 um, at its pins, so the
top's M7 serves the spine and the channels alone. The slice's final
database of the same build (``make own-net-lengths-slice``) has no signal
net over 200 um either. Its longest, up to 199.9 um, are the address and
write-data nets of the color banks, which stand on both long edges.

The 20 longest signal nets are below. Each lies wholly in the spine, except
``net6091``, which runs down the channel between ``u_slice0`` and
``u_slice1`` to the south pins. Layers with less than 1 um are left out. Most
of them are parallel runs of one bus: the request lane between the stops,
the configuration bus from ``u_stop0`` to the slices, and the router's beat
lanes into ``u_stop0``.

.. list-table:: The 20 longest signal nets of the top
   :header-rows: 1

   * - net
     - um
     - layers (um)
     - driver
     - loads
   * - ``net5288``
     - 141.4
     - M6 80.3, M3 20.0, M7 13.0, M4 11.9, M5 9.8, M2 6.3
     - BUFx16f, seven buffers after the port ``scan_en``
     - 42 scan enables in ``u_frag_port0``, ``u_router`` and ``u_stop0``
   * - ``_15496_``
     - 140.1
     - M4 67.1, M2 25.6, M6 22.0, M5 17.6, M3 7.6
     - INVx11, one buffer after ``u_router.stage_beat[87]``
     - three AO32 pins and a buffer, toward the ``beat[87]`` registers of
       ``u_stop0``
   * - ``net3840``
     - 137.6
     - M5 48.2, M6 40.9, M4 22.4, M3 17.6, M2 4.3, M7 4.2
     - BUFx10 after an OR2
     - 33 clock gate enables
   * - ``_15634_``
     - 137.4
     - M6 59.4, M4 41.7, M5 13.5, M3 12.4, M2 10.2
     - INVx8, one buffer after ``u_router.stage_beat[133]``
     - three AO32 pins and a flop of ``u_stop0``
   * - ``net3856``
     - 134.9
     - M5 48.6, M4 33.1, M6 27.4, M3 18.8, M2 5.9, M7 1.1
     - BUFx6f after an AO32
     - 20 clock gate enables
   * - ``net5100``
     - 133.0
     - M6 128.9, M4 2.3, M5 1.0
     - BUFx3 after a NAND2
     - two flops of ``u_res_merge`` (``stored[524]``)
   * - ``_15502_``
     - 132.9
     - M6 106.9, M5 20.4, M4 4.1
     - INVx8, one buffer after ``u_router.stage_beat[89]``
     - three AO32 pins and a flop of ``u_stop0``
   * - ``_18596_``
     - 129.7
     - M6 100.3, M5 9.0, M2 8.9, M4 8.6, M3 2.2
     - INVx8, two buffers after ``u_stop1.gen_request.out_slot[23]``
     - one AO332 (two pins), toward ``u_req_merge``
   * - ``net6091``
     - 127.3
     - M5 69.2, M3 40.2, M7 11.6, M6 3.4, M4 2.7
     - BUFx10, two buffers after ``u_axi.axi_bvalid``
     - the output buffer of ``axi_bvalid``
   * - ``net6297``
     - 126.7
     - M6 98.2, M5 21.1, M7 5.8
     - BUFx10 after the pin ``u_slice2/req_slot[18]``
     - a buffer toward the request slot registers of ``u_stop2``
   * - ``_18542_``
     - 126.6
     - M4 54.0, M6 48.4, M2 14.8, M5 8.1, M3 1.3
     - INVx8, two buffers after ``u_stop1.gen_request.out_slot[14]``
     - one AO332 (two pins)
   * - ``net4093``
     - 126.6
     - M6 74.4, M4 33.1, M2 10.6, M5 4.8, M3 3.5
     - BUFx10, two buffers after ``u_stop1.gen_request.out_slot[33]``
     - one AO332 (two pins)
   * - ``_12475_``
     - 125.7
     - M6 112.7, M5 10.9, M2 1.3
     - INVx4, one buffer after ``u_stop0.cfg_out_data[23]``
     - three AO32 pins and a buffer, toward the ``cfg_data[23]`` pins of
       ``u_slice0`` and ``u_slice3`` and the next stop
   * - ``_18871_``
     - 124.6
     - M6 52.3, M4 45.0, M2 17.4, M5 5.6, M3 4.3
     - INVx5, one buffer after ``u_stop1.gen_request.out_slot[65]``
     - one AO332 (two pins)
   * - ``net6571``
     - 124.3
     - M6 86.8, M4 21.4, M2 7.9, M5 5.8, M3 1.5
     - BUFx10, three buffers after ``u_stop1.gen_request.out_slot[40]``
     - one AO332 (two pins)
   * - ``_12468_``
     - 123.9
     - M6 105.2, M4 8.1, M5 4.7, M2 3.2, M3 2.0
     - INVx4, one buffer after ``u_stop0.cfg_out_data[16]``
     - three AO32 pins and a buffer
   * - ``_12466_``
     - 123.7
     - M6 99.7, M4 14.6, M5 3.8, M3 2.8, M2 2.6
     - INVx4, one buffer after ``u_stop0.cfg_out_data[14]``
     - three AO32 pins and a buffer
   * - ``_18494_``
     - 123.6
     - M6 92.0, M4 13.2, M2 8.9, M5 4.2, M7 3.8, M3 1.5
     - INVx8, two buffers after ``u_stop1.gen_request.out_slot[6]``
     - one AO332 (two pins)
   * - ``_12456_``
     - 123.4
     - M4 67.6, M6 41.4, M5 6.4, M2 6.4, M3 1.6
     - INVx3, one buffer after ``u_stop0.cfg_out_data[4]``
     - three AO32 pins and a buffer
   * - ``net6294``
     - 123.1
     - M6 90.2, M5 30.0, M4 1.9
     - BUFx10 after the pin ``u_slice2/req_slot[15]``
     - a buffer toward the request slot registers of ``u_stop2``

Open items and weaknesses
-------------------------

The signoff pending list is empty, and the project's README gives the state
of the last release run. These weaknesses stay listed until a test or run
removes them:

- Crosstalk is not analysed. Sign-off times without coupling, and the layout
  tool's crosstalk repair is off at the top (from the clock tree stage on)
  and on at the slice, where the flow leaves it at the tool's default. The
  longest signal net of the top is 141.4 um and none is over 200 um, and the
  three clock nets over 200 um run in the spine on M6 and M7 (section
  Crosstalk exposure).
- One mutant survives the cluster's benches: the resolved-beat group's root
  clock-gate enable (``u_clocks.res_active``) stuck at 1. Its gated clock is
  seen only inside the top, which the benches may not reach, so it only
  costs idle power (the Chickweed-ROP interface, section Idle clocks).
- The DRC deck reads a sample of windows in each run, and a draw picks a
  window without the level's own cells about once in twelve draws at the
  top and once in seventy at the slice. On release 1.2's layouts, draws
  chosen greedily read 830 of the top's 1,443 windows (run record
  drc-coverage-5), 268 of the 269 with top cells, and 138 of the slice's
  192, every one of the 133 with cells (drc-coverage-4). No draw found a
  marker. LVS is
  traced metal, since ASAP7 has no LVS deck, and the antenna check did not
  apply.
- Flat timing runs in the layout tool's timer, which handles port delays
  with a reference register differently from sign-off's timer: it takes no
  credit for the common clock path on an input, and times an output's
  required time from the register's early arrival, with that credit. On
  release 1.0's layout the worst flat port slack of each class was at most
  0.8 ps above the top's own timing of that class, and up to 62 ps below
  it, mostly on the outputs and the AXI inputs (run record flat-ports-1).
  Sign-off's timer could not stand in, since it left 3,504 slice drivers
  without parasitics in the flat design.
- The scan shift simulation has no cell delays, and capture has no timed
  mode of its own.
- Release 1.2 misses two targets of its own, which are not limits of the
  requirements, each after three or more attempts in release 1.1 (run
  records rop_cluster clock insertion, entry registers and repair buffers,
  and Chickweed-ROP release 1.1):

  - The top has 30,722 cells against 30,000 (30,417 without its 305 spare
    cells), with 4,793 repair buffers from timing-driven placement on the
    spine's long nets and 900 port hold cells.
  - The top has 1,071 hold delay cells against 500. The fragment inputs'
    padding comes from the budget, not from late registers: the least input
    delay of 0 counts from the reference register's early arrival while the
    entry register is checked at its late arrival, so a register at the
    mean still needs about 45 ps at FF. The entry registers lead the mean by
    about 8 ps at SS; more lead moves the mean itself.

  The top's registers sit at a mean insertion of about 474 ps at SS, above
  the aim of 400 ps. The levels' gap met its 5 ps only once the slice
  trunk's buffers were made RVT (cluster-route-44), since the slices' trunk
  of long wire into LVT buffers slowed less from FF to SS than the spine's
  gates and mux.

- The top's margins are thin: sign-off reads +7.95 ps of setup at SS on
  ``req_ready`` to ``u_req_merge.req_valid`` and +10.18 ps of hold at FF,
  and flat timing reads that port path at +4.0 ps, since it counts from the
  hand-off constraints' reference register. The flow's ECO rounds and final
  report time each corner on sign-off's extraction and on constraints that
  the sign-off timer resolved, and agree with sign-off within 2 ps on the
  worst FF hold ends of both levels (``make own-hold-correlation``; 0.09 ps
  at the top in the release run). The SS ends are listed, not judged, and
  agreed within 0.38 ps.
- The top's power-up reset test shows the late first edge only for the
  resolved-beat group. The request group's gate is open by edge 2 whenever
  its output buffer is full, and the lane group has no output at the ports,
  so their part of the mend has no test that fails without it (run record
  top-mends-1).
- The credit run ``credit_overrun`` fills one slice's accumulator, with no
  flagged or dropped quad. The accumulator's 7 bits rest on a count of the
  beats that can be past the router when it holds a tile (about 50), worked
  out by hand and not proved.

- The row clock gates of the slice's written bits add a mutant that
  survives: the clock pin of one row gate inverted, which moves that row's
  writes by half a cycle and shows at no port.
- The flow's own IR estimate on the slice scales every cell alike to the
  workload's power, which reads lower than sign-off (0.196% against 0.289%
  at the workload's power), since the clock tree keeps more of its current.
- The workload draws 5.5% more than the throughput run in the slices on one
  seed; other seeds pass on the RTL but were not run for power.
- The flow repairs and reports the shift mode beside the functional one since
  flow-modes-2, but its fault run lowers the resets' least shift delay to
  -80 ps, which depends on the layout's margin there (about 60 ps at FF in
  flow-modes-2). A layout with more margin would let the fault pass, and
  ``check-faults`` then fails until the value is set again.
- The timing views cannot carry the AXI port's two-cycle timing, so the
  chip must add the multicycle paths given in section Clocks.
