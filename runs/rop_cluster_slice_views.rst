rop_cluster: first run with the slice's timing views
====================================================

With the slice's slow, typical and fast views written, synthesis and every
layout stage of the top read them, so the paths into and out of the slices
were timed for the first time. The clock tree balances the slices against the
spine from the views' clock-tree paths. The views describe the slice as its
flow last placed and routed it, and that layout changes with every run of the
slice's flow, so these figures hold for that layout only.

Failing paths
-------------

After the clock tree the worst path ran from a lockup latch into the next
slice's scan input::

  Startpoint: scan_lockup_6_3 (negative level-sensitive latch clocked by clk)
  Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
   370.35  370.35   clock clk (fall edge)
     9.50 1218.88 v u_slice3/scan_in[6] (rop_slice)
    56.59 1025.67   library setup time
          -193.21   slack (VIOLATED)

Diagnosis and fix
-----------------

Like the end of each chain, a hop from a latch into a slice starts at the
falling edge, and the view keeps the scan inputs' setup arcs whatever the
mode. The slices take their scan inputs only while shifting, so the functional
constraints give the paths to ``u_slice*/scan_in[*]`` the same two cycles as
those to ``slice_scan_out``. The early sign-off run accepts both and notes
that the project must prove them: in functional mode ``scan_en`` is low, so no
slice takes its scan input and no tester reads ``slice_scan_out``.

The clock tree first took the slices' insertion delay from the slice's own
clock-tree report (261.7 ps at the slow corner, the mean of the 20 register
arrivals reported there). From the views it is the mean of the clock pin's
shortest and longest clock-tree paths at the 20 ps slew that a trunk buffer
gives: 267.6 ps (231.6 to 303.6). The spine's own tree came out 125 to 140 ps
earlier than the slices' registers, so three or four delay cells went between
the root mux and the spine's tree, after which the two sides met within
10 ps.

.. list-table:: Slow corner
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - clock tree, before the fix
     - -193.2
     - -10,362.2
     - +24.1
   * - clock tree, after the fix
     - -12.7
     - -12.7
     - +18.0
   * - detailed routes (estimated wires)
     - -20.3
     - -63.2
     - +28.0

The one path left after the clock tree ran from ``res_ready`` to the enable
of the resolved port's output clock gate, which the record of the
resolved-beat port follows up.

Not checked
-----------

Flat timing through the slices, hold inside them, and whether the slice's
port budgets and the top's agree: the top sees each slice only through its
views.
