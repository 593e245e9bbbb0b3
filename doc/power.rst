Chickweed-ROP idle power
========================

A render backend sits idle through compute passes, so the cluster must draw
little with its clocks running and no work to do. The specification holds the
standard cells' idle power (clocks running, no fragments, control port quiet)
to at most 15% of their power at full load. The root clock gate of each slice
and of each spine group closes when its part has nothing in flight, and the
flops behind them are gated again by their enables, so in idle only the trunk
up to those gates and the few flops on the ungated root should switch.

What is measured
----------------

Both figures come from the cluster testbench run on the final netlists, with
the same corner and the same parasitics:

* Idle is the run ``+test=idle``, over the window between the figures
  ``idle_start_ns`` and ``idle_end_ns`` that it prints. The cluster is then
  configured and out of reset, its ports see no fragments and no AXI traffic,
  and its clocks run at 1.35 GHz.
* Full load is the run ``+test=workload``, which the specification names as
  the power workload (full coverage, every quad refined, flushes included).
  It is taken whole, reset and configuration included. That lowers its
  average a little and so makes the idle share slightly pessimistic.

Only standard cells count: the sequential, combinational and clock groups of
the power report, clock gates and clock buffers included. The memories and,
at the top, the slices' abstracts fall in the macro group and are left out.

The specification gives no corner for this limit, so it is judged at two. The
typical corner (0.70 V, 25 C) is the one that sign-off's power and IR checks
use. The slow corner (0.63 V, 100 C) is where leakage is highest, and leakage
counts fully in idle.

How it is run
-------------

``make own-power`` does the following:

#. Each level's latest layout database (``6_final`` at both levels) is copied,
   and from the copy the layout tool writes the stitched netlist without
   physical-only cells and extracts its parasitics.
#. The simulator runs the cluster testbench on the top's netlist with the
   slice's own netlist under each of the six slice instances, the kit's cell
   models and the memory models in ``tb/models/``. Registers start at random
   values, as in sign-off's gate-level runs. ``tb/rop_power_cluster_tb.sv``
   wraps the unchanged bench and dumps the nets of the top and of every slice.
#. The layout tool reads each level's copy with the Liberty of both corners
   and the extracted parasitics, takes the activity of every pin from the dump
   (``read_vcd -nets``, with the idle window given in the dump's own time), and
   reports power at each corner. The top is read once per run, and the slice
   once per run and slice instance, so that each of the six slices counts with
   its own activity.
#. ``scripts/check_power.tcl`` adds the top's standard cells and the six
   slices' for each run and corner and compares the two sums.

The check fails when either run does not pass on the netlists, when fewer
than 95% of a level's pins get activity from the dump, when a level has no
figure at a corner, or when the idle sum is over 15% of the full-load sum at
either corner. The four power sessions of a run go side by side on one thread
each.

Results
-------

The figures below come from ``make own-power`` on the final databases of
slice-signoff-7 and cluster-route-29 (the layouts that cluster-signoff-3
signed off), with the testbench of commit 9fc6783. Both bench runs passed on
the netlists, and every pin of both levels took its activity from the dump.

.. list-table:: Standard cells, idle and full load (mW)
   :header-rows: 1

   * - part
     - idle, typical
     - full load, typical
     - idle, slow
     - full load, slow
   * - top, own cells
     - 2.677
     - 13.798
     - 2.433
     - 11.275
   * - each slice
     - 0.205 to 0.206
     - 14.300 to 15.296
     - 0.497 to 0.510
     - 11.671 to 12.460
   * - cluster
     - 3.910
     - 102.348
     - 5.460
     - 83.468
   * - idle share (at most 15%)
     - 3.82%
     -
     - 6.54%
     -

Most of the idle power at the typical corner (2.68 of 3.91 mW) is the top's
own, in its clock tree and in the flops that stay clocked. A slice in idle
draws about 1.4% of its full-load power there. At the slow corner the clocks
cost less at the lower supply, but leakage rises from 0.31 mW to 2.56 mW for
the cluster in idle, and most of a gated slice's 0.5 mW is leakage, so the
share nearly doubles. With their root gates held open, as in the fault run
below, the six slices draw about 83 mW in idle, so nearly all of the saving
comes from the root gates.

These figures replace the 4.99% of the earlier document, which was read on
the routed but not final top (``6_route``) of an earlier layout.

Full load among the bench runs
------------------------------

The power workload should draw the most of all bench runs. ``make
own-power-runs`` runs every bench run of the cluster's design file on the same
netlists and reports each level's standard cells at the typical corner, each
run taken whole. ``scripts/check_power_runs.tcl`` fails when another run draws
more than ``+test=workload`` at the top, in the six slices together or in the
busiest slice.

.. list-table:: Standard cells by bench run, typical corner (mW)
   :header-rows: 1

   * - run
     - top
     - six slices
     - busiest slice
     - cluster
   * - ``workload``
     - 13.798
     - 88.550
     - 15.296
     - 102.348
   * - ``throughput``
     - 11.292
     - 98.098
     - 16.368
     - 109.390
   * - ``backpressure``
     - 11.189
     - 69.907
     - 13.342
     - 81.097
   * - ``core_reset``
     - 11.579
     - 57.691
     - 14.642
     - 69.270
   * - ``ctl_reset``
     - 10.498
     - 57.612
     - 9.805
     - 68.109
   * - ``rules``
     - 9.463
     - 42.112
     - 13.925
     - 51.575
   * - ``smoke``
     - 8.772
     - 37.608
     - 11.264
     - 46.381
   * - ``refine``
     - 9.110
     - 37.281
     - 7.844
     - 46.391
   * - ``axi``
     - 4.973
     - 7.842
     - 6.324
     - 12.815
   * - ``idle``
     - 2.677
     - 1.233
     - 0.206
     - 3.910

The workload draws the most at the top, but not in the slices. In the
throughput run the slices take 7,296 coarse fragments in 5,383 cycles, which
at four cycles a fragment keeps each slice busy about 90% of the run. In the
workload they take 1,536 coarse and 6,144 fine fragments in 5,271 cycles,
about 40% of the run, with the rest spent waiting for fine fragments, in
flushes and in reset and configuration. The throughput run draws 10.8% more
in the slices and 6.9% more over the cluster. The check therefore fails, and
the power workload is not the peak of the bench runs.

The static drop figures still bound the throughput run, because sign-off
counts each slice at the power of the slice's own workload run (45.0 mW with
the memories, 19.0 mW of it standard cells), more than the busiest slice draws
in any cluster run. For comparison, the flow's slice IR run puts a slice's
standard cells at 42.9 mW at its fixed activity of 0.2, and the IR run on the
top's floorplan put the top's cells at 19.4 mW by cell count.

Limits
------

* The simulation has no delays, so glitch power is not counted. It is small in
  idle, where little but the clock switches, so the idle share is if anything
  a little high.
* The fast corner is not run. Its higher supply raises switching power in
  both runs alike.
* The memories' Liberty views are typical only, and their power tables are
  removed for sign-off; their power is not part of these figures.
* The top's activity comes from the slices' netlists as placed under it, but
  their power is computed on the slice's own database, with the slice's own
  parasitics. Wires that the top adds over the slices are counted at the top.
* Each run is averaged whole, so a short run with a long reset reads low
  against a long one.

Fault runs
----------

``make own-fault-power`` holds the enable of every slice's root clock gate
high in the slices' netlist, runs the idle bench on it and judges it against
the real full load. The check must then fail with ``FAIL idle_power`` at both
corners (84.2% at the typical corner and 84.7% at the slow one).

``make own-fault-power-runs`` gives the top's own cells 40 mW in the rules run
and drops the axi run's figures. The runs check must then fail on the top and
on the missing run.
