rop_slice: written bits behind row gates, and the clock tree from the centre
============================================================================

Release 1.0 left the slice at 16.82 mW of standard-cell power at the
workload and the typical corner (``u_slice0`` in ``make own-power``), 7.91 mW
of it in the registers and 6.46 mW in the clock network, and 119.8 mW over
the cluster. Runs slice-power-1 to -4 took the slice to 11.12 mW and the
cluster to 84.9 mW, with the top still release 1.0's.

Where the clock edges went
--------------------------

We ran ``+test=workload`` on the release 1.0 netlists of both levels with
the value dump kept, and counted for every register of ``u_slice0`` the
rising edges at its clock pin and the changes of its output. Of 34.1 million
register clock edges in the 7,672 cycles, 14.5 million went to the 2,048
written bits: one bit a sample in each depth lane (``sample_written``) and
one a sample in each color bank (``color_written``). Each of them took 7,098
edges and changed about 12 times.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - clock edges a register, 1.0
     - output changes a register
     - clock edges a register, slice-power-4
   * - depth lanes
     - 1,920
     - 7,098
     - 149
     - 3,382
   * - broadcast
     - 1,347
     - 7,098
     - 283
     - 1,801
   * - operation pipeline
     - 408
     - 7,098
     - 833
     - 7,098
   * - edge detector
     - 277
     - 6,023
     - 432
     - 6,023
   * - input FIFO and sequencer
     - 1,872
     - 1,292
     - 171
     - 1,291
   * - resolve
     - 2,274
     - 1,264
     - 268
     - 1,264
   * - requeue tracker
     - 2,048
     - 501
     - 12
     - 501
   * - configuration
     - 162
     - 13
     - 1
     - 13
   * - all
     - 10,309
     - 3,306
     - 202
     - 1,922

Synthesis reported ``109 clock gates for 767 bits ... no gate for 84 bits in
small sets``, and none of the gates were on the written bits. Synthesis
options came first, all on the release 1.0 RTL:

.. list-table::
   :header-rows: 1

   * - synthesis settings
     - bits behind inferred gates
     - written bits gated
   * - release 1.0 (gates for enables of 4 bits or more)
     - 767
     - 0
   * - no least size of a gated set
     - 767
     - 0
   * - power weighted, with the workload's activity at the slice's ports
     - 775 (38,462 cells against 36,571)
     - 0
   * - as above, with no least size
     - 778
     - 0
   * - the reset port named as the only reset
     - 767
     - 0

Small test designs then showed the cause. Bits that share an enable and
are cleared by a signal that a register loads from the reset on a gated
clock get no gate at all (``no enable can be taken``), whatever the RTL's
form of the enable. ``tile_clear`` is such a register in resolve
(``tile_clear <= !rst_n || ...`` on the slice's gated clock). With a
``tile_clear`` that leaves out the reset, synthesis found the written bits'
enables but reported ``no gate for 2132 bits in small sets``, since every
bit is set by a decode of its own and shares no enable with another.

Fix
---

The written bits are now held in pixel rows of 16, each row behind a clock
gate of the RTL (``rop_clock_gate``) that opens for the tile's clear or a
write into the row, as the input FIFO's entries and the tracker's entries
already are. This is an RTL change after the freeze, for an enable that
synthesis cannot find. Its function is the same in every cycle: a row
clears with the tile and otherwise sets the bit of the written pixel.
``rop_depth`` and ``rop_broadcast`` gained a ``scan_en`` input for the
gates' test enable, so that the rows shift in scan mode. Synthesis now puts
8,006 of the 10,309 registers behind a gate below the root gate (5,958
before), with 296 gates (168), and the written bits take about 130 clock
edges each in the workload.

The clock tree (slice-power-2)
------------------------------

On slice-power-1's clock tree the root gate stood at the clock entry on the
top edge, 46 um above the centre of the registers (54 um, 110 um), and the
gated tree took five or six buffer levels to reach them, eight to ten cells
from the clock port. The clock stage now moves the root gate to the centre
of the registers before the tree is built, builds the tree from BUFx8,
BUFx12f and BUFx16f (BUFx4 is gone), and asks for leaf clusters of up to 32
registers within 40 um. On slice-power-2's layout the tree was five to
seven cells deep with 367 buffers, against eight to ten with 365, and its
latency at the slow corner 229.5 to 248.0 ps against 260.8 to 274.9 ps by
the builder's estimate. The same settings without the moved gate gave 425
buffers and eight to ten levels, so the gain is the gate's place.

slice-power-2's floorplan came out 0.432 um narrower (core 108.432 um wide),
since the floorplan sized the core from the smaller netlist. On the frozen
outline the same settings gave a tree seven or eight cells deep with 413
buffers (slice-power-3 and -4), so the builder's result moves with the
placement, while the mean insertion stayed within about 3 ps of
slice-power-2's. The top is built around the frozen outline, so
``block_core_size`` now holds the 108.864 x 153.360 um core of the frozen
netlist, at 61.8% starting utilization.

Hold into the memories (slice-power-3 and -4)
---------------------------------------------

slice-power-3, the same settings on the frozen outline, missed the hold floor
of +10 ps at the fast corner in sign-off::

  func FF hold  0.0084  g_lane[0].u_depth.write_sample[16] -> g_bank[0].u_depth_bank.u_regfile/wdata_in[48]
     clkbuf_leaf_89__10822_   0.1266   (launching register's leaf)
     clkbuf_memory_1          0.1663   BUFx6f_ASAP7_75t_L, 51 fF, 55.6 ps slew

The memory's own clock buffer, a BUFx6f driving two 25 fF clock pins, put
the bank 40 ps after the register that feeds it. The memory clock buffer is
now a BUFx12f. In slice-power-4 the memories' clock pins lie at 206.9 to
257.6 ps at the slow corner (215.0 to 274.0 ps in slice-power-3), and the
worst hold at the fast corner is +10.8 ps on a shift path into the tracker.

Figures
-------

Power is the standard cells' at the workload and the typical corner, from
``power_level.tcl`` on ``u_slice0`` with the workload run on the slice's
netlist of that database and release 1.0's top. At the clock tree stage the
wires are estimated from placement, on the final layouts extracted.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - standard cells (mW)
     - registers
     - clock network
     - logic
     - leakage
   * - release 1.0
     - clock tree
     - 16.80
     - 7.92
     - 6.50
     - 2.38
     - 0.038
   * - release 1.0
     - final
     - 16.82
     - 7.91
     - 6.46
     - 2.45
     - 0.038
   * - slice-power-1
     - clock tree
     - 11.43
     - 5.07
     - 4.01
     - 2.35
     - 0.041
   * - slice-power-2
     - clock tree
     - 10.74
     - 5.04
     - 3.36
     - 2.35
     - 0.040
   * - slice-power-3
     - final
     - 11.06
     - 5.04
     - 3.62
     - 2.41
     - 0.041
   * - slice-power-4
     - final
     - 11.12
     - 5.06
     - 3.66
     - 2.40
     - 0.042

``make own-power`` on slice-power-4 with release 1.0's top reads, at the
typical corner, 67.34 mW in the six slices (102.26 mW before) and 17.59 mW
at the top (17.58 mW), so 84.93 mW over the cluster against 119.84 mW, 29.1%
less. Idle power is 4.06 mW, 4.78% of full load, and 8.26% at the slow
corner (3.30% and 5.79% before). The top there is release 1.0's, whose clock
balance was set for the old slice insertion, so its timing is not judged
here.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - slice-power-2
     - slice-power-3
     - slice-power-4
   * - cells, final
     - 44,969
     - 43,639
     - 43,030
     - 43,085
   * - clock buffers after the tree
     - 613
     - 367
     - 413
     - 413
   * - register insertion at SS, min / mean / max (ps)
     - 238.0 / 246.5 / 256.7
     - 210.1 / 222.3 / 235.8
     - 212.3 / 224.8 / 233.7
     - 213.2 / 225.4 / 236.8
   * - register insertion at FF, min / mean / max (ps)
     - 138.8 / 145.6 / 154.2
     - 120.6 / 129.4 / 137.6
     - 128.8 / 135.7 / 144.1
     - 128.9 / 136.0 / 146.0
   * - sign-off setup slack, SS (ps)
     - +16.0
     - +16.8
     - +20.4
     - +16.7
   * - sign-off hold slack, worst corner and mode (ps)
     - +12.0
     - +11.7
     - +8.4
     - +10.8

Insertion is from ``make own-clock`` on each final database. Sign-off ran
``--only slack,electrical,clocks`` on slice-power-2 and -4, and all three
passed; on slice-power-3 slack and electrical passed, and the clocks check
was stopped once the hold figure had decided the run. Global routing had no
overflow and the router ended with no violation in every run.

Checks of the changed RTL and layout
------------------------------------

On the RTL of slice-power-4 every run of the slice bench (10) and of the
cluster bench (11) passed in the simulator, the four-state reset check
passed at both levels, and sign-off's ``design`` and ``bench`` checks of the
slice passed in Verilator. Equivalence proved the RTL against the
synthesized netlist and that against the final layout netlist. The
floorplan check, the flow check on the routed database (setup +10.1 ps,
hold +10.8 ps at the fast corner by the flow's own timing) and the slice's
scan shift through all 16 chains passed, with all 296 clock gates taking
their test enable from ``scan_en``.

Not run or not judged
---------------------

Coverage, mutants and gate-level simulation were not run on the new RTL,
nor were the other sign-off checks of the slice. Nothing at the top was run
on the new slice (its clock balance, repair, flat timing, scan through the
slices and sign-off).

The slice's register skew rose from 18.7 to 23.6 ps at the slow corner, and
the hold margin at the fast corner is 0.8 ps above the floor. The operation
pipeline (408 registers) and the edge detector (277) still take nearly every
clock edge, since their data registers load whatever their stage holds. A
valid enable in the RTL would save about half of those edges. It is left
alone, since the target is met without it. Power figures rest on the
memories' typical-only views and are estimates.
