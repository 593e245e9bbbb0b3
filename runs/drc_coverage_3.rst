Top: DRC window coverage on the release 1.1 layout (drc-coverage-3)
====================================================================

We drew the sign-off DRC windows on the top of release 1.1 until the
working time was spent, by the method of drc-coverage-2. The GDS is that of
the build of commit f43c3b3 in the working tree (``6_final.def`` sha256
``8bc40f06...``, cluster-route-44). The release run built the same layout:
with the dates of its library and structure records set to zero, both GDS
files hash to ``4982af0d38dd9835`` (the slice's to ``c77014fc678e7550``), and
the release run's draw (seed 0) read the same 289 windows as seed 0 drawn and
stopped on this GDS. The die is cut into 37 x 39 = 1,443 windows of 9.894 x
9.858 um, and each draw reads 289.

Choosing the seeds
------------------

Seeds 0 to 70 were drawn and stopped once the deck's first command file
appeared, two at a time with ``-j 1`` beside the full draws; a stopped draw
took about 5 minutes and 4.5 GB. The windows were placed as
``scripts/drc_windows.py`` places them, and the seeds were then taken
greedily, each adding the most windows not yet read, over the stopped draws
made by then. Every full draw with a stopped draw of its own read the same
windows as that stopped draw.

``make drc-kinds`` sorts the windows by what they hold
(``scripts/drc_window_kinds.py``, on the final DEFs): a window holds top cells when a standard cell of the top
(not a tap, fill or decap) has its origin in it, lies over a memory when it
lies wholly inside one of the 48 memories, over a slice when its centre lies
in a slice, and otherwise in the die margin or a channel. Over 70
stopped draws, each window with top cells was drawn in 69.3% of draws on
average, and every other window in about 8.5%, whatever it holds
(7.9% over a memory, 8.6% in the margin or a channel). The draw
follows the top's own cells and wiring and sees a slice as one block, so the
1,170 windows without top cells share the rest of each draw evenly.

Draws run in full
-----------------

Each ran ``signoff run signoff/rop_cluster.toml --only drc --seed N -j 4``
with its own ``--out``, one or two at a time beside the release run until it
ended at 01:39Z and three at a time from 02:00Z, the last three with
``-j 5``. Every draw passed with no marker beyond the stock classes (``drc_violations`` 0). The new windows of a
draw are those that no earlier draw, the release run's seed 0 included, had
read.

.. list-table::
   :header-rows: 1

   * - seed
     - ended (UTC)
     - wall time
     - largest process
     - drc
     - new windows
     - of them top cells, memory, slice, margin or channel
     - stock-class markers (not judged)
     - same as its stopped draw
   * - 1
     - 00:28
     - 39 min 28 s
     - 4.48 GB
     - pass
     - 122
     - 25, 2, 72, 23
     - 813,730
     - no stopped draw
   * - 3
     - 00:52
     - 38 min 39 s
     - 4.48 GB
     - pass
     - 109
     - 20, 2, 73, 14
     - 832,053
     - yes
   * - 12
     - 01:10
     - 37 min 02 s
     - 4.44 GB
     - pass
     - 92
     - 7, 2, 76, 7
     - 839,888
     - yes
   * - 13
     - 01:56
     - 36 min 24 s
     - 4.51 GB
     - pass
     - 84
     - 10, 4, 60, 10
     - 827,962
     - yes
   * - 21
     - 01:58
     - 37 min 26 s
     - 4.44 GB
     - pass
     - 77
     - 9, 1, 51, 16
     - 820,991
     - yes
   * - 20
     - 02:34
     - 35 min 18 s
     - 4.46 GB
     - pass
     - 68
     - 3, 0, 55, 10
     - 826,805
     - yes
   * - 24
     - 02:35
     - 35 min 45 s
     - 4.44 GB
     - pass
     - 61
     - 4, 1, 45, 11
     - 821,803
     - yes
   * - 18
     - 02:35
     - 36 min 05 s
     - 4.44 GB
     - pass
     - 55
     - 1, 1, 45, 8
     - 832,453
     - yes
   * - 34
     - 03:20
     - 36 min 32 s
     - 4.50 GB
     - pass
     - 51
     - 1, 1, 43, 6
     - 820,436
     - yes
   * - 8
     - 03:21
     - 37 min 53 s
     - 4.43 GB
     - pass
     - 40
     - 1, 1, 31, 7
     - 832,478
     - yes
   * - 25
     - 03:21
     - 38 min 04 s
     - 4.44 GB
     - pass
     - 46
     - 0, 1, 39, 6
     - 837,289
     - yes
   * - 54
     - 04:18
     - 40 min 39 s
     - 4.44 GB
     - pass
     - 34
     - 0, 2, 28, 4
     - 823,016
     - yes
   * - 19
     - 04:18
     - 40 min 47 s
     - 4.44 GB
     - pass
     - 32
     - 0, 3, 25, 4
     - 828,677
     - yes
   * - 46
     - 04:19
     - 41 min 52 s
     - 4.44 GB
     - pass
     - 32
     - 0, 2, 27, 3
     - 834,553
     - yes
   * - 7
     - 04:53
     - 32 min 03 s
     - 4.44 GB
     - pass
     - 25
     - 0, 2, 18, 5
     - 824,237
     - yes
   * - 26
     - 04:53
     - 32 min 40 s
     - 4.44 GB
     - pass
     - 24
     - 1, 1, 19, 3
     - 823,765
     - yes
   * - 44
     - 04:54
     - 32 min 55 s
     - 4.47 GB
     - pass
     - 22
     - 0, 1, 16, 5
     - 823,535
     - yes

At 02:37Z the disk filled with the clips of the stopped draws, which had
been kept (about 2.6 GB a draw). The full draws of that hour had ended and
their reports were complete. The two stopped draws then running (seeds 43
and 44) were cut short, thrown away and drawn again, and the stopped draws'
folders are now removed once their windows are placed.

Coverage
--------

``make drc-coverage LEVEL=rop_cluster`` over the full draws of this record,
and ``make drc-kinds`` over the same draws and the release run's folder:

.. list-table::
   :header-rows: 1

   * - windows
     - count
     - read
     - not read
   * - with top cells
     - 273
     - 273
     - 0
   * - wholly over a memory
     - 36
     - 29
     - 7
   * - over a slice
     - 955
     - 809
     - 146
   * - margin or channel, no top cell
     - 179
     - 152
     - 27
   * - all
     - 1,443
     - 1,263
     - 180

``make drc-coverage`` over the 17 draws of this record alone reads 1,238
windows, and the release run's draw adds 25 more. Release 1.0's top was read
on 410 windows. The windows not read are (column, row, from the south-west
corner):

- with top cells: none
- over a memory: 13,6 35,7 35,30 35,32 1,35 1,37 13,37
- over a slice:

   3,1 21,1 25,1 34,1 4,2 9,2 22,2 28,2 32,2 34,2 2,3 5,3 9,3 28,3 33,3 2,4
   7,4 17,4 23,4 33,4 14,5 28,5 31,5 5,6 17,6 23,6 4,7 9,7 15,7 18,7 19,7
   33,7 34,7 5,8 22,8 5,9 6,9 21,9 4,10 15,10 18,10 21,10 7,11 9,11 14,11
   22,11 29,11 30,11 3,12 6,12 8,12 9,12 11,12 17,12 18,12 22,12 34,12 3,13
   4,13 16,13 25,13 27,13 2,14 7,14 9,14 18,14 27,14 28,14 31,14 13,15 21,15
   22,15 23,15 2,23 6,23 7,23 10,23 11,23 22,23 28,23 8,24 25,24 29,24 6,25
   7,25 26,25 33,25 4,26 10,26 13,26 22,26 25,26 28,26 34,26 35,26 6,27 9,27
   15,27 9,28 16,28 19,28 23,28 26,28 30,28 32,28 34,28 35,28 13,29 21,29
   30,29 34,29 35,29 22,30 28,30 30,30 28,31 18,32 23,32 34,32 4,33 14,33
   25,33 27,33 4,34 5,34 13,34 14,34 16,34 18,34 30,34 31,34 6,35 7,35 15,35
   23,35 25,35 27,35 34,35 4,36 31,36 32,36 2,37 7,37 8,37 9,37 11,37

- margin or channel:

   6,0 13,0 15,0 31,0 33,0 36,0 24,5 24,6 24,8 36,10 36,11 24,12 0,13 0,16
   0,25 0,28 24,29 0,33 12,34 24,36 0,37 1,38 4,38 6,38 11,38 26,38 34,38

Why the rest is not read
------------------------

A window without top cells is drawn in about one draw in twelve, and each
draw reads about 98 of the 1,170. Once most of them are read, a new draw
adds fewer, since its windows fall on read ones, and choosing among more
stopped draws only slows that. Every unread window is one without top
cells: over a slice it holds the slice's own layout, which the slice's
draws check on its own GDS (drc-coverage-2, every slice window with cells),
and the top's M7 to M9 grid over it; over a memory it holds the grid over a
black box; in the margin and the channels it holds the grid, taps, fill
and, in the channels, a few signal wires to the south pins (the integration
notes, section Crosstalk exposure). The top's own cells, and nearly all of
its signal wiring, lie in the windows with top cells, which are all read.

What was not done
-----------------

The top was not read in full. Each wave of draws was chosen over the
stopped draws made by then, and the last seeds drawn in full could not be
chosen against the windows of draws still running. The slice was not drawn
again: drc-coverage-2 stands for its GDS, which this release did not
change.
