Lane count from the first synthesis
===================================

The partition was synthesized at the slow corner with the func constraints, register policy
keep and the RTL's clock gates kept, at L = 12 and at L = 14 (the partition RTL at its first
complete state, synthesis effort high, 4 threads).

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Registers
     - Cell area (um2)
     - RVT / LVT / SLVT
     - Estimated slack
   * - 12
     - 23,710
     - 3,615
     - 9,441
     - 59.5 / 27.1 / 13.3 %
     - +1 ps
   * - 14
     - 26,815
     - 4,065
     - 9,872
     - 57.0 / 29.8 / 13.1 %
     - +2 ps

Both counts lie below the plan's estimate of 37,000 cells a partition, and a lane costs about
1,550 cells, so no L in the accepted range of 6 to 14 reaches the estimate. L = 14 comes
nearest and is chosen. It gives 37 row groups, 18,944 beats a product and a latency bound of
19,008 cycles, and it puts data in all four SRAMs of each bank. The counts exclude scan, the
clock tree and repair buffers, which the placed runs add.
