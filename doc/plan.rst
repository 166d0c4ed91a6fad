Implementation plan
===================

levanzo-mvm is built in ASAP7 as two levels. The top, ``levanzo_mvm``, holds the stream and
vector distribution, the frame sequencer, the eight-way reduction, the AXI4-Lite registers, the
TAP and the BIST control. It places eight copies of one hardened partition,
``mvm_partition``, each of which owns 512 slopes, one slice of the matrix stream, ten SRAMs and L
multiply-accumulate lanes. The ports and registers are specified in the interface
specification. This document covers the microarchitecture, clocking, floorplan and budgets.

The package ``mvm_pkg`` holds every size. L (``LANES``) is 14, where the requirements plan L
at 12. At 14, the top of the accepted range of 6 to 14, a partition still stays below the
estimate of 37,000 cells, so the block is planned at that size and not at the estimate's.
Size gives the reason and the counts of the final layouts.

Size
----

The first synthesis of the partition gave 23,710 cells at L = 12 and 26,815 at L = 14, and a
lane costs about 1,550 cells (run record, Lane count from the first synthesis). No L in the
accepted range therefore reaches the estimate of 37,000 cells a partition. L is set at 14, the
nearest to the estimate, and nothing is added to reach a size, so the block is smaller than the
requirements' estimates. The planned size is that of the final layouts below.

Placed cells are the standard cells of the final database, tap and fill cells left out, with
the SRAMs and, at the top, the partitions counted apart. The partition's figures come from its
whole sign-off run that gave SIGNOFF PASS, and the top's from its third whole sign-off run
(run record, Whole sign-off runs of the top), each the figures ``synth_cells`` and
``placed_cells`` of the run's report. ``make check-shares`` counts the same placed cells on
both final databases, 319,498 for the whole design.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Synthesized cells
     - Placed cells
     - Estimate
   * - ``mvm_partition``
     - 8
     - 26,776 each
     - 31,371 each
     - 37,000 each
   * - ``levanzo_mvm``, top cells
     - 1
     - 25,290
     - 68,530
     - 30,000
   * - whole design
     -
     - 239,498
     - 319,498
     - about 330,000

The whole design places 10,502 cells (3.2%) fewer than the requirements' 330,000. A partition
places 85% of its estimate. The top places more than twice its estimate, because its layout
adds 43,240 cells to the synthesized netlist (port buffers, repeaters on the long wires between
the band, the channels and the partitions, the clock tree and hold repair). The split among
these was not counted. The partition's layout adds 4,595 cells. These counts are those of the
layouts that the last whole sign-off runs read. The layouts are rebuilt on every change of the
grid or the flow, and the counts move with them.

Data flow
---------

All eight partitions run in lockstep from one control stream. In the first product partition p
computes its own 512 rows of D a and keeps them in its slope memory. In the second it computes
a 512-entry partial sum of R s_pol over its own 512 slopes, and the top adds the eight partial
sums.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - stream_in
     - stream port register, per-slice forwarding to the partitions
   * - top
     - vector_in
     - slope and applied-command port registers, slope routing and pacing, applied broadcast
   * - top
     - frame_seq
     - frame state, boundary copies, bank occupancy, column steps, lockstep control, BIST hold
   * - top
     - reduce_out
     - eight-way 48-bit reduction, rounding, saturation, packing, output buffer
   * - top
     - axi_regs
     - AXI4-Lite slave and registers (axi_clk)
   * - top
     - tap_ctrl
     - IEEE 1149.1 TAP (tck)
   * - top
     - mbist_ctrl
     - BIST request arming, hold request, engine start, result gathering
   * - top
     - clock_reset
     - reset synchronizers and pipeline, partition root clock gates and their enables
   * - partition
     - part_ctrl
     - input registers, write and column counters, SRAM addressing, unit gate enables
   * - partition
     - mat_buf
     - ping-pong matrix buffer of eight sram_256x64, bank select
   * - partition
     - vec_mem
     - command and slope memories (sram_128x64), port arbitration, dA writes, slope
       read-modify-write
   * - partition
     - mac_lane (L copies)
     - 16 x 16 multiply, 48-bit accumulate
   * - partition
     - lane_drain
     - sum capture at each row end, dA rounding, partial-sum hand-off
   * - partition
     - mbist_engine
     - March C- over the partition's ten SRAMs

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_128x64``, ``clock_gate`` and ``sync_cell``. The RTL instantiates no other kit cell.

Partition interface
-------------------

The partition has one clock input, ``core_clk``, which is the output of its root clock gate at
the top. Every other input is registered on entry.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - core_clk
     - in
     - 1
     - gated core clock
   * - ctl_reset
     - in
     - 1
     - synchronous reset, active high, from the top's reset pipeline
   * - ctl_frame_start
     - in
     - 1
     - one-cycle pulse at each frame boundary: clears every frame counter
   * - ctl_step
     - in
     - 1
     - one column step of the current product
   * - ctl_product
     - in
     - 1
     - 0 for the first product, 1 for the second, valid with ctl_step
   * - ctl_pol_shift
     - in
     - 6
     - the frame's copy of pol_shift, constant through a frame
   * - mat_valid, mat_data
     - in
     - 1, 256
     - one accepted stream beat, the partition's slice
   * - vec_valid, vec_slope, vec_addr, vec_data
     - in
     - 1, 1, 7, 128
     - one vector beat: an applied word (vec_slope 0, word vec_addr, data in [63:0]) or a slope
       beat (vec_slope 1, words vec_addr and vec_addr + 1, low word in [63:0])
   * - vec_slope_ready
     - out
     - 1
     - registered: the next slope beat of this partition may be sent
   * - psum_valid, psum_data
     - out
     - 1, 48
     - registered: one partial sum of the second product, rows in order
   * - bist_run
     - in
     - 1
     - level: run the BIST engine (a rising edge starts one run)
   * - bist_done, bist_fail
     - out
     - 1, 10
     - registered: run finished, and a sticky fail bit for each SRAM
   * - test_mode, scan_en
     - in
     - 1
     - test controls
   * - scan_in, scan_out
     - in, out
     - 16
     - scan chain ends, tied until the chains are stitched

At the top every signal to a partition passes a decision or port register and two forwarding
stages (``FORWARD_DEPTH`` = 3), and every signal back passes two stages (``RETURN_DEPTH`` = 2).
The south row's stages stand in the band and the north row's in the channels.

Rules that both levels rely on:

- Equal depth. A mat beat, a vector beat and a control step that the top decides in the same
  cycle reach the ports of every partition in the same later cycle. Inside the partition a
  matrix write, an applied-word write and the lane read that a step starts reach the SRAM pins
  in the same cycle after the port, so the top's bank rule holds at the SRAMs.
- Counters. ctl_frame_start clears the write count, the column, the row group, the rows
  written and the slope beat count. The n-th mat beat after it writes bank bit 8 of n at
  address n mod 256. The n-th step reads bank bit 8 of n at address n mod 256, at column n mod
  512 of row group floor(n / 512) mod G. Both products are whole numbers of bank pairs, so the
  counts run on across the product boundary.
- vec_slope_ready is 0 from the cycle after a slope beat appears at the port until its
  read-modify-write has completed, and otherwise 1 once the rows of D that the partition's
  next slope beat needs (rows 8n to 8n + 7 for its n-th beat) have their dA in the slope
  memory.
- psum_valid rises a fixed number of cycles after the last step of each row group of the
  second product and stays 1 for the group's valid rows (L, and 512 - (G - 1) L in the last
  group), one sum a cycle in row order. The delay is the same in every partition.
- bist_done and bist_fail hold their values until ctl_reset.

Bank occupancy
--------------

frame_seq keeps two counts for the frame, W stream beats accepted and S steps issued, both from
0 to 2 P. A beat belongs to block floor(W / 256) and a block to bank (block mod 2). In each
cycle:

- a step may issue only if its block is complete, that is floor(S / 256) < floor(W / 256),
- a beat may be accepted only if its block is no more than one ahead of the block that the
  next step reads, that is floor(W / 256) <= floor(S / 256) + 1,
- before the second product has started, W may not pass P + 256.

Reads and writes of one cycle therefore fall in different banks, and the stream leads by 256
beats in steady state. stream_ready is registered, so the top evaluates the rule for the next
cycle assuming that the current cycle's beat is accepted and that no step is issued in the next
cycle.

Column steps
------------

frame_seq issues at most one step a cycle, in the first product once all applied words are
written and block 0 is complete, and in the second product from the cycle after the last slope
beat is accepted. It withholds a step when:

- the block rule above forbids it (a stream bubble),
- the output buffer could not take every command already in flight plus those of the row group
  that the step would end (cmd_ready low),
- the core is held for BIST.

A withheld step is a bubble in every partition's pipelines at once, so nothing is lost and the
partitions stay aligned. After the last step of the second product, frame_seq waits for the
last command to reach the output buffer and then marks the frame complete.

Partition pipeline
------------------

For a step at the partition port in cycle c:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - c + 1
     - input register; SRAM address, enables and write data presented, for mat writes, applied
       writes and lane reads alike
   * - c + 2
     - SRAM output, bank select and broadcast of the vector element into the lane input
       registers
   * - c + 3 on
     - multiply in two stages, then 48-bit accumulate
   * - after the last column
     - sums captured in lane_drain, rounded and written (first product) or handed off (second)

Lane j of a partition multiplies slot j of the slice by the vector element of the column. The
vector element comes from a 64-bit word that the lanes read from the command memory (first
product) or the slope memory (second product) at every column with k mod 4 = 0 and hold for
four columns. At L = 14 all four SRAMs of a bank carry data. Slots 14 and 15 of the slice are not
read from the port, and the fourth SRAM stores zeros in their place. Below L = 13 the fourth SRAM stays disabled.

Slope memory
------------

The slope memory has one port and three users, served in this order: lane reads, dA writes,
slope read-modify-writes. Lane reads take one cycle in four at most. A slope beat covers two words; its read-modify-write
reads both, adds the slopes to dA with saturation and writes both back. Its rows are never in a
word that a later dA write touches, because a beat is only sent once the group holding its last
row is written. lane_drain packs dA values in row order into a word register that carries across
row groups and writes each word once, when its fourth value arrives, so a word that two groups
share needs no read-modify-write. Every SRAM enable is 0 on every cycle without an access.

Reduction
---------

reduce_out receives psum_valid and psum_data from each partition through pipelines of equal
depth, zeroes the inputs of partitions that the frame's mode copy switches off, adds the eight in
a pipelined tree, rounds with the frame's cmd_shift, saturates, and packs four commands a beat
into the output buffer of 16 beats. Because the boundary waits for the last command to enter the
buffer, every command of a frame uses that frame's copies.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func, bist
     - shift
   * - core_clk
     - port
     - 740.7 ps
     - 10 ns
   * - axi_clk
     - port, core_clk divided by two outside the block, rising edges aligned
     - 1,481.5 ps
     - 10 ns
   * - tck
     - port, asynchronous
     - 20 ns
     - 10 ns

core_rst_n is asserted asynchronously into a two-stage synchronizer and released on core_clk.
The synchronized reset drives a registered pipeline that reaches every partition as ctl_reset
with the same depth as ctl_step. Datapath and control flops use it synchronously, because no
ASAP7 scan flop has an asynchronous reset. The port readys and cmd_valid are ANDed with the
synchronizer's output, which falls as soon as core_rst_n does.

axi_rst_n is synchronized at assertion and release, and axi_regs is cleared synchronously from
the result. The raw axi_rst_n only forces the handshake outputs low. trst_n clears the TAP state,
the instruction register and the BIST request through flops with asynchronous reset, which are
left out of the scan chains.

Every clock gate opens while its domain's reset is active, for BIST, and when test_mode is 1.
Each partition's root gate sits at the top beside the partition's clock pin. Its enable is
computed a cycle early and registered in a flop placed beside the gate and clocked at the same
leaf latency as frame_seq, so the gating check is made at the gate's clock pin over a few
microns. Inside a partition unit gates cover the lane groups, the matrix buffer control, the
vector memories, the drain and the BIST engine. At the top the stream slices, the reduction and
register access have their own gates.

The sign-off modes are func, shift and bist. shift holds test_mode and scan_en at 1. bist sets
the BIST select register of each partition (``u_mbist.bist_select_q``) to 1 by case analysis,
which routes the engine's addresses and data into the SRAMs.

Floorplan
---------

Both outlines follow from the synthesized cell area at 63% utilization of the free area (core
area less macros and their halos) and from the die aspect of 2.2:1. The floorplan scripts
compute them and write each term to the stage's sizing report.

Partition. Synthesis at L = 14 gives 3,655 um2 of standard cells. With 296 um2 for the scan
flops and one buffer a port the cells to place need 6,272 um2 of free area at 63%. The ten
SRAMs with 2.16 um halos take 7,524 um2. The core height comes from the top's aspect: with
partitions in two rows of four, channels of at most 12 um and a 30 um band, a die of 2.2:1
needs a partition about 1.23:1. That gives a core of 131.00 x 105.84 um and a die of
133.16 x 108.00 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north, four stacks of two
     - the eight matrix SRAMs, pins facing the two lane columns, left stacks mirrored
   * - two lane columns
     - lanes 0 to 7 (west) and 8 to 13 (east), each column as wide as its lanes' share of cells
   * - south edge, at the foot of the columns
     - the command and slope memories, pins facing each other
   * - south band
     - input registers, write and column control, vector memory logic, drain, BIST engine

The partition routes on M2 to M6. All 501 signal pins sit on the south edge on M5, the slice
bits under the lane column that reads them (0.02 to 0.23 and 0.84 to 0.98 of the edge) and
the control, vector and result ports in the middle (0.40 to 0.66).

Top. The partitions stand in two rows of four with 6.8 um column channels and a 10.8 um row
channel, above a 39.96 um band of top logic. Column c holds partition 2c in the south row and
2c + 1 in the north row, above stream slices 2c and 2c + 1. The die is 562.79 x 268.92 um
(2.09:1). The partition's outline was set for a 30 um band, and the band was then deepened by
10 um, because the horizontal wires of the middle of the band overflowed global routing at 30
um. Fences hold each column's stream port registers over their pins, the sequencer,
vector control and output buffer at the middle, AXI, TAP and BIST control at the west end,
each partition's root clock gate and enable flop under its clock pin, and the north row's last
forwarding and first return stages in the row channel. The top routes signals on M2 to M7, so
the north row's slices and partial sums cross the south row on M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pitch
   * - south, west to east
     - stream slices 0 to 3 under columns 0 and 1, slopes, applied commands, stream handshake,
       core_clk and axi_clk at the midpoint, commands, slices 4 to 7 under columns 2 and 3;
       2,314 pins
     - 0.144 um (three M5 tracks)
   * - west, south to north
     - resets, AXI4-Lite, TAP, test_mode and scan_en in the band, then the 160 scan_in and
       scan_out pairs; 427 pins
     - five or six M4 tracks

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen with the outlines below, which the floorplan scripts derive from the frozen
netlists and which the routed layouts of both levels meet.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Derived from
   * - ``mvm_partition``
     - 133.164 x 108.000
     - 3,995 um2 of cells to place at 63% of the free area, ten SRAMs with their halos, and the
       top's aspect
   * - ``levanzo_mvm``
     - 562.788 x 268.920 (2.09:1)
     - four partition columns with 6.804 um channels and an 11.016 um west channel, two rows
       with a 10.8 um row channel, and the 39.96 um band

Power grid
----------

The static drop limit is 3% of the supply at 1.25 times full-load power. Drop scales with
current, so the limit is 2.4% at full load, shared as 0.4% inside a partition and 2.0% at the
top, because the two drops add. Each SRAM draws 2.0 mW (256x64) or 1.2 mW (128x64) when
accessed every cycle and 0.05 mW when disabled.

A partition carries M1 rails and M5 and M6 straps, and its M6 straps are its supply pins, 0.608
um wide on a 5.4 um pitch. Its SRAM pins meet the M5 straps through single-cut vias of 216 x 24
nm, since a taller pad would stand alone in the GDS, where the SRAMs have no layout. The top
adds an M8 and M9 mesh of 2 um straps on a 6.25 um pitch under 72 bumps on a 50 um grid, VDD and
VSS alternating in both directions, and M7 straps between the mesh and the partitions' pins.
Over each partition the M7 straps are laid in the partition's own frame, VDD and VSS
alternating every 2.7 um with one pair 1.35 um either side of its middle, so that all eight
copies meet the same grid, since the column pitch is no multiple of the M7 pitch. Sign-off
draws a partition's power on the line through its centre, and with the kit's 0.288 um pins and
the top's M7 on a 10.8 um pitch the worst copy dropped 3.6% at full load, against 1.9% with
this grid. The partitions draw over 2 W/mm2 of the top's area at full load, and with 1.6 um
mesh straps on a 12.5 um pitch the drop at their pins was twice the top's share. The M6 to M7
vias use a 0.078 um cut pitch and the M8 to M9 vias 0.114 um.

Latency
-------

The bound to the last command sent is 512 G + 64 cycles from the later of the last slope
accepted and the 256th R beat accepted, which with the stream never stalled is the last slope.
The second product itself takes 512 G steps. The rest is the first step after the last slope, the
forward pipeline (three stages), the partition's pipeline from a row group's last step to its
first partial sum (eight cycles), the hand-off of the last group's eight rows, the return
pipeline (two stages), the reduction tree, rounding, saturation and the output register. The
workload run measures 18,971 cycles at L = 14, 27 above 512 G, against the bound of 19,008.

Release 1.2
-----------

Release 1.2 adds the read-only register SAT_COMMANDS (0x20) and keeps BIST_STATUS's fail bits
in tck registers. The top is laid out again from its sources, and the partition does not
change.

reduce_out flags a command as clipped when the shifted sum (``shifted_q``) lies outside the
16-bit range, counts the clipped commands of the frame in ``sat_count_q`` and keeps the count
of each completed frame in ``sat_commands_q``. Both are ten bits wide. The kept count loads at
the frame's last command when the sequencer's ``frame_active`` is 1, which is the condition on
which frame_seq counts FRAMES, so both registers change at the same edge. The running count
returns to 0 at every frame's last command and at a core reset. A frame that a BIST hold
abandons is never counted, and the hold lasts until the next core reset. axi_regs reads
``sat_commands_q`` at 0x20 and moves the SLVERR boundary of reads from 0x1C to 0x20. Writes
already answer SLVERR at every address but 0x00.

In mbist_ctrl, ``done_q`` and the fail bits ``fail_q`` are set at one core edge and cleared
together by a core reset, which can come at any time against tck. ``fail_tck_q`` (80 flops
behind a clock gate of their own) copies ``fail_q`` at the first tck edge at which the
synchronized done reads 1, and done is shown to the TAP only when the synchronized done still
reads 1 three edges later. By then it has sampled ``done_q`` a whole tck period after the copy,
so a copy that met a core reset is cleared before a capture can read it. running is shown until
done is. The new flops join the tck scan chain.

Release 1.2 was first built as an engineering change on the routed top of release 1.1, with
the patches in ``eco/``, the rules of ``flow/eco.mk`` and the stages ``flow/top_sat_*.tcl``,
which are kept but no longer built. The BIST_STATUS change adds 80 flops, their clock gate
and the logic ahead of them, which release 1.1's held layout would have had to take as a
second engineering change, so the top is laid out again from the sources instead.
