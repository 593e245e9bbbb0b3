Chickweed-ROP release 1.2, first release run (release-1-2-attempt-1)
====================================================================

``make signoff`` ran from a clean clone of commit 90323bf on an empty build
folder, with ``env -i`` and an empty home, from 2026-12-24T07:54:34Z to
10:38:37Z. It did not make release 1.2: the top's sign-off failed and so did
the own checks that simulate the netlists.

========================== ==================================================
step                       result
========================== ==================================================
slice build                passed
slice sign-off             SIGNOFF PASS rop_slice: 30 passed (setup +27.3 ps,
                           hold +12.3 ps, power 38.80 mW)
top build                  passed
top sign-off               SIGNOFF FAIL rop_cluster: 30 passed, gatesim
                           failed (11 of 22 items); setup +5.80 ps, hold
                           +10.13 ps at FF in both modes, power 249.62 mW
floorplan checks           passed at both levels, spares included
four-state reset check     passed
own checks                 failed: every cluster bench run on the netlists
                           ends ``BENCH FAIL: cycle 4: res_valid in a core
                           reset`` (build/own/power/smoke.log)
flat timing, clock report  passed
hand-off check             passed
hold correlation           passed at both levels (flow within 2 ps of
                           sign-off on the 20 worst FF ends of each mode)
fault runs                 own_faults failed (not read further); both hold
                           correlation fault runs passed
========================== ==================================================

The final DEFs equal those of the working build (slice ``cf8d30dc...``, top
``7f6a8325...``), on which the DRC draws of drc-coverage-4 ran.

Open
----

The netlist of the top drives ``res_valid`` in the fourth cycle of a core
reset in gate-level simulation, where the RTL does not. The cause was not
found in the working time. The top's netlist differs from release 1.1's by
the spare islands, the buffers at the test clock mux's inputs and the
buffers that mend hold at ``u_req_merge.read_select`` and
``u_frag_port1.count[1]``; none of them lies on ``u_res_merge.res_valid``'s
logic by name, and the gate-level logs were not read beyond the first
failure. ``make ci`` passed from a clean clone of commit fdf4b8f (16 passed),
whose CI does not simulate the netlists.
