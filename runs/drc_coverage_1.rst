Both levels: DRC window coverage on release 1.0 (drc-coverage-1)
================================================================

The sign-off DRC check cuts the die into ceil(width / 10 um) by
ceil(height / 10 um) equal windows and runs the deck on a fifth of them in
each run. The slice has 12 x 16 = 192 windows of 9.432 x 9.855 um and 39 are
drawn, the top 37 x 39 = 1,443 windows of 9.894 x 9.858 um and 289 are drawn.
Release 1.0 read 129 slice windows over the default draw and seeds 2 to 8, and
410 top windows over the default draw and seed 2. We ran more draws on the
release 1.0 layouts (the build folder of commit 09c89f0, slice GDS
``7df17587...``) to learn how a draw picks its windows, and to plan the draws
of release 1.1.

How a draw picks its windows
----------------------------

A run writes one clipped GDS for each window it draws before the deck starts,
so we can see a draw in about a minute by stopping the run once its clips
exist. ``scripts/drc_windows.py`` places each clip by the small shapes that
lie well inside one window (the clip also holds whole cells of the
neighbours). Repeated draws with one seed gave the same windows in the same
order, and seed 0 is the default draw. Placed this way, the release's slice
draws (seeds 0 and 2 to 8) again give 129 windows and its top draws (seeds 0
and 2) 410, as the release record says.

We then drew seed 0 on damaged copies of the slice, each named by a sign-off
configuration of its own outside the project:

.. list-table::
   :header-rows: 1

   * - copy
     - windows drawn with seed 0
   * - GDS with every shape and cell above y = 88.7 um removed
     - the same 39, in the same order
   * - database with every standard cell above y = 88.7 um moved to the corner
     - the same 39
   * - database without the rows above y = 88.7 um
     - the same 39
   * - database with the two west color banks moved to x = 40 um (also seed 2)
     - the same 39
   * - database with the wiring of every signal net removed
     - 24 the same, 15 others

So a draw depends on the seed and on the database's signal wiring, not on the
GDS, the placement or the memories as such. The windows are not drawn
evenly. Over 52 slice draws (seeds 0 to 51) a window was drawn more often
the more cell pins it holds, counted as the vias from M1 to M2:

.. list-table:: Slice, 52 draws
   :header-rows: 1

   * - windows
     - count
     - drawn per draw, each
     - drawn at least once
   * - over 1,000 pin vias
     - 92
     - 34%
     - 92
   * - 100 to 999 pin vias
     - 38
     - 17%
     - 38
   * - 1 to 99 pin vias
     - 3
     - 6%
     - 3
   * - no standard cell
     - 59
     - 1.1%
     - 20

The 59 windows without a standard cell are the memories' U with the die
margin beside the color banks (columns 0, 1, 10 and 11 of rows 0 to 8) and
the strip under and between the depth banks (rows 0 to 2). No kind of window is
excluded: windows wholly over a color bank (1,6 and 10,6, counting column and
row from the south-west corner) and windows with no signal wire at all (0,3,
0,7 and 11,5) were each drawn once. But a window without cells is drawn about
once in a hundred draws, which is why nine draws read 129 and not 192.

At the top the same rule favours the spine, where the top's own cells are.
Over the two draws of seeds 0 and 2, the 274 windows that hold top cells were
drawn at 37% to 100% a draw, and the 1,169 windows over the slices, which hold
no top cell, at 8.4% each. The 36 windows wholly over a slice memory were
drawn as often as the rest over the slices (8.3%), since the top's database
sees a slice as one block.

Draws run in full
-----------------

Each ran ``signoff run signoff/rop_slice.toml --only drc --seed N -j 4`` with
its own ``--out`` on a machine shared with other runs. Every draw passed with
no marker beyond the stock classes.

.. list-table::
   :header-rows: 1

   * - seed
     - wall time
     - deck
     - largest process
     - windows
     - new beyond release 1.0
   * - 12
     - 6 min 13 s
     - 371 s
     - 1.77 GB
     - 39
     - 6
   * - 1
     - 6 min 57 s
     - 415 s
     - 1.64 GB
     - 39
     - 3
   * - 11
     - 5 min 53 s
     - 352 s
     - 1.64 GB
     - 39
     - 2
   * - 26
     - 5 min 49 s
     - 348 s
     - 1.64 GB
     - 39
     - 2
   * - 9, 10, 13, 15
     - 5 min 37 s to 5 min 52 s
     - 336 to 352 s
     - 1.64 to 1.69 GB
     - 39 each
     - 1 each

``drc_windows.py`` over these eight run folders::

   rop_slice: 130 of 192 windows read over 8 runs, 62 not read

The stopped draws took 1 to 4 minutes at the slice, depending on the load,
and 5 min 20 s at the top with a largest process of 4.5 GB. We ran no full
top draw: other runs held the top, and only one top run may go at a time.
From the slice's deck time (about 38 core-seconds a window), a full top draw
of 289 windows should take about 50 minutes with ``-j 4``. That is an
estimate, not a measurement.

Coverage on release 1.0
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - draws read
     - windows read
     - not read
   * - ``rop_slice``
     - seeds 0, 2 to 8 (release 1.0) and 1, 9 to 13, 15, 26 (this record)
     - 146 of 192: all 133 with cells, 13 of the 59 without
     - 46, all without cells
   * - ``rop_cluster``
     - seeds 0 and 2 (release 1.0)
     - 410 of 1,443: 224 of the 274 with top cells, 186 of the 1,169 over
       the slices
     - 1,033

The release's draws are counted from the record of release 1.0 and placed
by drawing the same seeds again on the same layout. Their run folders are
gone, so the script did not read them. The slice windows not read are
(column,row) 0,0 1,0 3,0 4,0 5,0 7,0 9,0 10,0 11,0 0,1 1,1 2,1 4,1 5,1 6,1
7,1 10,1 11,1 0,2 1,2 2,2 3,2 4,2 7,2 8,2 10,2 11,2 0,3 1,3 10,3 11,3 0,4
1,4 11,4 0,5 1,5 10,5 0,6 11,6 0,7 1,7 10,7 11,7 0,8 10,8 11,8.

Plan for release 1.1
--------------------

Because the draw follows the signal wiring, seeds chosen on release 1.0 will
not draw the same windows on the new layouts. On each final layout of 1.1:

#. Draw seeds and stop each run once its clips are written (``--out`` of its
   own, two at a time at the slice, one at the top), and place the windows
   with ``scripts/drc_windows.py --drawn``.
#. Pick the seeds greedily, each adding the most windows not yet drawn, then
   run them in full with ``make drc-draws LEVEL=... DRC_SEEDS="..."``, and
   judge the coverage with ``make drc-coverage LEVEL=...``.
#. Fix any marker at its cause, rebuild, and draw again.

The figures below assume that 1.1 keeps the slice's floorplan, so the rates
above still hold.

.. list-table::
   :header-rows: 1

   * - level and windows
     - stopped draws
     - full draws
     - machine time
   * - slice, the 133 with cells
     - about 150, since the rarest of them was drawn at 2%
     - about 8
     - 2 hours, two at a time
   * - slice, the 59 without cells
     - about 600 to see each with 90%, at 1% a draw
     - about 20 more
     - 7 hours more, two at a time
   * - top, the 274 with top cells
     - about 15
     - about 3
     - 4 hours, one at a time
   * - top, the 1,169 over the slices
     - about 100 to see each with 90%, at 8.4% a draw
     - at least 12, about 20 to 25
     - about 30 hours more

So within the release, full coverage is in reach for the windows that hold
cells at both levels, and not for the rest: the slice's windows over its
memories and margins, and the top's windows over the slices. Those would be
recorded as reached and the rest listed as open.

What failed and what was not checked
------------------------------------

``drc_windows.py`` fails on a run folder with no clip, on a clip it can't
read or place, on a clip whose deck did not finish, on a run without a drc
verdict in its report, and on runs of one level that read different GDS
files. ``make drc-coverage-fault`` cuts one clip of a run to half its length
(``tests/cases/faults/drc_run_damage.py``) and gives the script an empty run
folder, and both failed as they must::

   drc_windows: FAIL build/drc/fault/cut_clip/drc/window26.gds can't be read: Unexpected end-of-file ...
   drc_windows: FAIL no window clips in build/drc/fault/no_clips/drc

Two full top draws were started and stopped at once, because another top run
had begun. The rule by which sign-off weights its windows is inferred from
the draws and the damaged copies above, not read from the command, so the
rates are estimates from 52 slice draws and 2 top draws. The wiring changed
the draw only in the one copy that removed it all, so how far a smaller change
of wiring moves a draw is not known.
