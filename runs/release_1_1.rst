Chickweed-ROP release 1.1
=========================

Release 1.1 takes back the power and area that release 1.0 left in the
layout, and adds the shift-mode repair, the flat port-path check, the
per-corner hand-off constraints and the DRC coverage that the review of 1.0
asked for. Every target of the requirements stays met with the same
constraints, uncertainty and derates.

Baseline
--------

Measured on 2026-12-23 on release 1.0's final databases, rebuilt from commit
b68d7ed (its slice views and its top's hand-off folder are byte-identical to
those of the release run), with the project's own scripts:
``make own-cell-kinds``, ``make own-cell-kinds-slice``, ``make own-clock``,
``make own-flat-timing`` and ``make own-power``.

Standard cells by kind, final layout:

=================================== ============= ===============
kind                                ``rop_slice`` ``rop_cluster``
=================================== ============= ===============
logic from synthesis                25,711        13,798
logic restructured by repair        329           252
flops                               10,309        8,415
lockup latches                      0             112
scan output gates                   0             16
clock gates                         168           328
clock buffers                       621           352
clock delay cells                   0             3
port buffers                        828           1,159
repair buffers                      1,850         8,629
hold delay cells                    5,153         2,055
standard cells                      44,969        35,119
=================================== ============= ===============

Hold delay cells by the class of path that they repair:

=================================== ============= ===============
class                               ``rop_slice`` ``rop_cluster``
=================================== ============= ===============
scan shift into a scan input        3,566         474
slice to spine                      0             2
port                                353           1,412
other                               1,234         167
=================================== ============= ===============

At the top, 4,861 repair buffers stand after placement and 8,629 after
routing, and 746 hold cells after the clock tree, 1,919 after routing and
2,055 after the ECO rounds.

Standard-cell power at the workload (``+test=workload`` on the final
netlists) at the typical corner, in mW:

============================== ============= ============= =========
group                          six slices    top           cluster
============================== ============= ============= =========
clock network                  39.37         5.09          44.46
registers                      48.11         7.30          55.41
combinational logic            14.77         5.19          19.96
standard cells in all          102.26        17.58         119.84
leakage, within the above      0.23          0.05          0.28
============================== ============= ============= =========

The idle share was 3.30% at TT and 5.79% at SS 100 C.

Clock insertion of ``clk`` in the functional mode, from the clock's source
edge to the register clock pins, each pin midway between its early and late
arrival, in ps:

=============================== ============================ ============================
level                           SS: mean (min to max, skew)  FF: mean (min to max, skew)
=============================== ============================ ============================
``rop_slice`` alone, from its   246.5 (238.0 to 256.7, 18.7) 145.6 (138.8 to 154.2, 15.4)
pin
``rop_cluster``, its own        469.0 (460.4 to 482.2, 21.9) 275.7 (268.9 to 283.7, 14.8)
registers
the slices' pins at the top     216.4 to 235.4               126.4 to 144.9
flat, the top's registers       469.0                        275.7
flat, the slices' registers     465.9                        279.7
=============================== ============================ ============================

In flat timing the top's registers are 3.1 ps later than the slices' at SS
and 4.0 ps earlier at FF. The mean at the top's port registers, which the
port budgets count from, was 473.2 ps at SS in cluster-record-1.

What changed
------------

============================== =============================================
area                           change (run records)
============================== =============================================
slice power                    the written bits of the depth lanes and the
                               broadcast unit take a clock gate per pixel
                               row, the root gate moves to the centre of
                               the registers, and the tree takes BUFx8 to
                               BUFx16f (rop_slice written bits behind row
                               gates, slice-power-1 to -4)
slice cells                    scan chains ordered by clock leaf after the
                               tree, and a second ECO round
                               (slice-restitch-1 and -2)
top cells and hold             no crosstalk buffering, entry gates split and
                               sized to lead the mean, hold repair of missed
                               ends only, the slice trunk balanced at both
                               corners, the slice's clock buffers
                               (cluster-route-40 to -43)
flow                           repair, ECO and reports in both modes
                               (flow-modes-1 to -4)
flat timing, hand-off          port paths and the level gap judged; one
                               hand-off SDC a mode and corner (flat-ports-1,
                               handoff-corners-1)
DRC                            coverage report over draws (drc-coverage-1)
============================== =============================================

The slice's RTL changed after the freeze for the row gates. The reason is
written in ``rop_depth`` and ``rop_broadcast``: each written bit is set by
its own decode and cleared with the tile, so synthesis finds no enable that
bits share, and without a gate each bit takes every clock edge (14.5 million
of the slice's 34.1 million register clock edges at the workload). The
function is the same in every cycle, and the slice bench, equivalence and
sign-off's rtl check pass on it.

Candidate runs
--------------

``make signoff`` ran from a clean clone of commit 26abedc on an empty build
folder from 2026-12-23T19:02:42Z. The slice gave
``SIGNOFF PASS rop_slice: 30 passed; not applicable: frozen, antenna,
rebuilt, levels`` with ``--release`` (setup +21.1 ps, hold +12.3 ps, power
38.8 mW, IR 0.205% VDD and 0.232% VSS, mutants 29 of 30 and 20 of 20). Its
final DEF and timing views equal those of the working build that the DRC
draws read (the GDS differs only in its header). The run was stopped in the
top's sign-off, since the same layouts had already shown two failures of
own checks that the run would meet:

- ``own-flat-timing``: the levels' mean register arrivals +6.5 ps apart at
  SS (at most 5 ps).
- ``check-faults``: the shift-mode fault run expected the slow corner to
  pass, and on this layout the resets fail there too at -80 ps. The
  expectation was changed in commit f2a362f; ``make ci`` from a clean clone
  of that commit passed (16 passed).

The top of 26abedc, timed by sign-off ``--only`` runs on the same layout,
gave setup +15.4 ps, hold +8.4 ps at FF, 250.0 mW and IR 0.978% VDD and
0.917% VSS.

Level gap (cluster-route-44)
----------------------------

The two levels' trees scale differently from FF to SS: the slices' trunk is
long wire into large LVT buffers and slows less than the spine's gates and
mux, so the gap moved by about 10 ps between the corners, and delay cells,
which always add more at SS, could not centre both. The slice trunk's
buffers are now RVT, which slow more at SS, and the balance aims at the
offsets that the candidate's routed layout showed. Run cluster-route-44,
own checks on its final database:

=============================== ================== ==================
figure                          26abedc            cluster-route-44
=============================== ================== ==================
level gap, flat, SS / FF        +6.5 / -3.9 ps     -2.7 / -1.5 ps
flat setup, between registers   +15.1 ps           +16.9 ps
flat hold, FF                   +10.2 ps           +10.4 ps
flat port setup / hold, worst   +6.3 / +9.6 ps     +13.5 / +12.5 ps
top standard cells              30,229             30,032
hold delay cells                1,055              1,090
top registers' mean, SS / FF    436.5 / 259.1 ps   452.1 / 270.0 ps
=============================== ================== ==================

Every verdict of ``own-flat-timing`` passed on cluster-route-44.

Sign-off ``--only`` on cluster-route-44 (with ``--record``): setup +7.4 ps at
SS, hold +6.0 ps at FF in shift mode, power 249.9 mW, IR 0.978% VDD and
0.917% VSS, port registers within 24.6 ps of their mean; every check run
passed. Hold is positive but below the release's +10 ps floor, lower than
26abedc's +8.4 ps, and setup lower than its +15.4 ps: the later slice trunk
moved the top's mean arrival up by about 16 ps, and the port paths with it.

Release run of the candidate (first)
------------------------------------

``make signoff`` from a clean clone of commit 41f09ce on an empty build
folder, started 2026-12-23T20:35:55Z. Both levels gave SIGNOFF PASS with
``--release`` (the slice 30 passed, the top 31 passed, records compared),
and the floorplan checks of both levels and the four-state reset check
passed by 22:34Z. The own checks and fault runs after them were still
running when the working time ended and were not read, so that run does not
make the release.

Release run
-----------

Release 1.1 is commit f43c3b3. ``make signoff`` ran from a clean clone of it
on an empty build folder, with ``env -i`` and an empty home, from
2026-12-23T23:28:15Z to 2026-12-24T01:39:02Z (2 h 11 min), and ended with
``signoff: every step passed``. The flow and its inputs are those of
41f09ce, since f43c3b3 adds documents and the routed picture only. Its final
DEFs are those of cluster-route-44 (``8bc40f06...``) and of the slice that
the DRC draws read (``6412cec2...``).

========================== ==================================================
step                       result
========================== ==================================================
slice build                passed, with the slice's own IR run
slice sign-off             SIGNOFF PASS rop_slice: 30 passed; not applicable:
                           frozen, antenna, rebuilt, levels
top build                  passed, with the floorplan IR run
top sign-off               SIGNOFF PASS rop_cluster: 31 passed; not
                           applicable: frozen, antenna, rebuilt
floorplan checks           passed at both levels
four-state reset check     passed
own checks                 passed (scan at both levels, cells, power, power
                           runs, IR, ports)
flat timing                passed, every verdict of both modes at SS and FF
clock report               passed
hand-off check             passed, every view read back
fault runs                 passed: each own check failed on its damaged
                           input, and the flow, reset, hand-off and scan
                           equivalence faults were caught
========================== ==================================================

Both sign-off runs compared their records. ``signoff lock`` in the same
clone afterwards gave ``LOCK PASS`` (0 of 47 locked files missing or
changed, 0 pending rows). ``make own-cell-kinds`` and ``make
own-cell-kinds-slice``, which ``make signoff`` does not run, ran in the same
clone after it. ``make ci`` passed from a clean clone of 42184e9 (16
passed), whose flow is the release's.

Release targets
---------------

============================== ================ ================== ================== ====================
figure                         target           release 1.0        release 1.1        run
============================== ================ ================== ================== ====================
top standard cells, final      at most 30,000   35,119             30,032 (missed)    own-cell-kinds
hold delay cells at the top    at most 500      2,055              1,090 (missed)     own-cell-kinds
standard-cell power, workload, 5% below 1.0     119.84 mW          84.52 mW (-29.5%)  own-power
TT
idle share, TT and SS 100 C    at most 15%      3.30%, 5.79%       5.13%, 8.28%       own-power
top registers' mean insertion, aim 400 ps at SS 469.0, 275.7 ps    452.1, 270.0 ps    own-clock
SS and FF                                                          (missed)
level gap, flat, SS and FF     at most 5 ps     +3.1, -3.9 ps      -2.7, -1.5 ps      own-flat-timing
setup, SS: slice, top, flat    +12, +5, +10 ps  +16.0, +5.4,       +21.1, +7.4,       sign-off slack,
                                                +12.6 ps           +16.9 ps           own-flat-timing
hold: slice, top, flat         +10 ps each      +12.0, +10.2,      +12.3, +6.0        sign-off slack,
                                                +10.5 ps           (missed), +10.4 ps own-flat-timing
IR at 1.25 times, sum of the   3% a rail        1.77%, 1.66%       1.48%, 1.44%       sign-off ir, own-ir
levels, VDD and VSS
============================== ================ ================== ================== ====================

Release 1.0's figures are from its own record and the baseline above; 1.1's
from the release run, except the cells (own-cell-kinds in the release
clone). Sign-off's top hold of +6.0 ps is at FF in shift mode, on
``res_ready`` to ``u_res_merge.res_valid``. The three missed rows are the
release's own targets, not limits of the requirements, and no check fails on
them. Run record hold-correlation-1 finds why the flow read that end 5.3 ps
better than sign-off.

Standard cells by kind, final layout (own-cell-kinds in the release clone):

=================================== ============= ===============
kind                                ``rop_slice`` ``rop_cluster``
=================================== ============= ===============
logic from synthesis                25,373        13,668
logic restructured by repair        97            186
flops                               10,309        8,415
lockup latches                      0             112
scan output gates                   0             16
clock gates                         296           358
clock buffers                       421           341
clock delay cells                   0             3
port buffers                        833           1,226
repair buffers                      1,809         4,617
hold delay cells                    1,946         1,090
standard cells                      41,084        30,032
=================================== ============= ===============

Hold delay cells by the class of path that they repair:

=================================== ============= ===============
class                               ``rop_slice`` ``rop_cluster``
=================================== ============= ===============
scan shift into a scan input        638           122
slice to spine                      0             0
port                                468           928
other                               840           40
=================================== ============= ===============

Standard-cell power at the workload at the typical corner, in mW (own-power
in the release run):

============================== ============= ============= =========
group                          six slices    top           cluster
============================== ============= ============= =========
clock network                  22.18         5.31          27.48
registers                      30.67         7.39          38.06
combinational logic            14.27         4.71          18.98
standard cells in all          67.12         17.41         84.52
leakage, within the above      0.24          0.03          0.27
============================== ============= ============= =========

In idle the cluster draws 4.34 mW at TT (5.13%) and 5.78 mW at SS 100 C
(8.28%). Sign-off's power, memories included, is 38.84 mW a slice and
249.94 mW at the top.

Clock insertion of ``clk`` in the functional mode (own-clock and
own-flat-timing in the release run), in ps:

=============================== ============================ ============================
level                           SS: mean (min to max, skew)  FF: mean (min to max, skew)
=============================== ============================ ============================
``rop_slice`` alone, from its   225.3 (213.2 to 236.4, 23.2) 136.0 (128.8 to 145.7, 16.9)
pin
``rop_cluster``, its own        452.1 (432.7 to 462.5, 29.8) 270.0 (255.4 to 278.0, 22.7)
registers
the slices' pins at the top     222.9 to 247.8               125.6 to 149.5
flat, the top's registers       452.1                        270.0
flat, the slices' registers     454.7                        271.5
=============================== ============================ ============================

Sign-off's clock latency at the top is 0.606 ns, and its port registers lie
within 24.6 ps of their mean.

DRC coverage
------------

Each level's release draw (seed 0) found no marker. On these layouts the
slice's draws read 141 of its 192 windows, every one with standard cells
(drc-coverage-2), and the top's draws, the release run's among them, read
1,263 of its 1,443 windows, all 273 with top cells (drc-coverage-3),
all without a marker.

Hand-off folders
----------------

``build/handoff/rop_slice/MANIFEST`` of the release run (sha256, bytes,
file):

.. code-block:: text

   e24bc1d5ffe47beddfe0f2ceefb71b3e22bca889998f3fc7cfc0020bbb5e25f6  65072860  rop_slice.gds
   dde6544a8f0a8d1d66951e34162b400cad51b1a2e2d3554b63538922d4e349ce  132852  rop_slice.lef
   c17159a56b74c57e1b36aa0eaab63f007e2d8427b0adf2065581b2f6284a9207  2126071  rop_slice_slow.lib
   eca7e88de25bc3c88f8c4cb9d18c56ecfd98c273f30c8010dcd4e965b8545b6d  2037140  rop_slice_typical.lib
   1a8f2a3e77f32259f342477dcfc9ab07d0d514603cbfadae4f48b03dbc17f65c  2187359  rop_slice_fast.lib
   7a72579f7a2241ca0a545cb1461b5e6c073a1bb85bef31bc5fa3e775e51bdebf  5260597  rop_slice_no_physical.v
   6645bec94bf7ec9408f1e4dfc115b8db1e4a216067525f09b16dbe3036121824  15785907  rop_slice_with_physical.v
   cf8e5b4aa10615977d3307310ab23b42636a8738e1f8f166c91d8df75fddedb0  46125904  rop_slice.spef
   1be8a16ab9ae625d59f3a2176af32663144711c95cfe252bfc012627c6d8097e  373968  rop_slice.func.slow.sdc
   e5bb7ff44d0c582ca79784ff862f9977a4354c7d6594932077bbd41eb8c3378c  337671  rop_slice.func.typical.sdc
   0320091effd4f41a8d5730f9340254a7b191418b2cff57641545ab29d7f91925  337668  rop_slice.func.fast.sdc
   961920651e2db1c46050b557f62f7a221ce65177ba24102ad640465786877eec  321776  rop_slice.shift.slow.sdc
   a6ed8eb9716d440ca49cb488caa891f2d9919aae485f7640bcd51234d172f1b8  321779  rop_slice.shift.typical.sdc
   922715b08e09865fa02676cffbca9639fb237fe10227d8cfbce906301172e5ea  321776  rop_slice.shift.fast.sdc
   8ab78c8a6759f318ab26f09bd6e0d182f1fc340c5c384615b9197a466e722838  17250  sdc_check.txt

``build/handoff/rop_cluster/MANIFEST``:

.. code-block:: text

   3ebb16d7131b0366d00247a9ff96165942ba91c20f21415f8c995e01072c2fbe  156356170  rop_cluster.gds
   26a2e5885fb012d32caadb042c3b702295cf11b69a950c40d047ad45d3f79992  264068  rop_cluster.lef
   14ef9804e4f989fa3573aa020f66cc026a4a8808daed8c10fa46ada74d40a394  5896232  rop_cluster_slow.lib
   791f80e2b1ae6178fc93d285999e33b5127b2e2448a3777030c9bde868fb46a1  6145634  rop_cluster_typical.lib
   669085203f2319c2304d5a675e905f8e444290a3e87649e6e7823eb9cef3a5ae  6001396  rop_cluster_fast.lib
   61dc1d3b804e35ed7626607f01449d3969898c67a19e84a3eb79997fc3ba73b6  3978389  rop_cluster_no_physical.v
   d810cf06e08334ccee7e990b0bccef351e189501a228718b01ea919f2d508f98  35675284  rop_cluster_with_physical.v
   711085a599e48cf666c251472083827fedf81c7eb3d88f5cc2fc344ba03125d3  79075374  rop_cluster.spef
   a28b688fbe697dc684ca7087d3fa5245d8fcbd0d1ccfcba59122b54ec2f8a00b  595107  rop_cluster.func.slow.sdc
   ef98817e1c9404e9dffd7cc7a557182e3f814f97c54bd236023d29cec20be2e7  568050  rop_cluster.func.typical.sdc
   5fa51d2fb4abf807bf473bbcabed13f659b88c63c7c43146a232c60c1a36f77b  590187  rop_cluster.func.fast.sdc
   c85865edf913927acd1cbdea6a2cc2bc9fae245e0f76e292c662914ef95ada94  558198  rop_cluster.shift.slow.sdc
   59304375f424a26a5d452491205fffc3c291fe0a1b53371a8bb74e615dc3961b  576947  rop_cluster.shift.typical.sdc
   2f114ad2590ed02700f9b1df227a31f6a628db7e411dc0619498100a8b64c5bf  558198  rop_cluster.shift.fast.sdc
   125ae2bf200cf6ab797648e7f53dbd1d57f0e408fe9c4d994ee74dcaf927c9e0  21300  sdc_check.txt
   21b9ea893466e9d00912c9d136c6825a8e61718d93503ffcd408722c8acfc429  2334  rop_cluster_bumps.txt
   7255e16e7515193197cdb8dd79ff3362dc2ebf1a8964b6c8d73e76a54df6620e  1244  README
