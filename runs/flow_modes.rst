Both levels: shift mode timed and repaired in the flow
======================================================

Up to release 1.0 the flow timed the functional mode alone. That mode
exempts the resets from hold, since they are asynchronous and reach only
their synchronizers, while shift mode times them as inputs of ``scan_clk``
with no least delay outside. Run cluster-route-36 missed that check by
5.7 ps at the slow corner, and the final layout of release 1.0 met it with
no repair behind it. The flow check judged the functional mode alone too,
so a fault in the shift constraints could not make it fail.

Runs flow-modes-1 and -2 are the slice and the top rebuilt from synthesis to
GDS through the changed flow, and flow-modes-3 is the top's clock tree,
routing and ECO stages run again with the release 1.0 flow on the placement
of flow-modes-2, so that the two flows can be compared on one placement.

Two modes in one session
------------------------

The router's timer keeps several modes in one session, each with scenes of
its own, and its repair works on every scene at once. Before the flow was
changed, that was tried on the final database of release 1.0 in three
sessions: the functional mode alone, shift mode alone, and both modes with
shift mode in scenes of its own at the slow and fast corners. The worst
slacks of each mode were the same to 0.01 ps in the joint session as alone.

.. code-block:: text

   session         scene        setup (ps)   hold (ps)
   func alone      slow             8.17       28.24
                   fast           130.44       10.54
   shift alone     slow           169.50       11.91
                   fast           575.29       10.54
   both modes      slow             8.17       28.24
                   fast           130.44       10.54
                   shift_slow     169.50       11.91
                   shift_fast     575.29       10.54

Two things must be in that order. The first mode named replaces the
session's default mode and drops its constraints, so the functional mode is
named before its file is read. The shift scenes must exist before the shift
file is read, because its port delays count from the mean clock arrival of
that mode's own registers. In the first try the file came first, and every
input of shift mode lost its reference register, which read -211.9 ps of
hold at the slice scan inputs. The parasitics are read once for all scenes,
since the kit has one set of extraction rules, and that gave the same
figures as one read a corner.

A repair on the same database with the resets' least delay lowered to
-100 ps in shift mode found both synchronizers at -40.6 ps at the fast
corner and took them to +34.8 ps, while the functional setup at the slow
corner stayed at +8.17 ps. So repair does see both modes at once, and no
order of separate repairs is needed.

The flow now reads both modes from the clock tree on, so the clock tree,
routing and ECO stages repair setup and hold in both. Placement times shift
mode for its report alone, since with ideal clocks its 10 ns ask nothing of
placement's repairs. Every stage's row in ``reports/summary.txt`` has both
modes at both corners.

The check
---------

``make check-flow`` prints the flow's figures of every stage in both modes
and judges the checked stage's row. It also times the stage's database
itself with the constraints it was given, both modes at both corners, on
extracted wires once routed. Its fault run gives it a copy of the top's
shift constraints in which the resets' least input delay is lowered to
-80 ps against ``scan_clk``. The delay is lowered, since a raised least
delay only gives the resets more hold margin and could never fail. The
clean layout of flow-modes-2 meets the resets' shift hold by 60.4 ps
(``ctl_rst_n``) and 65.3 ps (``rst_n``) at the fast corner and by about
135 ps at the slow one. So -20 ps would leave about 40 ps (worked out, not
run), and -80 ps fails at the fast corner alone:

.. code-block:: text

   make check-faults, on the 6_route database of flow-modes-2
   PASS hold_func_fast: worst hold slack 11.0 ps at u_resets.ctl_hold$_DFF_P_/SI on extracted wires, constraints constraints/rop_cluster.func.sdc
   PASS hold_shift_slow: worst hold slack 25.4 ps at scan_lockup_8_0/D on extracted wires, constraints build/fault/rop_cluster.shift.sdc
   FAIL hold_shift_fast: worst hold slack -19.6 ps at u_resets.u_ctl_sync.first_stage$_DFF_P_/D on extracted wires, constraints build/fault/rop_cluster.shift.sdc
   check-faults: the floorplan and flow checks failed on their damaged inputs as expected

The same check on the clean constraints passes at both levels.

.. code-block:: text

   make check-flow LEVEL=rop_cluster CHECK_STAGE=6_route ROUTED=1
   PASS setup_func_slow: worst setup slack -0.0 ps at scan_lockup_11_5/D on extracted wires, constraints constraints/rop_cluster.func.sdc
   PASS hold_func_fast: worst hold slack 11.0 ps at u_resets.ctl_hold$_DFF_P_/SI on extracted wires, constraints constraints/rop_cluster.func.sdc
   PASS setup_shift_slow: worst setup slack 291.0 ps at slice_scan_out[6] on extracted wires, constraints constraints/rop_cluster.shift.sdc
   PASS hold_shift_fast: worst hold slack 11.0 ps at u_resets.ctl_hold$_DFF_P_/SI on extracted wires, constraints constraints/rop_cluster.shift.sdc
   flow check of rop_cluster 6_route: 0 failed

The fault's figure rests on the layout. Should a later layout give the
resets more than 80 ps at the fast corner, the fault run stops failing and
``check-faults`` fails on its first ``grep``, so the value is then set
again from that layout's figure.

What the shift mode repaired
----------------------------

On one placement, the release 1.0 flow (flow-modes-3) left shift mode's
hold at the fast corner below the 10 ps margin on two input ports, which the
functional mode times against another reference register:

.. code-block:: text

   worst hold at the fast corner by input port (ps)    flow-modes-3      flow-modes-2
                                                       func   shift      func   shift
   res_ready                                           13.7     8.9      18.9    17.3
   axi_*                                               20.4     9.4      49.4    42.7
   slice_scan_in*                                      23.5    18.8      24.2    22.6
   frag0_data*                                         22.5    17.7      23.9    22.3
   rst_n                                                  -    59.5         -    65.3
   ctl_rst_n                                              -    69.1         -    60.4

Shift mode reads 1.5 to 5 ps less hold than the functional mode at every
input, because its reference register and the scan clock's way from its pin
to the test clock mux differ. The resets needed no delay cell in either run,
and the scan inputs seven more (``slice_scan_in``, 9 against 2, and 2 on
``scan_in`` in both). Most of the added cells went to the fragment inputs
at the clock tree stage (1,256 cells on port paths after the tree, against
622), where shift mode reads their hold a few picoseconds lower on placement
estimates. Counted by the port that drives each delay cell's path, flow-modes-2
has 1,401 on ``frag0_data`` and 720 on ``frag1_data``, against 1,035 and 825.

.. list-table:: Top, final database (``make own-cell-kinds``)
   :header-rows: 1

   * - cells
     - release 1.0
     - flow-modes-3
     - flow-modes-2
   * - standard cells
     - 35,119
     - 35,586
     - 36,159
   * - clock buffers
     - 352
     - 470
     - 470
   * - repair buffers
     - 8,629
     - 8,405
     - 8,616
   * - hold delay cells
     - 2,055
     - 2,776
     - 3,158
   * - of them on port paths
     - 1,412
     - 1,862
     - 2,122
   * - on shift paths into scan inputs
     - 474
     - 515
     - 544
   * - elsewhere
     - 169
     - 399
     - 492

So shift mode costs 382 hold delay cells at the top on the same placement.
The rest of the change from release 1.0 comes before any repair: the slice
of flow-modes-1 has new timing views, so the top was synthesized and its
clock tree built again (470 clock buffers against 352).

Slack at both levels
--------------------

.. list-table:: Final databases on extracted wires (ps); the shift figures of flow-modes-3 were timed afterwards, the others are the flow's final report
   :header-rows: 1

   * - figure
     - slice, release 1.0
     - flow-modes-1
     - top, release 1.0
     - flow-modes-3
     - flow-modes-2
   * - setup, func, slow
     - +7.6
     - +14.0
     - +8.2
     - 0.0
     - 0.0
   * - hold, func, fast
     - +12.1
     - +10.2
     - +10.5
     - +12.3
     - +12.5
   * - setup, shift, slow
     - not timed
     - +5,495.6
     - not timed
     - +139.9
     - +291.3
   * - hold, shift, slow
     - not timed
     - +31.3
     - not timed
     - +22.8
     - +25.6
   * - hold, shift, fast
     - not timed
     - +10.2
     - not timed
     - +8.9
     - +12.5
   * - standard cells
     - 44,969
     - 45,030
     - 35,119
     - 35,586
     - 36,159

The top's 0.0 ps of setup in both new runs is time borrowed at a lockup
latch (6.9 ps into ``scan_lockup_11_5`` in flow-modes-2), which the report
gives as zero slack. The latch's path into the next slice has two cycles.
Setup into flip-flops and the ports, timed on the same final databases:

.. code-block:: text

   functional mode, slow corner            flow-modes-3   flow-modes-2
   into flip-flops                             +11.52         +8.96   (frag1_data[54]; res_ready)
   from res_ready                              +23.24         +8.96
   from frag0_data, frag1_data                 +14.54 +11.52  +15.01 +19.54
   into the outputs                            +25.12        +35.90

The hold cells that shift mode put on ``res_ready`` cost that port 14 ps of
its functional setup, and it is now the top's worst path into a flip-flop
at +8.96 ps. No setup check fails in either mode. In the slice, shift mode
times the same paths as the functional one with the inputs at 0 ps outside,
which the slice's functional constraints already ask of the flow, so its
figures differ from release 1.0 only as two repairs of one netlist do.

Flat timing of flow-modes-2 over the slice of flow-modes-1 (``make
own-flat-timing``) passes in both modes at both corners, with these changes
against release 1.0:

.. code-block:: text

                                          release 1.0    flow-modes-2
   func slow setup between registers       +12.64         0.00 (latch borrow into scan_lockup_11_5)
   func fast hold between registers        +10.54        +10.24 (u_slice0 depth memory write data)
   shift fast hold between registers       +10.54        +10.24
   top later than slices, slow              +3.1 ps       +2.3 ps
   top later than slices, fast              -3.9 ps       -6.9 ps

Both runs routed with no gcell edge over its capacity and no router
violation, before and after the ECO rounds.

Sign-off on flow-modes-2
------------------------

Sign-off's slack check on the layout of flow-modes-2 (flow-modes-4,
``signoff run --only slack``, 191 s) passed all 36 items, with shift-mode
hold at +12.4 ps at the fast corner and +25.1 ps at the slow one. It gives
no slack to the latch borrow that the flow reports as 0.0 ps, and its worst
setup is the path that shift mode's hold cells slowed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 191 s
   setup/func/SS   0.004469 ns (at least 0), res_ready to u_res_merge.res_valid$_DFF_P_/D
   hold/func/FF    0.012406 ns (at least 0), u_res_merge.read_select[4]$_DFF_P_/QN to u_res_merge.read_select[2]$_DFF_P_/SI
   hold/shift/SS   0.02505 ns (at least 0), u_stop1.gen_forward.forward_valid[1]$_DFF_P_/QN to u_stop1.gen_forward.forward_valid[0]$_DFF_P_/SI
   hold/shift/FF   0.012406 ns (at least 0), u_res_merge.read_select[4]$_DFF_P_/QN to u_res_merge.read_select[2]$_DFF_P_/SI

Sign-off reads ``res_ready`` 4.5 ps tighter than the flow (+4.5 against
+9.0 ps), about as release 1.0 read its worst path 2.8 ps tighter (+5.4
against +8.2 ps). The port's capture register ``u_res_merge.res_valid``
stands behind the resolved port's clock gate, about 54 ps after the
reference register at the fast corner on the clock tree stage, so its input
hold and setup pull against each other in the two modes. One delay cell
(``hold13226``, HB2xp67, 54.3 ps at the slow corner) now stands on the path,
where shift mode lacked about 1 ps of the 10 ps margin at the fast corner in
flow-modes-3. The resets' shift hold was not among the worst items.

What was not run
----------------

Sign-off was not run on flow-modes-3, so the cost of shift mode to
``res_ready`` in sign-off's terms rests on the flow's figures (+23.2 against
+9.0 ps). The slice's sign-off was not run on flow-modes-1. The flow picks
the reference register of the port delays at both corners together, where
sign-off picks one a corner, which is the likely cause of the gap between
the two readings of ``res_ready``; that was not traced path by path. The
latch borrow and the wider gap between the levels at the fast corner come
with the rebuilt slice and the top's new clock tree, not with shift mode,
since flow-modes-3 has the same borrow; they were left as they are.
