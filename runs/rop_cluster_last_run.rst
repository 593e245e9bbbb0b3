rop_cluster: last run through detailed routing
==============================================

This run takes the top from synthesis to detailed routes with the settings the
flow now holds: lockup latches on the slice chains, the top's chains stitched
from the spine's south side, the resolved-beat port registers held to the east
end of the spine with a half-density strip beside them, the port's output gate
split in 17, the slices' own clock trunk balanced against the spine's tree,
and 0.05 of each routing layer held back. The slice is timed through the views
that its flow wrote last (``rop_slice`` placed and routed by that flow, not
signed off), so every figure across a slice pin holds for that layout only,
and nothing inside a slice is seen from here.

Figures by stage
----------------

.. list-table:: Flow figures, slow corner unless named; wires estimated
   :header-rows: 1

   * - stage
     - cells
     - SLVT
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
   * - synthesis
     - 23,883 and 6 slices
     - 2.2%
     -
     -
     -
   * - placement
     - 29,518
     - 2.2%
     - -0.0
     - 0
     - +29.2 / +10.8
   * - clock tree
     - 31,552
     - 3.3%
     - -11.1
     - -11.1
     - +21.8 / +10.0
   * - global routes
     - 31,552
     - 3.3%
     - -57.7
     - -266.8
     - +22.7 / -9.1
   * - detailed routes
     - 42,765
     - 5.6%
     - -53.9
     - -1,180.3
     - +30.3 / +10.6

Synthesis with the slice as a black box gave 24,725 standard cells, with the
views 23,883, against the specification's estimate of 30,000. The 8,383 scan
flops form eight chains of 1,047 and 1,048 (0.10% apart). Global routing left
one gcell edge one track over the adjusted capacity, and detailed routing
ended with no violation. Timed on wires extracted from the routed layout, the
worst setup path is -35.4 ps at the slow corner (-468.6 ps in all), the fast
corner meets, and hold is +18.7 ps and +3.9 ps.

Clock tree
----------

The slices' insertion delay, from their slow view at 20 ps of slew, is
259.0 ps (221.9 to 296.1). The spine's tree came out 111 ps earlier than the
slices' registers, so three delay cells stand between the root mux and the
tree, after which the spine's registers have a mean arrival of 524.3 ps and
the slices' about 520.7 ps. The builder reports a skew of 20.2 ps over the
spine's registers (latency 428.6 to 448.8 ps) and, by the timer with derates,
86.3 ps over all ways and edges of ``clk`` and 72.0 ps of ``ctl_clk``. The
slices' clock pins see the trunk at 247.8 to 269.1 ps (146.2 to 166.4 at the
fast corner).

Early sign-off
--------------

``signoff run signoff/rop_cluster.toml --early build/rop_cluster/4_place.def``
passes lock, placement (taps), exceptions, constrained and sdc and ends in
SIGNOFF PARTIAL. It notes that the two functional multicycles on the scan
hops need the project's proof.

Not checked
-----------

No whole sign-off run, so no extraction, slack, clock, electrical, grid, IR,
DRC or LVS check by sign-off. The extracted figures above come from the
router's own extraction with the platform's rules. The flow's own check of a
routed top finds 112 unconstrained endpoints after the tree: the reserved
fragment bits and AXI byte-address bits drive nothing, and with the port
budgets counted from a reference pin the timer lists such unused inputs.
Whether sign-off's timer does the same is not known.
