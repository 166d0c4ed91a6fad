Partition clock tree, routing and finish
========================================

The partition was taken from the placed database of the 133.16 x 108.00 um outline through
the clock tree, global and detailed routing and the finish with ``make part-finish`` (8
threads). The tree and the repairs see the slow and the fast corner at once. Every stage ran
in under 20 s.

Clock tree
----------

The tree is built from BUFx4, BUFx8 and BUFx12f (RVT) with its wires estimated on M5 and a skew
bound of 30 ps. It has 255 buffers, 7,074 um of wire and a latency of 293 to 303 ps of its own
at the slow corner. Timed with the 5% derates, the registers lie apart by:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register clock pins (ps)
     - Spread (ps)
     - SRAM clock pins (ps)
   * - SS
     - 259.1 to 318.5
     - 59.4
     - inside the registers' range
   * - FF
     - 142.9 to 180.3
     - 37.4
     - inside the registers' range

Every register sits behind one of the nine unit clock gates, and the ten SRAMs take core_clk
ungated, so an SRAM cannot be hung on a leaf that drives registers without gating it. The tree
builder gave each SRAM a leaf buffer of its own and balanced it with the registers, and
``flow/cts.tcl`` stops if an SRAM's clock pin lies more than the skew bound outside the
registers' arrivals (``cts/clock_pins.rpt``). The clock gates are reached 156 ps before the
last register, which the skew reports count as skew.

The constraints are read again once the tree is built, so that the port budgets count from
its mean arrival. Before repair, setup missed by 98 ps at the gate enables (the gates are
clocked early) and hold by 42 ps on the scan paths:

::

    setup  -98.1 ps  g_group[1].u_gate.u_cell/ENA        (34 endpoints)
    hold   -42.4 ps  u_vec.beat_slopes[66]$_DFFE_PP_/SI  (fast corner)

Setup repair, hold repair with a margin of 15 ps (1,891 buffers) and a last setup pass, for
the few ps that the hold buffers on the input ports took, left setup at +17.0 ps (SS) and hold
at +14.9 ps (FF).

Routing
-------

Global routing ran on M2 to M6 with a fifth of each layer's capacity held back. The first
routes overflowed on 2,618 gcell edges, and the router's extra passes left none. Usage was
37% on M3, 31% on M4 and 18 to 21% on M2, M5 and M6. The tightest gcell, at (63, 64) um over
the west inner stack, was 96% full. On the global routes setup was +9.1 ps and hold +7.4 ps,
so the stage went on. Repair there brought hold back to the 15 ps margin with 684 more
buffers. ASAP7's technology LEF has no antenna rules, and ``check_antennas`` found nothing.

The first detailed route ended with 8 markers, all M4 spacing at the seam between the two
SRAMs of each stack: the top supply rail of the lower SRAM and the bottom rail of the upper
one are 0.048 um apart when abutted, as are the lowest signal pins and the obstruction below
them. The SRAMs of a stack now stand 0.192 um apart (``stack_gap``), and detailed routing
ends clean.

Sign-off's first ``slack,electrical`` run failed ``port_buffers``: 226 ports met logic
without a buffer. Placement now runs ``buffer_ports`` after the scan stitch (468 buffers) and
sets the nets between the ports and their buffers dont_touch, since setup repair had hung a
load of ``ctl_frame_start`` straight on the port again. The floorplan counts a buffer for each
port but the clock into the cells to place.

Finish
------

The finish fills the rows with the three flavors' filler cells, writes ``final.odb``,
``final.def``, ``final.v`` and the SPEF, and the LEF abstract into
``build/mvm_partition/abstract``. The timing views are written one corner a session from
``constraints/mvm_partition_views.sdc`` (func, without port drivers) on the extracted wires.
KLayout merges the DEF with the kit's cell layouts into ``final.gds``. The SRAMs have no
layout in the kit and keep their LEF pins, and the merge stops on any other cell without one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Cells in free area
     - Overflow
     - Router markers
   * - placed (ideal clocks)
     - +5.8
     - -5.0
     - 65.4%
     -
     -
   * - clock tree
     - +17.0
     - +14.9
     - 69.3%
     -
     -
   * - global route, before repair
     - +9.1
     - +7.4
     -
     - 0
     -
   * - detailed route, extracted
     - +10.8
     - +13.0
     - 70.3%
     - 0
     - 0
   * - sign-off ``slack,electrical``
     - +13.7
     - +12.1
     -
     -
     -

Each mode was timed on the final database at both corners (``make part-timing
TIMING_STAGE=final``): func and bist as above, shift +4,831.5 ps of setup. Sign-off's
``slack`` passed all 54 items and ``electrical`` all 19 (``build/so_slack_part``), 2 minutes
each:

::

    PASS  electrical   19 of 19 items passed, 122 s
    PASS  slack        54 of 54 items passed, 123 s
    figures: period_ns=0.7407 setup_slack_ns=0.013731 hold_slack_ns=0.012106

In the flow's timing the worst setup path at SS is still a lane's first multiply stage
(``g_group[1].g_lane[0].u_lane.matrix_value[1]`` to ``partial_high[18]``). Sign-off's worst
output hold is the scan output of chain 9 (52 ps at FF).

Not run here: sign-off's other checks (DRC, LVS, routing, grid, IR drop, power and the rest),
the static drop on the new outline, and an equivalence check of ``final.v``. The hold margin
costs 2,575 buffers in all, most of them on scan paths between neighbouring flops.
