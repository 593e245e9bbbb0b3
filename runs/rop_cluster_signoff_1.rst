rop_cluster: first whole sign-off runs
======================================

The first whole run of the top's sign-off (cluster-signoff-1) took the layout
of cluster-route-24 with the slice of slice-signoff-7. It ran for 68 minutes
at ``-j 4``, most of it in the mutants (57 minutes) and the DRC deck, which
read 289 of the die's 1,443 windows. It failed in five checks:

.. code-block:: text

   FAIL  structure  fail latch: 112 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
                    fail constant_output: 4 constant outputs not listed ...: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
   FAIL  equiv      fail macros: 96 of 1452 macro inputs differ from the synthesised netlist: u_slice5/scan_in[0], ...
   FAIL  rtl        error registers: 3 of 8415 registers' next states are undecided, with differences elsewhere: u_regs.counter[64], ...
                    fail macros: 96 of 1452 macro inputs differ from the RTL: u_slice5/scan_in[0], ...
   FAIL  electrical fail slew/func/SS: 2 pins over; worst input488/A 0.3324 ns (at most 0.32), _39459_/Y 0.3212 ns (at most 0.32)
   OPEN  slack      fail setup/func/SS: -0.002339 ns (at least 0), frag0_data[115] to u_frag_port0.gen_entry[2].entry[115]$_DFF_P_/D
   ERROR record     error run: runs/signoff.csv has no row for rop_cluster: run once with --record, and commit it

Every other check passed: lock, placement, size, design, crossings, grid,
macros, LVS (traced metal, since ASAP7 has no LVS deck), parasitics, corners,
coverage, power (283.4 mW), routing, bench, clocks, exceptions, constrained,
sdc, gatesim, IR, mutants, DRC, levels and goals.

Causes and fixes
----------------

- The 112 latches are the scan lockup latches between slices, and the four
  constant outputs are the AXI responses, which are always OKAY. Both are
  now listed under ``[[allow]]`` in ``signoff/rop_cluster.toml`` with their
  reasons.
- The lockup latches rewire each slice's scan inputs, which the RTL connects
  straight to the slice before. A slice reads them only while ``scan_en`` is
  1, so they are now held at 0 beside ``scan_en`` in ``[[inserted]]``. With
  that, ``--only equiv`` and ``--only rtl`` on the same layout passed, the
  three counter bits included. Listing the pins as inserted ports instead was
  refused (``ports: u_slice*/scan_in* matches no port of the final netlist``).
- The slew misses and the setup miss were already mended in the flow of
  cluster-route-25 (spaced input wires, 5 ps kept in hand in the ECO round),
  whose timing checks passed.
- The record needs one run with ``--record``.

Surviving mutants
-----------------

The mutants check passed with these survivors, which stay listed as known
weaknesses of the cluster bench:

.. code-block:: text

   survivor 18 (all): rtl/rop_cluster.sv:153: u_clocks.res_active stuck at 1
   survivor 22 (all): rtl/rop_sram_color.sv:11: u_slice4.g_bank[0].u_color_bank.enable stuck at 1
   survivor 24 (all): rtl/rop_clock_mux.sv:16: u_clocks.u_test_mux.test_clk stuck at 1
   survivor 110 (control): rtl/rop_slice.sv:438: u_slice0.resolve_read stuck at 1

Second and third runs
---------------------

The second run (cluster-signoff-2, with ``--record``) took the layout of
cluster-route-27, which carried the fixes above. It was stopped after 27
minutes, once every check that had run passed but one:

.. code-block:: text

   FAIL  clocks  fail port_skew/func/SS/clk: 0.0371 ns (at most 0.037035), scan_lockup_13_6/CLK at 0.5423,
                 mean 0.5052; 5 of 2615 port registers over

The lockup latches at the slice chains' ends drive ``slice_scan_out``
through buffers alone, so they count as port registers, and their clock
leaves sat at the late side of the tree. A stronger leaf buffer
(cluster-route-28) made them 1.8 ps later, since its larger input loads the
net before it. The ECO round now connects these 16 latches to the net that
feeds their leaf, which brings them about 16 ps earlier (cluster-route-29),
and sign-off's clocks, slack, electrical, parasitics and routing checks then
passed.

The third run (cluster-signoff-3, with ``--record``) on that layout passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed      (289 of the die's 1443 windows)
   PASS  levels       1 of 1 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=283.39 period_ns=0.7407 setup_slack_ns=0.007959 hold_slack_ns=0.011126 ...
   SIGNOFF PASS rop_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its record check wrote the top's figures instead of comparing them, so a
later run compares against them. The exceptions check notes that the two
multicycle paths at the slices' scan inputs (``constraints/rop_cluster.func.sdc``,
lines 122 and 123) rest on the project's own argument, which is written
beside them; no testbench assertion covers them. The same four mutants
survived as in the first run.
