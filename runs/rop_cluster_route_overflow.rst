rop_cluster: overflow in global routing where two spine stops meet
===================================================================

The first routed run of the top, with a quarter of every routing layer held
back as in the slice, ended global routing with 108 gcell edges over their
capacity. Detailed routing then finished with no violation.

What the reports showed
-----------------------

Every edge over capacity was horizontal and one to three tracks over, and
the router found free tracks on all of them::

  [INFO GRT-9010] 132 gcell edges exceed the adjusted capacity by 133 tracks; all have free tracks.
  violation type: Horizontal congestion
        comment: capacity:20 usage:23 congestion:3
        bbox = (123.6900, 193.2300) - (124.2600, 193.8000) on Layer -

Nearly all of them lie in the spine between x = 100 and 160 um, above the
channel between ``u_slice0`` and ``u_slice1``, where the stops of columns 0
and 1 meet. Of the 1,086 nets through these edges, most join ``u_stop0``,
``u_stop1`` and the resolve merge with each other and with the buffers that
repair put between them: the spine's bus crossing from one column to the
next, as planned, plus the local wiring of both stops at the crossing.

Runs
----

A lower placement density (0.45 instead of 0.55) left the overflow as it was,
113 edges, so spreading the cells is not what the crossing needs. Global
routing alone, on the clock-tree database of that run and on the one of the
run with the chains from the south edge, gave these counts:

.. list-table:: Edges over capacity by the share held back on M2 to M7
   :header-rows: 1

   * - held back
     - density 0.45
     - chains from the south edge
   * - 0.25
     - 113
     -
   * - 0.20
     - 23
     -
   * - 0.15
     - 9
     -
   * - 0.10
     - 0
     - 1
   * - 0.08
     -
     - 0
   * - 0.05
     -
     - 0

The top's rows are a quarter full, so it holds back 0.05 of each layer. Its
wiring is the spine's bus on M4 and M6, which the spine's height already
allows for at half of those layers' tracks.

.. list-table:: Full runs, slow corner, estimated wires
   :header-rows: 1

   * - run
     - held back
     - overflow
     - router violations
     - WNS (ps)
     - TNS (ps)
   * - first routed run
     - 0.25
     - 108
     - 0
     - -20.3
     - -63.2
   * - density 0.45
     - 0.25
     - 113
     - 0
     - -6.9
     - -30.2
   * - held back 0.10
     - 0.10
     - 0
     - 1 (M1 corner spacing)
     - -24.0
     - -64.2
   * - with gate copies
     - 0.10
     - 0
     - 0
     - -13.6
     - -20.8
   * - chains from the south edge
     - 0.10
     - 1
     - 0
     - -0.7
     - -0.7
   * - held back 0.05
     - 0.05
     - 0
     - 0
     - -72.7
     - -93.9

The last run's -72.7 ps is one output of ``res_addr``, whose register repair
left 247 um from its east-edge port behind three small buffers. Timed on
wires extracted from the routed layout, the same database has -1.1 ps of
setup at the slow corner and +6.1 ps of hold at the fast one. The flow's own
figures after routing still rest on the global router's estimate.

Later runs (new slice views, the resolved-beat port's registers held to the
east end of the spine, see its own record) moved the crossing's overflow
about: one to three edges at 0.05 without the region, and 16 with it, all
but one at the region's west side (x = 340 to 350 um), where the resolve bus
enters it. Each is one track over the adjusted capacity, the router reports
free tracks on all of them, and detailed routing ended with no violation.
Global routing alone on the last run's clock-tree database gave 19 edges
over at 0.02 and none with no reserve at all.

.. list-table:: Later runs, slow corner, estimated wires
   :header-rows: 1

   * - run
     - overflow
     - router violations
     - WNS (ps)
     - TNS (ps)
   * - slice's later views, flow library with repair after global routing
     - 1
     - 0
     - -118.6
     - -921.2
   * - output gate split, builder's copies on
     - 3
     - 0
     - -100.3
     - -3,563.3
   * - output gate split, builder's copies off
     - 2
     - 0
     - -150.2
     - -2,209.5
   * - port registers held to the east 15 um
     - 16
     - 0
     - -13.9
     - -34.6
   * - port registers held to the east 30 um
     - 15
     - 0
     - -61.5
     - -752.9
   * - 15 um, second hold repair in the flow library
     - 16
     - 2 (shorts on M2 and M4)
     - -21.6
     - -56.4
   * - 15 um and a half-density strip 10 um wide beside it
     - 1
     - 0
     - -53.9
     - -1,180.3

The strip beside the region, which the flow keeps, spreads the logic that
feeds the resolve bus: one edge is left over, one track over at the column
crossing, and detailed routing is clean.

Not checked
-----------

The detailed router's runs took 20 to 45 s and converged every time, but a
reserve this small has not been tried on a fuller spine. The overflow at the
region's side is left as it is: the tracks exist, and a smaller reserve would
only hide it. The run-to-run spread of the final slack comes from changes to
the inputs (the slice's views, the flow library, the placement) and from
repair after global routing, not from the routing itself. A run on unchanged
inputs repeated its figures exactly.
