Chickweed-ROP design review
===========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults shown by a failing case were kept. Findings
1 to 9 come from that review, and cases 10 to 15 from a second pass over the
refinement loop. The plan and the Chickweed-ROP interface carry every fix.
Findings 16 to 22 come from the closure work on the layouts after RTL
freeze, each shown by a run or a check that failed, and their fixes are in
the flow, the constraints, the benches and the own checks. Findings 23 to
27 come from the review of release 1.0.
Cluster bench runs are named by their ``+test`` value, and model runs as in
the Chickweed-ROP protocol models, section Counterexamples.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The flag-to-request path took six stages from the east column with no
       traffic, and one more when two slices flagged together. At peak six
       slices flag 1.5 times a cycle into a port that took one request a
       cycle, so the queue grew and the trackers filled.
     - serious
     - The tracker's output register is the slice's request register, the
       lane is two slots wide with one register per column stop and through
       traffic first, and a request beat holds two slots (the Chickweed-ROP
       plan, section Flag to request).
     - cluster ``refine`` and ``backpressure`` (each slice's request latency
       from the port with all six slices flagging, against its own idle
       figure, and each column's latency from the port against the
       interface's bound of 17, 18 or 19 cycles); routed timing of the lane
       in cluster-signoff-3; sign-off faults: request_lane_hold
   * - 2
     - Two primitives flag the same quad four cycles apart. Their requests
       differ only in tags that the shader never saw, so it cannot tell which
       primitive to shade at fine rate.
     - serious
     - A 16-bit source ID on every coarse beat, kept in the tracker entry and
       echoed in the request.
     - cluster ``refine`` with two primitives flagged on one quad, checked
       against the reference model; sign-off faults: request_source_pending
   * - 3
     - Tile A ends and the source opens tile G with no slice free, so G parks
       at its port for A's whole flush while beats of the other tiles queue
       behind it.
     - serious
     - Tile-retired message on ``req_*``, and the source keeps at most six
       tiles not yet retired.
     - cluster ``throughput`` across tile changes; cluster ``rules`` (a
       seventh tile counted in ``STAT_TILE_VIOLATIONS``); model run
       messages-limit-ended-tiles; sign-off faults: retire_before_last_beat
   * - 4
     - Quad 62 of tile A waits on ``frag0`` while quad 63 with end of tile
       passes on ``frag1``. A closes without quad 62, which reopens A in a
       slice that never sees an end of tile, and the ports stall.
     - serious
     - All coarse beats of a tile use one port, and the router counts
       breaches.
     - cluster ``rules`` (a tile on both ports, ``STAT_PORT_VIOLATIONS``);
       model run messages-tile-on-both-ports; sign-off faults:
       port_violation_rebind
   * - 5
     - At power-up a slice's root clock gate is off or unknown, so the
       slice sees no clock edge during its synchronous reset and leaves it in
       an unknown state.
     - serious
     - Reset is ORed into every root and group clock-gate enable, with the
       enable register on the ungated root. At the top the core reset also
       enters each spine group's gate directly, since a group gate closed at
       power-up would pass its first reset edge one edge after the logic.
     - four-state simulation after reset, with its outputs checked from edge
       3; cluster ``core_reset`` and ``idle`` with an idle slice; slice
       ``reset``
   * - 6
     - Entry 5 of slice 2 is requested, a core reset clears the tracker,
       entry 5 is taken again by a new tile, and the old fine fragment
       matches it.
     - serious
     - A 2-bit epoch in every tag, advanced by each core reset; fine
       fragments of an old epoch are discarded and counted.
     - cluster ``core_reset`` with fine fragments for requests made before
       the reset; model run messages-tag-without-epoch; sign-off faults:
       stale_fine_passed
   * - 7
     - The register rewrite after a core reset takes about one cycle per
       register, while a fragment taken in the first cycle after reset
       reaches the depth test about seven cycles later, with default
       configuration.
     - moderate
     - The fragment ports stay not ready until the rewrite has reached every
       slice, at most 40 cycles after ``rst_n`` rises.
     - cluster ``core_reset`` with a fragment presented in the first cycle
       after reset, checked against the programmed depth function; slice
       ``config``; the ports never ready within 13 cycles of ``rst_n``
       rising; sign-off faults: ports_ready_early
   * - 8
     - The SRAM views add 2.69 pJ per cycle per clock pin, 268 mW for 48
       macros on top of the specified 156 mW, and the kit's measured grid
       scaled to this density misses the top's share of the IR-drop limit.
     - serious
     - Sign-off reads SRAM views without their power tables, the drop is
       shared as 0.4% in a slice and 2.0% at the top at peak power, and a
       wide, dense M7 to M9 grid is sized by an IR run on the floorplan.
     - IR run on the floorplan; sign-off IR check at both levels
       (slice-signoff-7, cluster-signoff-3); ``own-ir``
   * - 9
     - ``axi_phase`` as a core-clock output left 118.7 ps under the AXI
       budget against about 127 ps of derate, clock-to-output and buffer.
     - moderate
     - ``axi_phase`` became a control-clock register, since replaced by
       ``ctl_phase`` (case 15).
     - as case 15
   * - 10
     - Coarse A is flagged, coarse B passes on the same samples with equal
       depth, and A's fine fragment, retesting depth, finds its own depth and
       writes over B's result.
     - serious
     - Fine fragments take no depth retest. The tracker entry keeps
       remaining coverage, which every later passing fragment of the quad
       clears.
     - slice ``tracker``; cluster ``refine``; model run
       pipeline-fine-retests-depth
   * - 11
     - With only the six-tile rule a source sends a tile's quads faster than
       refinements complete, so flags find the 32 entries busy and are
       dropped at full rate.
     - moderate
     - The source holds 32 credits per tile, one per coarse beat, returned
       when a quad is found unflagged or its refinement completes.
     - cluster ``workload`` (no dropped flag with every quad refined);
       cluster ``rules`` and slice ``tracker`` (a source past its credits,
       the drop counted); cluster ``credit_overrun`` (credit messages of 1
       to 32 that add up to the beats taken, with ``req_ready`` low); model
       run messages-tile-credits
   * - 12
     - The source draws a tile's coordinates again after its end of tile and
       before its tile-retired message. The new beats meet a closing slice,
       and the tile-retired message meets a reopened tile.
     - serious
     - Source rule 3: no coarse beat of a tile between its end of tile and
       its tile-retired message; the router discards and counts a breach.
     - cluster ``rules``; cluster ``throughput`` (reuse after retire); model
       run messages-reuse-before-retire
   * - 13
     - A control reset alone cleared the epoch, so refinements still in
       flight became stale and their fine fragments were discarded, and the
       tiles never flushed.
     - serious
     - The epoch is cleared only when both resets are asserted; a control
       reset alone leaves it.
     - cluster ``ctl_reset`` in mid-refinement; model run
       messages-control-reset-epoch
   * - 14
     - After a core reset the source still held tiles and credits that the
       cluster had discarded, and waited for their tile-retired messages
       forever. Coarse beats sent before it knew of the reset opened tiles
       that it then dropped.
     - serious
     - A new-epoch message is the first message after a core reset, and
       coarse beats carry the epoch, so the router discards those of an old
       epoch.
     - cluster ``core_reset``; model runs messages-no-epoch-message and
       messages-coarse-without-epoch
   * - 15
     - The fix of finding 9 timed ``axi_phase`` on the control clock, but the
       AXI master has only the core clock, so it had to sample the phase
       against a clock that it does not have.
     - moderate
     - ``ctl_phase`` is a core-clock register, high in each core cycle that
       ends with a rising edge of ``ctl_clk``.
     - sign-off timing of the AXI port and ``ctl_phase`` (cluster-signoff-3);
       cluster ``axi``
       (transfers only on the edges that ``ctl_phase`` marks); sign-off
       faults: ctl_phase_late
   * - 16
     - The flow's slice IR run compared the drop at an activity of 0.2 on
       every net, clocks ungated (68.8 mW), with a limit defined at the
       workload's power, and read 0.442% against 0.4%, so release-signoff-1
       failed on its first step. The summed check over both levels took the
       top's drop from the floorplan's estimate (1.226% at 1.25 times), not
       from a final layout.
     - moderate
     - The IR stage scales the cells to the workload's recorded power
       (45.0 mW) and judges 1.25 times the drop against 1.25 times the
       slice's share. The activity-0.2 run stays as a margin figure judged
       against nothing. The summed check takes both levels from their
       sign-off IR runs on the final layouts.
     - ``make rop_slice-ir`` on the layout of slice-signoff-7: 0.245% VDD,
       0.212% VSS against 0.5%; ``make own-ir`` on slice-signoff-7 and
       cluster-signoff-3: 1.772% VDD, 1.660% VSS against 3%;
       ``own-fault-ir``
   * - 17
     - ``+test=workload`` is not the peak bench run. On the final layouts of
       slice-signoff-7 and cluster-route-29, ``+test=throughput`` drew
       98.1 mW in the six slices against the workload's 88.6 mW, because
       the workload's rounds of six tiles ended and flushed together while
       the ports sat idle.
     - moderate
     - The workload sends 36 one-layer tiles, every quad refined, answers
       requests in the next cycle and staggers the flushes. It now draws
       102.3 mW in the six slices and 17.8 mW at the top, 5.5% over
       throughput in the slices (bench of commit b23c3db).
     - ``own-power-runs`` with ``own-fault-power-runs``
   * - 18
     - After routing, flat timing put the spine's registers 41.6 ps later
       than the slices' at SS, where the clock script read 3.6 ps, because
       it took the slices' insertion from their timing view (whose longest
       path ends at a memory) and late arrivals at the trunk. 5,514 of the
       top's 7,953 hold cells sat on scan shift paths, since the chains were
       stitched by place before the tree existed (cluster-route-29).
     - moderate
     - The slices' insertion is timed on the slice's routed registers, every
       arrival is taken midway between early and late, the balance is 5 ps
       with the last delay cell sized, and the top's chains are stitched
       again by clock leaf after the tree.
     - ``own-flat-timing`` and ``own-cell-kinds``: 4.3 ps apart at SS and
       2,149 hold cells with 555 on shift paths in cluster-route-32; 1.8 ps
       and 2,793 hold cells with 693 on shift paths in cluster-route-38,
       36,338 cells in all
   * - 19
     - The south pins' first cells stood a mean 168 um up the channel
       between ``u_slice0`` and ``u_slice1``, so the driver outside saw that
       wire: up to 284 ps of slew at the inputs' buffers in cluster-route-29,
       and 332 ps at a pin against the 320 ps limit in cluster-route-24.
     - moderate
     - Port buffer rows: 47 fenced rows across the channel's mouth for those
       ports' cells, with one more M5 strap pair across them.
     - ``own-ports`` with ``own-fault-ports``; cluster-route-38: mean reach
       9.7 um, worst slew 29.4 ps
   * - 20
     - The top's multicycle on the scan hops into the slices and on
       ``slice_scan_out`` rested on the slice's equivalence proof, which held
       ``scan_in`` at 0 and so could not show that ``scan_in`` is unused
       with ``scan_en`` at 0. And ``slice_scan_out`` followed the last slice
       flop, so it toggled with functional data in the functional mode.
     - serious
     - The slice's proof leaves ``scan_in`` free and holds ``scan_en``
       alone, and a fault run shows it failing on a netlist whose scan input
       feeds a flop. An AND2 gated by ``scan_en`` holds each
       ``slice_scan_out`` at 0 outside shift, and the exception on it is
       removed.
     - ``equiv-slice`` and ``equiv-fault-scan`` in CI; ``check-floorplan``
       and ``own-scan-cluster`` through the gates on cluster-route-38, whose
       sign-off exceptions and slack checks pass without it
   * - 21
     - Four cluster mutants survived the bench (``u_clocks.res_active``, one
       color bank's enable, the test clock mux's ``test_clk`` and one
       slice's ``resolve_read``, each stuck at 1), and one slice mutant (the
       root clock gate's enable), because no bench judged idle clocks or
       memory enables.
     - moderate
     - The interface states when idle clocks stop and when a color bank may
       be read, the color memory's model counts its clock edges and reads,
       both benches judge the counts, and ``+test=scan_clock`` clocks the
       core from ``scan_clk``. Four of the five now fail, each emulated on a
       patched copy of the RTL. ``res_active`` still survives, since its
       gated clock is seen only inside the top.
     - sign-off's mutants check at both levels in CI; cluster ``idle`` and
       ``scan_clock``; the ``res_active`` mutant is open
   * - 22
     - The scan check judged only the patterns at the chain ends, so a plain
       flop left off every chain, a scan flop whose enable did not come from
       ``scan_en`` and the simulator's warnings (a cell defined twice, for
       one) passed it.
     - moderate
     - The check now fails on a sequential cell that is neither on a chain
       nor listed with its reason, on a scan enable from elsewhere than
       ``scan_en``, and on any report line of the kinds that the simulator's
       table names.
     - ``own-scan-slice``, ``own-scan-cluster``; ``own-fault-scan``, whose
       damaged slice shows each item failing
   * - 23
     - Shift-mode hold was met by chance. The flow timed the functional mode
       alone, and the reset inputs' shift-mode hold missed by 5.7 ps in
       cluster-route-36 and met on the final layout without repair.
     - serious
     - The flow's repair, ECO and final stages time the functional and
       shift modes side by side at the slow and fast corners, and its
       report and check show both modes' worst setup and hold at each
       stage. Raising the resets' least delay cannot fail the check, so its
       fault lowers it.
     - flow-modes-1 to -4; ``check-flow`` at both levels; ``check-faults``,
       where a copy of the shift constraints with the resets' least delay at
       -80 ps fails on shift hold at FF
   * - 24
     - The fragment inputs took about 1,400 hold delay cells (1,511 in
       cluster-route-32), blamed on entry registers clocked late behind
       deep clock gates.
     - moderate
     - Measured on release 1.0 the entry registers sat within 5 ps of the
       port-register mean. The padding comes from the budget: the least
       input delay of 0 counts from the reference register's early arrival
       while the entry register is checked at its late one. The entry gates
       are split beside their registers and sized so that the registers
       lead the mean inside sign-off's window, and hold repair pads only
       ends that miss. The cell target stays open.
     - cluster-route-40 to -43; the release 1.1 run's cell kinds and
       sign-off slack at SS and FF in both modes; ``own-scan-cluster``
   * - 25
     - Flat timing judged only register-to-register paths. With the mean of
       both levels as reference, ``res_data`` read -42 ps on
       cluster-route-29 while the top's own reference passed it at +8.0 ps.
     - serious
     - The flat check judges every port path against its budget from the
       reference register that the hand-off SDC names for each mode and
       corner, and fails when the levels' mean register arrivals are more
       than 5 ps apart at SS or FF.
     - flat-ports-1; ``own-flat-timing`` and ``own-fault-flat-timing``
       (a moved reference fails the port paths, a damaged slice the gap)
   * - 26
     - The hand-off SDC was exact at the slow corner only, since the
       reference register's arrival differs at the fast one. Read at FF,
       the top's shift file was up to 5.4 ps off the project's constraints.
     - moderate
     - One SDC a mode and corner, each written in a session of that corner
       alone, and ``sdc_check.txt`` compares every one with the project's
       constraints.
     - handoff-corners-1; ``handoff-check`` and ``handoff-check-fault``
   * - 27
     - DRC was read on a sample: 129 of 192 slice windows and 410 of 1,443
       top windows in release 1.0, and windows without standard cells are
       drawn about once in a hundred draws.
     - moderate
     - Further seeds are drawn on the release layouts, chosen from the
       windows that each seed picks, and a coverage report over the run
       folders lists every window not yet read.
     - drc-coverage-1 and -2; ``drc-coverage`` and ``drc-coverage-fault``;
       coverage short of complete is listed as open

The protocol models found further rules that the loop needs: core reset
spacing, the source's handling of the new-epoch message, the allocation
bypass of pass masks, and the cycles in which a fine fragment reads its entry
and writes the color bank. They are listed in the Chickweed-ROP protocol
models, section What the models decided.
