rop_cluster: scan ports on the south edge
=========================================

The scan ports stand with the control port on the south edge, at the channel
between ``u_slice0`` and ``u_slice1``, about 165 um below the spine's first
row. In functional mode they take 370 ps outside the cluster, and with
``scan_en`` free in the flow their paths to the scan inputs are timed at the
core clock.

Failing paths
-------------

The first routed runs missed on the paths from ``scan_in`` to the first flop
of a chain, which the stitch put at the top of the spine::

  Startpoint: scan_in[1] (input port clocked by clk)
  Endpoint: u_stop0.gen_slice_in[1].beat[101]$_DFF_P_
   126.05 1077.33 ^ scan_in[1] (in)
    81.14 1158.47 ^ rebuffer1239/Y (BUFx3_ASAP7_75t_SL)
          -17.51   slack (VIOLATED)

Diagnosis and fix
-----------------

The spine has the only rows, so the wire from a south pin to its first buffer
is at least 165 um long and is driven by the port's driver alone. By the
placement's wire estimate that costs about 200 ps and breaks the 320 ps slew
limit at up to 34 first buffers (98 ps over at worst). Beyond that wire, the
chains began at the far side of the spine.

The top's chains now start and end at the spine's bottom row, nearest the
south edge (a setting of the scan stitch, which keeps the top edge for the
slice), and each slice chain's first lockup latch stands where its scan input
reaches the spine instead of beside ``u_slice0``'s pin.

.. list-table:: Worst scan-input path after routing, slow corner, estimated wires
   :header-rows: 1

   * - run
     - path
     - slack (ps)
     - first buffers over the slew limit
   * - chains from the top of the spine
     - ``scan_in[1]`` to a stop register
     - -17.5
     - 34
   * - chains from the bottom
     - none failing
     - met
     - 15
   * - the same, resolved port held to the east end
     - ``scan_in[3]`` to the core reset synchronizer's first stage
     - -13.9
     - 15 to 23
   * - the same, with the partial blockage beside the region
     - ``scan_in[2]`` to a fragment port entry
     - -52.9
     - 15 to 23

The move helps, but by the estimate these paths still miss on some
placements, because the unbuffered wire from the pin stays. Timed on wires
extracted from three routed layouts, with the same rules that the final
report of the stock flow uses, no first buffer broke the slew limit and no
scan input path was among the worst setup endpoints, so most of the miss
comes from the estimate's single wire value rather than from the routed
wires.

Not checked
-----------

The extraction above is the router's own, not sign-off's, and was run on one
routed layout. The functional-mode multicycles to the slices' scan inputs and
to ``slice_scan_out`` are noted by the early sign-off run as needing the
project's proof; nothing proves them yet. No scan shift simulation has been
run on the stitched top.
