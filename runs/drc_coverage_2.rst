Slice: DRC window coverage on the release 1.1 layout (drc-coverage-2)
=====================================================================

We drew the sign-off DRC windows again on the slice layout that release 1.1
takes forward, following the plan of drc-coverage-1. The layout is the final
slice of commit 48f5ec2 (slice-power-4), whose GDS has the sha256
``189a5bc80a38a52ca84d9546d69b9f73da1e8dbbd7c15af4410e3348f04e9517``. The
checksum was the same before and after the draws, and every full draw's report
names that GDS. No flow stage ran. The die and its grid are as before: 12 x 16
= 192 windows of 9.432 x 9.855 um, and 39 are drawn in each run.

Choosing the seeds
------------------

Seeds 0 to 80 were drawn and stopped as soon as the deck's first
command file appeared, when all 39 clips are written. A stopped draw took 50 to
75 s beside the full draws. Each clip was placed by
the placement of ``scripts/drc_windows.py`` (the same clip reading, die box
and vote that ``--drawn`` uses, kept per seed so that seeds can be compared).
Every full draw below gave the same 39 windows in the same order as its
stopped draw.

The windows fall into the classes of drc-coverage-1, counted on the final DEF
(pin vias are the M1 to M2 vias of signal nets, and a window holds cells when
it holds any cell other than taps, fillers and decaps):

.. list-table:: Slice, 81 stopped draws
   :header-rows: 1

   * - windows
     - count
     - drawn per draw, each
     - drawn at least once
   * - over 1,000 pin vias
     - 72
     - 37.5%
     - 72
   * - 100 to 999 pin vias
     - 58
     - 19.0%
     - 58
   * - 1 to 99 pin vias
     - 3
     - 5.3%
     - 3
   * - no standard cell
     - 59
     - 1.4%
     - 33

As on release 1.0, 59 windows hold no cell. They are the memories' U with the die margin beside the color banks, and the strip under the depth
banks in rows 0 to 2. A window without cells is still drawn only about once
in seventy draws (1.1% on release 1.0). The pin vias are counted here from the
DEF's wiring, so the split between the first two classes is not comparable
with the one in drc-coverage-1, whose count gave 92 and 38.

The seeds were then taken greedily, each adding the most windows with cells
not yet read, with windows without cells as the tie-break. Seed 0, the
release run's own draw, went first. The choice was made again after each full
draw, over all the stopped draws made by then.

Draws run in full
-----------------

Each ran ``signoff run signoff/rop_slice.toml --only drc --seed N -j 4 --out
/var/cache/drc11-slice-seedN`` in the order below, one at a time, on a
machine shared with other sign-off runs and a flow. Every draw
passed with no marker beyond the stock classes (``drc_violations`` 0).

.. list-table::
   :header-rows: 1

   * - seed
     - wall time
     - deck
     - largest process
     - windows with cells new
     - windows without cells new
     - stock-class markers (not judged)
   * - 0
     - 7 min 14 s
     - 433 s
     - 1.62 GB
     - 39
     - 0
     - 28,584
   * - 4
     - 7 min 33 s
     - 452 s
     - 1.62 GB
     - 27
     - 0
     - 29,288
   * - 3
     - 7 min 18 s
     - 436 s
     - 1.62 GB
     - 22
     - 0
     - 29,853
   * - 13
     - 7 min 8 s
     - 426 s
     - 1.62 GB
     - 15
     - 0
     - 29,454
   * - 5
     - 6 min 15 s
     - 374 s
     - 1.62 GB
     - 9
     - 4
     - 27,856
   * - 32
     - 7 min 19 s
     - 437 s
     - 1.62 GB
     - 6
     - 0
     - 28,052
   * - 48
     - 6 min 54 s
     - 413 s
     - 1.62 GB
     - 7
     - 0
     - 29,285
   * - 26
     - 7 min 28 s
     - 447 s
     - 1.62 GB
     - 3
     - 0
     - 28,972
   * - 56
     - 7 min 10 s
     - 428 s
     - 1.62 GB
     - 2
     - 0
     - 29,312
   * - 44
     - 7 min 3 s
     - 422 s
     - 1.62 GB
     - 1
     - 2
     - 27,803
   * - 24
     - 7 min 25 s
     - 443 s
     - 1.62 GB
     - 2
     - 2
     - 29,288

``drc_windows.py --list --complete`` over these 11 run folders::

   drc_windows: FAIL not every window was read: rop_slice
   rop_slice: 141 of 192 windows read over 11 runs, 51 not read
    15 ############
    ...
     9 ############
     8 .#########..  0 10 11
     3 #.########..  1 10 11
     2 .....#......  0 1 2 3 4 6 7 8 9 10 11
     1 ....#....#..  0 1 2 3 5 6 7 8 10 11
     0 ..##....#...  0 1 4 5 6 7 9 10 11

Coverage
--------

.. list-table::
   :header-rows: 1

   * - windows
     - read
     - not read
   * - over 1,000 pin vias
     - 72 of 72
     - 0
   * - 100 to 999 pin vias
     - 58 of 58
     - 0
   * - 1 to 99 pin vias
     - 3 of 3
     - 0
   * - no standard cell
     - 8 of 59 (0,3 2,0 3,0 4,1 5,2 8,0 9,1 1,6)
     - 51
   * - all
     - 141 of 192
     - 51

The windows not read are (column,row, from the south-west corner)
0,0 1,0 4,0 5,0 6,0 7,0 9,0 10,0 11,0 0,1 1,1 2,1 3,1 5,1 6,1
7,1 8,1 10,1 11,1 0,2 1,2 2,2 3,2 4,2 6,2 7,2 8,2 9,2 10,2 11,2 1,3 10,3 11,3
0,4 1,4 10,4 11,4 0,5 1,5 10,5 11,5 0,6 10,6 11,6 0,7 1,7 10,7 11,7 0,8 10,8
and 11,8, all without cells.

What reading the rest would take
--------------------------------

Every window with cells has now been read. Of the 51 windows without cells
left, 25 were drawn by a stopped seed, and 16 more full draws would read
them (seeds 66, 71, 11, 8, 16, 6, 20, 12, 30, 64, 46, 62, 45, 2, 15 and 47,
chosen greedily as above), which is about 2 hours at 7 minutes a draw. The
other 26 were not drawn in 81 draws::

   0,0 1,0 4,0 7,0 9,0 10,0 11,0 0,1 1,1 2,1 6,1 10,1 0,2 1,2 7,2 11,2
   10,3 11,3 11,4 1,5 10,5 0,6 11,6 1,7 11,7 11,8

At 1.4% a draw, about 160 more stopped draws find any one of them with 90%
odds, and about 390 find all 26 with 90%. That is about 7 hours one at a
time at about 65 s a draw, followed by some 15 to 20 full draws, since a draw
holds at most two to four windows without cells. Only the seed steers the
draw, and the project writes no DRC of its own, so more draws are the only
way to read these windows. The same holds for the top, which was not drawn
here.

What failed and what was not checked
------------------------------------

No draw failed and none found a marker, so nothing was fixed. The
``--complete`` run of the coverage report fails, as it must while windows
are unread. The stopped draws' clips and database copies were deleted once
their windows were placed, to save disk, so only the full run folders can be
read again by the coverage report. The class counts come from the DEF, not
from the clips. We ran no draw at the top, since other runs held it.
