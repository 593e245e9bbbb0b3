Chickweed-ROP interface
=======================

This page specifies what is seen at the ports and registers of the cluster
``rop_cluster`` and of its hardened partition ``rop_slice``. The benches are
written from it. Sizes and timing budgets are derived in the plan (the
Chickweed-ROP plan, sections Floorplan and Timing budgets).

The cluster takes coarse fragments from shader export on two fragment ports,
tests them per sample against stored depth and stencil, writes colors into the
sample store, asks the shader for fine fragments where a 2x2 quad straddles a
depth edge, and sends each finished 16x16 tile to the memory crossbar as
averaged pixels. Every port but the control port is on the core clock ``clk``.

Conventions
-----------

A transfer happens on a rising edge of its clock where valid and ready are
both high. A valid beat is held, unchanged, until it is taken. Reserved fields
are driven as zero and ignored on input. Bit 0 is the least significant bit.

Positions inside a tile count from its top-left corner. A tile holds 8x8
quads, a quad 2x2 pixels, and a pixel four samples. Pixel ``p`` of quad
``(qx, qy)`` lies at ``(2*qx + p[0], 2*qy + p[1])``, so pixel 0 is the top
left and pixel 3 the bottom right. A 16-bit quad coverage has the bit of
sample ``s`` of pixel ``p`` at index ``4*p + s``.

The samples sit on the usual rotated grid of 4x MSAA. In eighths of a pixel
from the pixel's top-left corner they are at (3, 1), (7, 3), (1, 5) and
(5, 7) for samples 0 to 3.

Ports of rop_cluster
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``frag0_valid``, ``frag0_ready``, ``frag0_data``
     - in, out, in
     - 1, 1, 256
     - clk
     - fragment port 0
   * - ``frag1_valid``, ``frag1_ready``, ``frag1_data``
     - in, out, in
     - 1, 1, 256
     - clk
     - fragment port 1
   * - ``req_valid``, ``req_ready``, ``req_data``
     - out, in, out
     - 1, 1, 128
     - clk
     - requests and messages to the source
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_addr``
     - out, in, out, out
     - 1, 1, 512, 19
     - clk
     - resolved pixels to the crossbar
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ctl_clk
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ctl_clk
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ctl_clk
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ctl_clk
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ctl_clk
     - AXI4-Lite read data
   * - ``ctl_phase``
     - out
     - 1
     - clk
     - high in the core cycle that ends with a rising edge of ``ctl_clk``
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - scan clock (10 ns) and test controls; both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - the top's own scan chains
   * - ``slice_scan_in``, ``slice_scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - chain k runs through the six slices in order 0 to 5

``axi_awprot`` and ``axi_arprot`` are not present. In functional mode
``test_mode`` and ``scan_en`` are low and ``scan_clk`` is unused. With
``test_mode`` high, ``scan_clk`` replaces ``clk`` for every core and control
register, and every clock gate is open while ``scan_en`` is high.

Clocks
------

``ctl_clk`` is made inside the cluster by gating the core clock on every
second cycle, so it runs at 675 MHz with its rising edges on core edges. The
control port is timed against it. The AXI master, which has only the core
clock, learns the phase from ``ctl_phase``, a core-clock register output: it
is high during exactly the core cycles whose closing rising edge of ``clk``
is also a rising edge of ``ctl_clk``. The master launches and samples AXI
signals on those edges alone. During a control reset ``ctl_clk`` runs at the
core rate and ``ctl_phase`` is high in every cycle (see Resets), and after it
the two alternate regularly.

Idle clocks
~~~~~~~~~~~

Standard-cell idle power, with clocks running and no traffic, must stay under
15% of full load, so the core clock is gated near its root as well as at the
register groups. Each slice has a root clock gate, and so does each spine
group (fragment lanes, requests, resolved beats). A gate opens for its own
unit's activity and during a core reset, and closes when the unit is idle, as
the table below states. A testbench sees a slice's gated clock and its color
banks' enables at the pins ``clk``, ``ce_in`` and ``we_in`` of the slice's
four ``fakeram_256x64`` macros, which keep their names through synthesis and
layout. The spine groups' gated clocks can be seen only inside the top.

.. list-table::
   :header-rows: 1

   * - unit
     - rule
   * - slice
     - A slice holds a tile from the tile's first coarse beat to the transfer
       of its last resolved beat. Once the slice has held no tile, had no
       reset and shown no ``in_valid``, ``cfg_valid``, ``in_credit``,
       ``req_valid``, ``req_done``, ``res_valid`` or ``stat_*`` pulse for 16
       core cycles, its gated clock has no rising edge until one of these
       comes again.
   * - cluster
     - Once no tile is unretired, neither reset is low, and no fragment beat,
       request, resolved beat or AXI transfer has been presented for 32 core
       cycles, no slice's and no spine group's gated clock has a rising edge
       until that changes.
   * - memories
     - A memory is enabled only in a cycle whose access is needed. A color
       bank is written by broadcast and fine fragments and read only by
       resolve, so it is read only from its tile's end-of-tile beat to the
       transfer of the tile's last resolved beat.

Fragment beats
--------------

Both fragment ports carry the same 256-bit beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - coarse fragment
     - fine fragment
   * - 0
     - kind
     - 0
     - 1
   * - 1
     - end of tile
     - 1 on the tile's last coarse beat
     - 0
   * - 3:2
     - epoch
     - current epoch
     - epoch from the request's tag
   * - 10:4
     - tile x
     - tile column
     - tile column
   * - 17:11
     - tile y
     - tile row
     - tile row
   * - 25:18
     - position
     - quad: qx in 20:18, qy in 23:21, 25:24 zero
     - pixel: x in 21:18, y in 25:22
   * - 41:26
     - coverage
     - 16 bits, sample ``4*p + s``
     - 29:26, sample s of the pixel; 41:30 zero
   * - 65:42
     - z0
     - depth at the tile's top-left corner, unsigned
     - ignored
   * - 89:66
     - dzdx
     - depth step per pixel in x, two's complement
     - ignored
   * - 113:90
     - dzdy
     - depth step per pixel in y, two's complement
     - ignored
   * - 177:114
     - color
     - RGBA16F: R 129:114, G 145:130, B 161:146, A 177:162
     - the pixel's color, same layout
   * - 193:178
     - source ID
     - the shader's work item, echoed in a request
     - ignored
   * - 198:194
     - entry
     - zero
     - tracker entry from the request's tag
   * - 201:199
     - slice
     - zero
     - slice from the request's tag
   * - 255:202
     - reserved
     -
     -

Depth of a sample
-----------------

The depth of sample ``s`` at pixel ``(x, y)`` of the tile is computed from the
beat's plane as follows, with ``X = 8*x + sx[s]`` and ``Y = 8*y + sy[s]``
taken from the sample grid above::

    t = (dzdx * X + dzdy * Y) >>> 3       // signed, arithmetic shift, 32 bits
    z = clamp(z0 + t, 0, 2**24 - 1)

Stored depth and stencil are 24 and 8 bits. A sample that has not been written
since its tile was opened reads as the clear depth and clear stencil of the
registers at the time of the read.

Per-sample test
---------------

Each covered sample of a coarse fragment is tested in this order, with the
functions of the depth and stencil registers:

1. Stencil test, if enabled: ``(ref & read_mask) FUNC (stored & read_mask)``.
   On failure the sample fails and the stencil takes the fail operation.
2. Depth test, if enabled: ``z FUNC stored_z``. On failure the sample fails
   and the stencil takes the depth-fail operation.
3. Otherwise the sample passes, the stencil takes the pass operation, and
   ``z`` is written if depth writes are enabled.

A stencil operation changes only the bits of ``write_mask``. A disabled test
passes, and the stencil operations still apply, so with the default
operations (keep) a disabled stencil test leaves the stencil alone. A sample
counts as written once its depth is written or a stencil operation other than
keep is applied to it. Both fields are then stored, and a field that the
fragment did not change takes the clear value of that moment. Functions are coded 0 never, 1 less, 2 equal, 3 less-or-equal,
4 greater, 5 not equal, 6 greater-or-equal, 7 always. Operations are coded
0 keep, 1 zero, 2 replace with ref, 3 increment and clamp, 4 decrement and
clamp, 5 invert, 6 increment and wrap, 7 decrement and wrap. Uncovered samples
are neither tested nor written. Fine fragments take no depth or stencil test
and write no depth or stencil.

Flags, broadcast and refinement
-------------------------------

A coarse fragment is flagged when at least two of its covered samples pass
and the largest and smallest ``z`` among its passing samples differ by more
than the edge threshold (``max - min > EDGE_THRESHOLD``).

An unflagged coarse fragment writes its color to every sample that passed.

A flagged coarse fragment takes a tracker entry in its slice and writes no
color. Its request carries its source ID, its quad, and its passing samples as
the coverage to refine. The entry keeps that coverage as the samples that the
refinement may still write (its remaining coverage), and the set of pixels
with at least one such sample as the pixels that the source owes.

When a later coarse fragment passes on a sample, that sample leaves the
remaining coverage of every older entry of the same quad. The later fragment
owns the sample from then on.

A fine fragment names a tracker entry in its tag. It writes its color to the
samples that are both in its own coverage and in the entry's remaining
coverage for its pixel, and it settles that pixel of the entry. When every
owed pixel is settled, the entry is free and the quad's credit returns, even
if its remaining coverage was already empty. A fine
fragment is discarded, and counted in ``STAT_FINE_DISCARDED``, if its entry is
free, if its pixel is not in the entry's quad, or if that pixel is already
settled. A fine fragment whose epoch is not the current one is discarded at
the router and counted in ``STAT_STALE_FINE`` alone, whatever slice it
names. One that names slice 6 or 7, or a slice with no tile, is discarded and
counted in ``STAT_FINE_DISCARDED``. The tile coordinates of a fine fragment are not
checked.

The tracker takes the lowest free entry. A request carries the coverage of
its flag. Requests that wait for the slice's request register leave it lowest
entry first.

If a flag finds all 32 entries busy, the flag is dropped, the fragment writes
its color as if unflagged, and ``STAT_DROPPED_FLAGS`` counts it. A source
that keeps the credit rule below never causes this.

Outcomes where fragments meet on one sample
-------------------------------------------

All fragments of a tile are processed by one slice in the order in which the
slice receives them. The router keeps the order of each port. Between the two
ports the order is free, and the outcomes below hold for any order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - coarse A then coarse B, both pass on a sample
     - B's depth, stencil and color (or B's refinement) stand
   * - coarse B passes after coarse A was flagged, then A's fine fragment
     - A's fine fragment does not write the sample; B's result stands
   * - A and B flagged on one quad with equal depth, B's fine fragment returns
       before A's
     - B's fine color stands on the samples B passed, since A's remaining
       coverage lost them when B passed
   * - A's fine fragment, then coarse B passes
     - B's result stands
   * - coarse B fails on a sample of flagged A
     - A's fine fragment writes the sample
   * - two fine fragments for one pixel of one entry
     - the first writes, the second is discarded and counted
   * - a fine fragment as soon after its own coarse fragment as its tag
       allows (its request leaves the slice after the coarse fragment's
       last pixel, so the fine fragment trails it by at least four cycles)
     - handled like any later arrival; the slice processes fragments in
       arrival order, so no spacing in time changes the result

Tiles, credits and the source's rules
-------------------------------------

A tile is opened by its first coarse beat, which takes a free slice. Each
slice holds one tile. The tile is closed by its coarse beat with end of tile
set. Its flush waits until every tracker entry of the tile is free, then
resolves the tile. After ``res_*`` has taken the tile's last resolved beat,
the slice is free and a tile-retired message goes out on ``req_*``.

The source must keep these rules:

1. It keeps at most six tiles that are open or closed and not yet retired.
2. It sends all coarse beats of a tile on one port. Fine fragments may use
   either port.
3. It sends no coarse beat of a tile between that tile's end-of-tile beat and
   its tile-retired message.
4. It holds 32 credits for each tile, spends one on each coarse beat, and
   sends a coarse beat only with a credit in hand. Credits come back in credit
   messages, and all that are still out come back with the tile-retired
   message. A quad's credit returns when its coarse fragment is found
   unflagged, when its flag is dropped, or when its refinement is complete.
5. It answers each refinement request with one fine fragment for each pixel
   that has a sample in the request's coverage, in any order and on either
   port.

A new-epoch message tells the source that a core reset has discarded every
tile. If its epoch differs from the source's own, the source drops its
unretired tiles, their credits and every refinement it still owes, and from
then on presents no beat of an older epoch; a beat it is already presenting
may stay, and the router discards it. If the epoch equals the source's own,
which happens only after a reset of both domains, the source changes
nothing, since such a reset resets the source as well. A core reset must
not begin before the source has taken the previous new-epoch message and the
fragment ports have been ready for at least one cycle since, so an epoch of
two bits never wraps onto a live tag. The new-epoch message is the first
message after a reset and may hold back a request behind it while
``req_ready`` is low.

With these rules a beat at a port head waits only for slice credits inside the
cluster, which every slice returns in bounded time, and a flag always finds a
free tracker entry. The router counts a breach of rule 1 (a new tile with six
tiles unretired, which then waits at its port until a slice is free) and of
rule 3 (the beat is discarded) in ``STAT_TILE_VIOLATIONS``, and a breach of
rule 2 (the beat is processed) in ``STAT_PORT_VIOLATIONS``, each once per
beat. A new tile that waits under rule 1 has already been taken by its port.
A discarded coarse beat returns no credit of its own; the tile-retired
message returns it. A credit message returns 1 to 32 credits, and any beyond 32
wait for the next message. While more than 32 of a tile's credits wait at the
request port, which a source that keeps rule 4 never causes, the tile's coarse
beats wait at their port. Beats with an old
epoch are discarded and counted (``STAT_STALE_FINE`` for fine fragments,
``STAT_TILE_VIOLATIONS`` for coarse ones).

Request port
------------

A ``req_data`` beat holds two 64-bit slots, slot 0 in bits 63:0 and slot 1 in
bits 127:64. A beat has at least one slot in use, and slot 1 is used only when
slot 0 is. The type is in bits 63:62 of the slot.

.. list-table::
   :header-rows: 1

   * - type
     - slot
     - fields
   * - 00
     - empty
     - all zero
   * - 01
     - refinement request
     - 61:55 tile y, 54:48 tile x, 47:46 epoch, 45:43 slice, 42:38 entry,
       37:22 source ID, 21:6 coverage to refine, 5:0 quad (qy in 5:3, qx in
       2:0)
   * - 10
     - credit return
     - 61:55 tile y, 54:48 tile x, 47:46 epoch, 45:43 slice, 5:0 count (1 to
       32)
   * - 11
     - control
     - 61:55 tile y, 54:48 tile x, 47:46 epoch, 45:43 slice, 1:0 kind (0 tile
       retired, 1 new epoch); tile and slice are zero for a new epoch

The tag of a request is its slice, entry and epoch, and a fine fragment
carries them back. A request from any slice reaches ``req_valid`` at most five
core cycles after its flag while ``req_ready`` is high. The flag itself comes
12 core cycles after a fragment port takes the beat for a slice of the west
column (``u_slice0``, ``u_slice3``) and one cycle later for each column
further east. So in a cluster with no other traffic, a flagged coarse
fragment into a tile that is already open is requested on ``req_valid`` at
most 17, 18 or 19 core cycles after its beat was taken, for the west, middle
or east column. Requests are never
delayed by credit or control messages. A credit return for a tile never
follows that tile's tile-retired message.

Resolved-pixel port
-------------------

A resolved beat carries eight pixels of one half row. Pixel ``i`` of the beat
is in ``res_data[64*i+63 : 64*i]``, RGBA16F as in the fragment beat, and lies
at ``x = 8*half + i`` and ``y = row`` of the tile. ``res_addr`` holds half in
bit 0, row in 4:1, tile x in 11:5 and tile y in 18:12. A tile gives 32 beats,
row by row and left half first. Beats of different tiles may interleave.

Each channel of a resolved pixel is the exact mean of the channel's four
samples, rounded once to the nearest FP16 value, ties to even. A sample that
was not written in the tile counts as the clear color held when its pixel is
resolved. If any of the four is a NaN, or they hold both infinities, the
result is 0x7E00. Otherwise an infinity among them gives that infinity. Subnormal inputs and results are kept. An exact zero is +0 unless all four
samples are -0, and a negative mean that rounds to zero gives -0 (0x8000).

Registers
---------

The registers are on ``ctl_clk`` behind the AXI4-Lite port. Addresses are
byte addresses and only bits 11:2 are decoded. Writes honour ``axi_wstrb``.
A read of an unlisted address returns zero, and a write there is ignored;
both answer OKAY. The slave performs one register access at a time. A
write's response can still wait on B while a read is served, so
``axi_bvalid`` and ``axi_rvalid`` can be high together. When a write and a
read are both waiting, the write is served first, so a read issued with or
after a write returns the written value. A write is waiting from the transfer
of its address or of its data.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524F5001
     - identifier
   * - 0x004
     - ``DEPTH_CTRL``
     - RW
     - 0x00000013
     - 2:0 depth function, 3 depth write enable, 4 depth test enable
   * - 0x008
     - ``STENCIL_CTRL``
     - RW
     - 0x00000007
     - 2:0 stencil function, 3 stencil test enable, 6:4 fail operation, 9:7
       depth-fail operation, 12:10 pass operation, 23:16 reference
   * - 0x00C
     - ``STENCIL_MASK``
     - RW
     - 0x0000FFFF
     - 7:0 read mask, 15:8 write mask
   * - 0x010
     - ``EDGE_THRESHOLD``
     - RW
     - 0x00000100
     - 23:0 threshold in depth units
   * - 0x014
     - ``CLEAR_DEPTH``
     - RW
     - 0x00FFFFFF
     - 23:0 clear depth, 31:24 clear stencil
   * - 0x018
     - ``CLEAR_COLOR_RG``
     - RW
     - 0x00000000
     - 15:0 R, 31:16 G
   * - 0x01C
     - ``CLEAR_COLOR_BA``
     - RW
     - 0x00000000
     - 15:0 B, 31:16 A
   * - 0x040
     - ``STAT_DROPPED_FLAGS``
     - RO, write clears
     - 0
     - 15:0 flags dropped with the tracker full, saturating
   * - 0x044
     - ``STAT_STALE_FINE``
     - RO, write clears
     - 0
     - 15:0 fine fragments with an old epoch, saturating
   * - 0x048
     - ``STAT_PORT_VIOLATIONS``
     - RO, write clears
     - 0
     - 15:0 coarse beats of a tile on the other port, saturating
   * - 0x04C
     - ``STAT_TILE_VIOLATIONS``
     - RO, write clears
     - 0
     - 15:0 breaches of rules 1 and 3 and old-epoch coarse beats, saturating
   * - 0x050
     - ``STAT_FINE_DISCARDED``
     - RO, write clears
     - 0
     - 15:0 fine fragments discarded in a slice, saturating
   * - 0x054
     - ``STATUS``
     - RO
     - 0
     - 1:0 epoch, 13:8 busy slices, 16 fragment ports enabled

The reset values give a less-or-equal depth test with depth writes off, and
the stencil test off. With the depth test disabled every covered sample passes
the depth step, and its depth is written if depth writes are enabled. A write to a status counter clears it, whatever its strobes; an
event in the same core cycle as the clear is lost. Counters saturate at 0xFFFF.

A configuration write reaches every slice within 16 core cycles after its
write response, and the defaults reach every slice within 16 core cycles
after a control reset ends. Fragments taken at the ports after that see the
new value. For fragments already inside, either value may apply, and one
fragment may see both, so software changes configuration between tiles.

``STATUS`` shows a slice busy from the opening of its tile until its
tile-retired message is queued for ``req_*``, which can be before
``req_valid`` presents it. Bit 16 of ``STATUS`` is low from the start of a
core reset until the rewrite after it is done.

Resets
------

``rst_n`` and ``ctl_rst_n`` are asynchronous inputs. Each passes a two-stage
synchronizer and one register, so it acts from the third rising edge of
``clk`` after its pin falls and ends at the third edge after its pin rises.
Edge n below is the n-th rising edge of ``clk`` after the pin changes. The
cluster must see each reset low for at least four core cycles. At power-up
both are asserted together.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low alone
     - router, spine and slices are cleared: open tiles, stored samples,
       tracker entries and credits are discarded. Registers and status
       counters keep their values. From edge 3, ``frag*_ready``, ``req_valid``
       and ``res_valid`` are low until the reset has ended. A beat taken
       at or before edge 3 is discarded with the rest of the traffic.
   * - after ``rst_n`` rises
     - the core leaves reset at edge 3, and the epoch advances by one
       (modulo 4) unless the two resets act at a common edge (each acts from
       edge 3 after its pin falls through edge 3 after it rises). Every
       register value is written to the slices again. The fragment ports
       stay not ready until that is done. The seven values
       leave one a cycle from edge 3 and pass three column stops, so the
       ports are never ready within 13 core cycles of ``rst_n`` rising, and
       are ready at most 40 core cycles after it. The first ``req_*``
       message is a new-epoch message, on which the source drops all its
       unretired tiles and their credits and starts afresh.
   * - ``ctl_rst_n`` low alone
     - the AXI slave and the registers return to their reset values, status
       counters clear, and the control-clock phase restarts. Traffic keeps
       running. The default configuration reaches the slices as a
       configuration write would. The epoch is unchanged. ``ctl_phase`` is
       high from edge 3, so every core edge from edge 4 on is a rising edge
       of ``ctl_clk``. From the first rising edge of ``ctl_clk`` at or after
       edge 3 (edge 3 or 4), ``axi_awready``, ``axi_wready``,
       ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low until the
       reset has ended. An AXI transfer at or before that edge is lost.
   * - after ``ctl_rst_n`` rises
     - the control logic leaves reset at edge 3, edge 4 is a rising edge of
       ``ctl_clk``, ``ctl_phase`` is low before edge 5, and the AXI slave
       takes a transfer at most 8 core cycles after the pin rises.
   * - both low together
     - as both of the above, and the epoch returns to 0. The first message
       after the reset is a new-epoch message with epoch 0.

Throughput
----------

With LANES = 4 a slice retires a full-coverage coarse fragment every four
cycles, so six busy slices retire 1.5 a cycle. A fine fragment takes one
cycle. The figure ``fragments_per_cycle`` is the number of coarse fragments
taken at the two fragment ports per core cycle over a steady window of at
least 4,000 cycles, with both ports busy, tiles spread over all six slices,
overdraw deep enough that no slice flushes in the window, and no refinement.

Ports of rop_slice
------------------

A slice is reached only from its column's spine stop. It holds one tile and
does not know its tile coordinates or its own index, which the top adds.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronous reset, active low, registered at the top
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - scan controls and 16 chains
   * - ``in_valid``, ``in_beat``
     - in
     - 1, 183
     - a beat for this slice; no ready
   * - ``in_credit``
     - out
     - 1
     - one pulse for each beat that leaves the input FIFO
   * - ``req_valid``, ``req_ready``, ``req_slot``
     - out, in, out
     - 1, 1, 43
     - refinement request: 42:38 entry, 37:22 source ID, 21:6 coverage, 5:0
       quad
   * - ``req_done``
     - out
     - 2
     - credits returned in this cycle (0 to 2; this slice gives at most 1)
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 512
     - resolved beat
   * - ``res_row``, ``res_half``, ``res_last``
     - out
     - 4, 1, 1
     - its row and half, and the tile's last beat
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 3, 32
     - configuration write: 0 ``DEPTH_CTRL`` to 6 ``CLEAR_COLOR_BA``
   * - ``stat_dropped``, ``stat_discarded``
     - out
     - 1, 1
     - a flag dropped, a fine fragment discarded, in this cycle

``in_beat`` holds the fragment beat's fields that a slice uses: 0 kind, 1 end
of tile, 9:2 position, 25:10 coverage, 49:26 z0, 73:50 dzdx, 97:74 dzdy,
161:98 color, 177:162 source ID, 182:178 entry. The input FIFO holds 8 beats,
and the top starts with 8 credits for each slice. The slice keeps no ready on
its input, so the top never sends a beat without a credit.

A slice reset, while ``rst_n`` is low, clears the tile, the tracker, the
input FIFO and the shadow configuration (to the register reset values). The
slice drives ``in_credit``, ``req_valid``, ``req_done``, ``res_valid`` and
the ``stat_*`` outputs low while in reset and in the first cycle after it.
Every output is registered.
