Chickweed-ROP release 1.2
=========================

Release 1.2 adds islands of spare cells at both levels for later metal-only
changes, times the flow's ECO rounds and final report on sign-off's
extraction and on constraints resolved per corner, and mends two faults of
the top's RTL found after the first release run (run records
release-1-2-attempt-1 and top-mends-1). Constraints, uncertainty, derates,
outlines, pins, bumps and memories are those of release 1.1.

Release run
-----------

Release 1.2 is commit 669cf74. ``make signoff`` ran from a clean clone of it
on an empty build folder, with ``env -i`` and an empty home, from
2026-12-24T22:36:16Z to 2026-12-25T00:45:27Z (2 h 9 min), beside a CI run
and DRC draws, and ended with ``signoff: every step passed``.

========================== ==================================================
step                       result
========================== ==================================================
slice build                passed, with the slice's own IR run
slice sign-off             SIGNOFF PASS rop_slice: 30 passed; not applicable:
                           frozen, antenna, rebuilt, levels
top build                  passed, with the floorplan IR run
top sign-off               SIGNOFF PASS rop_cluster: 31 passed; not
                           applicable: frozen, antenna, rebuilt
floorplan checks           passed at both levels, spare cells included
four-state reset check     passed, the forced start included
own checks                 passed (scan at both levels, cells, power, power
                           runs, IR, ports)
flat timing                passed, every verdict of both modes at SS and FF
clock report               passed
hand-off check             passed, every view read back
hold correlation           passed at both levels
fault runs                 passed: each own check failed on its damaged
                           input, and the flow, reset, hand-off, scan
                           equivalence and hold correlation faults were
                           caught
========================== ==================================================

Both sign-off runs compared their records, and the top's gate-level
simulation passed 24 of 24 items, ``credit_overrun`` among the runs.
``signoff lock`` in the same clone afterwards gave ``LOCK PASS`` (0 of 37
locked files missing or changed, 0 pending rows). ``make own-cell-kinds``
and ``make own-cell-kinds-slice``, which ``make signoff`` does not run, ran
in the same clone after it. The final DEFs are the slice's ``cf8d30dc...``,
as in release-1-2-attempt-1, and the top's ``f1fa0349...``. ``make ci`` passed from a clean clone of the
same commit (16 passed, 22:36Z to 22:58Z).

Release targets
---------------

============================== ================ ================== ==================== ====================
figure                         target           release 1.1        release 1.2          run
============================== ================ ================== ==================== ====================
top standard cells, final      at most 30,000   30,032 (missed)    30,722, 305 of them  own-cell-kinds
                                                                   spare (missed)
hold delay cells at the top    at most 500      1,090 (missed)     1,071 (missed)       own-cell-kinds
standard-cell power, workload, within 2% of 1.1 84.52 mW           84.58 mW (+0.07%)    own-power
TT
idle share, TT and SS 100 C    at most 15%      5.13%, 8.28%       5.70%, 9.30%         own-power
top registers' mean insertion, aim 400 ps at SS 452.1, 270.0 ps    473.9, 287.8 ps      own-clock
SS and FF                                       (missed)           (missed)
level gap, flat, SS and FF     at most 5 ps     -2.7, -1.5 ps      +0.7, +1.0 ps        own-flat-timing
setup, SS: slice, top, flat    +12, +5, +10 ps  +21.1, +7.4,       +27.3, +7.95,        sign-off slack,
                                                +16.9 ps           +24.29 ps            own-flat-timing
hold: slice, top, flat         +10 ps each      +12.3, +6.0        +12.3, +10.18,       sign-off slack,
                                                (missed), +10.4 ps +10.09 ps            own-flat-timing
IR at 1.25 times, sum of the   3% a rail        1.48%, 1.44%       1.47%, 1.40%         sign-off ir, own-ir
levels, VDD and VSS
============================== ================ ================== ==================== ====================

Release 1.1's figures are from its own record, 1.2's from the release run,
except the cells (own-cell-kinds in the release clone). Flat setup is
between registers. Flat timing reads the worst port path, ``req_ready`` to
``u_req_merge.req_valid``, at +4.02 ps, which the top's own sign-off reads
at +7.95 ps (release 1.1: +13.5 ps flat). The missed rows are the release's
own targets, not limits of the requirements, and no check fails on them.
The top's hold, which 1.1 missed at +6.0 ps, meets +10 ps here, at FF on
``u_resets.u_ctl_sync.data_out`` to ``u_resets.ctl_hold`` in both modes.

Standard cells by kind, final layout (own-cell-kinds in the release clone):

=================================== ============= ===============
kind                                ``rop_slice`` ``rop_cluster``
=================================== ============= ===============
logic from synthesis                25,184        13,799
logic restructured by repair        344           232
flops                               10,309        8,427
lockup latches                      0             112
scan output gates                   0             16
clock gates                         296           358
clock buffers                       429           380
clock delay cells                   0             2
port buffers                        832           1,227
repair buffers                      1,757         4,793
hold delay cells                    2,436         1,071
spare cells                         420           305
standard cells without spares       41,587        30,417
standard cells with spares          42,007        30,722
=================================== ============= ===============

Hold delay cells by the class of path that they repair:

=================================== ============= ===============
class                               ``rop_slice`` ``rop_cluster``
=================================== ============= ===============
scan shift into a scan input        737           139
slice to spine                      0             0
port                                583           900
other                               1,116         32
=================================== ============= ===============

The slice carries 490 more hold cells than in release 1.1, as it did in
release-1-2-attempt-1 on the same layout, and the top 19 fewer.

Standard-cell power at the workload at the typical corner, in mW (own-power
in the release run):

============================== ============= ============= =========
group                          six slices    top           cluster
============================== ============= ============= =========
clock network                  21.60         5.61          27.21
registers                      30.79         7.41          38.20
combinational logic            14.45         4.72          19.17
standard cells in all          66.84         17.74         84.58
leakage, within the above      0.29          0.04          0.33
============================== ============= ============= =========

In idle the cluster draws 4.82 mW at TT (5.70%) and 6.54 mW at SS 100 C
(9.30%). The workload draws the most of all bench runs in the top's cells,
in the six slices and in the busiest slice (own-power-runs). Sign-off's
power, memories included, is 38.80 mW a slice and 250.02 mW at the top.

Clock insertion of ``clk`` in the functional mode (own-clock and
own-flat-timing in the release run), in ps:

=============================== ============================ ============================
level                           SS: mean (min to max, skew)  FF: mean (min to max, skew)
=============================== ============================ ============================
``rop_slice`` alone, from its   221.6 (210.5 to 236.3, 25.8) 133.8 (125.5 to 147.2, 21.7)
pin
``rop_cluster``, its own        473.9 (451.5 to 487.3, 35.7) 287.8 (271.9 to 296.1, 24.2)
registers
flat, the top's registers       473.9                        287.8
flat, the slices' registers     473.2                        286.8
=============================== ============================ ============================

Sign-off's clock latency at the top is 0.657 ns, and its port registers lie
within 22.6 ps of their mean.

Hold correlation
----------------

``make own-hold-correlation`` compares the flow's final report with
sign-off's on the 20 worst hold ends of each FF scene (judged within 2 ps)
and of SS (listed). Largest difference between the two, in ps:

=============== ============ ============ ============
level           func FF      shift FF     func SS
=============== ============ ============ ============
``rop_slice``   0.01         0.01         0.03
``rop_cluster`` 0.09         0.09         0.38
=============== ============ ============ ============

The top's worst FF end reads +10.18 ps in sign-off and +10.09 ps in the
flow.

Spare cells
-----------

The slice has 28 islands with 420 cells and the top 19 islands with 305
cells, all fixed and dont_touch with their inputs tied, counted above and
held by ``check-floorplan``. Their leakage is 0.09% of the slice's and
0.10% of the top's at TT (own-spare-power, release-1-2-attempt-1's
layouts, whose islands are the same). The Chickweed-ROP integration notes,
section Spare cells, give their places and use.

DRC coverage
------------

Each level's release draw (seed 0) found no marker. The slice's layout is
that of drc-coverage-4, whose draws read every one of its 133 windows with
cells. On the top, the release draw and six more (drc-coverage-5) read 268
of its 269 windows with top cells and 830 of 1,443 in all, with no marker;
window 19,22 is not read.

Hand-off folders
----------------

``build/handoff/rop_slice/MANIFEST`` of the release run (sha256, bytes,
file):

.. code-block:: text

   0a2c8594c46fb7bf942e72bd1b4eb27bd01aa9deb14ac5de7b13d78fd313bd4d  65172972  rop_slice.gds
   dde6544a8f0a8d1d66951e34162b400cad51b1a2e2d3554b63538922d4e349ce  132852  rop_slice.lef
   4a3dd194317a32056542a073e318acb1a7db918b3f5b5527f9314916f23ba569  2126074  rop_slice_slow.lib
   b6fbb1f29ea82243f1759204f14203c7a531fb6702f984996f05a9c7fa6f869b  2036798  rop_slice_typical.lib
   6bb35349b25407840fa1fb7644d087ae9c1d848ef5352ec5664902d27bd970dc  2200996  rop_slice_fast.lib
   35c442259bdfc54fa4a5ac28c5f83e54ac64c3c36d6c1365275a77307fb260b7  5329398  rop_slice_no_physical.v
   6a7db5159a8c75319cf048bbe306fe6e49cce1fd8cbf9900eed00792f7211dc2  15712539  rop_slice_with_physical.v
   0817e77ec529399c42a16799e1894a85ec8d16a458cf5f2ff6aae815f5e852f0  71950940  rop_slice.spef
   db2915d32c6ce653f295682f9bd02d88c90146f185f4e1adc6ca1e7c9f53fbca  319518  rop_slice.func.slow.sdc
   c88fd88a92e1aeea43aff473c4698fe730c084f1e45a18ae342554395ac3ef10  316221  rop_slice.func.typical.sdc
   af77e21fc4f32768fc16d3f3cbd391d9b02a8e46add38a3b0a10133957a15e24  339318  rop_slice.func.fast.sdc
   b17c3b0cff91bdd45f87aaa4efb79497480028670ba92ac4976a92c04c75ef2f  341576  rop_slice.shift.slow.sdc
   b5db6006a5213a3f561e2b7b61cb0101d876a30bf6ca49576d07bd67c44b87bf  341579  rop_slice.shift.typical.sdc
   1b8ad3dcb6ab1e3a4084c3f5e02cd21bf80d6046ab4ab5e2dc80edeecba869d4  341576  rop_slice.shift.fast.sdc
   382108a4613ac238599a72cebeec6be18a2e6d147f5a802648aa865e6f3b7bc1  17250  sdc_check.txt

``build/handoff/rop_cluster/MANIFEST``:

.. code-block:: text

   7611a5fef97e8701f902c3082a7b8ea8efebd434cd6efe71c3fa8ef892a11c53  156548230  rop_cluster.gds
   a819cea65e538bc4cc222fa93aeb81e17569810be277f302eaedc8f3de029133  264093  rop_cluster.lef
   e9be81e5d253a32c398dcb11523797f365cb637b7d34c8bc6de739ad62895e81  5846310  rop_cluster_slow.lib
   ddde7f2c5c18ec38cb70ba71d6d97a12a72d9d42499fad157cad37ad6a1232a6  5969936  rop_cluster_typical.lib
   15c8211ed2e248780d5cdb157a05231f8dc63e246773e80912a424a26cfc7cd9  5944714  rop_cluster_fast.lib
   270b1d156507fea1817410560a69553127559b5c7c6bebd91f49b50ce253d50a  4041285  rop_cluster_no_physical.v
   1f6e1c70bfaa764a17c999bfcea0346ee300535529b719076447e6ed63fbecd0  35618744  rop_cluster_with_physical.v
   b1435e5aff174a59167fd51ddab923e8573a27c4a0b9aeb4b3ef679492f97a3b  79040755  rop_cluster.spef
   a23aa46ad0dd37fef7822d68f1c20eaa57dd7e285847d1b9544af7490ea66188  569107  rop_cluster.func.slow.sdc
   66a0472e11d89c9bc0f07cfa241602a455a832d0bdde11d745663498f39913d0  571570  rop_cluster.func.typical.sdc
   540707a9e4ef896ba34cd645dbcf627c68c9ace5742b3aae429686391c270fc1  574027  rop_cluster.func.fast.sdc
   30f4603e780eb3933adcc8b249a15f3bb501526f8a4c842bddb95654422dbf2d  558198  rop_cluster.shift.slow.sdc
   ac47bdc9e9524de11686be9b1df1fbb193617f29761c95ef6ba8a7ca48761fbf  563557  rop_cluster.shift.typical.sdc
   459fa37a03eaeda661139b4fc7b966120ff909d67fbe4220d463d9ef1eae7531  563554  rop_cluster.shift.fast.sdc
   05721d0829b1bdec85fcaf11a3909e0ace784c3abc6ae13f0ec6476c1355b615  21300  sdc_check.txt
   21b9ea893466e9d00912c9d136c6825a8e61718d93503ffcd408722c8acfc429  2334  rop_cluster_bumps.txt
   923380b6aa0bf0e87f4405ad1fd9dfc8cb48b19fee13aceef7b68c287e008dfb  1244  README

Not checked
-----------

- The top's DRC windows that drc-coverage-5 did not read (613, one of them
  with top cells).
- Crosstalk, as in every release (the Chickweed-ROP integration notes,
  section Open items and weaknesses).
- ``own-spare-power`` and ``own-net-lengths`` were not run on these layouts.
