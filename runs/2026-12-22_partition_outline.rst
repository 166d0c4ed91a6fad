Partition outline for the top's aspect
======================================

The top places the eight partitions in two rows of four above its band, and its die should
come out near 2.2:1 with the long side south. The partition's die of 119.29 x 118.26 um gave
the top about 1.84:1. Its height was fixed by the macro plan: two stacks of 256x64 SRAMs
(84 um), a 128x64 SRAM hung below the inner stacks (21.6 um), a halo and a passage of 8.1 um.

The floorplan now takes the height from a target aspect of the parent's die
(``parent_aspect`` and the array settings in ``flow/mvm_partition.cfg.tcl``). For a core of
fixed area A and height h, the top's die is 4 w + 3 c + 2 m wide and 2 h' + c + b + m high
(w and h' the partition's die, c = 12 um, b = 30 um, m = 1.08 um), and the height that gives
the aspect is the positive root of a quadratic in h. The width still follows from the free
area at 63% utilization. The plan's own least height (a stack of two, its halo and the
passage) is kept as a floor.

At that height the small SRAMs no longer fit below the stacks. They now stand on the south
edge at the foot of the lane columns, two halos clear of the inner stacks, with their pins
facing each other across the middle of the south band: the command memory mirrored under the
west column and the slope memory under the east one. The vector ports, the vector memory
logic, the drain and the control sit between them, and the vector element goes up both
columns. The middle port group moved to 0.40 to 0.66 of the edge and the matrix slices to
0.02 to 0.23 and 0.84 to 0.98, clear of the small SRAMs. Scan ports stay spread over the whole
edge, and the few below a small SRAM cross it on M5.

The slope memory leaves a gap of 1.9 um to the east outer stack's halo, which gets a keep-out,
and the floorplan's first run failed ``check_placement`` there: the endcaps of the row pieces
in that gap stood under the keep-out. Taps now leave out row pieces narrower than the
narrow-channel width (``-row_min_width``).

Two later changes from routing and sign-off moved the outline slightly (see
``2026-12-22_partition_route.rst``): the SRAMs of a stack stand 0.192 um apart, and the
floorplan counts a buffer for every port but the clock into the cells to place (500 buffers,
44 um2).

.. list-table::
   :header-rows: 1

   * - Outline
     - Partition die (um)
     - Macros and halos (um2)
     - Top's aspect
     - WNS before repair (ps)
     - WNS placed (ps)
     - Cells in free area
   * - small SRAMs below the inner stacks
     - 119.29 x 118.26
     - 7,325
     - 1.84
     - -12.5
     - +14.2
     - 65.8%
   * - small SRAMs on the south edge, height from the aspect
     - 132.73 x 107.73
     - 7,509
     - 2.20
     - -69.7
     - +19.5
     - 65.7%
   * - the same, stacks apart, port buffers counted
     - 133.16 x 108.00
     - 7,524
     - 2.20
     - -66.5
     - +5.8
     - 65.4%

The core is now 131.00 x 105.84 um, and the partition's own die is 1.23:1. The aspect of
2.20 is by the formula above; with the top's present channels and band
(``flow/levanzo_mvm.cfg.tcl``) the same partition gives about 2.17.

Each mode was timed on the last placed database in a session of its own
(``make part-timing``), slow corner, ideal clocks, placement estimates:

::

    func   slow  setup wns      5.8 ps  tns       0.0 ps  hold wns     13.6 ps
    shift  slow  setup wns   4842.9 ps  tns       0.0 ps  hold wns     13.6 ps
    bist   slow  setup wns      5.8 ps  tns       0.0 ps  hold wns     13.6 ps

Before setup repair the worst paths are the first multiply stage of the lanes. In the second
run they were those of lane 13, at the top of the east column, whose matrix register drove 15
pins and 16.6 fF:

::

    g_group[3].g_lane[1].u_lane.matrix_value[12]$_DFFE_PP_/QN  fanout 5  16.59 fF  141.7 ps
    ... 16 cells ...  g_group[3].g_lane[1].u_lane.partial_low[24]$_DFFE_PP_/D  slack -69.7

Repair closes them. ``make part-check`` passes on the placed database (65.4% of the free area,
16 chains of 254 or 255 flops, all on core_clk). On a copy of that database with the command
memory turned from MY to R0 it failed the halo and macro checks and exited with 1:

::

    halos         FAIL  10 macros, halo 2.16 um: 72 rows and 1865 cells inside, first _29345_
    macros        FAIL  10 macros: 1 away from the plan, 0 with blocked pins; u_vec.u_command.u_macro
                        R0 at 50.12 1.10, planned MY at 33.40 1.10
    FAIL: 2 of 7 checks

Before the port buffers were counted into the floorplan, it also caught the placed
utilization at 66.2%, over the band of 62 to 66%.

Not checked here: the static drop of the grid on the new outline (it was 0.41% with the old
one, against a limit of 0.4%) and the early sign-off.
