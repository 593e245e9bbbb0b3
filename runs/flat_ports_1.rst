rop_cluster: flat port paths and the gap between the levels (flat-ports-1)
==========================================================================

Flat timing over both levels used to judge paths between registers only.
Its sessions read the project's constraints, whose port delays count from
the register nearest the mean clock arrival, and flat that mean takes in the
slices' 61,854 registers beside the top's 8,157. The reference then moved
into a slice (``u_slice2/u_broadcast.color_written[0][229]`` at SS on
release 1.0's layout), away from the top's own port registers that sign-off
and the hand-off SDC count from, so the port paths were only reported. On
cluster-route-29 that reference put ``res_data`` at -42 ps, where the top's
own reference gave +8.0 ps.

Fix
---

``scripts/flat_timing.tcl`` now reads the top's hand-off SDC of the same mode
and corner, takes the one reference register that it names for each clock,
and reads a copy of the project's constraints in which each call of the
mean-arrival helper gives that register instead. Nothing else in the copy
changes. Every port path goes into a group of its port class and direction
(``in_frag0``, ``out_res`` and so on), and a negative worst slack in any
group fails ``port setup`` or ``port hold``. The mean register arrivals of
the two levels, which were reported before, are now judged as ``level gap``:
more than 5 ps apart fails, at both corners of the check (SS and FF) and in
both modes. ``scripts/flat.mk`` gives each session its hand-off SDC, fails
when one is missing or older than the top's netlist, and runs at most
``FLAT_SESSIONS`` sessions at once (2 here, 4 by default).

The run is ``make own-flat-timing FLAT_SESSIONS=2`` on release 1.0's final
databases (the slice of slice-signoff-7, the top of cluster-route-39), with
the hand-off folders of handoff-corners-1. It took 53 s and passed all 28
verdicts.

.. code-block:: text

   PASS func slow port setup: WNS 2.08 ps over 16 port groups, worst path frag0_data[36] to u_frag_port0.gen_entry[2].entry[36]$_DFF_P_ (group in_frag0); no setup path in in_test, out_slice
   PASS func slow level gap: top registers 469.0 ps (8157), slice registers 465.9 ps (61854), top later by 3.1 ps (at most 5 ps either way), 258 on derived clocks left out, 0 without an arrival
   PASS func fast port hold: WNS 23.93 ps over 14 port groups, worst path slice_scan_in[10] to scan_lockup_10_0 (group in_slice); no hold path in in_ctl, in_rst, in_test, out_slice
   PASS func fast level gap: top registers 275.7 ps (8157), slice registers 279.7 ps (61854), top later by -3.9 ps (at most 5 ps either way), 258 on derived clocks left out, 0 without an arrival
   func slow reference of clk: u_router.stage_beat[139]$_DFFE_PP_/CLK at 470.3 ps
   func fast reference of clk: u_router.table_port[2]$_DFFE_PP_/CLK at 277.3 ps

Before and after
----------------

The paths between registers are unchanged (setup +12.64 ps at SS, hold
+10.54 ps at FF). The port figures before are those of the release 1.0
check, from the reference nearest the mean of both levels.

.. list-table:: Worst port paths, functional mode (ps)
   :header-rows: 1

   * - figure
     - before, not judged
     - after, judged
   * - setup at SS, inputs
     - +6.51
     - +2.08 (``frag0_data[36]``)
   * - setup at SS, outputs
     - +16.85
     - +46.32 (``res_data[24]``)
   * - hold at SS, inputs / outputs
     - +35.05 / +55.15
     - +38.61 / +71.92
   * - setup at FF, inputs / outputs
     - +124.96 / +154.13
     - +126.28 / +160.62
   * - hold at FF, inputs / outputs
     - +26.47 / +20.73
     - +23.93 / +35.95
   * - top later than the slices, SS / FF
     - +3.1 / -3.9, reported
     - +3.1 / -3.9, at most 5

.. list-table:: Worst slack of each port class (ps), all judged
   :header-rows: 1

   * - class
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS hold
     - shift FF hold
   * - in frag0
     - +2.08
     - +66.33
     - +183.68
     - +29.14
     - +44.81
     - +16.21
   * - in frag1
     - +8.96
     - +76.08
     - +189.16
     - +31.42
     - +54.55
     - +18.48
   * - in req
     - +16.38
     - +63.74
     - +168.01
     - +28.92
     - +42.22
     - +15.98
   * - in res
     - +6.73
     - +49.33
     - +148.23
     - +25.40
     - +27.80
     - +12.46
   * - in axi
     - +342.20
     - +109.78
     - +586.70
     - +42.18
     - +87.56
     - +27.65
   * - in scan
     - +149.50
     - +132.38
     - +363.01
     - +57.11
     - +110.86
     - +44.17
   * - in slice
     - +34.02
     - +38.61
     - +126.28
     - +23.93
     - +17.09
     - +10.99
   * - out frag0
     - +147.22
     - +124.02
     - +270.38
     - +51.67
     - +155.11
     - +67.27
   * - out frag1
     - +116.85
     - +170.23
     - +260.49
     - +78.83
     - +154.90
     - +76.59
   * - out req
     - +46.34
     - +76.65
     - +192.15
     - +35.95
     - +70.48
     - +38.51
   * - out res
     - +46.32
     - +71.92
     - +160.62
     - +36.58
     - +72.60
     - +44.01
   * - out axi
     - +369.00
     - +276.16
     - +631.13
     - +135.32
     - +249.99
     - +127.53
   * - out ctl
     - +80.09
     - +168.93
     - +200.54
     - +85.97
     - +183.10
     - +101.57
   * - out scan
     - +148.94
     - +283.58
     - +349.00
     - +139.93
     - +284.26
     - +147.36

The resets (``in rst``, ``in ctl``) have only their bound of one period,
+411.12 ps and +395.70 ps at SS. In shift every setup slack is above
+174 ps, and ``out slice`` is timed only there, since its gate holds it at 0
in the functional mode. ``in test`` and, in shift, ``in clk`` have no timed
path, which the verdict lines name.

Fault runs
----------

``make own-fault-flat-timing`` took 77 s and passed. Beside the damage it
had (one slice copy at ten times its resistance and capacitance, another
with a single net's parasitics, a missing netlist), it now holds a fault
input of its own, ``tests/cases/faults/flat_reference_damage.sed``, which
moves the core clock's reference in the functional hand-off SDCs to the test
clock mux at the root.

.. code-block:: text

   FAIL func slow level gap: top registers 469.0 ps (8157), slice registers 662.8 ps (61854), top later by -193.7 ps (at most 5 ps either way), ...
   FAIL func fast level gap: top registers 275.7 ps (8157), slice registers 448.9 ps (61854), top later by -173.2 ps (at most 5 ps either way), ...
   PASS func slow setup: WNS 12.64 ps between registers, ...
   FAIL func slow port setup: WNS -276.67 ps over 16 port groups, worst path u_req_merge.read_select[3]$_DFF_P_ to req_data[126] (group out_req); ...
   FAIL func slow port hold: WNS -258.47 ps over 14 port groups, worst path slice_scan_in[6] to scan_lockup_6_0 (group in_slice); ...
   FAIL func fast port hold: WNS -149.22 ps over 14 port groups, worst path slice_scan_in[10] to scan_lockup_10_0 (group in_slice); ...
   func slow reference of clk: u_clocks.u_test_mux.u_mux/Y at 146.6 ps

The gap's fault comes from the slice copy with ten times its parasitics,
whose registers move so far that the slices' mean moves by 196.9 ps at SS.
No fault input moves the gap alone by a few picoseconds.

What differs from sign-off and what was not run
-----------------------------------------------

The check runs in the layout tool's timer, as before. Its handling of a port
delay with a reference register differs from sign-off's timer. On an input
it takes no credit for the clock path that the reference and the capturing
register share, and on an output it times the required time from the
reference's early arrival with that credit, where sign-off's timer takes
the late arrival. Against the hand-off tables of handoff-corners-1, which
time the top alone in sign-off's timer, the worst flat slack of each class,
mode and corner was at most 0.8 ps higher, and up to 62 ps lower: 0.3 to
47 ps on the outputs, 35 to 62 ps on the AXI inputs, and up to 26 ps on a
few other inputs in shift. For example, ``req_data[126]``
at SS reads +46.34 ps flat (reference at 431.8 ps early, 49.7 ps of credit)
and +73.63 ps in sign-off's timer (reference at 509.3 ps late, no credit).
The flat figure is therefore the more pessimistic one, apart from those
0.8 ps.

Sign-off's timer was tried for the same session (``func`` at SS). It took
4 min 19 s against 23 s, and its annotation failed flat: 3,504 drivers
without parasitics and 1,337 in part, all at the slices' boundary nets, which
put the levels 13.7 ps apart. So the layout tool's timer stays.

The check times SS and FF only (the kit's corners of the flow), not TT.
