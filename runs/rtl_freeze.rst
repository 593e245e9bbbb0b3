RTL freeze
==========

The RTL of both levels is frozen at commit 5dbe113, the last commit that
changed ``rtl/``. The runs of the first full pass (cluster-route-18 to
cluster-route-29 and the sign-off runs slice-signoff-7 and cluster-signoff-1
to -3) called for no RTL change: every fault they found was mended in the
flow, the constraints or the sign-off configuration. A later RTL change
needs its reason from a report, a review or a failing test.

Outline
-------

The outline follows from the frozen scan netlist at 63% starting
utilization. The Chickweed-ROP plan, section Outline at RTL freeze, gives
the calculation.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - core area (um2)
     - die (um)
     - die area (um2)
   * - ``rop_slice``
     - 108.864 x 153.360
     - 16,695.4
     - 113.184 x 157.680
     - 17,846.9
   * - ``rop_cluster``
     - 355.698 x 374.220
     - 133,109.3
     - 366.066 x 384.480
     - 140,745.1

The slice's floorplan stage reads 6,443.0 um2 of standard cells, each flop
counted as its scan flop, and 3,932.5 um2 of memories, which fill 62.1% of
the core (62.4% with taps). The signed-off slice is 66.6% full after
routing.
