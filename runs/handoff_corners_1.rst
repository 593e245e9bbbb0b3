Hand-off constraints for every corner (handoff-corners-1)
==========================================================

The hand-off SDC of each mode was written by the timer after it read the
project's constraints at SS, so each port delay counts from the register
that lay nearest the mean clock arrival at SS. The sign-off timer picks that
register again in each corner's session, and at TT and FF it is often
another one, so the written files were exact at SS only, and
``sdc_check.txt`` compared SS only.

What a slow-corner file gives at FF
-----------------------------------

On release 1.0's layouts each slow-corner file was timed at FF and compared
with the project's constraints at FF, row by row as in ``sdc_check.txt``.
The files are those of release 1.0, which the new build writes again with
only their comment line changed.

.. list-table::
   :header-rows: 1

   * - file timed at FF
     - rows that differ
     - largest difference (ps)
   * - ``rop_slice.func``
     - 25 of 34
     - 0.28
   * - ``rop_slice.shift``
     - 0 of 34
     - 0, the same register at every corner
   * - ``rop_cluster.func``
     - 28 of 45
     - 0.65
   * - ``rop_cluster.shift``
     - 28 of 42
     - 5.38

.. code-block:: text

   func   fast     in:frag0         hold       29.202     29.853    0.651  DIFFERS
   shift  fast     end:registers    setup      854.43    849.049   -5.381  DIFFERS

The slow file reads the fragment inputs' hold at FF 0.65 ps better than the
project's constraints do.

Fix
---

``scripts/handoff.mk`` writes one SDC for each mode and each corner of the
views (slow, typical, fast), ``<level>.<mode>.<corner>.sdc``, each in a
session of that corner alone, reads each back at its corner, and compares
all of them in ``sdc_check.txt``, which gained a corner column
(``scripts/handoff_compare.tcl``). The read-back check times the netlist at
the first corner of the views (SS) with its own file. The top's README is
now written from all three views (``scripts/handoff_config.py``) and gives
the AXI arcs' figures, below.

Run
---

``make handoff-folder`` for the slice and then the top, with two threads, on
release 1.0's final databases (slice-signoff-7, cluster-route-39), their
views and GDS taken as built. Both netlists came out equal to release 1.0's
byte for byte.

.. code-block:: text

   PASS 0 of 204 worst slacks differ by more than 0.01 ps        (rop_slice, 454 s)
   PASS 0 of 261 worst slacks differ by more than 0.01 ps        (rop_cluster, 423 s)

.. list-table:: Reference registers in the hand-off SDCs
   :header-rows: 1

   * - level, mode, clock
     - SS
     - TT
     - FF
   * - slice, ``func``, ``clk``
     - ``g_lane[0].u_depth.p_offset_y[10]``
     - ``g_lane[0].u_depth.w_z[10]``
     - ``g_lane[1].u_depth.p_offset_x[18]``
   * - slice, ``shift``, ``scan_clk``
     - ``core_enable``
     - ``core_enable``
     - ``core_enable``
   * - top, ``func``, ``clk``
     - ``u_router.stage_beat[139]``
     - ``u_router.stage_beat[139]``
     - ``u_router.table_port[2]``
   * - top, ``func``, ``ctl_clk``
     - ``u_axi.write_data[12]``
     - ``u_axi.write_data[12]``
     - ``u_axi.write_data[12]``
   * - top, ``shift``, ``scan_clk``
     - ``u_frag_port0.count[0]``
     - ``u_clocks.lane_enable``
     - ``u_stop0.cfg_out_data[20]``

``make handoff-check`` passed at both levels in 99 s, with the top's
functional file at SS (worst setup +1.6 ps, hold +28.2 ps). ``make
handoff-check-fault`` passed in 60 s: the damaged Liberty view failed the
manifest and both reads, and the slice's SS functional file with the
configuration inputs' late delays 1,000 ps later failed the comparison
(4 of 34 rows, ``in:cfg`` setup -969.058 ps against +30.942 ps).

The AXI port in the top's views
-------------------------------

The top's views have no ``ctl_clk`` pin, so every AXI arc is related to
``clk``. Read from the views, over every table entry:

.. code-block:: text

   view                setup (inputs)           hold (inputs)         clock to output
   slow           -212.1 to 67.0 (61)     102.5 to 349.7 (61)    734.8 to 1244.4 (37)
   typical        -173.9 to 36.5 (61)     101.2 to 270.4 (61)     531.1 to 851.7 (37)
   fast           -149.5 to 16.9 (61)     102.2 to 224.4 (61)     412.1 to 630.0 (37)

A Liberty view holds no multicycle, so a timer that reads these checks the
AXI paths within one ``clk`` period. The integration notes give the two-cycle
setup and the hold at the launching edge that the chip must add.

The timing views themselves
---------------------------

Each view must be written in a session of its own corner, since with several
corners loaded every view gets the slow corner's clock to output, and from
constraints without ``set_driving_cell``, since the clock port's driver
would otherwise be counted into every arc. Both hold. The liberty stage
(``flow/lib/stage_liberty.tcl``) runs in one session for each view and loads
only that corner's libraries, as the slice's ``liberty_fast.log`` shows (FF
files alone). ``flow_view_constraints`` in ``flow/lib/flow.tcl`` reads a
copy of the functional constraints with every ``set_driving_cell`` line
dropped, and the shift copy drops it as well. The four copies in the build
folder hold no ``set_driving_cell``.

Not run
-------

``handoff-check-fault`` has no case in which one corner's file is read at
another: the slice's shift files name the same register at every corner, so
that damage would not always change a slack. The comparison above was run by
hand. The hand-off folders here were written on release 1.0's layouts, not
on any layout of release 1.1.
