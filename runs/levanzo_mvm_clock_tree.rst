Top floorplan check, clock tree and global route
================================================

The placed top was checked against its floorplan with ``make top-check`` and taken through
the clock tree (``make top-cts``) and global routing (``make top-route``), with 8 threads and
the slow and fast corners in one session. Global routing met its capacity, but setup at SS
is missed by about 200 ps on the clock gate enables, so the route stage stopped before
detailed routing. The finish, the GDS and the routed picture were not reached.

Floorplan check
---------------

``flow/check_floorplan.tcl`` takes the items of a level from its settings
(``floorplan_checks``), and the partition keeps its seven. The top's rows lie in the band and
the row channel only, and their size follows from the partitions, the south pins and the
channel limit, so they are held to 20 to 50% after placement rather than to the partitions'
63%. The partitions' positions come from ``flow/levanzo_mvm.macros.tcl``. On the placed top::

    rows          pass  cells and taps 6574 um2 in 22100 um2 of rows: 29.7% (20 to 50%)
    channels      pass  8 partitions in 4 columns, widest channel 11.02 um (limit 12.0), band 30.24 um
    halos         pass  8 macros, halo 0.54 um: 0 rows and 0 cells inside
    ports         pass  2741 signal ports in 9 groups: 0 out of place or order, 0 in no group
    macros        pass  8 macros: 0 away from the plan, 0 with blocked pins
    scan          pass  160 chains (asked 160), 11709 flops, longest 386 (limit 500), clocks axi_clk, tck, core_clk, 32 own chains from 128, the rest through one block each
    layers        pass  top layer M7: signal M2-M7, clock M4-M7, database to M7, no wires yet
    grid          pass  VDD M1/M2/M5/M6/M7/M8/M9, VSS M1/M2/M5/M6/M7/M8/M9 (asked M1/M2/M5/M6/M7/M8/M9), M6 to M7 vias on 16 of 16 partition supplies
    PASS: 8 checks

A copy of the database with partition 3 mirrored and moved 4 um east, and the pins of
``stream_data[5]`` and ``stream_data[6]`` swapped, failed four items::

    channels      FAIL  ...; column 1: partitions at x 152.064 and 156.064; column 1: partition 3 not north of 2; partitions overlap or leave the core
    halos         FAIL  8 macros, halo 0.54 um: 36 rows and 2530 cells inside, first _29020_
    ports         FAIL  2741 signal ports in 9 groups: 1 out of place or order, 0 in no group; stream_data[6] out of order
    macros        FAIL  8 macros: 1 away from the plan, 0 with blocked pins; u_part\[3\].u_partition MX at 156.06 42.12, planned R0 at 152.06 150.12
    FAIL: 4 of 8 checks

``make part-check`` gives the same output as before the change.

Clock tree
----------

The tree is built from BUFx4, BUFx8 and BUFx12f with its wires estimated on M5 and a skew bound
of 40 ps. The partitions' views carry their own latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` (244 to 328 ps at SS), and the tree builder counts it, so each root
gate is reached about 270 ps before the top's registers. The root gate enable flops are
clocked with the frame sequencer:

.. list-table::
   :header-rows: 1

   * - Clock pins at SS
     - Arrival (ps, derated)
   * - root gates, beside each partition's clock pin
     - 272.0 to 329.7
   * - root gate enable flops
     - 536.7 to 641.4
   * - ``u_frame_seq.frame_start_q``
     - 533.9 to 619.9

The core skew across both levels adds each partition's own register arrivals (259.1 to
318.5 ps at SS, 142.9 to 180.3 ps at FF, from its tree report) to the arrival at its clock
pin. It is judged without the 5% derates, which alone spread a 600 ps latency by about 60
ps, and the stage stops above 120 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top core_clk registers (ps)
     - Partition clock pins (ps)
     - Both levels (ps)
     - Skew, nominal (ps)
     - Skew, derated (ps)
   * - SS
     - 552.5 to 610.9
     - 299.5 to 328.5
     - 552.5 to 647.0
     - 94.5
     - 138.6
   * - FF
     - 295.8 to 339.4
     - 164.6 to 186.9
     - 295.8 to 367.2
     - 71.4
     - 95.4

axi_clk has a tree of its own (56 sinks, 341.8 to 343.4 ps by the tree builder) and so has
tck (106 sinks, 150.6 to 155.5 ps). Both clocks have more than ten registers, and each got
a tree. ``u_tap_ctrl.tdo_q`` is clocked on the falling edge of tck and is left out of the
rising-edge table.

Hold
----

In the first run hold repair stopped at its default limit on inserted buffers, after 7,220,
with -111.3 ps left at SS. The stream port registers get their clock up to 90 ps after the
mean arrival that the port budgets count from, and the derates add the rest, so each of the
2,048 stream inputs needs about 100 ps of hold at SS. The fences are now dropped once the
tree is built, and hold repair may add buffers up to 60% of the cells
(``hold_buffer_percent``). It added 17,233 buffers, and cell area grew from 6,574 to 7,666
um2 (34.7% of the rows).

Setup
-----

After repair, setup is missed at SS on the clock gate enables that come from ports or from a
partition:

::

    -211.9  stream_valid           u_stream_in.slice[7].u_slice_gate.u_cell/ENA
    -207.6  stream_valid           u_stream_in.slice[1].u_slice_gate.u_cell/ENA
    -205.9  u_part[1].u_partition  u_reduce_out.u_reduce_gate.u_cell/ENA
    -158.2  slope_valid            u_vector_in.u_vector_gate.u_cell/ENA
    -142.3  applied_valid          u_frame_seq.u_sequence_gate.u_cell/ENA
     -69.5  slope_valid            u_vector_in.addr_first_q[1]

Each slice gate clocks its slice's stages from the band up to the row channel, so it is
reached about 226 ps before the register that the port budgets count from (391 against 617
ps for slice 7). The enable arrives 300 ps after that register's clock from outside and
needs another 337 ps to cross the die from the middle pins to the east end. After placement,
with ideal clocks, the tightest enable had 93 ps. The slope port registers lose the derate spread of the 600 ps latency,
about 60 ps. A register on each port valid ahead of its clock gates, and on the partitions'
valid returns ahead of the reduction gate, is needed in the RTL. Tree settings did not
move the misses enough:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - Skew SS / FF, nominal (ps)
     - Cells (um2)
   * - default hold buffer limit
     - -203.8
     - -1,449
     - -111.3 / -65.3
     - 139.0 / 94.8 (derated)
     - 6,754
   * - copies of the clock gates beside their registers
     - -207.2
     - -4,546
     - -106.4 / -57.1
     - 101.2 / 71.1
     - 6,879
   * - hold buffers up to 60%, fences dropped (kept)
     - -211.9
     - -2,251
     - +12.5 / +2.2
     - 94.5 / 71.4
     - 7,666
   * - the same, sink clusters of 64 over 80 um
     - -160.4
     - -8,741
     - +17.7 / +2.6
     - 90.3 / 61.9
     - 7,804

Fast corner setup in the kept run is -7.3 ps. Allowing 150 ps of useful skew, or letting
the tree wait for late inputs, left the tree and the slack exactly as they were.

Global route
------------

Global routing on M2 to M7, with a fifth of each layer's capacity held back, took 8 s and
left 902 tracks over the reduced capacity on 757 gcell edges, none of them short of real
tracks. The horizontal layers carry most of it (M4 43% used, M6 40%, M2 27%), and the
tightest gcell is at the south pins, (316.9, 3.4) um, 121% of what detailed routing can
fill. Timing on the global routes was -188.4 ps setup at SS and -34.5 ps hold at FF, beyond
the stage's 30 ps, so it stopped before repair and detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, placement
     - 3 to 4, 19 to 26
   * - clock tree and repair
     - 33 to 50
   * - global route and timing
     - 15

Not checked
-----------

Detailed routing, router markers, the finish, the extracted timing, the merged GDS and the
routed picture. The sign-off slack, electrical and clocks items were not run, since there
is no routed top. The tree's path along the band and up the channels was not inspected
beyond the arrivals above. The partitions' register latency in the skew figures comes from
their tree stage with derates, also where the top's arrivals are nominal.

After the register-fed gate enables
-----------------------------------

The RTL then took every top clock-gate enable from registers (commit "Take every top
clock-gate enable from registers"). ``make top-route`` rebuilt synthesis, floorplan,
placement and the tree, and stopped again after global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS
   * - clock tree, before
     - -211.9 ps
     - -2,251 ps
     - +2.2 ps (FF)
   * - clock tree, after
     - -57.5 ps
     - -844.4 ps
     - +1.2 ps (FF)
   * - global route, after
     - -114.3 ps
     - 
     - -41.0 ps (FF)

The failing paths at global route fall in four groups:

- Core status into the AXI read data (-114 to -80 ps): ``u_frame_seq`` and ``u_reduce_out``
  counters and copies feed the read multiplexer of ``u_axi_regs`` at the west end of the band,
  about 280 um away, in one core-to-AXI cycle of 740.7 ps. A core-clock snapshot register
  beside ``u_axi_regs`` would leave that cycle to the multiplexer alone.
- Clock-gate enables from registers that stand far from their gate (-74 to -29 ps):
  ``core_reset_q`` to the sequencer gate, ``valid_return[1]`` to the reduction gate, the
  reset synchronizer to the vector gate, ``two_sensor_q`` to slices 5 and 7. Each gate is
  clocked about 230 ps before its registers. An enable flop beside each gate, loaded a cycle
  early as the root gates already do, would remove these.
- The reduction adders and the output buffer (-48 to -16 ps), including cmd_ready into the
  buffer's output register.
- Hold at the stream, applied and return ports (-41 ps), which the hold repair of the route
  stage has not yet run on.

Not done: detailed routing, the finish, the top's GDS and the routed picture.
