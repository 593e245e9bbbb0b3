rop_cluster: south port rows
============================

The control, reset and test pins sit on the south edge, in a 20 um group
centred on the channel between ``u_slice0`` and ``u_slice1``. The channel had
no rows, so each pin's first cell stood in the spine, about 170 um up, and
the driver outside saw the wire up the channel as its load. Run
cluster-route-24 read 332 ps of slew at such a pin in sign-off, and the
spaced routing rule added after it only took the coupling off.

Fix
---

The floorplan now finds the pins below the core after pin placement, takes
the channel between the two slices of the lower row that their mean position
faces, and lays rows across the channel's mouth between the slices' 2.16 um
halos (69 sites wide). The row count comes from the port count at a quarter
of the sites for a ``BUFx2``: 47 rows, 12.7 um. The rows form an exclusive
fence, and placement adds the buffer of every port below the core to its
group, so hold-at-port legalization puts each input's buffer there. The M5
strap pairs are shifted by query of the fence so that one pair crosses the
rows, which ties their rails to the M6 straps in the channel. The first try
sized the rows at half the sites and detailed placement came 93 sites short
(``DPL-0036``), because the timing-driven placement grows the input buffers
that now drive the channel's wire. The spaced rule on long input wires
applied to no net afterwards and was removed.

``make own-ports`` reads the routed top with its slow-corner parasitics. On
the layout of cluster-route-29 (before) it fails, on cluster-route-30 (after)
it passes:

.. code-block:: text

   before: 90 input pins below the core: reach mean 168.3 max 173.7 um, wire mean 176.9 max 198.2 um, load max 26.30 fF, slew max 283.7 ps
           66 output pins below the core: reach mean 166.7 max 169.4 um, wire mean 170.3 max 189.6 um, load max 37.37 fF, slew max 190.1 ps
   after:  90 input pins below the core: reach mean 9.9 max 14.9 um, wire mean 9.8 max 14.8 um, load max 2.93 fF, slew max 27.4 ps
           66 output pins below the core: reach mean 16.4 max 22.6 um, wire mean 16.4 max 22.4 um, load max 7.70 fF, slew max 66.2 ps

Slew here is at the input buffer's pin (inputs) or at the port (outputs), at
the slow corner. Four inputs (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``) have
no load and no buffer.

Before and after
----------------

=========================== =================== ===================
figure                      cluster-route-29    cluster-route-30
=========================== =================== ===================
setup at placement (flow)   +7.0 ps             +53.4 ps
setup after ECO (flow)      +17.6 ps            0.0 ps (latch borrow)
hold after ECO (flow, FF)   +10.4 ps            +11.0 ps
cells, final                40,514              43,657
hold delay cells            7,851               9,933
sign-off setup (SS)         +8.0 ps             0.0 ps (latch borrow)
sign-off hold (FF)          +11.1 ps            +10.3 ps
wire length (sign-off)      626,305 um          640,360 um
=========================== =================== ===================

The sign-off figures of cluster-route-30 come from ``--only
slack,clocks,electrical,routing``, which passed. The worst setup path is now a
lockup latch at the end of a slice chain (``u_slice5/scan_out[4]`` to
``scan_lockup_4_6``) that borrows 6.7 ps, behind three hold delay cells. The
hold cells grew by about 2,100, mostly on the spine stops' data and scan
inputs, which the placement change moved. That count is the subject of the
run record on the clock between the levels.
