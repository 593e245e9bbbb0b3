rop_cluster: the resolved-beat port's gate and registers
========================================================

The resolved-beat port registers (512 data bits, 19 address bits and
``res_valid``) sit behind one clock gate in the resolve merge,
``u_res_merge.u_output_gate``, whose enable the RTL takes from ``res_ready``.
The port gives ``res_ready`` 400 ps outside the cluster and the registers'
outputs 400 ps as well. This path set the worst slack after the clock tree in
most runs, and the output registers set it after routing in several.

Failing paths
-------------

::

  Startpoint: res_ready (input port clocked by clk)
  Endpoint: u_res_merge.u_output_gate.u_icg
          (rising clock gating-check end-point clocked by clk)
   400.00  950.22 ^ input external delay
     9.67 1032.44 ^ u_res_merge.u_output_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
    34.03 1051.06 ^ u_clocks.u_res_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
     9.12 1086.83 ^ u_res_merge.u_output_gate.u_icg/CLK (ICGx5_ASAP7_75t_SL)
          -12.71   slack (VIOLATED)

  Startpoint: u_res_merge.res_addr[7]$_DFF_P_
  Endpoint: res_addr[7] (output port clocked by clk)
          -150.15   slack (VIOLATED)

Diagnosis
---------

The gate drives 532 registers, so the tree builder puts it near the root of
the resolve group and builds four or five levels of buffers below it. Its
clock then arrives 160 to 200 ps before the registers' mean, from which the
port budget counts, and the enable has 320 ps less that lead, less the gate's
40 to 55 ps of setup. The resolve merge's control logic sits in the middle of
the spine, because its grants drive all six slices' ``res_ready``, so
``res_ready`` also crosses some 250 um to reach the gate.

The address registers take their tile coordinates from the router at the
west end, so the placer left several of them 120 to 250 um from their
east-edge pins. Repair after global routing then buffered those outputs with
small cells, by 60 to 150 ps too slowly.

Runs
----

.. list-table:: Slow corner; clock tree and routes with the flow's estimated wires
   :header-rows: 1

   * - run
     - gate after the tree (ps)
     - worst after routing (ps)
     - path after routing
   * - one gate, tree builder's own copies of gates off
     - -12.7
     - -20.3
     - ``res_ready`` to the gate
   * - the builder's copies of gates on
     - -0.0
     - -13.6
     - a scan input
   * - the same, on the slice's later views
     - -41.0
     - -118.6
     - ``res_addr[8]`` output
   * - the gate split into 17 copies of 32 registers each, builder's copies off
     - -33.5
     - -150.2
     - ``res_addr[7]`` output
   * - split, and the port registers held to the east 15 um of the spine
     - -6.0
     - -13.9
     - ``scan_in[3]``, then a slice's resolved data into ``res_data[497]``
       (-11.3) and the gate (-9.4)
   * - split, held to the east 30 um
     - -58.4
     - -61.5
     - ``res_ready`` to the gate
   * - 15 um, flow library with a second hold repair
     - -6.0
     - -21.6
     - two shorts at the region's west side
   * - 20 um
     - -6.3
     - -43.5
     - nine router violations at the region's west side
   * - 15 um and a partial blockage (50%) 10 um wide beside it
     - -11.1
     - -53.9
     - ``u_router.credit`` into ``u_stop0``; no router violation

The builder's own copies helped on one run and not on the next, and it merged
the flow's split copies again when both were on, so it is off. The flow now
splits the gate into groups of 32 neighbouring registers and holds the
registers that drive the ``res_*`` outputs, with the inverters between them
and the pins, in a placement region at the east end of the spine. The region
is 15 um wide; at 30 um the gate's first copy went back to the root.

Held to 15 um, timed on wires extracted from the routed layout, the worst
setup path was -9.7 ps (``u_slice2`` into ``res_data[497]``) with -17.1 ps in
all, and hold +17.9 ps at the slow corner and +7.7 ps at the fast one; the
gate's paths and the scan inputs met there. The region's side then collects
the logic that feeds the resolve bus, and on the later flow library the router
left two shorts there (nine at 20 um). A partial blockage of half density
over the 10 um beside the region cleared them, with one gcell edge over
capacity, at the price of slack: -35.4 ps of setup with -468.6 ps in all on
extracted wires (``u_res_merge.turn`` and ``u_stop0`` lane registers), hold
+3.9 ps at the fast corner. The flow keeps the blockage, since a clean route
comes first, and the lost slack is the next work.

Not checked
-----------

Whether the tree builder keeps the first copy of the gate late on the next
placement. The region adds 15 gcell edges of overflow
at its west side, where the resolve bus enters it, and the blockage beside
it costs about 25 ps (see the record of the routing overflow).

RTL change: two-entry output buffers
------------------------------------

Since no layout setting closed the gate's enable, the resolved and request
ports were given two-entry output buffers: each entry sits behind its own
clock gate, is written only while empty, and the output is picked by a
registered pointer, so ``res_ready`` and ``req_ready`` drive a few flags and
pointers and no gate. The bench's logs did not change. Three routed runs
followed, all with the flow's estimated wires at the slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - placement (ps)
     - clock tree (ps)
     - after routing (ps)
     - worst path after routing
   * - two-entry buffers, no region
     - +19.2
     - -41.8
     - -93.1
     - ``u_slice2`` into an entry; the select copies into ``res_data``
   * - request select in four copies, no region
     - -0.0
     - -0.0
     - -127.9
     - ``u_res_merge.up_ready`` through the tile coordinates into an entry
   * - the same with the 15 um region
     - -0.0
     - -0.0
     - -56.9
     - ``u_stop2`` beat registers into ``u_slice2`` and ``u_slice5``

The region stays. The gate's enable path is gone, and the worst paths are
now the east stop's beat registers into the slices' ``in_beat`` pins (-56.9
and -56.3 ps, then -26.8) and the resolved port's selects into ``res_data``
(-18.3 ps). The first come from the stop's registers being pulled toward the
region's blockage, away from the slices' pins; the second from the selects
standing at the region's west side. Neither was worked on further in this
round, and no extracted-wire timing was run on these layouts.
