rop_slice scan order by clock leaf (slice-restitch-1)
======================================================

The slice's chains were stitched by place after the first global placement,
before the clock tree. A shift from a flop on one leaf of the tree to a flop
on another takes the skew between the two leaves, and in release 1.0 the
slice carried 3,566 hold delay cells on scan shift paths, of 5,153 in all.
The top already orders its chains by clock leaf after the tree.

The slice's clock stage now does the same with the project's
``scan_order_by_clock``: each chain keeps its flops and runs through one
leaf's flops before it moves to the nearest next leaf. On the slice, repair
had put an inverter on chain 1, so the procedure now follows inverters as
well as buffers along a chain.

Run slice-restitch-1, from commit 2939c09 with the change, 4 threads, to the
final database, then ``make own-cell-kinds-slice`` and
``signoff run signoff/rop_slice.toml --only slack,electrical``:

=================================== ============ ==================
figure                              release 1.0  slice-restitch-1
=================================== ============ ==================
hops between clock leaves           (by place)   1,229
hold delay cells, scan shift        3,566        599
hold delay cells, all               5,153        2,248
standard cells, final               44,969       41,967
setup, sign-off, SS                 +16.0 ps     +18.4 ps
hold, sign-off, every corner        +12.0 ps     +8.6 ps (FF)
slice standard-cell power,          102.26 mW    102.12 mW
six slices, workload, TT
=================================== ============ ==================

The power figure is ``make own-power`` with release 1.0's top netlist. The
hold cells on the chain barely draw power, so the gain is area and cells.
The worst hold at FF is a memory write-data input
(``g_lane[2].u_depth.write_sample[29]`` to ``g_bank[2].u_depth_bank``'s
``wdata_in[61]``), which the ECO round repaired to the flow's 10 ps margin
on its own parasitics and sign-off reads at 8.6 ps. It is above zero but
below the release's floor of +10 ps, so it stays open for the slice's next
layout. Electrical passed.

Second ECO round (slice-restitch-2)
-----------------------------------

The slice now takes two ECO rounds, as the top does, the second timed on the
wires that the first one routed. Run slice-restitch-2, otherwise the same as
slice-restitch-1:

=================================== ================== ==================
figure                              slice-restitch-1   slice-restitch-2
=================================== ================== ==================
hold delay cells, all               2,248              2,284
standard cells, final               41,967             42,003
setup, sign-off, SS                 +18.4 ps           +17.2 ps
hold, sign-off, every corner        +8.6 ps (FF)       +12.4 ps (FF)
=================================== ================== ==================
