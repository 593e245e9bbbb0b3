rop_slice: signal wires off M1
==============================

Between the third and the fourth whole sign-off the flow library gained
``scan_open_gates``, which ties the test enable of every clock gate that
synthesis infers (109 in the slice) to ``scan_en``, so that their registers
shift. The fourth run on that layout failed in DRC alone, beside the open
``structure`` item, and setup and hold held at +16.9 ps and +12.1 ps::

  FAIL  drc   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
              the direction perpendicular to the M1 length' at (63.19, 80.86) in rop_slice;
              stock blocks have none

Diagnosis
---------

It was the rule of the first run's marker, in another place. Both markers
lie on a cell pin that the router used as a bridge, with two VIA12 36 nm
apart on the pin and an M1 wire between them::

  NEW M1 ( 63189 80865 ) ( * 80883 )
  NEW M1 ( 63189 80847 ) ( * 80865 )
  NEW M1 ( 63189 80883 ) VIA12
  NEW M1 ( 63189 80847 ) VIA12

The deck wants the M1 around each V0 flush with it on two opposite sides.
The router's upright M1 wire runs past the cell's V0 at both ends, so the
merged M1 is flush with it on no side. The technology LEF does not state
this rule, so the router sees nothing wrong. The flow routed signals from M1
(``detailed_route -bottom_routing_layer M1``), and the fourth run's DEF held
7,554 M1 wire segments (the second run's sign-off counted 1.9 mm of M1). The
deck samples 39 of 192 windows, so each run's draw found one such bridge or
none.

Fix
---

The routing and ECO stages now route signals from the lowest of the level's
signal layers (M2 for both levels), as the routing layers already said, and
reach the pins with vias alone. The layout then had no M1 wire, and the
router ended with no violation at both stages. The fifth whole run, with
``--record``, gave SIGNOFF OPEN with only the unread ``test_mode`` open. It
took 30 minutes with ``-j 4`` on a shared machine, and its largest process
held 6.4 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run
     - fifth run
   * - M1 wire segments in the DEF
     - 7,554
     - 0
   * - V0.M1.AUX.3 markers in the sampled windows
     - 1
     - 0
   * - sign-off setup slack (ps)
     - +16.9
     - +16.0
   * - sign-off hold slack (ps)
     - +12.1
     - +12.0
   * - standard cells, final
     - 44,960
     - 44,969
   * - sign-off verdict
     - FAIL (drc)
     - OPEN (structure)

The sign-off configuration then listed ``test_mode`` under ``[[allow]]``
with its reason, and its pending row went. A sixth whole run on the same
layout, without ``--record``, gave SIGNOFF PASS with every figure as in the
fifth (setup +16.0 ps, hold +12.0 ps) and the record check passing.

Not checked
-----------

The deck still runs on a sample of the windows: the default draw and the
draws of ``--seed 2`` and ``--seed 3`` on the fifth layout (see
runs/runs.csv), three times 39 of 192, and not the rest of the die. Flat
timing with the top was not run.
