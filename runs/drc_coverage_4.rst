Slice and top: DRC window coverage on the release 1.2 layouts (drc-coverage-4)
==============================================================================

We drew the sign-off DRC windows again on the final layouts of release 1.2,
by the method of drc-coverage-2 and drc-coverage-3. The seeds were chosen
anew, since a draw follows the layout's wiring. No flow stage ran, and the
layouts were read from the working tree's build. Their checksums were the
same before and after the draws, and every full draw's report names the same
GDS:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - slice ``6_final.gds``
     - ``6d2c8f22250b892483653ace4f74667612d6d8eae51616ad01bf923f3be4966d``
   * - slice ``6_final.def``
     - ``cf8d30dc3bfd70db510752fd42c834797c2c5423fb877a962a47fc962f5e4f6b``
   * - top ``6_final.gds``
     - ``a5f7f999d55061b78cca3948f25c7fbbd1420cc3e740ae1138a9638ad3bc54c8``
   * - top ``6_final.def``
     - ``7f6a8325a71ed1185f0e5fe09df7bce4df7f08c53af8658c20d3baef9cf8f49e``

The release run built the same layouts. Its DEFs have the same checksums,
and with the dates of the library and structure records set to zero its GDS
files hash as ours do (``eac26e136809aacb`` for the slice,
``33ebbedc8484f8af`` for the top). Its own draws (seed 0) read the same 39
and 289 windows as seed 0 drawn and stopped here, and passed with no marker,
so seed 0 counts as read below. The grids are as on release 1.1: the slice
has 12 x 16 = 192 windows of 9.432 x 9.855 um, 39 drawn in each run, and
the top has 37 x 39 = 1,443 windows of 9.894 x 9.858 um, 289 drawn in each
run.

Choosing the seeds
------------------

Seeds were drawn with ``-j 1`` and stopped once the deck's first command file
appeared, when every clip is written: 64 slice draws (seeds 0 to 63, 53 to
83 s each) and 54 top draws (seeds 0 to 43 and 62 to 71, 270 to 412 s
each). Each clip was placed by the placement of ``scripts/drc_windows.py``,
and a stopped draw's folder was deleted once its windows were placed. The
seeds were taken greedily, each adding the most windows with cells not yet
read (at the top, windows with top cells), with the other windows as the
tie-break. A seed was chosen when a slot for a full draw fell free, over all
stopped draws made by then, with the windows of the draws still running
counted as read. Every full draw read the same windows in the same order as
its stopped draw.

A slice window holds cells when a cell other than a tap, filler or decap
has its origin in it (counted on the final DEF, and counting any overlap gives
the same 133 windows). The top's windows are sorted as ``make drc-kinds``
sorts them (``scripts/drc_window_kinds.py``). This release has 272 windows
with top cells, one fewer than release 1.1.

.. list-table:: Stopped draws, 64 of the slice and 54 of the top
   :header-rows: 1

   * - windows
     - count
     - drawn per draw, each
     - drawn at least once
   * - slice, with cells
     - 133
     - 28.7%
     - 133
   * - slice, without cells
     - 59
     - 1.3%
     - 27
   * - top, with top cells
     - 272
     - 69.0%
     - 272
   * - top, wholly over a memory
     - 36
     - 8.1%
     - 36
   * - top, over a slice
     - 955
     - 8.7%
     - 948
   * - top, margin or channel
     - 180
     - 8.7%
     - 179

Slice draws
-----------

Each ran ``signoff run signoff/rop_slice.toml --only drc --seed N -j 4`` with
its own ``--out``, one at a time beside one top draw, on a machine shared
with the release run and a CI run (load 12 to 23 on 15 cores). Every draw
passed with no marker beyond the stock classes (``drc_violations`` 0). The
new windows of a draw are those that no earlier draw, the release run's seed
0 included, had read.

.. list-table::
   :header-rows: 1

   * - seed
     - ended (UTC)
     - wall time
     - deck
     - largest process
     - drc
     - new windows
     - cells, no cells
     - stock-class markers (not judged)
     - same as its stopped draw
   * - 40
     - 08:07
     - 7 min 43 s
     - 462 s
     - 1.69 GB
     - pass
     - 28
     - 28, 0
     - 30,827
     - yes
   * - 4
     - 08:15
     - 8 min 02 s
     - 481 s
     - 1.69 GB
     - pass
     - 21
     - 21, 0
     - 29,384
     - yes
   * - 53
     - 08:22
     - 6 min 41 s
     - 400 s
     - 1.69 GB
     - pass
     - 14
     - 13, 1
     - 30,675
     - yes
   * - 54
     - 08:28
     - 6 min 13 s
     - 372 s
     - 1.62 GB
     - pass
     - 10
     - 9, 1
     - 28,380
     - yes
   * - 8
     - 08:36
     - 7 min 03 s
     - 422 s
     - 1.69 GB
     - pass
     - 8
     - 6, 2
     - 28,578
     - yes
   * - 9
     - 08:44
     - 7 min 39 s
     - 458 s
     - 1.69 GB
     - pass
     - 6
     - 6, 0
     - 30,132
     - yes
   * - 22
     - 08:51
     - 7 min 11 s
     - 430 s
     - 1.69 GB
     - pass
     - 4
     - 4, 0
     - 31,027
     - yes
   * - 13
     - 08:59
     - 7 min 45 s
     - 464 s
     - 1.69 GB
     - pass
     - 3
     - 3, 0
     - 29,976
     - yes
   * - 57
     - 09:08
     - 8 min 58 s
     - 537 s
     - 1.69 GB
     - pass
     - 3
     - 2, 1
     - 28,335
     - yes
   * - 56
     - 09:17
     - 7 min 58 s
     - 476 s
     - 1.69 GB
     - pass
     - 2
     - 2, 0
     - 29,427
     - yes

``drc_windows.py --list --complete`` over these 10 run folders::

   drc_windows: FAIL not every window was read: rop_slice
   rop_slice: 132 of 192 windows read over 10 runs, 60 not read

The release run's draw adds 6 windows with cells (2,3 7,4 2,10 0,11 7,14
and 10,14), so 138 of the 192 are read, every one of the 133 with cells.
The windows without cells that were read are 3,0 5,1 8,1 2,2 and 3,2.

Top draws
---------

Each ran ``signoff run signoff/rop_cluster.toml --only drc --seed N -j 4``
with its own ``--out``, beside the slice draws and from 09:17Z beside a
second top draw. A draw took 41 to 50 minutes here, against 32 to 42 on
release 1.1 on a less loaded machine. Every draw passed with no
marker beyond the stock classes (``drc_violations`` 0).

.. list-table::
   :header-rows: 1

   * - seed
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
     - 08:44
     - 40 min 58 s
     - 2456 s
     - 4.53 GB
     - pass
     - 126
     - 41, 3, 68, 14
     - 824,776
     - yes
   * - 3
     - 09:34
     - 47 min 39 s
     - 2857 s
     - 4.53 GB
     - pass
     - 118
     - 19, 3, 78, 18
     - 824,521
     - yes
   * - 17
     - 10:06
     - 49 min 37 s
     - 2975 s
     - 4.53 GB
     - pass
     - 83
     - 11, 4, 59, 9
     - 827,818
     - yes
   * - 26
     - 10:22
     - 46 min 02 s
     - 2760 s
     - 4.53 GB
     - pass
     - 78
     - 7, 5, 55, 11
     - 822,703
     - yes
   * - 22
     - 10:53
     - 44 min 28 s
     - 2666 s
     - 4.53 GB
     - pass
     - 63
     - 4, 3, 47, 9
     - 831,841
     - yes

Coverage
--------

.. list-table::
   :header-rows: 1

   * - windows
     - count
     - read
     - not read
   * - slice, with cells
     - 133
     - 133
     - 0
   * - slice, without cells
     - 59
     - 5
     - 54
   * - slice, all
     - 192
     - 138
     - 54
   * - top, with top cells
     - 272
     - 270
     - 2
   * - top, wholly over a memory
     - 36
     - 20
     - 16
   * - top, over a slice
     - 955
     - 393
     - 562
   * - top, margin or channel
     - 180
     - 74
     - 106
   * - top, all
     - 1,443
     - 757
     - 686

Seed 0 and the five top draws above read 757 of the 1,443 windows, 270 of the
272 with top cells. The coverage report over the first four run folders
alone reads 611 (``drc_windows: FAIL not every window was read: rop_cluster``,
as it must), and ``drc_window_kinds.py`` over the same folders gives 257 of
the 272 with top cells. It was not run again once seed 22 ended. Seed 18, started at 10:24Z,
had not ended at 11:00Z. Its stopped draw holds the last two windows with top
cells, 30,21 and 32,22.

What was not read
-----------------

Every slice window with cells is read. Of the 54 slice windows without
cells that are not read, 22 were drawn by a stopped seed, and 14 more full
draws would read them (seeds 5, 20, 6, 16, 24, 2, 10, 11, 12, 15, 18, 30, 47
and 62, chosen greedily as above), about 1 hour 45 minutes at 7.5 minutes a
draw. The other 32 were not drawn in 64 draws::

   0,0 1,0 4,0 7,0 9,0 10,0 11,0 0,1 1,1 2,1 6,1 10,1 11,1 0,2 1,2 4,2
   7,2 11,2 1,3 10,3 11,3 0,4 11,4 0,5 1,5 10,5 0,6 11,6 1,7 10,7 11,7 11,8

The top windows not read are (column, row, from the south-west corner) the
following, and 562 windows over a slice, which the coverage report's map
lists row by row:

- top cells:

   30,21 32,22

- over a memory:

   35,1 35,2 1,6 13,6 35,6 1,7 1,30 13,30 35,30 13,32 35,32 1,35 1,36 13,36
   1,37 35,37

- margin or channel:

   1,0 2,0 3,0 4,0 6,0 8,0 10,0 13,0 15,0 17,0 18,0 20,0 22,0 24,0 25,0 27,0
   29,0 31,0 33,0 35,0 36,0 24,1 36,1 36,3 24,4 36,4 24,5 0,6 24,6 36,6 24,7
   36,7 0,8 24,8 36,8 24,9 0,10 36,10 36,11 0,12 24,12 24,13 0,14 24,14 0,15
   24,15 36,15 26,20 0,23 12,23 24,23 36,23 0,24 12,24 0,25 12,25 0,26 12,26
   24,26 12,27 36,27 36,28 24,29 36,29 0,30 24,30 36,30 0,31 12,31 24,31 0,32
   24,32 0,33 24,33 36,33 0,34 36,35 36,36 0,37 24,37 36,37 1,38 2,38 3,38
   4,38 6,38 7,38 9,38 10,38 11,38 14,38 15,38 16,38 17,38 19,38 23,38 24,38
   25,38 26,38 28,38 29,38 30,38 32,38 33,38 34,38 35,38

A window without top cells is drawn in about one draw in eleven (8.1 to 8.7%
a draw), so the six draws read 487 of the 1,171. The margin and channel
windows hold the grid, taps, fill and a few signal wires, a window over a
memory holds the grid over a black box, and a window over a slice holds the
slice's own layout, which the slice's draws above check on its own GDS, under
the top's M7 to M9 grid. Reading most of them would take some 15 to 20 more
top draws of about 45 minutes each, since each new draw falls more and more
on windows already read.

What failed and what was not checked
------------------------------------

No draw failed and none found a marker, so nothing was fixed. The
``--complete`` run of the coverage report fails, as it must while windows
are unread. The stopped draws' clips were deleted once their windows were
placed, so only the full run folders can be read again by the coverage
report. The windows of seed 0 come from the release run's folder and from
the stopped draw, not from a full draw of our own, and the coverage report
can't take the release run's folder beside ours because its GDS differs in
its dates. The window kinds come from the DEFs, not from the clips.
