Integration notes
=================

``levanzo_mvm`` is a hard block for ASAP7 at 1.35 GHz. It holds eight copies of the hardened
partition ``mvm_partition`` with their 80 SRAMs, and the top logic in a band along its south
edge. Its function, ports and registers are given in the interface specification, and its
implementation in the plan. These notes give what the chip team needs to place, connect, time,
power and test the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 562.788 x 268.920 um, origin at the south-west corner, long side south
   * - signal routing
     - M2 to M7 inside the block
   * - supply
     - one domain, VDD and VSS, 0.70 V typical, M8 and M9 mesh under 72 bumps
   * - obstruction
     - the whole die on M1 to M9, so no chip wire crosses the block
   * - signal pins
     - 2,314 on the south edge (M5), 427 on the west edge (M4), none on the other edges
   * - clocks
     - core_clk, axi_clk (core_clk divided by two), tck
   * - SRAMs
     - 64 ``fakeram_256x64`` and 16 ``fakeram7_128x64``, ten in each partition

Release 1.2
-----------

Release 1.2 adds the read-only register SAT_COMMANDS (0x20) and keeps BIST_STATUS's fail bits
in tck registers, so that done and the fail bits of every capture belong to one state (see
the interface specification). The partition is that of release 1.1. The top is laid out again
from its sources, so its cells, wires and timing differ from release 1.1's, while its ports,
pins, outline, supply grid and bumps do not. The chip must take both levels' views of one
release.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/levanzo_mvm/`` and
``build/handoff/mvm_partition/``, and then the sha256 sum of every file into
``build/handoff/SHA256SUMS``. Every view is made again when the content of anything that it is
written from has changed, as the layout stages are, so a hand-off folder is never older than
the final databases, constraints and scripts behind it. In the table, DESIGN is
``levanzo_mvm`` or ``mvm_partition`` and CORNER is ``slow``, ``typical`` or ``fast``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written from
     - SRAMs in the view
   * - layout
     - ``DESIGN.gds``
     - the final DEF, merged with the kit's cell layouts and, at the top, the partition's GDS
     - pins only, from the fakeram LEF
   * - abstract
     - ``DESIGN.lef``
     - the final database
     - obstruction of the fakeram LEF
   * - timing, func mode
     - ``DESIGN_CORNER.lib``
     - the final database and its SPEF, func constraints without port drivers
     - typical fakeram Liberty
   * - timing, shift and bist modes
     - ``DESIGN_shift_CORNER.lib``, ``DESIGN_bist_CORNER.lib``
     - as above, with the mode's constraints
     - typical fakeram Liberty
   * - netlist
     - ``DESIGN.v``
     - the final database, fill and tap cells included
     - instances of the fakeram cells
   * - parasitics
     - ``DESIGN.spef``
     - the router's extraction of the final database (``extract_parasitics`` with the kit's
       RC rules), one set for every corner
     - none
   * - constraints
     - ``DESIGN_MODE_CORNER.sdc``, MODE ``func``, ``shift`` or ``bist``
     - the committed constraints of the mode, with each port budget's reference pin resolved
       on the final database and SPEF at the corner
     - a derate of 10% on the fakeram cells
   * - scan chains
     - ``DESIGN.scan``
     - the final netlists, traced chain by chain and checked against the stitch reports
     - none

The corners are SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C. The chip reads the top's
views. The partition's views serve flat timing, simulation and LVS of the top, because the
top's netlist and SPEF hold each partition as one instance of ``mvm_partition``, and the top's
timing in every mode reads the partition's func view of the same corner, as the layout flow
and sign-off do.

The SRAMs are the kit's fakeram macros, which come with a typical timing view only and no
layout. Every timing view of both levels, at each corner, therefore takes its SRAM arcs from
the typical fakeram Liberty, which the block's constraints derate by 10% either way. The GDS
holds each SRAM as the pins of its LEF, and the real macros must be merged in before the chip's
DRC and LVS. All power and drop figures below rest on the fakeram Liberty or on the SRAM
figures of the requirements, and are estimates. A simulation of either netlist needs the
project's SRAM models in sim/, because the kit's ``fakeram_256x64`` model ORs the data of
two writes (design review, DR-9).

Constraints
~~~~~~~~~~~

Each level has one SDC for each mode and corner, ``DESIGN_MODE_CORNER.sdc`` with CORNER ``slow``,
``typical`` or ``fast``. It is the committed constraints of the mode with the common part read
in, and every exception keeps its written reason. The port budgets count from the mean clock
arrival at the registers, so each names as its reference pin the register clock pin that the
timing of the final database and SPEF picked at that corner (``-reference_pin``). The pin
differs between the corners, so each corner has its own file. The files source nothing, and
are read once, after the netlist and before the SPEF, with ``set_propagated_clock [all_clocks]``
on the built trees. The SPEF is the router's extraction of the final layout, the one the flow's
final timing reads.

``make handoff-check`` reads each level's folder, with only the kit's Liberty and LEFs besides,
in every mode at SS, TT and FF, in four sessions: OpenSTA with the hand-off SDC; OpenSTA with
the constraints that the flow's timing applied (the two give the same slacks to 0.00 ps); the
flow's timer, which gives the flow's final figures to 0.00 ps; and the flow's timer with its
model of a gate's inputs set to OpenSTA's. No endpoint is unconstrained in any of them. The
figures below come from that run on the final layouts of release 1.2, beside the whole sign-off
runs of both levels of release 1.2, which extract the layouts again.

.. list-table:: Worst setup and hold slack of the hand-off, in ps
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - OpenSTA, hand-off folder
     - flow's timer with OpenSTA's input model, hand-off folder
     - flow's timer, hand-off folder
     - flow's final timing
     - sign-off
   * - mvm_partition
     - func and bist
     - SS
     - 10.5 / 35.2
     - 10.5 / 35.2
     - 9.8 / 33.4
     - 9.8 / 33.4
     - 14.5 / 33.9
   * - mvm_partition
     - func and bist
     - TT
     - 123.4 / 22.9
     - 123.3 / 22.9
     - 123.0 / 22.9
     - 123.0 / 22.9
     - 125.2 / 22.7
   * - mvm_partition
     - func and bist
     - FF
     - 183.8 / 13.6
     - 183.7 / 13.6
     - 183.5 / 13.6
     - 183.5 / 13.6
     - 185.5 / 13.3
   * - mvm_partition
     - shift
     - SS
     - 4,825.8 / 35.2
     - 4,825.7 / 35.2
     - 4,825.0 / 33.4
     - 4,825.0 / 33.4
     - 4,829.9 / 33.9
   * - mvm_partition
     - shift
     - TT
     - 4,938.2 / 22.9
     - 4,938.2 / 22.9
     - 4,937.9 / 22.9
     - 4,937.9 / 22.9
     - 4,940.0 / 22.7
   * - mvm_partition
     - shift
     - FF
     - 4,998.6 / 13.6
     - 4,998.5 / 13.6
     - 4,998.3 / 13.6
     - 4,998.3 / 13.6
     - 5,000.3 / 13.3
   * - levanzo_mvm
     - func and bist
     - SS
     - 4.7 / 3.9
     - 5.0 / 4.0
     - 5.0 / 3.7
     - 5.0 / 3.7
     - 9.5 / 9.8
   * - levanzo_mvm
     - func and bist
     - TT
     - 107.8 / 4.8
     - 107.7 / 4.8
     - 106.8 / 4.7
     - 106.8 / 4.7
     - 106.5 / 6.2
   * - levanzo_mvm
     - func and bist
     - FF
     - 163.4 / 6.6
     - 163.4 / 6.7
     - 160.8 / 6.6
     - 160.8 / 6.6
     - 163.5 / 8.9
   * - levanzo_mvm
     - shift
     - SS
     - 513.7 / 3.9
     - 489.4 / 4.0
     - 489.4 / 3.7
     - 489.4 / 3.7
     - 517.6 / 9.8
   * - levanzo_mvm
     - shift
     - TT
     - 584.8 / 4.8
     - 569.4 / 4.8
     - 569.4 / 4.7
     - 569.4 / 4.7
     - 586.9 / 6.2
   * - levanzo_mvm
     - shift
     - FF
     - 622.2 / 6.6
     - 609.9 / 6.7
     - 609.9 / 6.6
     - 609.9 / 6.6
     - 623.4 / 8.9

OpenSTA does not give the flow's figures within 1 ps. It differs by 0.3 to 2.6 ps in func and
bist and by up to 24.4 ps at the top in shift. The hand-off files are not the cause, since the
flow's timer reads them exactly. The timers differ in three ways, which the check measures
endpoint by endpoint:

- The flow's timer times the inputs of a gate that carry one signal as switching together,
  OpenSTA one at a time. With that set alike, the two agree within 0.3 ps on every worst slack
  but the top's shift, their data arrivals from each register within 0.6 ps (1.15 ps on a
  926 ps carry path of the partition at SS), and their capture clock arrivals within 0.3 ps.
  The flow's way costs it 0 to 2.6 ps of worst slack.
- For an output port's setup, the flow's timer counts the budget from the reference register's
  early clock arrival, less the pessimism of the clock path shared with the launch, and OpenSTA
  from the late arrival, with the sides swapped for hold. At the top's core clock the early and
  late arrivals at SS are 87.5 ps apart, so OpenSTA gives output ports up to 79 ps more slack
  than the flow at SS (39 ps at FF), and the top's shift worst path, the TAP's ``tdo`` output,
  24.4 ps more. Sign-off, which extracts the layout again, gives 517.6 ps there.
- On the TAP's half-cycle path from a rising launch to a falling capture, the flow's timer
  credits 12.8 ps for the shared clock path at SS, and OpenSTA's required time there is 7.8 ps
  later (4.8 ps at TT, 3.2 ps at FF).

So, to within 0.3 ps, the flow's figures are the pessimistic reading of these constraints, and
a chip timer that takes the reference arrival as OpenSTA does will see more slack at the output
ports than the flow did, not less.

The kit's clock-gate cells (``ICG*``) carry a condition on their CLK to GCLK fall arc that makes
OpenSTA disable the rise arc while SE is held at 1, so in the shift mode no rising edge passes a
gate held open and every gated register loses its clock. The check's OpenSTA session therefore
reads copies of the kit's sequential Liberty with that condition removed (ten arcs a file), and
the chip's timing must do the same with any timer that behaves so. At the top, 161 endpoints in
func and bist (the partitions' scan_in pins, the first flops of the top's chains and the first
stage of the AXI reset synchronizer) are reached only from scan_in and axi_rst_n, which carry
no input delay but a maximum delay. OpenSTA lists them as unconstrained endpoints, and the check
proves for each that every path to it is bounded by that maximum delay.

Timing views of the modes
~~~~~~~~~~~~~~~~~~~~~~~~~

Each view is written with one corner loaded, from the mode's constraints without port
drivers, because the timing model would count the clock port's driver into every arc. The
top's bist views equal its func views at every corner, since the BIST select that tells the
modes apart sits inside the partitions and no partition port reaches an SRAM. The shift views
time the scan ends against their chains' clocks. Each view was timed as the only cell of a
wrapper netlist and compared with the final netlist and SPEF under the same mode's
constraints and corner, with every budget counted from the clock port (``make view-check``).
The worst difference per port group over SS, TT and FF, view minus netlist, is given below.

.. list-table:: Worst difference between view and netlist, in ps (* over 2 ps)
   :header-rows: 1

   * - Level
     - Group
     - func
     - shift
     - bist
   * - levanzo_mvm
     - matrix stream
     - 6.9 (*)
     - 6.9 (*)
     - 6.9 (*)
   * - levanzo_mvm
     - slopes
     - 0.5
     - 0.5
     - 0.5
   * - levanzo_mvm
     - applied commands
     - 0.5
     - 0.5
     - 0.5
   * - levanzo_mvm
     - commands
     - 3.7 (*)
     - 3.7 (*)
     - 3.7 (*)
   * - levanzo_mvm
     - AXI4-Lite
     - 6.7 (*)
     - 6.7 (*)
     - 6.7 (*)
   * - levanzo_mvm
     - TAP
     - 0.5
     - 0.5
     - 0.5
   * - levanzo_mvm
     - scan
     - 589.1 (*)
     - 1.1
     - 589.1 (*)
   * - levanzo_mvm
     - resets
     - 521.8 (*)
     - 521.8 (*)
     - 521.8 (*)
   * - mvm_partition
     - control
     - 0.2
     - 0.2
     - 0.2
   * - mvm_partition
     - stream slice
     - 0.0
     - 0.0
     - 0.0
   * - mvm_partition
     - vectors
     - 0.8
     - 0.8
     - 0.8
   * - mvm_partition
     - partial sums
     - 0.9
     - 0.9
     - 0.9
   * - mvm_partition
     - BIST
     - 0.8
     - 0.8
     - 0.8
   * - mvm_partition
     - scan
     - 0.8
     - 0.8
     - 0.8

The differences over 2 ps have three causes:

- The scan ends in func and bist, and the resets in every mode, are bounded by
  ``set_max_delay -ignore_clock_latency``, which a timing model cannot hold. The view's arcs
  include the clock insertion delay instead, so the view gives core_rst_n up to 522 ps and
  trst_n up to 135 ps more recovery slack than the netlist. The chip must time the reset
  release against the bound given under Resets, from the netlist, and not from the view. The
  scan ends keep over 8.8 ns of slack in either.
- The AXI4-Lite inputs are up to 6.7 ps pessimistic in the view in every mode, for setup and
  hold (s_axi_wstrb[0], setup, rising, at SS). The flow's timer times the inputs of a gate that
  carry one signal as switching together, and the view's model keeps that pessimism on these
  inputs where the netlist's timing does not. With inputs timed one at a time in both, the
  shift view at SS and the bist view at TT equal the netlist on s_axi_wstrb and s_axi_wvalid to
  0.01 ps. The error is on the safe side.
- The inputs stream_valid (matrix stream setup, up to 6.9 ps) and cmd_ready (commands setup
  2.6 ps and hold 3.7 ps) read looser in the view than in the netlist, which is optimistic.
  Their worst paths pass through a full adder's CON to SN arc, from one output pin of
  ``FAx1`` to the other, which the view writer does not follow. With every ``FAx1`` CON to SN
  arc disabled, the netlist equals the func view at SS on both ports to 0.01 ps. The chip must
  add that margin on these two inputs, or time them from the netlist.

The causes and the range allowed for each are listed in ``scripts/view_check.py``, which fails
on any other difference over 2 ps.

Pins
----

Every bus is placed in ascending bit order, bit 0 at the west or south end. The order of the
south edge was written from the block's own port lists and set by the top's pin script
(``flow/top_pins.tcl``, groups in ``flow/levanzo_mvm.cfg.tcl``). The neighbours' port lists
are not part of this repository, so the order has not been checked against them, and a
neighbour that needs another order must say so before the layout is rebuilt.

The tables below are generated by ``scripts/pin_order.py`` from the routed top's abstract
(``build/levanzo_mvm/abstract/levanzo_mvm.lef``), which gives each pin's place, and from the
port list of the final netlist. The script fails when the two disagree, when a pin lies on no
edge or an unplanned one, and on any line of either file that it cannot parse. It is run as::

    python3 scripts/pin_order.py --lef build/levanzo_mvm/abstract/levanzo_mvm.lef \
      --netlist build/levanzo_mvm/final/final.v --out doc/pin_order.rst

.. include:: pin_order.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - func and bist
     - shift
     - Relation
   * - core_clk
     - core_clk
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - reference of the block
   * - axi_clk
     - axi_clk
     - 1,481.4 ps
     - 10 ns
     - core_clk divided by two outside the block, synchronous
   * - tck
     - tck
     - 20 ns (50 MHz)
     - 10 ns
     - asynchronous to both

axi_clk must be made from core_clk by a divider outside the block and must reach its pin with
its rising edges aligned to alternate rising edges of core_clk at the core_clk pin. The
constraints define it as a clock generated from the core_clk pin, divided by two with no offset
and a 50% duty cycle, and time every path between the two domains as synchronous. The
chip may add skew between the two pins up to the limits below. They are the worst slacks of the
paths between the two domains, after the clocks' uncertainty (3% of the period for setup,
10 ps for hold), with setup at SS and hold at FF, from ``make flat-timing``, which reads the
router's extraction of both levels. An axi_clk edge that arrives late takes from the core to
AXI hold and the AXI to core setup, and an early one from the core to AXI setup and the AXI to
core hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - core to AXI, setup SS / hold FF (ps)
     - AXI to core, setup SS / hold FF (ps)
     - axi_clk later by at most (ps)
     - axi_clk earlier by at most (ps)
   * - func and bist
     - 117.7 / 50.8
     - 79.6 / 110.3
     - 50.8
     - 110.3
   * - shift
     - 9,121.4 / 50.8
     - 9,061.1 / 110.3
     - 50.8
     - 110.3

The chip must therefore keep the axi_clk pin within 110.3 ps before and 50.8 ps after the
core_clk pin, at every corner. Every worst path lies in the top, and that of the AXI to core
setup ends at the enable of a clock gate. The AXI4-Lite master must
launch and capture the s_axi ports on axi_clk in the same phase.

tck has no fixed phase to the core. Its crossings pass two-stage synchronizers, and tdo
changes on the falling edge of tck. In the shift mode the tester drives all three clocks at
10 ns in phase, and axi_clk is then a clock of its own with the same waveform, not the divided
clock.

The clock trees of both levels are balanced inside the block. The mean clock arrival at the
registers, from each clock pin, was read in the top's whole sign-off run of release 1.2:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_clk
     - 579.6
     - 412.0
     - 317.4
   * - axi_clk
     - 552.9
     - 396.1
     - 305.2
   * - tck
     - 174.7
     - 122.2
     - 92.8

Across both levels the core_clk registers lie between 555.8 and 606.6 ps at SS and between 301.3
and 332.0 ps at FF (``make flat-timing``). The specification's limit on core skew through the
hierarchy is 120 ps.

Resets
------

Each clock domain has its own reset, active low. The chip may assert and release each reset at
any time, because the block synchronizes the release of core_rst_n and axi_rst_n itself and
trst_n acts without tck. What each reset clears is given in the interface specification
(Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Taken up by
     - Timing in the constraints
   * - core_rst_n
     - 16 core_clk cycles (11.9 ns), with core_clk running
     - asserted asynchronously, released through a two-stage synchronizer on core_clk
     - bound of one core_clk period, no hold check
   * - axi_rst_n
     - 8 axi_clk cycles (11.9 ns), with axi_clk running
     - a two-stage synchronizer on axi_clk at assertion and release
     - bound of one axi_clk period, no hold check
   * - trst_n
     - 20 ns, with or without tck
     - the TAP flops' asynchronous resets
     - bound of one tck period, no hold check

Resets may overlap in any order. trst_n should be asserted at power-up, so that the TAP starts in
Test-Logic-Reset with the BIST request clear. After a memory BIST run the block stays held until
the next core reset.

Port budgets
------------

An input budget is the delay outside the block from the launching clock edge to the pin, and
an output budget the delay outside from the pin to the capturing edge. Budgets count from the
mean arrival of the clock at the block's registers behind the port. In the chip's timing with
the block's Liberty view, the arcs already include the block's insertion delay, so the core_clk
pin must be fed early by that delay relative to the neighbours' registers. Every minimum delay
is 0, so the block repairs its own hold against a neighbour with no delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func and bist, in (ps)
     - func and bist, out (ps)
     - shift, each way (ps)
   * - stream_data, stream_valid, stream_ready
     - core_clk
     - 300
     - 300
     - 4,000
   * - slope_data, slope_valid, slope_ready
     - core_clk
     - 370
     - 370
     - 4,000
   * - applied_data, applied_valid, applied_ready
     - core_clk
     - 330
     - 330
     - 4,000
   * - cmd_data, cmd_valid, cmd_ready
     - core_clk
     - 330
     - 330
     - 4,000
   * - s_axi ports
     - axi_clk
     - 740
     - 740
     - 4,000
   * - tms, tdi, tdo
     - tck
     - 8,000 (40% of 20 ns)
     - 8,000
     - 4,000
   * - scan_in, scan_out 0 to 127 and 130 to 159
     - core_clk
     - static
     - static
     - 4,000
   * - scan_in, scan_out 128
     - axi_clk
     - static
     - static
     - 4,000
   * - scan_in, scan_out 129
     - tck
     - static
     - static
     - 4,000

In the shift mode the tester takes 40% of the 10 ns period at every port. In the func and bist
modes scan_en is 0, so the scan ends are static there, with a bound of 10 ns and no hold check.
test_mode and scan_en are held by case analysis (0 in func and bist, 1 in shift) and must be
static in operation. The resets are asynchronous, as above. Every input is driven by a
``BUFx2_ASAP7_75t_R`` in the constraints and every output drives 5 fF, so a chip wire that
loads a pin more must be buffered next to it.

Power
-----

VDD and VSS are the only supply pins. In the abstract they carry the M1 and M2 rails, the M5
to M7 straps and the mesh of 2 um straps on a 6.25 um pitch on M8 and M9. Over each partition
the M7 straps follow the partition's own frame, a VDD and VSS pair every 5.4 um with one pair
astride the partition's middle, and meet its 0.608 um M6 supply pins. The chip connects
to the block at its bumps only. The bumps lie on a 50 um grid of 12 columns and 6 rows (72 in
all), VDD and VSS alternating in both directions, with a VDD bump at the south-west corner.
Each bump is a 16 um pad over a pair of M8 and M9 straps, and joins every M9 strap of its net
under the pad.

The bumps are placed by the top's grid script (``flow/top_pdn.tcl``), which writes their feed
points to ``build/levanzo_mvm/floorplan/bumps.tcl``. ``make top-bumps`` turns that file into
``signoff/levanzo_mvm.bumps.toml`` with ``scripts/bump_sources.py`` (255 VDD and 272 VSS
points on M9), and reports when the committed file has changed. The chip's bump map must put
a bump of the same net over each of these positions.

The specification allows a static drop of 3% per rail at 1.25 times full-load power. Drop
grows with current and the drops of the two levels add, so the block spends all of it, 0.5%
inside a partition and 2.5% at the top. The block's analysis holds each bump at the nominal
supply. The chip must therefore keep the bumps at the nominal supply, and any drop in the
package, the bumps and the chip's own grid is outside the block's budget. Full load is the
second product with every partition busy, half load the same in the two-sensor mode with four
partitions, and idle the gap after a completed frame, in which registers are read.

.. include:: power_tables.rst

Test access
-----------

With test_mode at 1 every clock gate is transparent. With scan_en also at 1 the 160 chains
shift from scan_in[n] to scan_out[n], each chain in one clock domain. The scan flop of the kit
has only an inverted output, so a chain inverts once per flop. ``DESIGN.scan`` gives each chain's
ports, clock and edge, scan enable and test mode, length, inversion and flops in shift order,
traced through the final netlists (Scan description). The scan shift simulation of both final
netlists takes its chains from these files and passed on every chain. A capture run loads
every chain, pulses the clocks once with scan_en at 0 and test_mode at 1, and checks each
unloaded bit against the value at its flop's D pin (same record, Scan capture), so a clock
gate that is not transparent in capture fails it. It is a zero-delay run and says nothing of
capture timing or fault coverage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Contents
   * - 16p to 16p + 14, p = 0 to 7
     - core_clk
     - 254 each
     - partition p
   * - 16p + 15, p = 0 to 7
     - core_clk
     - 255 each
     - partition p
   * - 128
     - axi_clk
     - 54
     - the axi_clk flops of the registers
   * - 129
     - tck
     - 172
     - the tck flops of the TAP and the BIST controller
   * - 130 to 159
     - core_clk
     - 355, or 354 for 130 and 145
     - top logic

The chains hold 43,394 of the 43,418 flops. The 24 left out are 12 flops with an asynchronous
reset, in the TAP and the core reset synchronizer, and 12 synchronizer stages.

Memory BIST tests all 80 SRAMs with March C- at the core clock, through the IEEE 1149.1 TAP.
The instruction register has 4 bits and captures 4'b0001. The TAP has no boundary register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 4'b0001
     - 32 bits, 32'h1000_0001, selected by Test-Logic-Reset
   * - BIST_CTRL
     - 4'b1000
     - 1 bit, the BIST request, written in Update-DR
   * - BIST_STATUS
     - 4'b1001
     - 84 bits, captured in Capture-DR
   * - BYPASS
     - 4'b1111 and every unlisted code
     - 1 bit

A run is started as follows:

1. After a core reset, write BIST_CTRL with 0 so that the core arms.
2. Write BIST_CTRL with 1. The core holds every ready and cmd_valid at 0 and starts the engines
   within 64 core cycles.
3. Capture BIST_STATUS until bit 1 (done) reads 1. A run takes at most 10 x 256 + 16 core
   cycles. The final netlists took 2,655 cycles from the request.
4. Read the fail bit [4 + 10p + m] of macro m in partition p. Macros 0 to 7 are the matrix
   SRAMs (SRAM i of bank b at m = 4b + i), 8 the command memory and 9 the slope memory.
5. Assert core_rst_n to leave the hold.

BIST_STATUS bits 0 to 3 are running, done, hold and refused. The STATUS register on the
AXI4-Lite port shows the same four flags and a failure in any macro. The fail bits read 0
until done reads 1 in the same capture. In simulation of both final netlists through the TAP all
80 macros passed. A stuck bit put into each of the 80 SRAM models in turn, at 0 and at 1, set
its own fail bit alone and the failure flag of STATUS in the RTL, and so did one macro in each
partition on the final netlists (``make bist-map``, ``make bist-map-gls``).

Sign-off status
---------------

Release 1.1 is commit 7fe87ff. In a clean clone of it, ``make signoff`` built both levels and
ran every project check, both levels gave SIGNOFF PASS, and ``signoff run --release`` passed at
both levels on that build (run record, Release 1.1).

Release 1.2 is the top laid out from its sources in this tree, with the partition of release
1.1, whose final GDS is unchanged. The README names its commit. The whole
sign-off runs of both levels of release 1.2 gave SIGNOFF PASS, and ``signoff/pending`` is
empty. In the top's run the worst setup slack is +9.5 ps (SS) and the worst hold slack +6.2 ps
(TT), with +8.9 ps of hold at FF.

Other points that were not established:

- The SRAM views are placeholders. Their timing is typical-only at every corner, the GDS has no
  SRAM layout, and every SRAM power figure is an estimate.
- The south pin order has not been checked against the neighbours' port lists.
- The per-level half-load ratio of the top's own cells (in the standard-cell power table)
  exceeds 58%, while the specification's limit, which binds the whole block, is met.
- The timing views overstate the recovery slack of the resets, and read stream_valid and
  cmd_ready up to 6.9 ps optimistic, as given under Timing views of the modes.
- OpenSTA reads the hand-off constraints up to 2.6 ps (func) and 24.4 ps (the top's shift)
  away from the flow's timing, for the three reasons under Constraints. No reading of the
  constraints in OpenSTA matches the flow's within 1 ps.
- The sampled DRC has checked 140 of the partition's 154 windows in 109 draws, the 14 left lying
  mostly under the SRAMs (run record, DRC coverage by repeated sign-off draws). The top of
  release 1.2 has been checked in six draws of 308 of its 1,539 windows, that of its whole
  sign-off run and seeds 1 to 5. Together they cover 810 windows, 462 of the 675 in the band
  and channels (``scripts/drc_windows.py``). No draw found a marker beyond a stock block's
  classes.
