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

The figures below come from ``make own-power`` in the release run of
release 1.1 (commit f43c3b3, on the layouts of cluster-route-44 and
slice-power-4), with the benches of commit b23c3db. Both bench runs passed on
the netlists, and every pin of both levels took its activity from the dump.
Release 1.0's figures (slice-signoff-7 and cluster-route-39) stand beside
them.

.. list-table:: Standard cells, idle and full load (mW)
   :header-rows: 1

   * - part
     - idle, typical
     - full load, typical
     - idle, slow
     - full load, slow
   * - top, own cells
     - 3.024
     - 17.405
     - 2.734
     - 14.207
   * - each slice
     - 0.217 to 0.220
     - 10.937 to 11.412
     - 0.495 to 0.516
     - 9.063 to 9.444
   * - cluster
     - 4.337
     - 84.522
     - 5.778
     - 69.792
   * - idle share (at most 15%)
     - 5.13%
     -
     - 8.28%
     -
   * - cluster, release 1.0
     - 3.955
     - 119.839
     - 5.650
     - 97.639
   * - idle share, release 1.0
     - 3.30%
     -
     - 5.79%
     -

The slices' full load fell by a third from release 1.0, mostly in their
registers and clock network: the written bits of the depth lanes and the
broadcast unit, 2,048 registers that had taken every clock edge, now sit
behind a gate per pixel row (run record rop_slice written bits behind row
gates). The idle figures barely moved, so the idle share rose.

Most of the idle power at the typical corner (3.02 of 4.34 mW) is the top's
own, in its clock tree and in the flops that stay clocked. A slice in idle
draws about 2.0% of its full-load power there. At the slow corner the clocks
cost less at the lower supply, but leakage dominates a gated slice's 0.5 mW,
so the share nearly doubles. With their root gates held open, as in the fault
run below, the six slices draw 44.3 mW in idle at the typical corner (the
release run's fault run) against 1.3 mW with them working, so nearly all of
the saving comes from the root gates. The full load is higher than in earlier
versions of this document (102.3 mW at the typical corner), because the
workload was made the peak bench run (section Full load among the bench
runs).

Full load among the bench runs
------------------------------

The power workload should draw the most of all bench runs. ``make
own-power-runs`` runs every bench run of the cluster's design file on the same
netlists and reports each level's standard cells at the typical corner, each
run taken whole. ``scripts/check_power_runs.tcl`` fails when another run draws
more than ``+test=workload`` at the top, in the six slices together or in the
busiest slice.

A slice draws mostly while its root clock gate is open, which it is only while
the slice has work in flight. A least-squares fit of the earlier runs' slice
figures against counters from their RTL simulation gives about 10.8 mW for
the open gate, and a fine fragment costs about three times as much as one
cycle of a coarse fragment. A peak workload therefore has to keep every
slice fed with fine fragments all the time. Every quad refined costs five
port beats for eight slice cycles of work, so the two ports, not the
slices, set the limit, and a slice can be busy with fragments for at most
about half of the run. The workload gets the rest from flushes, which it
staggers across the slices so that each overlaps other slices' work.

The workload sends 36 tiles of one full-coverage layer, every quad flagged
and refined. A new tile goes to the port that holds fewer tiles, and the
shader answers each request on its tile's port in the cycle after it is
taken. The tiles of a port take turns, each sending a fine fragment if one
is ready and otherwise a coarse beat, and a tile stays at most six coarse
beats ahead of its requests so that no slice's input fills and stalls its
port. Tile k of the first six carries a partial second layer of k sixths of
a tile, so their flushes come at different times, and the last six carry
the reverse, so they end together. In the RTL simulation the ports take 1.71
beats a cycle (1.46 before), and each slice issues fragments in 44% to 47% of
the cycles, flushes in 23% and has its clock running in 92% to 96% (39%, 11%
and 81% to 89% before).

.. list-table:: Standard cells by bench run, typical corner (mW)
   :header-rows: 1

   * - run
     - top
     - six slices
     - busiest slice
     - cluster
   * - ``workload``
     - 17.836
     - 102.256
     - 17.369
     - 120.092
   * - ``throughput``
     - 11.397
     - 96.904
     - 16.168
     - 108.302
   * - ``backpressure``
     - 11.028
     - 68.579
     - 13.088
     - 79.606
   * - ``core_reset``
     - 11.330
     - 55.971
     - 14.206
     - 67.301
   * - ``ctl_reset``
     - 10.209
     - 55.856
     - 9.506
     - 66.065
   * - ``rules``
     - 9.257
     - 41.468
     - 13.711
     - 50.725
   * - ``smoke``
     - 8.711
     - 37.276
     - 11.163
     - 45.987
   * - ``refine``
     - 8.973
     - 36.978
     - 7.780
     - 45.951
   * - ``axi``
     - 4.887
     - 7.690
     - 6.188
     - 12.577
   * - ``scan_clock``
     - 0.772
     - 3.989
     - 1.119
     - 4.761
   * - ``idle``
     - 2.688
     - 1.233
     - 0.206
     - 3.921

These figures come from ``make own-power-runs`` on the levels' final databases
(``6_final``) as they stood in the build, and the check passes at all three
levels. The workload draws 5.5% more than the throughput run in the six slices
and 7.4% more in the busiest slice. Before this workload, the same check on
the testbench of commit 8952677 gave the workload 13.820 mW at the top, 87.489
mW in the slices and 15.112 mW in the busiest slice, against 96.904 mW and
16.168 mW for the throughput run, and failed in the slices. The earlier
workload sent two layers to twelve tiles and answered requests after 4 to 24
cycles, so the six tiles of each round ended and flushed together while the
ports stood idle, and the ports took only 1.46 beats a cycle. The idle figures
above still use the earlier workload as full load.

The slice testbench was compared by hand in the same way: each of its runs was
simulated on the slice's final netlist with the slice's nets dumped, and
``scripts/power_level.tcl`` read the dump on the slice's database at the
typical corner. The workload draws the most, 19.073 mW, ahead of ``functions``
(18.127), ``random`` (17.948), ``smoke`` (17.873), ``throughput`` (17.838),
``config`` (17.597), ``resolve`` (17.519), ``reset`` (17.071), ``forwarding``
(16.078) and ``tracker`` (14.315). A single slice takes one beat a cycle, so
its workload was already bound by the slice and not by its input, and it was
the peak before as well (19.068 mW). It now answers requests in the cycle
after they are taken and queues every tile at once, so that a tile's beats
wait only for the flush before them.

The static drop figures bound every cluster run, because sign-off counts each
slice at the power of the slice's own workload run (44.9 mW with the memories,
18.8 mW of it standard cells, in sign-off's power check on the slice with this
workload), more than the busiest slice draws in any cluster run. For
comparison, the flow's slice IR run puts a slice's standard cells at 42.9 mW
at its fixed activity of 0.2, and the IR run on the top's floorplan put the
top's cells at 19.4 mW by cell count. The top's own cells now draw 17.8 mW in
the workload, close to that estimate.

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
corners (55.95% at the typical corner and 57.60% at the slow one in the
release run of release 1.1).

``make own-fault-power-runs`` gives the top's own cells 40 mW in the rules run
and drops the axi run's figures. The runs check must then fail on the top and
on the missing run.
