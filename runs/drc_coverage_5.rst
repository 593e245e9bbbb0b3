Top: DRC window coverage on the layout of commit 669cf74 (drc-coverage-5)
=========================================================================

The top was laid out again for the mends of commit 669cf74, so we drew the
sign-off DRC windows on it anew, by the method of drc-coverage-4. No flow
stage ran, and the layouts were read from the working tree's build. Their
checksums were the same before and after the draws, and every full draw's
report names the same GDS files:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - slice ``6_final.gds``
     - ``17895d41f6afddd8767499b7fe4d7e507dc74b132f7444ce56990be0b9c7547b``
   * - slice ``6_final.def``
     - ``cf8d30dc3bfd70db510752fd42c834797c2c5423fb877a962a47fc962f5e4f6b``
   * - top ``6_final.gds``
     - ``d87d4d38fd0d6df1cf8582fb8269cb5b00f73caa32e578d772d80fb6b127944b``
   * - top ``6_final.def``
     - ``f1fa0349044b133dd3065ebc20961c1adf872dbe192c42a65ed1943827d9bc7a``

The slice is the layout of drc-coverage-4. Its DEF has the same checksum,
and with the dates of the library and structure records set to zero its GDS
hashes to ``eac26e136809aacb``, as the slice of release-1-2-attempt-1 did. Its windows were all
read there (every one of the 133 with cells), so no slice draw was run here.

The top's grid is unchanged, 37 x 39 = 1,443 windows of 9.894 x 9.858 um
with 289 drawn in each run. This layout has 269 windows with top cells,
three fewer than the top of release-1-2-attempt-1, and 958 over a slice.

Choosing the seeds
------------------

Seeds 0 to 71 were drawn with ``-j 1``, four at a time, and each was stopped
once the deck's first command file (``drc/window0.log.cmd``) appeared, when
all 289 clips are written. A stopped draw took 249 to 322 s (seeds 0 to 3,
stopped by hand, about 6.5 minutes). Each clip was placed by the placement of
``scripts/drc_windows.py``, and the folder was deleted once its windows were
placed. The window kinds are those of ``make drc-kinds``.

.. list-table:: Stopped draws, 72 of the top
   :header-rows: 1

   * - windows
     - count
     - drawn per draw, each
     - drawn at least once
   * - with top cells
     - 269
     - 68.0%
     - 269
   * - wholly over a memory
     - 36
     - 8.4%
     - 36
   * - over a slice
     - 958
     - 9.0%
     - 958
   * - margin or channel
     - 180
     - 9.2%
     - 180

Every window of the die was drawn at least once. The windows with top cells
are drawn very unevenly, though. Half of them are drawn in 56 or more of the
72 seeds, while 0,22 is drawn in 5 and 26,21 in 8, and the windows left after
the first few draws are mostly of that rare sort, in the spine's rows 16 to
22.

The seeds were taken greedily, each adding the most windows with top cells
not yet read, with the other windows as the tie-break, and with seed 0
counted as read. Seeds 2, 17, 11, 45 and 58 are the greedy choices. For the
third draw we took seed 10 (9 new windows with top cells) over seed 23 (10),
because only two or three more draws could end in the time left, and seed 10
was in the best pair and the best three of the stopped draws made by then,
while seed 23 was in neither. A seed was chosen when the slot for a full
draw fell free, over all stopped draws made by then.

Seed 0
------

The release run of this layout (Chickweed-ROP release 1.2) drew seed 0 on its
own and passed with no marker. ``make drc-kinds`` over its folder alone
gives 186 windows with top cells, 2 over a memory, 87 over a slice and 14
in the margin or a channel, the same as seed 0 drawn and stopped here, so
seed 0 counts as read below. Over seed 0 and the six draws below,
``make drc-kinds`` gives 268 of 269 windows with top cells and 830 of 1,443
in all.

Top draws
---------

Each ran ``signoff run signoff/rop_cluster.toml --only drc --seed N -j 4``
with its own ``--out``, one at a time, on a machine shared with other runs,
CI among them (load 10 to 15 on 15 cores). Seeds 2, 17 and 10 ran beside
four stopped draws and took 35 minutes each. Once the stopped draws had ended
at 00:32Z, the later draws ran with ``-j 8`` instead (seed 45 with ``-j 7``,
beside the coverage reports below) and took 20 to 23 minutes. Every draw
passed with no marker beyond the stock classes (``drc_violations`` 0). The new
windows of a draw are those that no earlier draw, seed 0 included, had read.

.. list-table::
   :header-rows: 1

   * - seed
     - ``-j``
     - ended (UTC)
     - wall time
     - deck
     - largest process
     - drc
     - new windows
     - top cells, over a memory, over a slice, margin or channel
     - stock-class markers (not judged)
     - same as its stopped draw
   * - 2
     - 4
     - 23:23
     - 34 min 48 s
     - 2086 s
     - 4.54 GB
     - pass
     - 126
     - 38, 3, 71, 14
     - 823,439
     - yes
   * - 17
     - 4
     - 23:58
     - 34 min 50 s
     - 2088 s
     - 4.43 GB
     - pass
     - 100
     - 18, 5, 64, 13
     - 828,201
     - yes
   * - 10
     - 4
     - 00:33
     - 34 min 59 s
     - 2097 s
     - 4.44 GB
     - pass
     - 95
     - 9, 2, 71, 13
     - 828,150
     - yes
   * - 11
     - 8
     - 00:53
     - 20 min 09 s
     - 1208 s
     - 4.52 GB
     - pass
     - 74
     - 10, 3, 50, 11
     - 818,125
     - yes
   * - 45
     - 7
     - 01:16
     - 22 min 29 s
     - 1347 s
     - 4.45 GB
     - pass
     - 77
     - 4, 1, 55, 17
     - 823,940
     - yes
   * - 58
     - 8
     - 01:36
     - 20 min 08 s
     - 1206 s
     - 4.52 GB
     - pass
     - 69
     - 3, 4, 52, 10
     - 818,549
     - yes

Coverage
--------

.. list-table::
   :header-rows: 1

   * - windows
     - count
     - read
     - not read
   * - with top cells
     - 269
     - 268
     - 1
   * - wholly over a memory
     - 36
     - 20
     - 16
   * - over a slice
     - 958
     - 450
     - 508
   * - margin or channel
     - 180
     - 92
     - 88
   * - all
     - 1,443
     - 830
     - 613

Seed 0 and the six draws above read 830 of the 1,443 windows, 268 of the 269
with top cells. Without seed 0 the six draws read 768 windows and 263 with
top cells. ``make drc-kinds`` and ``make drc-coverage LEVEL=rop_cluster``
(with ``DRC_OUT`` set to a folder of links to the finished draws) were run
over seeds 2, 17, 10 and 11 only, while seed 45 ran, and not again once the
last two ended. The first two lines below are the coverage report's, and
the table is that of ``drc_window_kinds.py``::

   rop_cluster: 606 of 1443 windows read over 4 runs, 837 not read
   drc_windows: FAIL not every window was read: rop_cluster

   kind                  windows   read  not read
   top cells                 269    254        15
   over a memory              36     14        22
   over a slice              958    281       677
   margin or channel         180     57       123
   all                      1443    606       837

Both agree with the placement of the stopped draws of these four seeds.

What was not read
-----------------

One window with top cells is not read, 19,22 (column, row, from the
south-west corner). It is drawn by 21 of the 72 stopped seeds, seed 24 among
them, which would also read 63 other new windows.

The other unread windows are the following, and 508 windows over a slice,
which the coverage report's map lists row by row:

- over a memory:

   13,1 1,2 35,2 1,6 13,6 1,8 1,30 13,30 1,32 13,32 35,32 1,35 35,35 13,36
   1,37 35,37

- margin or channel:

   0,0 3,0 4,0 5,0 8,0 10,0 13,0 16,0 17,0 18,0 19,0 20,0 25,0 28,0 30,0 31,0
   33,0 35,0 24,1 36,1 24,2 0,4 24,5 24,7 0,8 24,8 36,8 0,9 0,10 36,10 0,12
   24,12 0,14 24,14 24,15 0,16 0,23 12,23 24,23 36,23 0,24 0,25 12,26 24,26
   36,27 0,28 36,28 0,29 12,29 24,29 24,30 0,31 12,31 24,31 0,32 12,32 24,32
   36,32 0,33 12,33 36,33 0,34 24,34 12,35 36,35 12,36 24,37 1,38 4,38 5,38
   7,38 10,38 11,38 14,38 15,38 16,38 18,38 19,38 20,38 22,38 23,38 24,38
   25,38 27,38 30,38 33,38 34,38 35,38

Every unread window was drawn by at least one stopped seed, and 34 more full
draws, chosen greedily as above (seeds 24, 57, 70, 26, 31, 3 and so on),
would read all of them. That is 12 to 20 hours at 21 to 35 minutes a draw,
since the last dozen seeds add one to five windows each. As on release 1.2,
a window over a slice holds the slice's own layout, which the slice's draws
check on its own GDS, under the top's M7 to M9 grid, a window over a memory
holds the grid over a black box, and the margin and channel windows hold the
grid, taps, fill and a few signal wires.

What failed and what was not checked
------------------------------------

No draw failed and none found a marker, so nothing was fixed. The coverage
report's ``--complete`` run fails, as it must while windows are unread. The stopped draws'
clips were deleted once their windows were placed, so only the six full run
folders can be read again. The slice was not drawn, on the strength of its
unchanged DEF and GDS. The window kinds come from the DEFs, not from the
clips.
