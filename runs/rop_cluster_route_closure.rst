rop_cluster: setup closure after routing
========================================

The top met setup after placement and the clock tree but lost 57 to 63 ps
after routing (cluster-route-17, and cluster-route-18 rebuilt from a clean
build folder). The failing paths were long spine wires: the east stop's beat
registers into ``u_slice2`` and ``u_slice5``, and the resolved port's selects
into ``res_data``. Reading those paths showed the same cause on each of them,
the kit's delay cells (``HB1xp67``) used as ordinary buffers:

.. code-block:: text

   96.04  701.95 v u_stop2.gen_slice_in[0].beat[102]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   68.92  770.87 ^ _27093_/Y (INVx1_ASAP7_75t_R)
   84.69  855.55 ^ rebuffer3370/Y (HB1xp67_ASAP7_75t_L)
   77.32  932.87 ^ load_slew21389/Y (HB1xp67_ASAP7_75t_R)
   61.45  994.32 ^ load_slew21229/Y (BUFx2_ASAP7_75t_R)
         -36.93   slack (VIOLATED)

The flow frees these cells for hold repair at the slice's memory inputs, but
setup and design repair then take them as their weakest buffers. The routed
top of cluster-route-18 held 12,119 of them: 7,680 from hold repair and 4,048
from setup and design repair, among them 297 input and 93 output port
buffers sized down to ``HB1xp67``.

Fixes, in the order they were found
-----------------------------------

1. The top keeps the delay cells for hold repair alone
   (``block_hold_cells_hold_only``). Placement went from -20.3 ps to +34.0 ps
   (cluster-route-19), but the routed top fell to -156.7 ps.
2. Replaying the route stage's repairs one by one on the same clock-tree
   database showed where: setup repair reached +11.5 ps, hold repair kept it,
   and design repair then took it to -156.7 ps with 3,506 buffers on long
   wires and nets over the slices. The top now runs design repair first and
   repairs setup again after hold (``block_route_repairs``). A replay of that
   order gave +15.6 ps, and cluster-route-20 gave +15.5 ps on the flow's
   estimate. An ECO round on the extracted wires (``flow/rop_cluster/eco.tcl``)
   repairs setup, then hold.
3. A sign-off run of the timing checks on cluster-route-20 found four nets
   without parasitics: the clock script named each delay cell's output net
   after the cell, which one netlist namespace can't hold. The nets are now
   ``clock_delayed_N``.
4. The same run found 2, and on cluster-route-21 8, input pins over the
   320 ps slew limit, all on the south edge. Their buffers sat at the spine,
   160 um up, because the ports face a slice and the placer pulls a buffer to
   its loads. Each input's buffer is now put at the site nearest its pin and
   held there (``block_hold_input_buffers``). On cluster-route-22 setup repair
   still replaced the held buffers with its own at the spine, so the port's
   net is now also left alone by the repairs.
5. Hold repair at the inputs against 0 ps (as in the slice) was tried on
   cluster-route-21 for ``rst_n`` into its synchronizer, which missed hold by
   9.8 ps in the shift mode. It was taken out again: the functional
   constraints false-path the reset inputs' hold, so the flow never repairs
   it, and the minimum delay gave the reset inputs a maximum arrival at the
   mean clock arrival, which the flow then reported as a setup miss of up to
   107 ps.

Figures
-------

.. list-table:: Slow corner; flow figures on estimated wires unless named
   :header-rows: 1

   * - run
     - placement (ps)
     - routed (ps)
     - extracted, after ECO (ps)
     - sign-off setup / hold (ps)
     - delay cells
   * - cluster-route-18
     - -20.3
     - -62.6
     - not run
     - not run
     - 12,119
   * - cluster-route-19
     - +34.0
     - -156.7
     - not run
     - not run
     - not counted
   * - cluster-route-20
     - +34.0
     - +15.5
     - +11.6
     - met / -9.8 (shift, ``rst_n``)
     - hold repair only
   * - cluster-route-22
     - +7.0
     - -62.7
     - -0.9 (reset inputs' max delay, see 5)
     - +4.9 / +10.0
     - hold repair only

The flow's figure after detailed routing comes from the global routes'
estimate, which on this top is up to 60 ps worse than extraction.
