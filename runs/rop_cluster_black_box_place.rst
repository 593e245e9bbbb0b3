rop_cluster: first placement with the slice as a black box
==========================================================

The top was synthesized with ``rop_slice`` as a black box, since the slice had
an abstract but no timing views yet, and taken through floorplan, grid and
placement. Paths into and out of the slices were not timed in this run.

Synthesis gave 24,725 standard cells (the specification estimates 30,000 for
the top) with 8,383 registers, 2.3% of them SLVT. The floorplan added 112 lockup
latches on the sixteen slice chains, and the placement stitched the top's own
8,383 scan flops into eight chains of 1,047 and 1,048.

Failing paths
-------------

Placement ended at -200.9 ps of setup and -452.9 ps of hold at the slow corner::

  Startpoint: scan_lockup_9_6 (negative level-sensitive latch clocked by clk)
  Endpoint: slice_scan_out[9] (output port clocked by clk)
          -200.92   slack (VIOLATED)

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_regs.depth_ctrl[2]$_DFFE_PP_ (clocked by ctl_clk)
   740.70  740.70   clock ctl_clk (rise edge)
          -452.92   slack (VIOLATED)

Diagnosis and fix
-----------------

The lockup latch at the end of each slice chain is transparent while the clock
is low, so its path to ``slice_scan_out`` starts at the falling edge and has
half a period against the port's 370 ps. The port carries data only while
shifting, which the shift mode times at 10 ns. The functional constraints now
give the paths to ``slice_scan_out`` two core cycles, with the hold check kept
at the launching edge.

The layout flow frees ``scan_en`` and gives its paths two cycles. The
multicycle counted in cycles of the capturing clock, and for the registers on
``ctl_clk`` (half the rate) that moved the hold check a whole core period
late. Repair would have built 450 ps of delay into the ``scan_en`` tree. The
flow library now counts both multicycles in cycles of the launching clock,
which changes nothing for the slice, whose registers all sit on one clock.

The latches between slices were then placed beside the scan output that feeds
them, because an unbuffered slice pin driving 240 um of wire to the next slice
broke the slew limit by up to 245 ps at the latch input.

.. list-table:: Placement, slow corner (slice paths not timed)
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - worst slew at a latch (ps)
   * - before
     - -200.9
     - -3,180.4
     - -452.9
     - 565 (limit 320)
   * - after
     - -0.0
     - 0
     - +27.2
     - within the limit

Not checked
-----------

Everything that crosses a slice pin, because the slice had no timing view yet.
The south ports still break the slew limit at their first buffer (up to
17 ps over by the placement's estimate), which the routed runs follow up.
