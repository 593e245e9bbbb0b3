Top: power-up reset edge and credit count (top-mends-1)
=======================================================

The top's gate-level simulation failed in release 1.2's first release run
(``BENCH FAIL: cycle 4: res_valid in a core reset``). The cause is in the
RTL, and release 1.1's netlist carries the same logic. A second fault of the
top's RTL, in the request port's credit messages, went into the same change.
Both levels were built again from the mended RTL on this machine with
4 threads; the slice's layout is unchanged (final DEF ``cf8d30dc...``, as in
release-1-2-attempt-1).

Power-up reset edge
-------------------

Each spine group's root clock gate (fragment lanes, requests, resolved beats)
took its enable only from a register on the ungated root, loaded with
``core_reset | active``. When a gate was closed at power-up and the
synchronizer started released, ``core_reset`` rose after edge 2, the register
took it at edge 3, and the gate passed its first edge at edge 4. The ungated
logic was reset at edge 3, but ``u_res_merge.res_valid``, which is cleared
only on the resolved group's clock, stayed at its start value through edge 3,
so a crossbar with ``res_ready`` high could take a random beat at edge 4.
The slice's root gate takes its reset pin into the enable directly and had no
such gap.

We now OR ``core_reset`` into each of the three gates' enables as well as
into their registers, so every group takes its first reset edge at edge 3.
The four-state reset bench checks ``frag*_ready``, ``req_valid`` and
``res_valid`` exactly 0 from edge 3 of the power-up reset, and runs a second
time from a forced start (both synchronizers released, the three group
enables 0, both port buffers full with their valid set). On the RTL before
the mend (commit a3ca71e)::

    xcheck cluster forced start: fail (exit 1, log build/sim/xcheck/cluster_forced.log)
      XCHECK FAIL res_valid is 1 in reset after edge 3

and with the mend, ``xcheck cluster forced start: pass``. The plain
four-state start passes on both RTLs, since an unknown gate enable still
gives the logic an edge in four-state simulation. The request group's gate
is open by edge 2 in the forced start, because a full buffer is its own
activity, and the lane group has no output at the ports, so only the resolved
group's part of the mend has a test that fails without it.

Credit messages
---------------

The request port kept a 6-bit accumulator of returned credits per slice and
put the whole of it into one message. A source past its credits with
``req_ready`` low got one message of n for n up to 63, none for 64, and n - 64
beyond. A credit message now carries at most 32, the 7-bit accumulator keeps
the rest, and while more than 32 of a tile's credits wait the router holds
the tile's coarse beats at their port. A source that keeps its 32 credits per
tile never sees the hold. The bench run ``credit_overrun`` follows the
failing case (edge threshold 0xFFFFFF, four tiles on port 1 with their
messages waiting, then n full-coverage beats on port 0 for n = 33, 60, 64
and 80, then ``req_ready`` high), and every run now checks each message's
count within 1 to 32. Before the mend::

    BENCH FAIL: cycle 387: credit message 0x9e18200000000021 carries 33 credits, outside 1 to 32
    BENCH FAIL: cycle 1107: credit message 0x9e9820000000003c carries 60 credits, outside 1 to 32
    BENCH FAIL: cycle 1944: tile (24,62): credit messages carry 0 credits for 64 unflagged beats, before its end of tile
    BENCH FAIL: cycle 2845: tile (24,63): credit messages carry 16 credits for 80 unflagged beats, before its end of tile

and after it::

    note: cycle 1135: tile (24,61): 47 of 60 beats taken with req_ready low, credit messages: 32 12 1 1 ...
    BENCH PASS

The sign-off fault ``credit_uncapped`` plants a count taken whole from the
low six bits, which the same run catches.

Timing of the mend
------------------

The first layout with the mend (top-mends-1-a) met sign-off, but the
accumulator's new three-way choice sat behind the late select that says
whether a message found a free slot, after the slices' requests have taken
theirs. Flat timing between registers fell to +8.57 ps on ``u_slice0``'s
``u_requeue.req_valid`` to ``u_req_merge.credit[14]``, under the +10 ps of
the release 1.1 floors. We then prepared both outcomes of each accumulator
and of its hold flag from registers and let the placement select only choose
between them (top-mends-1-b, commit 669cf74), which is the form the
accumulator had before the mend.

=============================== ================= ================= =================
figure                          release-1-2-      top-mends-1-a     top-mends-1-b
                                attempt-1         (6a335eb)         (669cf74)
=============================== ================= ================= =================
top sign-off setup, SS          +5.80 ps          +7.3 ps           +7.95 ps
top sign-off hold, FF           +10.13 ps         +10.2 ps          +10.18 ps
worst top setup path            ``req_ready`` to  ``req_ready`` to  ``req_ready`` to
                                ``req_valid``     ``req_valid``;    ``req_valid``
                                                  ``credit[14]``
                                                  +8.0 ps
flat setup between registers    not read          +8.57 ps          +24.29 ps
flat port setup                 not read          +6.85 ps          +4.02 ps
gate-level simulation           failed, 11 of 22  passed, 22 of 22  see the release
                                                                    record
top standard cells with spares  30,957            30,943            30,722
hold delay cells at the top     1,416             1,164             1,071
=============================== ================= ================= =================

Top-mends-1-a ran the whole sign-off of the top up to its DRC, which was
stopped when the layout was rebuilt: every check that finished passed,
gate-level simulation and mutants included. Top-mends-1-b ran sign-off's
slack alone and ``own-flat-timing``; the release run of commit 669cf74 ran
the rest (run record Chickweed-ROP release 1.2). The worst port path is the
same on all three layouts, ``req_ready`` to ``u_req_merge.req_valid``, which
flat timing reads about 4 ps below sign-off because it counts from the
hand-off constraints' reference register. It is not changed here.

Not checked
-----------

- The request and lane groups' parts of the reset mend have no test that
  fails without them (above).
- ``credit_overrun`` exercises slice 4's accumulator alone, and no flagged
  or dropped quad.
- The accumulator's bound of 7 bits rests on the count of beats that can be
  past the router when the hold is raised (stage registers, spine, the input
  FIFO's eight beats, the slice pipeline and 32 tracker entries, about 50),
  which was worked out by hand and not proved.
