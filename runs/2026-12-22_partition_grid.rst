Partition power grid
====================

The grid has M1 and M2 rails, M5 straps, and M6 straps that are the partition's supply pins.
The SRAMs' supply pins run along M4 and meet the M5 straps that cross them. The static drop
was read on the placed partition with ``analyze_power_grid``, fed over the M6
straps, with every input toggling at 0.2 and the clock at full rate (55 mW, of which the ten
SRAMs take 38 mW). ``check_power_grid`` found every shape of VDD and VSS connected, the SRAMs'
pins included.

With the kit's straps (M5 0.12 um every 5.4 um) the worst drop was 1.49%, against a limit of
0.4%, on the cells beside the small SRAMs. M6 was not the cause: a wider M6 changed nothing,
while denser or wider M5 straps did.

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M6 straps
     - Worst drop, VDD
   * - 0.12 um every 5.4 um
     - 0.288 um every 5.4 um
     - 1.49%
   * - 0.12 um every 2.7 um
     - 0.288 um every 5.4 um
     - 0.52%
   * - 0.12 um every 2.7 um
     - 0.288 um every 2.7 um
     - 0.44%
   * - 0.12 um every 2.7 um
     - 0.544 um every 5.4 um
     - 0.51%
   * - 0.12 um every 1.35 um
     - 0.288 um every 5.4 um
     - 0.36%
   * - 0.216 um every 2.7 um
     - 0.288 um every 5.4 um
     - 0.35%

The last row was taken (``strap_m5`` in ``flow/mvm_partition.cfg.tcl``). With the columns later
sized by their lanes, the drop reads 0.41% on VDD and 0.31% on VSS. The worst spot is the
cluster of lane clock gates at (84, 29) um, which drive about a thousand clock pins each
until the tree is built; elsewhere the drop stays under 0.23%. The reading is to be repeated
after clock tree synthesis, and sign-off's own workload and sources decide.
