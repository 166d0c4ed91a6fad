Stage scripts shared by both levels
===================================

The top's stage scripts had begun as copies of the partition's and had drifted apart. The
top's tree stage passed over registers without a clock arrival and its scan stitch checked
the port drivers, while the partition reported its flop and threshold shares. Each
step now has one script for both levels, and the make rules of both levels come from one set
of rules with a list of stages for each level. The floorplan, grid, pin and ECO scripts are
still kept per level, and ``flow/top_common.tcl`` remains as one line that sources the
common set-up, because the ECO stage reads it under that name.

.. list-table::
   :header-rows: 1

   * - Step
     - Shared script
     - What differs between the levels
   * - set-up, extraction, stage reports
     - ``flow/common.tcl``
     - nothing
   * - placement and scan stitch
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``
     - ``keep_port_nets`` (partition), the chain range and clocks (top); the strips follow the
       edge of the scan ports
   * - clock tree
     - ``flow/clock_tree.tcl``, sourced by ``flow/cts.tcl`` and ``flow/top_cts.tcl``
     - each level's own check of the hard blocks' clock pins, and the top's axi_clk balance
   * - routing and finish
     - ``flow/route.tcl``, ``flow/finish.tcl``
     - ``hold_buffer_percent`` (top)
   * - pictures
     - ``flow/picture.tcl``
     - layers, hidden nets and size from each level's make settings

``keep_port_nets`` is the one new setting, in the partition's settings file. The partition
now takes over four of the top's steps: both direction flags on the port buffers and a
supply connection after them, the top's scan stitch and trace, detailed routing gated on the
slack after repair on the global routes (there +8.0 ps setup and +15.1 ps hold, where the
stage stops below -30 ps), and the top's reading of clock arrivals. The top gains the antenna reports. Every
stage summary of both levels now gives the cells over the free area and over the rows, the
flops behind clock gates and the threshold shares, and both levels write ``place.func.rpt``.
None of these changed a layout.

Every layout stage now hashes the hook file and the macro procedures that the set-up
sources, and every stage of the top hashes the partition's views. Before this, only the
top's synthesis and finish hashed them, so a new abstract with an unchanged netlist left the
top's floorplan through ECO in place. Every stage of both levels runs once more after this
change, since its inputs are new.

Comparison
----------

The baseline was built with the scripts of commit 0bda5eb, ``make part-final THREADS=4`` and
then ``make top-final THREADS=4``, in a build folder whose synthesis stages were copied from
the project's build. The shared scripts were built the same way at commit 2cb3225, from a
build folder emptied of every stage but synthesis, which the stage hashes took as up to date
at both levels. The table lists the first 16 hex digits of each file's SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Baseline
     - Shared scripts
   * - ``mvm_partition/floorplan/floorplan.def``
     - 33971cc860b89a99
     - 33971cc860b89a99
   * - ``mvm_partition/place/place.def``
     - 33765f9fd36e89da
     - 33765f9fd36e89da
   * - ``mvm_partition/cts/cts.def``
     - 3f4c1b8706dae3e3
     - 3f4c1b8706dae3e3
   * - ``mvm_partition/route/route.def``
     - 1886ba4ae64f7027
     - 1886ba4ae64f7027
   * - ``mvm_partition/final/final.def``
     - 6006fd7afd2b1e23
     - 6006fd7afd2b1e23
   * - ``mvm_partition/final/final.gds``
     - fc9238ebff1af91f
     - fc9238ebff1af91f
   * - ``mvm_partition/final/final.v``
     - c8c7fb17cd954173
     - c8c7fb17cd954173
   * - ``mvm_partition/abstract/mvm_partition.lef``
     - 0f3cf2803c2dc1de
     - 0f3cf2803c2dc1de
   * - ``mvm_partition/abstract/mvm_partition_slow.lib``
     - 8b1cfef1470c70f8
     - 8b1cfef1470c70f8
   * - ``levanzo_mvm/floorplan/floorplan.def``
     - d7d147e1385a2941
     - d7d147e1385a2941
   * - ``levanzo_mvm/place/place.def``
     - 0beb1b75f92d876a
     - 0beb1b75f92d876a
   * - ``levanzo_mvm/cts/cts.def``
     - 6d24d6c135998fe0
     - 6d24d6c135998fe0
   * - ``levanzo_mvm/route/route.def``
     - fd5f94cd5e4dc447
     - fd5f94cd5e4dc447
   * - ``levanzo_mvm/eco/eco.def``
     - a759ce5d57f88877
     - a759ce5d57f88877
   * - ``levanzo_mvm/final/final.def``
     - 0d990d755ef73dbe
     - 0d990d755ef73dbe
   * - ``levanzo_mvm/final/final.gds``
     - d7dbcab8a52ba6db
     - d7dbcab8a52ba6db
   * - ``levanzo_mvm/final/final.v``
     - 7539eac924515f4b
     - 7539eac924515f4b
   * - ``levanzo_mvm/abstract/levanzo_mvm.lef``
     - 5213368a4d3f8132
     - 5213368a4d3f8132
   * - ``levanzo_mvm/abstract/levanzo_mvm_slow.lib``
     - 2907594fb86fbbea
     - 2907594fb86fbbea

The timing reports of every stage are the same files at both levels, and so are the clock
pin reports (``clock_pins.rpt``) and the scan chain reports. Both finishes report
"setup wns 9.8 ps, tns 0.0 ps" and "hold worst 12.4 ps" at the top, and "setup wns 10.8 ps"
and "hold worst 13.0 ps" at the partition. The summaries differ only by the added lines.

The same was checked against the later grid of the partition. Commit 7507dc6 merges this
work with commit f596355, and both were built at 4 threads in build folders of their own,
the merge on the synthesis stages of f596355's build. All 19 files of the table came out the
same between the two, for example the partition's final DEF (8fa1512cc686982f) and the top's
final GDS (e417148d38a1b861).

Run on the same DEFs, ``flow/picture.tcl`` drew the four placed and routed pictures byte for
byte as ``flow/picture.tcl`` and ``flow/top_picture.tcl`` of commit 0bda5eb. The committed
``runs/levanzo_mvm_placed.png`` differs from both, because it was drawn from an earlier
placement. ``make part-check top-check`` passed 7 and 8 checks, ``make check-shares`` gave
the same table as before, and ``make check-ir-part check-ir-top`` gave 0.374% and 0.391% at
the partition and 1.857% and 1.614% at the top, on the power files of the project's last
``check-power`` run.

The new and moved checks were seen to fail on bad inputs. With one scan input opened again
after the stitch, the placement stopped with "scan: chain 1 ends at _02567_, away from
scan_out[1]". With a route limit of -100 ps, the route stage stopped with "route: timing
after repair on the global routes is 8.0 / 15.1 ps, beyond -100.0 ps". The floorplan
picture stops on a GDS without the mesh or without an SRAM cell.

Not checked
-----------

The commits between 0bda5eb and 2cb3225 were not rebuilt one by one, and only their make
rules were listed with ``make -n``. No ``signoff run`` was made, since both layouts are the
same bytes as the baseline. ``check-power`` and the netlist simulations were not run again.
The first baseline run of the top read edited scripts in its finish, so that stage was run
again from a clean checkout of commit 0bda5eb, which gave the hashes in the table.
