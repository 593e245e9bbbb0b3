Chickweed-ROP protocol models
=============================

The refinement loop is the part of the cluster whose ordering and replay
rules carry the design: coarse and fine fragments share two in-order ports,
tags are reused, and a core reset must not let a stale tag match a new
request. We checked it in two Murphi models before its RTL was written. The
message model holds the source, the two fragment ports, the router, the
slices and the request port, and treats any message that a state does not
expect as an error. The pipeline model holds one lane of a slice cycle by
cycle: the depth loop, the edge flag, the tracker's remaining coverage and
the color bank's write port. Both are checked by rumur, which turns a model
into a C verifier.

``make model`` builds and runs every model at its specified rules, and
``make model-counterexamples`` puts back one old rule at a time and expects
the check that it breaks to fail. Both run outside CI and write their models,
verifiers and logs to ``build/model``. Each run must finish within 300 s or
it fails (``MODEL_LIMIT``), and the verifiers use four threads
(``MODEL_THREADS``). A missing rumur fails the target.

Message model
-------------

The message model (``model/refine_messages.m``) is a set of rules, one per
event, that fire in any order. The source opens tiles from a fixed workload,
sends coarse beats under its five rules, answers each refinement request with
one fine fragment per owed pixel on either port, and takes messages from the
request port. The router takes the beat at either port head, looks its tile
up in the tile table, and forwards it against the slice's input credits. A
slice takes the beat at the head of its input FIFO, finds a coarse fragment
unflagged or flagged (either outcome may happen), allocates a tracker entry,
settles fine fragments, and flushes its tile once every entry is free. The
request port carries refinement requests, credit returns, tile-retired and
new-epoch messages, with the new-epoch message first after a reset. Core
resets, control resets and the two together fire from a budget of two per
run.

Each beat carries a ghost bit that says whether the cluster still holds the
tile or the request it belongs to. It is cleared by a core reset, so the
model can tell a stale beat from a live one without trusting the epoch.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - slices
     - 6
     - 2
   * - tracker entries per slice, credits per tile
     - 32, 32
     - 2, 2
   * - tiles the source may hold unretired
     - 6
     - 2
   * - coarse beats per tile
     - 64 quads and any overdraw
     - 3
   * - pixels owed per request
     - 1 to 4
     - 2
   * - slice input FIFO and its credits
     - 8
     - 1
   * - fragment port
     - skid buffer and spine lane
     - the one beat that the source presents
   * - epoch
     - 2 bits
     - 1 bit, so that two core resets wrap it
   * - workload
     - any
     - tiles 0, 1, 0, so the third reuses the first's coordinates

The checks are these:

- No unexpected message. The source fails on a request for a tag that it
  still owes, a credit return for a tile that it does not hold or beyond the
  credits it spent, a tile-retired message for a tile that is not closed, and
  any message of an epoch other than its own. A slice fails on a coarse beat
  after its tile's end of tile, an end of tile before all the tile's beats,
  and a fine fragment for an entry with no request out or for a settled
  pixel. The router fails on a fine fragment of a live request whose slice
  holds no tile.
- Ownership and tags. A slice holds one tile, the router discards as stale
  only beats that are not live, and a fine fragment never matches a reused
  tag. Under the specified rules the router also accepts only live beats.
  That check is exact only for those rules, so the old-rule runs below are
  judged by what a stale beat does further on instead.
- Credits. A slice's input credits plus its FIFO occupancy stay at the FIFO
  depth. While the source knows the current epoch, each tile's credits in
  the source's hand plus those out in the cluster (beats at a port or in a
  FIFO, busy entries, returns not yet taken) stay at 2.
- The source's rules. A new tile always finds a free slice, no flag finds the
  tracker full, and the router never has to discard a beat under rule 3.
- Deadlock. Every state from which no rule can fire must be quiet: the
  workload is done and no tile, beat, message or entry is left. The state
  graph has no cycle, so this also shows that every request is answered and
  every tile retired.
- Coverage. Named cover points must each be reached, or the run fails. They
  include a fine fragment on the other port than its tile, a stale fine
  fragment and a stale coarse beat discarded, coordinates reused after
  retire, a new tile in a slice whose tile-retired message is still out, a
  core reset with a refinement owed and with a tile waiting for its
  refinements, the epoch wrapping, and both resets in mid-tile.

The model leaves out the data (the pipeline model's job), the timing of the
flag-to-request path, the spine's registers and skid buffers (a port is the
beat at its head), the request lane's slots (messages of different slices
leave in any order, and a slice holds one tile-retired message at a time, so
that a second flush of a slice waits until the source has taken the first),
resolve and the configuration rewrite (one step each), and the status
counters. The tracker takes any free entry and requests leave in any order,
which includes the specification's lowest entry first.

Pipeline model
--------------

The pipeline model (``model/depth_pipeline.m``) advances one core cycle per
rule. In each cycle the lane's input takes the next pixel of the quad in
progress, starts a new coarse fragment (with a credit), sends a fine fragment
for any owed pixel of a busy entry, or stays idle. At LANES = 4 a lane sees
one sample of each of the quad's four pixels, so a quad is four accesses to
two words, pixels 0 and 1 in the two halves of one word and pixels 2 and 3 in
the other. The table gives the cycles for a quad whose pixel 0 is in R in
cycle c.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - c to c+3
     - pixels 0 to 3 in R, each reading its word
   * - c+1 to c+4
     - pixels 0 to 3 in T: forwarding select, test, pass mask, and each pass
       clears the sample from older entries' remaining coverage
   * - c+3 to c+6
     - each pixel's depth and stencil write commits at the end of the cycle
   * - c+5
     - compare stage: the flag is computed
   * - c+6
     - flag register read: the tracker allocates an entry, or the quad is
       unflagged and the broadcast unit writes pixel 0
   * - c+6 to c+9
     - broadcast writes pixel k in cycle c+6+k
   * - c+7
     - the earliest R of a fine fragment for this quad

A fine fragment in R in cycle f reads its entry's remaining coverage and
settles its pixel in T (f+1), and writes the color bank in f+6. A read in R
returns the SRAM as it was before the write that commits at the end of the
same cycle, so the SRAM alone serves an access four or more cycles after a
write, and the forwarding registers hold the writes of the three accesses
before the one in T.

Alongside the pipeline runs a sequential reference. It takes each fragment
whole, in the order in which the lane receives it: a coarse fragment tests
and writes depth and stencil on its covered samples and writes its color to
the passing ones if it is unflagged, and a fine fragment writes its color
where its own coarse fragment was the last to pass.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - depth
     - 24 bits
     - 1 bit, clear depth 1
   * - stencil
     - 8 bits, programmable test and operations
     - 1 bit, test always, zero on depth fail, invert on pass
   * - depth test
     - programmable
     - less-or-equal, writes on
   * - coarse fragments per run
     - any
     - 2, or 3 in run pipeline-three
   * - tracker entries, credits
     - 32, 32
     - 2, 2
   * - coverage
     - any
     - full, or any in run pipeline-partial
   * - idle cycles chosen by the source
     - any
     - 2, or 0 in pipeline-three and 1 in pipeline-partial

Idle cycles beyond the budget are allowed wherever no fragment can be sent.
The checks are these:

- Each access's depth test, each quad's flag and each fine fragment's write
  decision equal the reference's at that point.
- A fine fragment matches a busy entry of its own request and an unsettled
  pixel, and no flag finds the tracker full.
- The color bank takes at most one write per cycle.
- Once everything has drained, the stored depth, stencil and color of every
  sample equal the reference.

The model leaves out the other three lanes (their samples are uncovered, so
the flag depends on this lane's four samples), more than one quad position,
the plane evaluation ahead of R, tile open, flush and resolve, configuration
changes, and the latency of credit returns (the source sees a credit in the
cycle it is freed, which only makes it faster than a real source).

Runs
----

These are the figures of the last ``make model`` run on the project's
machine, with four verifier threads.

.. list-table::
   :header-rows: 1

   * - run
     - model and size
     - states
     - time
     - result
   * - messages
     - message model as above
     - 7,819,957
     - 103 s
     - pass
   * - pipeline
     - two coarse fragments, full coverage, two idle cycles
     - 10,529,191
     - 109 s
     - pass
   * - pipeline-three
     - three coarse fragments, full coverage, no idle cycles
     - 3,327,123
     - 35 s
     - pass
   * - pipeline-partial
     - two coarse fragments, any coverage, one idle cycle
     - 6,852,384
     - 71 s
     - pass
   * - pipeline-no-forwarding
     - as pipeline, with the forwarding registers removed
     - 10,529,191
     - 109 s
     - pass

The first versions ran past five minutes and were cut down. The message
model with a 2-bit epoch, four resets and three patterns of owed pixels had
searched 169 million states after 30 minutes without finishing, and the
pipeline model with any coverage and any number of idle cycles 37 million
states after five minutes. The message model's epoch went to 1 bit, which
wraps after two core resets and so reaches the collisions that a 2-bit epoch
reaches after four. The pipeline model's idle cycles got a budget of two,
because only one timing relation depends on a gap between fragments. A quad
that follows a flagged quad passes its pixel 0 in the compare cycle when there
is no gap, in the flag-register cycle after one idle cycle, and after the
allocation after two or more. Every other relation in the table above is fixed
by the order of arrival alone.

What the models decided
-----------------------

Writing the models forced these decisions. The specification must carry
them, since the RTL and the benches depend on them.

1. Core reset spacing (the Chickweed-ROP interface, section Resets). A core
   reset must not begin until the source has taken the new-epoch message of
   the previous core reset and the fragment ports have been ready in at least
   one cycle since. The router discards a beat of an older epoch without
   waiting for credits, so by then no such beat is left at a port. With this
   rule a beat reaches the router at most one epoch late, and the model passes
   with a 1-bit epoch, so the design's two bits have one to spare. Without the
   rule any epoch width wraps. Run messages-resets-back-to-back
   brings a 1-bit epoch back to the source's in two resets, so the source
   keeps a tile that the cluster has dropped.
2. The source on a new-epoch message (the same section). If the message's
   epoch differs from the epoch that the source holds, the source drops its
   unretired tiles, their credits and every refinement that it still owes,
   and from then on presents no beat of an older epoch. A beat that it is
   already presenting stays valid until it is taken, and the router discards
   it. If the epoch is the one the source holds, the source changes nothing.
   That happens after a reset of both domains, when the source has been reset
   too and starts at epoch 0. The shader therefore drops its own fine
   fragments of older epochs once it has the message, and the router's stale
   discard (``STAT_STALE_FINE``) covers only beats already under way.
3. A reset of both domains resets the source as well. The epoch returns to
   0, so a source that kept running at epoch 0 would keep tiles and tags that
   the cluster has dropped (run messages-full-reset-keeps-source).
4. The new-epoch message goes before every request (the Chickweed-ROP
   interface, section Request port). After a core reset alone no request can
   come first, since every beat that the source presents before taking the
   message carries the old epoch. After a reset of both domains the source
   may send coarse beats at once, so a request can wait behind the new-epoch
   message while ``req_ready`` is low. The sentence that requests are never
   delayed by control messages must except the new-epoch message.
5. Pending credit returns of a tile are folded into its tile-retired message,
   and a tracker entry is freed only when every owed pixel is settled, even
   where its remaining coverage is already empty, so that its tag is not
   reused while the source still owes fine fragments for it.
6. Pass masks waiting for allocation (the Chickweed-ROP plan, section Flag to
   request). A coarse fragment that passes on a sample also takes that sample
   out of the pass mask of an older flagged quad of the same position that is
   still in the compare stage or the flag register, so that the entry is
   allocated without it. A quad that follows a flagged quad at once passes
   its pixels 0 and 1 in those two cycles (run pipeline-no-allocation-bypass).
7. A fine fragment reads its entry's remaining coverage in T, where the clear
   of every earlier access is already registered. In R it would miss the
   clear of the access one cycle ahead (run pipeline-fine-reads-at-r).
8. A fine fragment's color write is delayed to six cycles after its R stage,
   the slot in which the broadcast unit would write a coarse pixel entering R
   in the same cycle. The single-port color bank then takes at most one write
   a cycle and the writes land in arrival order. Written from W it collides
   with the broadcast of the quad before it (run pipeline-fine-writes-at-w).
9. A fine fragment cannot follow its own coarse fragment's last pixel in the
   next cycle, because its tag exists only once the entry is allocated at the
   end of cycle c+6. It enters R four cycles after the quad's last pixel at
   the earliest. The row of the outcome table in the Chickweed-ROP interface
   (section Outcomes where fragments meet on one sample) that names that case
   should name the cycle after the entry's allocation, and the cycle after a
   later coarse fragment's last pixel, which the model covers.
10. No access reads a word half within three cycles of a write to it, since a
    quad visits each pixel once in its 4 x ceil(4/LANES) cycles and fine
    fragments neither read nor write depth. The forwarding registers of the
    depth loop (the Chickweed-ROP plan, section Depth loop) never select, and
    run pipeline-no-forwarding passes without them. They can be left out of
    the T stage, the slice's hardest path, unless the quad sequencer is ever
    changed to skip uncovered pixels. They were needed only under the old
    rule, in which a fine fragment read the stored depth again.

Counterexamples
---------------

Each run below puts one old rule back (``OLD_RULE`` in the model) and must
fail the named check. The searches run on one thread, so they are breadth
first and the traces are the shortest. In the pipeline traces, quad A has
depths 1, 0, 0, 0 on pixels 0 to 3, passes everywhere and is flagged, and
quad B follows it at once.

.. list-table::
   :header-rows: 1

   * - run (value)
     - old rule
     - check that fails, and the trace
     - bench run that covers it
   * - messages-tile-credits (2)
     - no credits per tile
     - flag dropped with the tracker full: the first two beats of a tile are
       flagged and take both entries, and the third finds none free
     - cluster ``workload`` (no dropped flag), cluster ``rules`` and slice
       ``tracker`` (a source past its credits, the drop counted)
   * - messages-reuse-before-retire (3)
     - a tile's coordinates reused before its tile-retired message
     - tile-retired for a tile that is not closed: the source draws tile 0
       again after its end of tile, the slice then flushes the first tile 0,
       and its tile-retired message meets the reopened tile
     - cluster ``rules`` (the beat discarded and counted), cluster
       ``throughput`` (reuse after retire)
   * - messages-control-reset-epoch (4)
     - a control reset alone clears the epoch
     - tile credits conserved: a core reset takes the epoch to 1 with tile 0
       open, a control reset puts it back to 0, so the new-epoch message
       carries the epoch that the source holds and the source keeps a tile
       that the cluster has dropped. Longer traces also discard a fine
       fragment of a live request as stale
     - cluster ``ctl_reset``
   * - messages-no-epoch-message (5)
     - no new-epoch message
     - tile credits conserved: a core reset discards tile 0 with one of its
       beats, and the source, never told, waits for that beat's credit. The
       check applies once a second reset has brought the 1-bit epoch back to
       the source's
     - cluster ``core_reset``
   * - messages-coarse-without-epoch (6)
     - coarse beats carry no epoch
     - tile credits conserved: a beat of tile 0 presented before a core reset
       is taken after the source has dropped tile 0 and drawn it again, and
       the cluster counts it into the new tile 0
     - cluster ``core_reset``
   * - messages-tile-on-both-ports (7)
     - a tile's coarse beats on both ports
     - coarse beat discarded under source rule 3: the tile's second beat
       waits on port 0 while its first and last pass on port 1, so the tile
       closes without it
     - cluster ``rules``
   * - messages-tag-without-epoch (8)
     - tags carry no epoch
     - fine fragment matched a reused tag: entry 0 of slice 1 is requested
       and its fine fragment presented, a core reset clears the tracker, the
       next tile flags into entry 0 of slice 1 again, and the old fine
       fragment matches it
     - cluster ``core_reset``
   * - messages-resets-back-to-back (9)
     - core resets without the spacing of decision 1
     - tile credits conserved: two core resets before the source takes a
       new-epoch message bring the 1-bit epoch back to the source's, so the
       message tells it nothing and it waits for a credit of a tile that the
       cluster dropped
     - cluster ``core_reset``, whose resets keep the spacing and assert it
   * - messages-limit-ended-tiles (10)
     - the six-tile limit counts tiles only until their end of tile
     - a new tile always finds a free slice: both slices hold closed tiles
       waiting to flush, and the third tile's first beat parks at its port
     - cluster ``throughput`` (tile changes), cluster ``rules`` (the seventh
       tile counted)
   * - messages-full-reset-keeps-source (11)
     - a reset of both domains leaves the source running
     - tile credits conserved: the epoch returns to 0, which the running
       source already holds, so it keeps tile 0, which the cluster dropped
     - cluster ``ctl_reset``, with both resets together
   * - pipeline-fine-retests-depth (1)
     - a fine fragment writes where the stored depth is still its coarse
       fragment's
     - fine fragment's write differs from the in-order result: B (all depths
       0) passes everywhere with A's depth on pixels 1 to 3 and is unflagged,
       and A's fine fragment for pixel 1 finds its own depth and writes over
       B's color
     - slice ``tracker``, cluster ``refine``
   * - pipeline-no-allocation-bypass (12)
     - passes clear only entries already allocated
     - fine fragment's write differs from the in-order result: B's pixel 0
       passes in cycle 5 while A is in the compare stage, A's entry keeps
       pixel 0, and A's fine fragment for pixel 0 writes over B
     - slice ``tracker``
   * - pipeline-fine-reads-at-r (13)
     - a fine fragment reads remaining coverage in R
     - fine fragment's write differs from the in-order result: A's fine
       fragment for pixel 3 enters R while B's pixel 3 is in T and misses
       its clear
     - slice ``forwarding``
   * - pipeline-fine-writes-at-w (14)
     - a fine fragment writes the color bank from W
     - two writes to the single-port color bank in one cycle: B (depths 0,
       1, 0, 0) fails on pixel 1, A's fine fragment for pixel 1 enters R in
       cycle 8 and writes in cycle 10, when the broadcast unit writes B's
       pixel 0
     - slice ``forwarding``, slice ``throughput``

The figures of the last ``make model-counterexamples`` run, in states
searched until the failure: 2,709 (value 2), 29,195 (3), 673 (4), 306 (5),
1,271 (6), 8,353 (7), 37,645 (8), 630 (9), 12,099 (10), 274 (11), 8,588 (1),
7,544 (12), 7,556 (13) and 14,780 (14). No search took more than 2 s, and
the whole target, compilation included, took under two minutes.
