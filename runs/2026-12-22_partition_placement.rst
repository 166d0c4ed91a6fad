Partition placement
===================

The partition was taken from synthesis through floorplan, scan swap, placement and scan
stitching with ``make part-place`` (8 threads, slow corner, ideal clocks, 5% derates, 22.2 ps
setup uncertainty). Synthesis gave 26,786 cells (4,065 flops) and 3,655 um2 of standard cells
at L = 14. The floorplan sizes the core to 117.13 x 116.10 um, so that the cells with their
scan flops fill 63% of the core less the SRAMs and their halos (``sizing.rpt``).

Modes hidden from the flow
--------------------------

The first placement read the func constraints alone and reached -13.0 ps. Timed afterwards
with the bist constraints, the same layout missed by 659 ps: the BIST engine's data bit goes
to the 640 data pins of the ten SRAMs, and with the BIST select register held at 0 no step
had timed that net, so it was left as a string of small inverters.

::

    u_mbist.data$_DFFE_PP_/QN -> ... -> u_mat.g_bank[0].g_sram[3].u_sram.u_macro/wd_in[30]
    arrival 1327.0  required 668.5  slack -658.5   (16 cells, fanout up to 32)

The flow now reads ``constraints/mvm_partition_flow.sdc``, which leaves test_mode, scan_en and
the BIST select register free, so synthesis and placement time the functional, BIST and scan
paths at once. The sign-off modes keep their own files.

Lanes split across the inner stacks
-----------------------------------

With the flow constraints the placement missed by 68.7 ps before timing repair. The paths
were the 48-bit accumulate of lane 6 (``g_group[1].g_lane[2]``). Its sum flops stood in the
west column at x = 40 um while the adder stood in the east column at x = 81 um, so the first
flop drove 13 fF and took 153 ps to its output:

::

    g_group[1].g_lane[2].u_lane.sum[0]$_DFFE_PP_/QN  fanout 4  13.0 fF  153.2 ps
    ... 17 cells ...  g_group[1].g_lane[2].u_lane.sum[43]$_DFFE_PP_/D  slack -70.7

Lane j reads slot j, which SRAM j / 4 holds, so lanes 0 to 7 belong to the west column and
lanes 8 to 13 to the east one. The columns were of equal width, and the west column's eight
lanes overflowed into the east. The macro plan now gives each column a width in proportion
to the cells of its lanes (28.7 and 21.5 um), and the place stage repairs setup after the
stitch.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS before repair (ps)
     - TNS before repair (ps)
     - WNS (ps)
     - TNS (ps)
     - bist WNS (ps)
   * - func constraints, equal columns, no timing repair
     - -13.0
     - -43.1
     - -13.0
     - -43.1
     - -658.5
   * - flow constraints, equal columns
     - -68.7
     - -518.4
     - +17.5
     - 0
     - +17.5
   * - flow constraints, columns by lanes
     - -12.5
     - -61.7
     - +14.2
     - 0
     - +14.2

Shift meets setup by 4.86 ns. Hold reads -11.1 ps in every mode, at the scan inputs, whose
minimum delay is 0; it is repaired once the clock tree is built.

Tightest paths
--------------

After repair the worst paths are the lanes' first multiply stage, which forms a 16 x 8 partial
product and its carry-propagate sum in one cycle (``mac_lane.sv``, ``partial_low`` and
``partial_high``):

::

    g_group[0].g_lane[1].u_lane.vector_value[1]$_DFFE_PP_ -> ... 16 cells ...
    g_group[0].g_lane[1].u_lane.partial_low[23]$_DFFE_PP_/D   arrival 677.1  slack +17.5

The second stage adds only the two partial products. The carry-propagate add of each partial
product is the last nine cells of the path, about 250 ps; keeping the partial products in
carry-save form and adding them in the second stage would take it out of the first stage.
The 48-bit accumulate comes next at 17 to 18 cells.

Not checked here: clock tree, hold repair, routing and parasitics. Slack is by placement
estimates with ideal clocks.
