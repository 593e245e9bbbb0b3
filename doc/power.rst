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

Both figures come from the cluster testbench run on the netlists of the
layout, with the same corner and the same parasitics:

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

How it is run
-------------

``make own-power`` does the following:

#. Each level's latest layout database (``6_final`` where it exists, else the
   routed one) is copied, and from the copy the layout tool writes the
   stitched netlist without physical-only cells and extracts its parasitics.
#. The simulator runs the cluster testbench on the top's netlist with the
   slice's own netlist under each of the six slice instances, the kit's cell
   models and the memory models in ``tb/models/``. Registers start at random
   values, as in sign-off's gate-level runs. ``tb/rop_power_cluster_tb.sv``
   wraps the unchanged bench and dumps the nets of the top and of every slice.
#. The layout tool reads each level's copy with the Liberty of the typical
   corner and the extracted parasitics, takes the activity of every pin from
   the dump (``read_vcd -nets``, with the idle window given in the dump's own
   time), and reports power. The top is read once per run, and the slice once
   per run and slice instance, so that each of the six slices counts with its
   own activity.
#. ``scripts/check_power.tcl`` adds the top's standard cells and the six
   slices' for each run and compares the two sums.

The check fails when either run does not pass on the netlists, when fewer
than 95% of a level's pins get activity from the dump, when a level has no
figure, or when the idle sum is over 15% of the full-load sum. The four power
sessions of a run go side by side on one thread each.

Results
-------

On the routed slice (``6_final``) and the routed top (``6_route``), both
bench runs passed on the netlists and every pin of both levels took its
activity from the dump.

.. list-table::
   :header-rows: 1

   * - part
     - idle (mW)
     - full load (mW)
   * - top, own cells
     - 2.89
     - 13.88
   * - each slice
     - 0.289 to 0.292
     - 12.77 to 13.62
   * - cluster
     - 4.63
     - 92.80
   * - idle share
     - 4.99%
     - limit 15%

Most of the idle power (2.89 of 4.63 mW) is the top's own, in its clock tree
and in the flops that stay clocked. A slice in idle draws about 2% of its
full-load power. With its root gate held open, as in the fault run below, a
slice draws about 12 mW in idle, so nearly all of the saving comes from the
root gates.

Limits
------

* The simulation has no delays, so glitch power is not counted. It is small in
  idle, where little but the clock switches, so the idle share is if anything
  a little high.
* Power is taken at the typical corner only, where leakage is under 0.4 mW
  for the whole cluster. At the slow corner and 100 C leakage is several times
  higher and counts fully in idle, so the share there is higher than the one
  above. The slow corner was not run.
* The memories' Liberty views are typical only, and their power tables are
  removed for sign-off; their power is not part of this figure.
* The top's activity comes from the slices' netlists as placed under it, but
  their power is computed on the slice's own database, with the slice's own
  parasitics. Wires that the top adds over the slices are counted at the top.
* At the top the latest database may be routed but not yet final; the check
  then reads its routing as extracted, without fill.

Fault run
---------

``make own-fault-power`` holds the enable of every clock gate in the slices'
netlist high, runs the idle bench on it and judges it against the real full
load. The check must then fail with ``FAIL idle_power``.
