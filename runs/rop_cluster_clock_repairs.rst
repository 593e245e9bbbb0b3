rop_cluster: clock insertion, entry registers and repair buffers
================================================================

Release 1.0's top (cluster-route-39) ended with 35,119 standard cells, of which
8,629 were repair buffers and 2,055 hold delay cells, 1,412 of these on port
paths. The top's registers were clocked 469.0 ps after the ``clk`` pin at SS.
Before changing anything we classified the repair buffers and the port hold
cells on the 1.0 databases (``4_place``, ``5_cts``, ``6_route`` and
``6_final``), and then built the top once with every fix that the
classification justified (cluster-route-40). The slice was not rebuilt, and
every figure reads its 1.0 layout.

Repair buffers by net class
---------------------------

Each repair buffer of the final database was followed back through buffers
to the cell that drives its net and forward to its loads. The class comes
from the slice pins and ports among them (``in_*`` beats, ``res_*``,
``req_*``, ``cfg_*``, scan) or from the driver's module. Spine logic that
synthesis left with a plain number as its name could not be placed in a class
and is counted apart. The stage is the first database that holds the buffer.

.. list-table:: Repair buffers of the 1.0 final top (8,629)
   :header-rows: 1

   * - net class
     - placement
     - clock tree
     - routing, setup repair
     - routing, design repair
   * - fragment broadcast along the spine
     - 374
     - 1
     - 0
     - 126
   * - resolved-data merge to the east
     - 1,350
     - 37
     - 85
     - 1,766
   * - request merge
     - 132
     - 8
     - 3
     - 160
   * - configuration and control
     - 231
     - 3
     - 0
     - 183
   * - scan chains
     - 156
     - 2
     - 4
     - 187
   * - scan enable tree
     - 397
     - 34
     - 0
     - 86
   * - other spine logic
     - 1,428
     - 44
     - 25
     - 1,807
   * - all
     - 4,068
     - 129
     - 117
     - 4,315

Nearly all of the 4,315 buffers that design repair added on the global routes
were not slew or capacitance fixes. The route log reads::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0037] Found 8 long wires.
   [INFO RSZ-9972] Found 4169 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4560 buffers in 4501 nets.

The layout tool's design repair keeps a crosstalk margin of its own on every
net into or over a hardened block, once the global routes run over the slices
on M7. No limit of the project asks for it: sign-off judges slew against the
Liberty limit of 320 ps on extracted wires. The 4,068 buffers kept from
placement are mostly what timing-driven global placement spent on long spine
nets (``GPL-0107``, 390 um2 or 9.7% of the cell area).

Port hold cells by cause
------------------------

1,405 of the 1,412 port hold cells sit on ``frag0_data`` and ``frag1_data``.
Each of the 202 data bits of a port feeds three entry registers, one behind
each of the port's three entry gates (1,212 registers). On the 1.0 final
layout, with its extracted wires, the entry registers were not late:

.. list-table:: Entry registers against the mean register arrival, 1.0 final (ps)
   :header-rows: 1

   * - corner
     - mean register arrival
     - entry registers, mean offset by gate
     - entry registers, range
   * - SS
     - 469.0
     - -2.3 to +0.6
     - -4.7 to +2.0
   * - FF
     - 275.7
     - -1.9 to +0.4
     - -4.6 to +1.6

The padding comes from the budget itself. The inputs' least delay of 0 counts
from the reference register's early arrival, and the entry register is
checked at its late one, without pessimism removal between the two, because
the reference reaches the constraints as an input delay. On ``frag1_data[40]``
at FF the reference ``u_res_merge.coord[28]`` arrives at 254.2 ps early and
the entry register at 295.3 ps late, 41.1 ps apart (73 ps at SS). With 8 ps of
hold uncertainty, 5 ps of hold time and the flow's 10 ps margin, and about
16 ps from the port buffer and wire, a register clocked at the mean still
needs about 45 ps of padding at FF. Without the hold cells the entry paths
read -34.2 ps on average at FF (-44.4 ps worst) and -38.2 ps at SS. The
75 ps of ``frag1_data[66]`` in cluster-route-32 was that early-to-late
distance, not a late register. So none of the 1,412 cells is due to a late
entry register on the 1.0 final layout, and all of them are due to the
budget.

Changes of cluster-route-40
---------------------------

- The layout tool's crosstalk repair is off at the top from the clock tree
  stage on (``tools/rop_cluster_settings.tcl``). Slew, capacitance and
  setup are still repaired.
- The six entry gates are split into copies of about 32 registers, as the
  resolved port's gates are, and each copy drives its registers directly:
  the 107 tree buffers that the builder put below them go. A copy whose
  registers are still less than 25 ps ahead of the mean at SS takes its
  clock from the input of the buffer that drives it, while that keeps it
  within 30 ps, under sign-off's 37.0 ps window. The gates stay beside their
  registers and after the test clock mux.
- The builder's root buffer on the clock port's net is taken out again,
  since the entry buffer stands at the pin, and the entry buffer and the
  slice trunk's buffers are BUFx16f.
- The balance's last delay cell can be one of the faster buffers, and one more
  cell is tried when no size brings the two levels within 5 ps. With two cells
  the best size left -14.2 ps, and three cells with the last one a BUFx6f
  left -0.8 ps.

Figures
-------

.. code-block:: text

   cluster-route-40, clock tree stage
   clock: 36 fragment entry gates drive their registers directly, 107 tree buffers removed
   clock: fragment entry gates: 36 copies, 1 moved up the tree, registers 4.4 to 26.7 ps ahead of the mean at the slow corner
   clock: spine registers at 455.4 ps, slice registers at 456.2 ps, gap -0.8 ps

   cluster-route-40, own-flat-timing
   func slow clock by level: top registers 445.8 ps (8157), slice registers 445.1 ps (61854), top later by 0.7 ps
   func fast clock by level: top registers 262.4 ps (8157), slice registers 268.4 ps (61854), top later by -6.0 ps

.. list-table:: Top cells by kind (``make own-cell-kinds``)
   :header-rows: 1

   * - kind
     - cluster-route-39, final
     - cluster-route-40, clock tree
     - cluster-route-40, final
   * - clock gates
     - 328
     - 358
     - 358
   * - clock buffers
     - 352
     - 559
     - 559
   * - clock delay cells
     - 3
     - 3
     - 3
   * - port buffers
     - 1,159
     - 1,224
     - 1,224
   * - repair buffers
     - 8,629
     - 4,731
     - 4,736
   * - hold delay cells
     - 2,055
     - 619
     - 1,655
   * - all standard cells
     - 35,119
     - 30,092
     - 31,133
   * - hold: scan shift into a scan input
     - 474
     - 120
     - 559
   * - hold: port
     - 1,412
     - 487
     - 873
   * - hold: other
     - 167
     - 12
     - 220

.. list-table:: Clock and timing, final layouts (ps)
   :header-rows: 1

   * - figure
     - cluster-route-39
     - cluster-route-40
   * - mean register arrival, SS / FF (``make own-clock``)
     - 469.0 / 275.7
     - 445.8 / 262.4
   * - register skew, SS / FF
     - 21.9 / 14.8
     - 41.4 / 27.5
   * - slices' clock pins, SS
     - 216.4 to 235.4
     - 194.8 to 217.5
   * - entry registers ahead of the mean, SS: mean, most
     - 0.5, 4.7
     - 8.0, 28.0
   * - levels' mean arrivals, top later by, SS / FF (flat)
     - 3.1 / -3.9
     - 0.7 / -6.0
   * - flow's final report: setup SS, hold FF
     - +8.2, +10.5
     - 0.0 (a lockup latch borrowing 15.6 ps; next +6.0), +10.8
   * - flat between registers: setup SS, hold FF
     - +12.64, +10.54
     - 0.00 (the same latch), +10.85
   * - global routing, gcell edges over capacity
     - 0
     - 2

The crosstalk repair's buffers are gone (design repair added 5 buffers on the
global routes, against 4,560), which took 3,893 repair buffers and 3,986 cells
off the top. Routing ended with no violation in detailed routing and in both
ECO rounds.

The entry registers came out far less early than planned: the copies' leads
spread from 4.4 to 26.7 ps at SS after the tree and averaged 8.0 ps on the
final layout. Moving a copy up one level of the tree moves it about 30 ps,
which would take most copies past the window, so only one moved. The entry
paths still read -26.2 ps on average at FF without their hold cells, and the
hold repairs of the five rounds (tree, global routes twice, ECO twice) left
them at +31.2 ps on average against the 10 ps margin. The ECO rounds added
329 of the 873 port hold cells.

Sign-off's timing (``signoff run --only slack,electrical,clocks``, its own
extraction, the slice by its timing views) passed slack and electrical on
cluster-route-40, but two figures fall under the floors of release 1.1:

.. list-table:: Worst slack by sign-off, cluster-route-40 (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - hold TT
   * - ``func``
     - +3.3
     - +128.8
     - +34.4
     - +11.2
     - +22.5
   * - ``shift``
     - +260.1
     - +600.4
     - +21.1
     - +7.6
     - +12.9

The setup figure is ``u_slice1`` into ``scan_lockup_13_2``, a lockup latch
whose input now carries a hold cell: the cells into lockup latches rose from
36 to 91. The shift-mode hold figure is ``res_ready`` into
``u_res_merge.entry_valid[0]``, which the flow does not time, since its
repairs see the functional mode alone; ``frag1_data[46]`` follows at +9.7 ps.
The scan shift simulation (``make own-scan-cluster``) passes every chain on
this layout.

Not done and open
-----------------

- Setup at the top +3.3 ps against at least +5 ps, and shift-mode hold
  +7.6 ps at FF against at least +10 ps, both by sign-off.

- Cells: 31,133 against at most 30,000. Hold cells: 1,655 against at most 500.
  A finer choice of each entry copy's clock net (any tree net near the gate,
  not only the next one up) would give every copy the planned lead, and the
  over-padding of the entry paths by the successive hold rounds was not
  worked on. The shift-path hold cells rose from 474 to 559 with 701 hops
  between leaves (600 before), since the split gates added leaves.
- Insertion: 445.8 ps at SS against the aim of 400 ps. The slices' path sets
  it, and the top's tree is still balanced to it with three delay cells. The
  trunk from the pin to the root mux (97 um after one repeater, the mux's
  60 ps) and the 242 um net of the slice trunk's root were not rebuilt.
- Flat gap at FF: -6.0 ps against at most 5 ps. The balance is made at SS
  alone, since the slice's insertion table is timed at SS only.
- Global routing left 2 gcell edges over capacity (0 in 1.0); detailed
  routing was clean.
- Clock buffers rose from 352 to 559, since the builder gave each split copy
  its own small tree before the script removed the 107 under the entry
  copies.
- Not run on this layout: equivalence, the flow check, the scan output
  gates' and the gates' enable checks at sign-off, power, IR, DRC and LVS.


Second round: cluster-route-41 to cluster-route-43
---------------------------------------------------

The second round started from cluster-route-40 and worked on the hold
padding, the entry registers' lead and the balance at the fast corner. The
slice was not rebuilt, and every figure reads its 1.0 layout.

Hold padding. The route log of cluster-route-40 shows where the entry paths
gained their 31 ps over the margin. After the clock tree every end met
10 ps, yet each later repair padded ends that already met it::

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 873 endpoints meet hold too narrowly for coupling and variation. They are padded
   for up to 0.6 % of the area (3 % under skew on purpose); ...
   [INFO RSZ-0032] Inserted 413 hold buffers.

That is the router's own margin for coupling, which it raises to 3% of the
area where the clock has skew on purpose, as the early entry registers are.
No limit of the project asks for it. The top's hold repair now takes
``-hold_missed_only`` from ``PNR_HOLD_OPTIONS`` (``tools/tools.mk``), so that
it mends only ends below the 10 ps margin, which stays as it was. From
cluster-route-42 on it also aims a mended end 2 ps past the margin
(``-hold_beyond 2``), because sign-off read ends that repair had brought to
the margin up to 0.9 ps below the flow's figure in cluster-route-41. The
slice has no such options, and its commands are unchanged.

Entry registers. The first round hung each entry copy on the next tree net
up and gave it an ICGx2 in RVT. Timing the copies in place showed that the
gate's cell matters more than its net: into 32 registers an ICGx5 in SLVT is
about 50 ps faster at the slow corner than an ICGx2 in RVT, and the tree
builder had already sized most copies to it. The clock stage now tries, for
every copy, the nets of the spine's tree within reach (only nets reached
through buffers, so every copy stays behind the test clock mux and below no
other gate) and eight gate cells, and keeps the pair that puts the
registers earliest at both corners without passing 31 ps at either. A buffer
of its own in front of a copy was tried too. The first attempt at
cluster-route-42 searched nets, such buffers and only the smaller gate cells,
left the copies 23 ps behind the mean on average, and was stopped at the
clock stage. Timed on the clock stage of cluster-route-41, the buffer cost
about 30 ps, so it was dropped. In cluster-route-42, 13 of the 36 copies moved up the tree and came
20 to 29 ps ahead at the slow corner (sign-off's window read 30.9 ps at SS
and 19.0 ps at FF, against 37.0 ps). The mean moved with them, and sign-off
read ``frag0_valid`` into ``u_frag_port0.count[0]`` at -3.9 ps in the shift
mode and +7.3 ps in the functional mode at FF, so no other net is tried in
cluster-route-43 (``block_entry_clock_trials`` 0). Its copies choose their
gate cell alone and lead by 9.3 ps on average.

Balance at both corners. ``slice_clock.tcl`` now times the slice's insertion
at the fast corner too, and the balance judges both gaps. Delay cells in LVT
and RVT scale differently between the corners (a BUFx4 in LVT in place of
RVT took 8.4 ps off the slow gap and 2.6 ps off the fast one), so every delay
cell is sized in turn from the trim list for the smaller worse gap. Flat
timing read the spine 1.5 ps later at SS and about 2.3 ps later at FF than
the clock stage's estimate in cluster-route-40 and -41, and the balance aims
at those routed gaps (``block_clock_balance_offset``).

Global routing. Two to four gcell edges beside the resolved port's region
stayed one track over capacity (cluster-route-40 and -41). No capacity is
held back any more (``block_route_adjustment`` 0), and global routing ended
with none over in cluster-route-42 and -43, with detailed routing clean.

.. list-table:: Top cells by kind at the final stage (``make own-cell-kinds``)
   :header-rows: 1

   * - kind
     - cluster-route-39
     - cluster-route-40
     - cluster-route-41
     - cluster-route-42
     - cluster-route-43
   * - clock gates
     - 328
     - 358
     - 358
     - 358
     - 358
   * - clock buffers
     - 352
     - 559
     - 559
     - 559
     - 559
   * - repair buffers
     - 8,629
     - 4,736
     - 4,712
     - 4,878
     - 4,868
   * - hold delay cells
     - 2,055
     - 1,655
     - 696
     - 821
     - 723
   * - hold: port
     - 1,412
     - 873
     - 550
     - 652
     - 583
   * - hold: scan shift into a scan input
     - 474
     - 559
     - 130
     - 151
     - 129
   * - hold: scan into a lockup latch
     - 36
     - 91
     - 6
     - 7
     - 3
   * - hold: other
     - 167
     - 220
     - 16
     - 18
     - 11
   * - all standard cells
     - 35,119
     - 31,133
     - 30,075
     - 30,364
     - 30,284

.. list-table:: Clock and timing, final layouts (ps)
   :header-rows: 1

   * - figure
     - cluster-route-40
     - cluster-route-41
     - cluster-route-42
     - cluster-route-43
   * - entry registers ahead of the mean, clock stage, SS / FF (mean)
     - 8.0 / -
     - 9.5 / 7.4
     - 10.2 / 7.9
     - 9.3 / 7.2
   * - mean register arrival, SS / FF (``make own-clock``)
     - 445.8 / 262.4
     - 450.6 / 265.4
     - 447.4 / 263.7
     - 446.4 / 263.2
   * - register skew, SS / FF
     - 41.4 / 27.5
     - 26.4 / 19.1
     - 44.5 / 29.5
     - 25.5 / 17.9
   * - levels' mean arrivals, top later by, SS / FF (flat)
     - 0.7 / -6.0
     - 6.1 / -2.4
     - 2.8 / -4.2
     - 3.1 / -4.0
   * - flat between registers: setup SS, hold FF
     - 0.00, +10.85
     - +9.53, +10.25
     - +12.64, +10.10
     - +12.64, +10.33
   * - gcell edges over capacity after global routing
     - 2
     - 4
     - 0
     - 0

Sign-off's timing (``signoff run --only slack,electrical,clocks``, folders
``/var/cache/so-top-41`` to ``-43``) gave:

.. list-table:: Worst slack by sign-off (ps)
   :header-rows: 1

   * - run
     - func setup SS
     - func hold SS / FF / TT
     - shift hold SS / FF / TT
     - verdict
   * - cluster-route-41
     - +13.4
     - +21.1 / +9.1 / +13.8
     - +12.0 / +4.7 / +6.9
     - slack, electrical and clocks pass
   * - cluster-route-42
     - +13.5
     - +14.2 / +7.3 / +9.3
     - -3.9 / -2.4 / -
     - slack fails (shift hold at ``u_frag_port0.count[0]``)
   * - cluster-route-43
     - +24.0
     - +19.9 / +6.5 / +13.0
     - +1.8 / -2.4 / -0.01
     - slack fails (shift hold, ``req_ready`` into ``u_req_merge.entry_valid[0]``)

The lockup-latch setup miss of cluster-route-40 is gone: its two hold cells
were padding, and with the padding off the cells into lockup latches fell
from 91 to 3 to 7. The functional setup floor of +5 ps holds in all three
runs. The ports' window in the clocks check read 21.9 ps at SS in
cluster-route-41 (a lockup latch, late) and 30.9 ps in cluster-route-42 (an
entry register, early), both within 37.0 ps.

The hold floor of +10 ps is not met. Without the padding the flow's hold
figure is what sign-off reads within about a picosecond in the functional
mode, and the worst functional ends land at +6.5 to +9.1 ps at FF on port
paths, whose reference register sign-off picks from its own extraction. In
the shift mode, which the flow does not time, the port paths read down to
-2.4 ps at FF, since the padding no longer covers them by chance. The flow's
repair of the shift mode is being added to the flow itself. Until it is,
cluster-route-41 is the best layout that passes sign-off's slack, and
cluster-route-43 is the layout of the flow as it stands.

Not done and open
~~~~~~~~~~~~~~~~~

- Cells: 30,075 (cluster-route-41) and 30,284 (cluster-route-43) against at
  most 30,000. Hold cells: 696 and 723 against at most 500, 550 and 583 of
  them on ports, put there by the budget (about 45 ps of padding at FF for a
  register at the mean) and not by late registers.
- Entry registers lead the mean by 9 ps on average, not 25 to 30 ps. Moving a
  copy up a level with a slower gate gave 20 to 29 ps, but only 13 copies
  found such a net within reach, and the mean's move broke shift-mode hold
  elsewhere.
- Hold at sign-off under +10 ps in both modes, and negative in the shift
  mode on cluster-route-42 and -43, as above.
- Insertion: 446.4 ps at SS against the aim of 400 ps. The trunk into the
  root mux and the slice trunk's root net were not rebuilt.
- The scan shift simulation (``make own-scan-cluster``) passes every chain
  on cluster-route-43. Not run on these layouts: equivalence, the flow check,
  the gates' enable checks at sign-off, power, IR, DRC and LVS.

