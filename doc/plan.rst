Implementation plan
===================

levanzo-mvm is built in ASAP7 as two levels. The top, ``levanzo_mvm``, holds the stream and
vector distribution, the frame sequencer, the eight-way reduction, the AXI4-Lite registers, the
TAP and the BIST control. It places eight copies of one hardened partition,
``mvm_partition``, each of which owns 512 slopes, one slice of the matrix stream, ten SRAMs and L
multiply-accumulate lanes. The ports and registers are specified in the interface
specification. This document covers the microarchitecture, clocking, floorplan and budgets.

The package ``mvm_pkg`` holds every size. L (``LANES``) is 14, the largest of the accepted
range, because the first synthesis gave fewer cells than the estimate at every L (see the run
records).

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
four columns. At L = 14 all four SRAMs of a bank carry data, and slots 14 and 15 of the fourth
are written but never read. Below L = 13 the fourth SRAM stays disabled.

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
