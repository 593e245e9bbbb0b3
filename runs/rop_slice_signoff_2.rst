rop_slice: routing stage made clean, and the closing sign-off
=============================================================

With the fixes of the first sign-off (hold at the inputs against the shift
mode's 0 ps, and ``repair_design`` after hold repair), the second whole run
gave SIGNOFF OPEN, with only the unread ``test_mode`` left, which stands in
``signoff/pending``. Setup slack was +21.7 ps and hold slack +11.0 ps.

What the second run left
------------------------

Sign-off reads the final database, but the checks of every landing judge the
routed one, and there the flow's own figures still failed::

  6_route        41673    6903.3   65.2%   6.0%     12.0  ...  -6.8      -19.9
  FAIL supply: 16 supply pins on no net

The hold miss came from the order at global routing. ``repair_design`` ran
after the hold repair and sped up 129 nets, among them the paths that the
delay cells had just padded, and only the ECO round mended them. The 16 loose
supply pins belonged to the eight buffers that ``flow/rop_slice/clock.tcl``
makes by hand beside the memories' clock pins. No ``global_connect`` followed
them until the final stage, which is why sign-off never saw them.

Fixes
-----

The routing stage now repairs hold a second time after ``repair_design``
(on the last run the design repair found 127 slew misses, and the second
pass then 57 hold misses, for 820 delay cells), and the clock tree stage runs
``global_connect`` after the level's clock script. We also tried the same
second hold pass in the ECO round. There it added 1,130 delay cells to ends
that already met the 10 ps margin, and the worst hold slack stayed at
11.9 ps, so the ECO round keeps one pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - flow, 6_route hold at FF (ps)
     - -6.8
     - +10.2
   * - flow, supply pins on no net at 6_route
     - 16
     - 0
   * - sign-off setup slack (ps)
     - +21.7
     - +15.3
   * - sign-off hold slack (ps)
     - +11.0
     - +11.2
   * - standard cells, final
     - 42,858
     - 43,337
   * - utilization after routing, final (flow, over the core outline)
     - 65.2%, 65.6%
     - 65.3%, 65.7%
   * - SLVT share, final
     - 5.8%
     - 4.9%
   * - sign-off verdict
     - OPEN (structure)
     - OPEN (structure)

The third run was written to ``runs/signoff.csv`` with ``--record``, and
the fifth run's figures later replaced it. It took
24 minutes with ``-j 4``, and its largest process held 6.2 GB. Sign-off's
own utilization, 85.0%, counts the same cells and memories over the rows'
area (12,904 um2) rather than the core outline (16,695 um2). Its static drop
was 0.288% against the slice's 0.4%, and power 43.08 mW.

Not checked
-----------

The DRC deck ran on 39 of the die's 192 windows in each run. On the third
layout we also ran ``--only drc`` with ``--seed 2`` and ``--seed 3``, which
drew other windows and passed, so three draws of 39 windows were clean, and
the rest of the die was not checked. The memories' timing is typical only,
and every path through them is an estimate. Flat timing with the top was not
run.
