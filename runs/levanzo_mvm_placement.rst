Top synthesis and placement
===========================

The top was taken through the partition's views, synthesis, floorplan, scan swap, placement
and scan stitching with ``make top-place`` (8 threads, slow corner, ideal clocks, 5% derates,
3% setup uncertainty). The partition is read as a block, by its abstract and by the timing
views that ``flow/abstract.tcl`` writes from the partition's placed checkpoint, one corner a
session and without port drivers.

Synthesis gave 27,058 top cells besides the eight partitions, 11,733 of them flops, with
4,451 um2 of standard cells. Placement and repair took the top to 37,459 cells and 6,518 um2,
plus 1,942 taps and end caps. The figures are those of the last run, on the partition's
checkpoint of 22:35 (133.164 x 108.000 um).

.. list-table::
   :header-rows: 1

   * - Threshold
     - Synthesized
     - Placed
   * - RVT
     - 96.8%
     - 89.0%
   * - LVT
     - 1.7%
     - 8.5%
   * - SLVT
     - 1.5%
     - 2.5%

The stages took 3 s a view corner, 7 s of synthesis, 3 s of floorplan and 14 to 21 s of
placement. An early sign-off run on the placed layout took 2 min 15 s to 2 min 25 s.

Scan chain ends
---------------

The first placement cut the core flops into strips from west to east and timed the chain
ends in operation against core_clk with a tenth of the period outside. A chain from the
east end then ran 606 um back to its port on the west edge:

::

    u_stream_in.slice[7].data_stage[1][253] -> scan_out[159]   wire 938 ps   slack -484.1

The chains now take slices from south to north and run east and back west, so both ends of
each lie near the west edge. The chains through the partitions still ran up to 443 um from
partition 5 to their ports (slack -77.3 ps). Since scan_en is held at 0 in operation and
during a BIST run, the chain ends are static there. They keep the shift period as a bound
with no hold check, and are timed against their chain's clock in the shift mode alone.

Synthesis drives the 32 top scan outputs from one tie through a buffer each. The stitch
first added its own buffer beside that one, which left two drivers on each scan output and
32 new buffers without supply. It now reuses the buffer behind the tie, checks that each
scan output has one driver, and the place stage connects the supplies again after the
stitch.

Floorplan fences
----------------

Without fences, the placer set the north slices' port registers partly in the row channel,
and the sequencer 150 um west of the middle, towards the AXI registers. Fences now hold the
stream port registers over their pins, the sequencer and output buffer over the middle
pins, AXI, TAP and BIST control at the west end, and the last forwarding stage of each north
partition in the row channel. A first try with fences over the whole band stopped the
placer (GPL-0301, 501% in the remaining area), so each fence is now sized to its cells at
half density.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition (um)
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ps)
   * - chains in strips, scan ends timed in operation
     - 119.286 x 118.260
     - -1444.8
     - -484.1
     - -7645.2
   * - chains in slices
     - 119.286 x 118.260
     -
     - -77.3
     - -1014.4
   * - scan ends static in operation
     - 119.286 x 118.260
     -
     - -1.2
     - -1.2
   * - fences
     - 119.286 x 118.260
     -
     - +19.2
     - 0
   * - fences, new partition outline
     - 132.732 x 107.730
     - -182.2
     - +1.5
     - 0
   * - partition of 22:11, one driver on each scan output
     - 132.840 x 107.730
     - -447.5
     - +40.1
     - 0
   * - partition of 22:22
     - 132.840 x 107.730
     - -689.2
     - -0.05
     - -0.05
   * - partition of 22:35
     - 133.164 x 108.000
     - -627.4
     - +20.0
     - 0

Each row is func at SS after placement, the same in the bist mode. The rows from 22:11 on
share the floorplan rules and differ by the partition's views and the netlist that follows
from them, so about 40 ps of spread is placement noise at this stage. In the last run shift
meets setup by 539 ps. Hold reads -12.5 ps with ideal clocks and is left for the clock tree
step.

The 32 top chains hold 11,709 flops: 30 chains of 385 or 386 core_clk flops, 54 axi_clk flops on chain
128 and 88 tck flops on chain 129. The stitch traces every chain from port to port, and it
stopped on a chain cut after its tenth flop, in a scratch run::

    scan: chain 140 ends at _06010_, away from scan_out[140]

Tightest paths
--------------

These are the paths within 60 ps in the last run, each with its cause in the RTL. In the run
before it, the port valids to their counts came first, at -0.05 and +1.2 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - u_reduce_out.shift_q to shifted_q
     - +20.0
     - The 48-bit arithmetic shift by the registered 6-bit ``shift_q`` in
       ``reduce_out.sv``. Each select bit fans out to every bit of the shifter, which costs
       238 ps of wire and 127 ps of buffers over 4 um.
   * - applied_valid to u_vector_in.applied_count_q[6]
     - +31.4
     - ``applied_accept`` is the port's applied_valid ANDed with applied_ready and selects
       the incremented count (``vector_in.sv``). Synthesis folds that select into the carry
       chain, so the input enters a dozen cells deep after the 330 ps budget outside.
   * - u_mbist_ctrl.hold_q to root_enable_q of partition 7
     - +36.0
     - ``bist_open`` from the BIST control enters every partition's root gate enable in
       ``frame_seq.sv`` without a register, and the gate of partition 7 stands 554 um away
       at the east end, so 365 ps go to buffers.
   * - slope_valid to u_vector_in.slope_count_q[9]
     - +42.1
     - The same as for the applied count with ``slope_accept`` and the 370 ps budget.
       ``slope_accept`` also drives 22 other loads (the port and vector clock gate enables,
       the first vector stage, ``last_slope_accept``).
   * - quad_q to total_q, data_return[2] to pair_q, pair_q to quad_q
     - +42.5, +44.1, +48.5
     - Each level of the reduction tree is a 48-bit carry-propagate add in one cycle, the
       first behind the mode mask (``reduce_out.sv``), 400 to 454 ps of logic.
   * - u_reduce_out.fill_q to out_q
     - +48.1
     - The output register takes the ring's head entry or the new beat by a compare of the
       fill count, which drives all 64 bit selects (``out_next`` in ``reduce_out.sv``).
   * - u_reduce_out.index_q to u_frame_seq.frames_q
     - +53.3
     - ``frame_done`` compares the 9-bit index and gates the 32-bit frame count increment in
       the same cycle (``reduce_out.sv``, ``frame_seq.sv``), 504 ps of logic.
   * - u_vector_in.slope_first_q to forward[3].vector_stage[2]
     - +55.3
     - The first vector stage selects slope or applied data for all eight partitions from
       one flag, 371 ps of buffers over 162 um.

A register on each port valid ahead of its count, a register on ``bist_open`` before it
fans out to the root gates, and carry-save or split adds in the reduction would each take
the path out of the list.

Once the tree is built, the root gates and the unit clock gates see their clock earlier than
the flops, and the enable paths lose that time. The tightest enable after placement has 93
ps (the gate of slice 7).

Sign-off, early
---------------

``make top-early`` with ``signoff/levanzo_mvm.toml`` passed lock, placement, exceptions and
constrained, and failed sdc on the shift mode alone:

::

    fail input_delay/shift: applied_data[0], ... and 2437 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: applied_ready, cmd_data[0], ... and 267 more: no [[timing.port]] gives output_ns

The locked limits give port budgets for func and bist only. With one more entry, which
gives every port 40% of each clock's period in the shift mode, the same layout passed all
five checks (SIGNOFF PARTIAL). That configuration is kept in
``build/levanzo_mvm/signoff_draft/levanzo_mvm.toml``.

Not checked
-----------

Clock tree, hold repair, routing, parasitics and flat timing with the partitions' netlists.
The partition's views come from its placed checkpoint with ideal clocks, so they carry no
clock latency, and their minimum pulse width on core_clk follows the untreed clock net.
