RTL freeze
==========

The RTL is frozen as it stands in rtl/ at commit 4874b1c, the last commit that changed it.
From here on an RTL change needs a reason from a report, a review or a failing test, and is
recorded in runs/ with that reason.

The first full pass called for no further RTL change. Its findings were in the layout, the
constraints, the GDS merge and the bench, each with its own record:

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix
     - Record
   * - 45 top ports without a buffer, and shift hold from the scan inputs untimed in the layout view
     - port buffers after the stitch, scan ends timed as in shift
     - runs/2026-12-23_top_route.rst
   * - setup 2.3 ps short on input port paths after routing
     - ECO with 12 ps in hand
     - runs/2026-12-23_top_route.rst
   * - the partition's cell empty in the top's GDS
     - block cells read again from their own GDS
     - runs/2026-12-23_top_route.rst
   * - assertions in the partitions failing from a random start before the reset arrives
     - the bench arms the design's assertions after 32 cycles of reset
     - runs/2026-12-23_top_signoff.rst

Outline
-------

The outlines that 63% partition utilization and the 12 um channel limit give, and that the
routed layouts of this freeze meet, are stated in doc/plan.rst (Floorplan, Outline at RTL
freeze):

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
   * - ``mvm_partition``
     - 133.164 x 108.000
   * - ``levanzo_mvm``
     - 562.788 x 268.920 (2.09:1)
