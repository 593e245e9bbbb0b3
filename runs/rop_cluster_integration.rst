rop_cluster: port rows, clock balance and scan output gates together
=====================================================================

Three changes to the top were made apart and then built together: the port
buffer rows at the mouth of the south channel (cluster-route-30), the clock
balance on the slice's routed insertion with the top's chains stitched again
by clock leaf (cluster-route-32), and an AND gate on each ``slice_scan_out``
that ``scan_en`` holds closed in the functional mode, so that the port no
longer follows the last slice flop there and its multicycle path could go.
Four runs took them to one clean layout.

cluster-route-33: M2 violations at the east slices' pins
--------------------------------------------------------

The port rows had shifted every M5 strap pair so that one pair crossed the
rows. Together with the new placement that put a pair at x = 332.8 um, over
the pins where ``u_slice2`` hands its resolved beats to the spine, and about
200 slew buffers on ``res_data`` stood in a 3.7 x 3.6 um box beside it.
Detailed routing stopped with 57 violations on M2 (34 end-of-line keep-out,
17 end-of-line spacing, 4 shorts, 2 minimum area), and the ECO round's
extraction refused the shorts (``RCX-0577``). The stock M5 pitch and offset
came back, and one more pair now runs across the rows alone.

cluster-route-34: the gates stood in the spine
----------------------------------------------

Routing was clean, but the gates, which case analysis keeps from getting a
port buffer, had no fence and stood in the spine. A buffer that repair added
at each pin was 180 um from it. Sign-off (``--only`` timing, electrical and
routing) failed on slew at 8 pins (0.389 ns against 0.32 ns) and on shift
mode's output budget at ``slice_scan_out[15]`` (-30.2 ps). The port fence now
takes whatever cell drives or takes each south port, so the gates stand at
the channel's mouth and the long wire lies before them.

cluster-route-35 and -36: a second ECO round
--------------------------------------------

Run 35 ended at -1.9 ps in the final report, on the resolved bus from
``u_slice2/res_data[503]`` into ``u_res_merge``. The ECO round had reached
+5.7 ps on the wires it was timed on, and then the 231 hold buffers it added
and the nets it routed again took it back. The ECO stage now runs as many
rounds as a level asks for, each timed on the wires of the one before, and
the top asks for two. Run 36 is run 35 with that second round.

.. code-block:: text

   report_stage: 7_eco_before          35087  5572.0  setup -5.9 ps  hold FF 10.3 ps
   report_stage: 7_eco_round2_before   35318  5585.6  setup -1.9 ps  hold FF 13.1 ps
   report_stage: 7_eco                 35357  5587.8  setup  0.0 ps  hold FF 13.1 ps

The remaining 0.0 ps is time borrowed at lockup latches, which the report
gives as zero slack.

Sign-off on run 36 (``--only`` slack, clocks, electrical, routing,
exceptions, constrained, sdc and structure) failed two items:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: slice_scan_out[0], ...
   FAIL  slack        fail hold/shift/SS: -0.00574 ns (at least 0), rst_n to u_resets.u_core_sync.first_stage$_DFF_P_/D

The gates drove their ports directly. The reset's buffer, now at its pin,
drives the wire up the channel faster than the spine's buffer did, and shift
mode timed hold from ``rst_n`` while the functional mode exempts both resets
from hold, since they are asynchronous and a synchronizer may take the edge
in either cycle.

cluster-route-37 and -38: port buffers on the gates, and reset hold
-------------------------------------------------------------------

The floorplan now gives each gate a port buffer, and both stand in the
fence. Run 37 also named the resets for hold repair in the flow, against the
least delay at the mean clock arrival, as shift mode times them. The new
least delay did not replace the one that the constraints give the resets, so
the flow read -356.1 ps of hold from ``rst_n``, and its repair added delay
cells without closing it. That was taken out again (run 38). Exempting the
resets from hold in shift mode was tried next, on the layout of run 39: the
constrained check then asked for a max delay on them, the sdc check bounds a
max delay by one core period, and with shift mode's 4 ns input delay that
path missed by 4.4 ns. The shift constraints stay as they were, and on run
39's layout shift mode meets hold at the resets without an exception (worst
shift hold +13.4 ps at SS).

cluster-route-39: rows up the whole channel
-------------------------------------------

Sign-off's placement check on run 38 gave no verdict. Its legality check
stopped inside the placer's row grid:

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 645) >= this->size() (which is 251)

The same check on the DEF of run 38 in the open tools stops the same way,
and on a floorplan whose rows run without a break it does not. The grid
counts the rows as one unbroken stack from the lowest one, and the port rows
at the channel's mouth left 545 row heights empty below the spine's rows. The
rows now run up the whole channel to the spine's, and a soft blockage above
the fence keeps placement out of them (a hard one failed the flow's own
placement check on the taps under it). The lockup latches, which the
floorplan puts on the row nearest their slice pins, then found channel rows
nearer than the spine's and stood beyond their ends, with their rails cut
off (``PSM-0069``), so they now take spine rows only.

Run 39 routed with no gcell edge over its capacity, and the final report has
+8.2 ps of setup at SS and +10.5 ps of hold at FF on 35,119 cells.

Figures
-------

=============================== ================ ================ ================
figure                          cluster-route-29 cluster-route-32 cluster-route-38
=============================== ================ ================ ================
cells, final                    40,514           34,599           36,338
hold delay cells                7,953            2,149            2,793
south input reach (mean, max)   168.3, 173.7 um  not run          9.7, 15.4 um
south input slew (max)          283.7 ps         not run          29.4 ps
spine later than slices (SS)    41.6 ps          4.3 ps           1.8 ps
flat setup, registers (SS)      +12.6 ps         +12.6 ps         0.0 ps
flat hold, registers (FF)       +10.5 ps         +12.1 ps         +11.1 ps
gcell edges over after global   0                0                1
router violations               0                0                0
=============================== ================ ================ ================

The 0.0 ps of flat setup in run 38 is time borrowed at a lockup latch
(``u_slice1`` into ``scan_lockup_2_2``); the flow's own final report has no
failing path. Global routing of run 38 left one gcell edge one track over
beside the resolved port's half-density strip, and detailed routing finished
it clean. Sign-off ``--only`` slack, clocks, electrical, routing,
exceptions, constrained, sdc and structure on run 38 is in the run table.
