rop_slice: first whole sign-off
===============================

This was the first sign-off of the slice from RTL to GDS. The flow ran
through routing, one ECO round of hold and setup repair on extracted
parasitics, fill and the GDS stream, and ``signoff run signoff/rop_slice.toml
-j 4`` then took 26.5 minutes. It failed in five checks.

Before the run could start, the final stage needed two changes. The filler
placement stopped on ``DPL-0050 No fillers found for LVTN`` because it was
given the RVT fillers alone, and each row gap takes the implant of its
neighbours, so the kit's fill now comes in all three flavors. The stream's own
check then found no via shapes in the top cell, since KLayout's DEF reader
makes a cell of every via, so it now counts the vias from V2 up through the
hierarchy (415,926 in this layout).

Failures
--------

::

  FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (47.82, 111.92) in rop_slice
  FAIL  slack        fail hold/shift/FF: -8.6e-05 ns (at least 0), res_ready to u_resolve.res_valid$_SDFFE_PP0P_/D; 1 of 21652 endpoints miss
  FAIL  electrical   fail slew/func/SS: 22 pins over; worst hold4743/Y 0.3681 ns (at most 0.32), hold4702/Y 0.3416 ns (at most 0.32)
  ERROR record       error run: runs/signoff.csv has no row for rop_slice: run once with --record, and commit it

Diagnosis and fixes
-------------------

The hold miss is in the shift mode only. The shift constraints give every
input 0 ps outside the slice, while the functional ones give 20 ps, and the
flow repairs hold against the functional constraints alone. The 10 ps hold
margin covered every input path but one. The flow now takes a level setting,
``block_hold_inputs`` (``clk 0`` for the slice), and sets the inputs' least
delay to it after reading the functional constraints, so every stage from
placement on repairs hold at the inputs against the shift mode's figure.

The 22 slew misses are at the outputs of delay cells from hold repair. The
worst, ``hold4743``, is an ``HB1xp67`` that the clock tree stage put in front
of two pins of the lane 1 depth bank. Its weak drive was enough on the
estimated wires and not on the routed ones at the slow corner.
``repair_design`` now follows hold repair at global routing and in the
slice's ECO round. At global routing it found 129 slew misses, and the ECO
round 2 more on the extracted wires.

The DRC marker lies on pin A1 of ``_62325_`` (``AO21x1``), which the router
used to pass ``net1072`` through, with two VIA12 on the pin 36 nm apart and
M1 between them. No setting was changed for it. The layout after the two
fixes above was routed afresh, and its ``--only drc`` run found no marker in
the deck's default sample of windows.

``test_mode`` is read by no logic in the slice, whose clock gates all take
``scan_en`` as their test enable. That is for the RTL or the sign-off
configuration, so it stands in ``signoff/pending``. The record check needs a
run with ``--record``, which the next whole run has.

Figures
-------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - this run
     - after the fixes (``--only slack,electrical``)
   * - setup slack, worst mode and corner (ps)
     - +24.6
     - +21.7
   * - hold slack, worst mode and corner (ps)
     - -0.086
     - +11.0
   * - slew misses at SS
     - 22
     - 0
   * - DRC markers outside the stock classes
     - 1
     - 0 (``--only drc``)
   * - cells after the ECO round
     - 42,780
     - 42,858

Not checked
-----------

The DRC deck ran on 39 of the die's 192 windows in each run, so a marker of
the kind above may stand in a window that no run drew. The memories' timing
is typical only, and every path through them is an estimate.
