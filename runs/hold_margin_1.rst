Top: hold margin restored with sign-off's timing in the flow (hold-margin-1)
============================================================================

Release 1.1's top met hold at sign-off by +6.0 ps at FF in shift mode,
although the flow had repaired every end to 10 ps (run record
hold-correlation-1). The flow now times its ECO rounds and its final report
as sign-off does. For each routed stage, the open timer that sign-off runs
extracts the stage's DEF and writes each mode's constraints at each corner
with the port budgets' reference registers resolved on that extraction
(``flow/lib/resolve.tcl``, the ``timing_<stage>`` step). Each ECO round is a
session of its own, timed on the ``timing_`` folder of the database before
it, with every mode and corner as a mode of its own
(``flow/lib/timing.tcl``). The final parasitics are that extraction too.

On release 1.1's top database, the router's session with both corners
loaded and these files gave exactly the slacks of one session a corner (60
ends of ``make own-hold-correlation``, no difference above 0.00 ps).

All runs below started from the build of release 1.1's flow, with the
slice's placement and routing of release 1.1. Sign-off's figures come from
``signoff run ... --only slack -j 4``. The flow's are the final report's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup SS / hold FF (ps)
     - sign-off setup SS / hold (ps)
     - note
   * - hold-margin-1-slice
     - slice: ECO rounds and final report on sign-off's timing
     - +20.9 / +12.3
     - +21.07 / +12.29
     - the 60 ends agree within 0.03 ps
   * - hold-margin-1-a
     - top: the same
     - +5.6 / +10.1
     - +3.04 / +10.12
     - setup under the 5 ps floor, at ``res_ready`` to ``u_res_merge.grant[1]``
   * - hold-margin-1-b
     - hold repair keeps 5 ps of setup; buffers at the test mux's A1 and B1
     - +15.3 / +10.2
     - +12.19 / +10.27
     - the slow corner still 3.4 ps off at the mux
   * - hold-margin-1-c
     - buffers at all four mux inputs
     - +9.7 / +10.6
     - +6.72 / +10.63
     - repair removed the A2 buffer and moved B2 off its own
   * - hold-margin-1-d
     - the four buffers and their nets held
     - +7.1 / +10.2
     - +7.10 / +10.22
     - every end of the table within 0.14 ps
   * - hold-margin-1-e
     - both levels rebuilt with spare cells; ends that hold repair leaves get
       a buffer at their pin
     - +6.0 / +10.1
     - +5.80 / +10.13
     - the FF ends within 2 ps; one SS end 3.5 ps worse in the flow

Causes
------

Setup at ``res_ready``. The ends from ``res_ready`` into the resolved
port's control registers need hold at FF in shift mode, where the input has
0 ps outside, and setup at SS in the functional mode with 400 ps outside.
Hold repair, which the round ran with no setup margin, took their setup
from 22.8 to 5.2 ps in the flow (run a), and sign-off read 3.04 ps. The top's
ECO round now gives hold repair the same 5 ps setup margin as setup repair
(``flow/rop_cluster/eco.tcl``).

The test clock mux. In run a the flow still read the slow corner's setup
2.6 ps and one hold end 2.8 ps better than sign-off. The mux
``u_clocks.u_test_mux.u_mux`` (an AO22x2) had slews of 45, 49, 73 and
274 ps at A1, A2, B1 and B2 at SS. Sign-off's timer gives its output the
worst slew of all four inputs, the selects under case analysis too: with
buffers on A1 and B1 alone, its output still read 37.1 ps against the flow's
own, and the slow corner 3.4 ps off (run b). With every input buffered and
held, the four slews are 9.6, 11.1, 11.5 and 15.2 ps, the output reads
30.1 ps, and both timers agree (run d). The buffers delay every register of
a mode alike, so the clock balance did not move.

Table
-----

Run d, ``make own-hold-correlation`` (limit 2 ps on the 20 worst ends at FF
in each mode, the slow corner listed). The largest difference is 0.08 ps at
FF in both modes and 0.14 ps at SS. The first lines:

.. code-block:: text

   func FF (fast), hold slack in ps
   end                                                      sign-off   flow   off
   u_clocks.ctl_phase$_DFF_P_/SI                               10.22  10.22  +0.00
   u_stop1.gen_forward.gen_beat[1].beat[174]$_DFF_P_/SI        10.32  10.34  +0.02
   u_router.tile_closed[0]$_DFFE_PP_/SI                        10.34  10.33  -0.01
   u_regs.counter[47]$_DFFE_PP_/SI                             10.60  10.60  -0.00

   shift FF (shift_fast), hold slack in ps
   u_clocks.ctl_phase$_DFF_P_/SI                               10.22  10.22  +0.00
   u_res_merge.turn$_DFFE_PP_/D                                10.99  11.03  +0.04

   hold correlation: PASS flow within 2.0 ps of sign-off on every end at the fast corner

Ends that hold repair leaves. With spare cells in the placement (run e),
``u_req_merge.read_select[0]`` to ``[3]`` from ``req_ready`` read 5.4 to
7.6 ps of hold at FF in shift mode after the first round, with 32 to 52 ps
of setup of their own. Hold repair left them (RSZ-0064) even without a
setup margin, since the cell it would add sits on the net that also feeds
``u_req_merge.req_valid``, whose setup it would take to 2.9 ps. The round now
puts a buffer beside each such end's pin, the fastest of BUFx2 in SLVT, LVT
and RVT and HB1 that brings it to 10 ps while its own setup keeps 5 ps: the
four ends went to 17.9 to 21.8 ps of hold with 31 to 34 ps of setup, and
``u_frag_port1.count[1]`` from 9.94 to 18.4 ps with 8.2 ps of setup.

What was not run
----------------

Runs a to d had no spare cells. Only the slack check of sign-off was run
on any of them; the release run of release 1.2 has the whole sign-off and the
table on its own layouts. Each top run rebuilt the top from its clock tree
stage or earlier, so the placements differ a little between runs a to d.
