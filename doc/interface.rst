Interface specification
=======================

levanzo-mvm is the pseudo-open-loop tomographic reconstructor of a laser-tomography
adaptive-optics controller. Once a frame it forms the pseudo-open-loop slopes from the
measured slopes and the commands that the deformable mirror actually applied, and multiplies
them by the tomographic matrix into 512 new commands::

    s_pol = s + D a        s: 4,096 slopes, a: 512 applied commands, D: 4,096 x 512
    c     = R s_pol        c: 512 commands, R: 512 x 4,096

Both matrices stream in from package memory every frame. This document gives everything that
can be seen at the ports and in the registers. The implementation is described in the plan.

Parameters
----------

The number of multiply-accumulate lanes in each partition, L, is fixed at synthesis. Every
other count follows from it.

.. list-table::
   :header-rows: 1

   * - Name
     - Value at L = 14
     - Definition
   * - L (lanes)
     - 14
     - rows computed at once in each partition, 6 to 14
   * - G (row groups)
     - 37
     - ceil(512 / L)
   * - last group rows
     - 8
     - 512 - (G - 1) L
   * - P (product beats)
     - 18,944
     - 512 G
   * - latency bound
     - 19,008 cycles
     - 512 G + 64

The CONFIG register reports L and G.

Ports
-----

Every port is synchronous to the clock given, except the resets, test_mode and scan_en.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - stream_data
     - in
     - 2048
     - core_clk
     - matrix stream beat
   * - stream_valid, stream_ready
     - in, out
     - 1
     - core_clk
     - matrix stream handshake
   * - slope_data
     - in
     - 128
     - core_clk
     - eight measured slopes
   * - slope_valid, slope_ready
     - in, out
     - 1
     - core_clk
     - slope handshake
   * - applied_data
     - in
     - 64
     - core_clk
     - four applied commands
   * - applied_valid, applied_ready
     - in, out
     - 1
     - core_clk
     - applied-command handshake
   * - cmd_data
     - out
     - 64
     - core_clk
     - four new commands
   * - cmd_valid, cmd_ready
     - out, in
     - 1
     - core_clk
     - command handshake
   * - axi_clk
     - in
     - 1
     -
     - register clock, core_clk divided by two, rising edges aligned
   * - axi_rst_n
     - in
     - 1
     - async
     - register reset, active low
   * - s_axi_awaddr, s_axi_araddr
     - in
     - 8
     - axi_clk
     - byte address
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1
     - axi_clk
     - write address handshake
   * - s_axi_wdata, s_axi_wstrb
     - in
     - 32, 4
     - axi_clk
     - write data and byte strobes
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1
     - axi_clk
     - write data handshake
   * - s_axi_bresp
     - out
     - 2
     - axi_clk
     - write response
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1
     - axi_clk
     - write response handshake
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1
     - axi_clk
     - read address handshake
   * - s_axi_rdata, s_axi_rresp
     - out
     - 32, 2
     - axi_clk
     - read data and response
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1
     - axi_clk
     - read data handshake
   * - tck, tms, tdi, tdo
     - in, in, in, out
     - 1
     - tck
     - IEEE 1149.1 test access port
   * - trst_n
     - in
     - 1
     - async
     - TAP reset, active low
   * - test_mode
     - in
     - 1
     - static
     - 1 for every manufacturing test, 0 in operation
   * - scan_en
     - in
     - 1
     - static
     - 1 while scan chains shift
   * - scan_in, scan_out
     - in, out
     - 160
     - each chain its own clock
     - scan chain ends

All handshakes follow the valid and ready rule: a transfer takes place on a rising clock edge
at which both are 1. A source holds its data and valid from the cycle it raises valid until
the transfer. The block's readys and cmd_valid are registered, so they never depend on the
same cycle's valid or ready.

Numbers
-------

Matrix elements, slopes and commands are signed 16-bit two's complement integers. A lane
multiplies two of them into a 32-bit product and adds 512 products exactly. The pseudo-open-loop
slopes and the commands are formed by rounding and saturation::

    rnd(x, n)  = x                          for n = 0
               = floor((x + 2^(n-1)) / 2^n)  for n > 0      (round half up)
    sat16(x)   = min(max(x, -32768), 32767)

    dA[i]      = sat16(rnd(sum_k D[i][k] a[k], pol_shift))        i = 0 .. 4095
    s_pol[i]   = sat16(s[i] + dA[i])
    c[r]       = sat16(rnd(sum_i R[r][i] s_pol[i], cmd_shift))     r = 0 .. 511

Every sum is exact: no reachable sum needs more than 43 bits. pol_shift and cmd_shift are
register fields from 0 to 63; a value from 44 upwards gives 0 for every reachable sum. In the
two-sensor mode only slopes 0 to 2,047 exist, and the sum over i runs from 0 to 2,047.

Beat formats
------------

Element m of a beat is the 16-bit field ``[16m +: 16]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Beats a frame
     - Element m of beat b
   * - applied_data
     - 128
     - a[4b + m]
   * - slope_data
     - 512 (two-sensor mode: 256)
     - s[8b + m]
   * - cmd_data
     - 128
     - c[4b + m]
   * - stream_data
     - 2 P
     - see below

The matrix stream carries P beats of D followed by P beats of R in every frame, whatever the
mode. Beat b of a product (b = 0 to P - 1) covers row group g = floor(b / 512) and column
k = b mod 512. Its 2,048 bits hold eight slices of 256 bits, slice p in ``[256p +: 256]``, and
slice p holds sixteen slots of 16 bits, slot j in ``[16j +: 16]`` of the slice. For j < L and
gL + j < 512 the slot holds:

.. list-table::
   :header-rows: 1

   * - Product
     - Slot j of slice p in beat b
   * - first (D)
     - D[512p + gL + j][k]
   * - second (R)
     - R[gL + j][512p + k]

Every other slot, and every slice of a partition that the two-sensor mode switches off, is
ignored. The block counts stream beats to tell D from R: after a core reset the next accepted
beat is the first D beat of a frame.

Frame sequence
--------------

A frame passes through these steps in normal operation.

1. The frame boundary is taken in the first cycle in which CTRL.run is 1, the previous frame
   is complete (or no frame has started since the core reset), the core is not held for BIST,
   and applied_valid is 1. At the boundary the block copies CTRL.two_sensor, CTRL.pol_shift and
   CTRL.cmd_shift. The copies hold for the whole frame and are visible in ACTIVE.
2. From the cycle after the boundary, applied_ready is 1 until the frame's 128 applied beats have been
   accepted, and stream_ready is 1 while the block has room for stream beats.
3. The first product (D a) starts when all 128 applied beats and the first 256 D beats have
   been accepted. It takes at least P cycles.
4. Slopes are accepted in index order, eight a beat, each beat only once the first product has
   finished the rows of D that it needs. Acceptance is paced by the block, as given under
   Slope pacing below.
5. The stream continues into R. Before the second product starts, the block accepts the first
   256 R beats and then holds stream_ready at 0.
6. The second product (R s_pol) starts in the cycle after the later of the acceptance of the
   last slope beat (beat 511, or 255 in the two-sensor mode) and that of the 256th R beat. It
   takes at least P cycles.
7. Commands leave in index order, four a beat, 128 beats a frame. The frame is complete when
   its last command beat has been written into the output buffer. Commands of one frame leave
   before those of the next.

The last command beat is sent no more than 512 G + 64 cycles after the later of those two
cycles, provided that stream_valid and cmd_ready stay 1 from then on.

Flow control follows from the frame sequence alone:

- stream_ready is 0 outside steps 2 to 7, after the 2 P-th beat of the frame, from the 257th R
  beat until the second product starts, and whenever the lanes have not yet read the beats
  that the next beat would replace. A stream bubble (stream_valid 0) stalls the products
  without loss.
- applied_ready is 0 outside step 2 and after the frame's 128th applied beat. An applied beat
  offered before the boundary waits for it and also starts it. A 129th beat offered in the
  same frame waits for the next boundary and counts as that frame's first.
- slope_ready is 0 outside steps 4 and 5 and after the frame's last slope beat. Further slope
  beats wait for the next frame.
- cmd_valid is 1 whenever the output buffer holds a beat. While cmd_ready is 0 the buffer
  fills, and before it can overflow the products stop without loss.

A frame with missing beats on any port waits for them. The beats that follow are taken as the
missing ones, so the neighbors recover from a missing or extra beat only with a core reset.

Slope pacing
~~~~~~~~~~~~

Slope beat b of a frame goes to partition floor(b / 64). After the block accepts a slope beat in
cycle t, slope_ready is 0 in cycles t + 1 to t + 6 when the next beat goes to the next partition,
and in cycles t + 1 to t + 12 when it goes to the same partition. The first six cycles carry the
beat to its partition and bring back that partition's ready. In the other six the partition
reads the two slope words of the beat, adds the slopes and writes both words back.

Beat 63 waits for the last row group of the first product, so every beat from 64 on finds its
rows of D complete, and slope_ready is 1 in cycle t + 7 or t + 13 unless a BIST hold or a core
reset has come. The beats of partition 0 can be held back longer while the first product is
still writing dA. Once it has written its last dA, they are paced as the others. Once 1,
slope_ready stays 1 until a beat is accepted or a BIST hold or core reset comes. slope_ready
does not depend on slope_valid, so a source that keeps slope_valid at 1 transfers a beat every
13 cycles within a partition and 7 cycles after the last beat of the partition before.

Two-sensor mode
---------------

With CTRL.two_sensor copied as 1, partitions 0 to 3 alone work. The frame takes 256 slope
beats (slopes 0 to 2,047), the stream still carries all eight slices, and the commands sum over
slopes 0 to 2,047 only. Partitions 4 to 7 have their clocks stopped and contribute nothing. A
change of mode takes effect at the next boundary, so every frame runs wholly in one mode, and a
partition that is switched on again starts its first frame from a cleared state. The slope
pipeline must send the beat count of the frame's copied mode, so software changes two_sensor
only while run is 0 and ACTIVE[0] reads 0, and sets the slope pipeline's count before it sets
run.

Registers
---------

The registers are 32 bits wide at word-aligned byte addresses in the axi_clk domain. The low
two address bits are ignored. Read-only fields that come from the core are sampled at one core
clock edge during the read.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] run, [1] two_sensor, [13:8] pol_shift, [21:16] cmd_shift
   * - 0x04
     - ACTIVE
     - RO
     - 0
     - [0] frame in progress, [1] two_sensor, [13:8] pol_shift, [21:16] cmd_shift, as copied at
       the last boundary
   * - 0x08
     - STATUS
     - RO
     - 0
     - [0] frame in progress, [1] BIST hold, [2] BIST running, [3] BIST done, [4] BIST failure
       in any macro, [5] BIST request refused
   * - 0x0C
     - FRAMES
     - RO
     - 0
     - frames completed since the core reset, modulo 2^32
   * - 0x10
     - STREAM_BEATS
     - RO
     - 0
     - [15:0] stream beats accepted since the last boundary
   * - 0x14
     - VECTOR_BEATS
     - RO
     - 0
     - [7:0] applied beats and [25:16] slope beats accepted since the last boundary
   * - 0x18
     - CMD_BEATS
     - RO
     - 0
     - command beats sent since the core reset, modulo 2^32
   * - 0x1C
     - CONFIG
     - RO
     - L, G
     - [7:0] L, [15:8] G
   * - 0x20
     - SAT_COMMANDS
     - RO
     - 0
     - [9:0] commands of the last completed frame that sat16 clipped, 0 to 512

Unused bits read as 0. The reset column applies to CTRL after axi_rst_n and to the others
after core_rst_n. A frame is in progress from its boundary until it is complete or a BIST
hold abandons it.

A command c[r] is clipped when rnd(sum, cmd_shift) lies above 32767 or below -32768, so a value
that lands exactly on a rail is not clipped. Every frame has 512 commands, in two-sensor mode
too, and a cmd_shift of 44 or more clips none. SAT_COMMANDS changes at the core clock edge at
which FRAMES counts the frame, and at no other edge except a core reset, which clears it. A
frame that a BIST hold abandons is not counted in FRAMES and leaves SAT_COMMANDS at the value of
the last completed frame. A read whose data is sampled at the edge of the update returns the old
values of both registers. Software that reads FRAMES, SAT_COMMANDS and FRAMES again, and sees
the same count twice with no core reset between the reads, therefore holds the count of clipped
commands of that frame.

Access rules:

- A write is accepted when s_axi_awvalid and s_axi_wvalid are both 1. s_axi_awready and
  s_axi_wready are then 1 together for one cycle, and s_axi_bvalid follows in the next cycle
  and holds until s_axi_bready. A new write is not accepted while s_axi_bvalid is 1.
- A read is accepted when s_axi_arvalid is 1 and no read response is pending. s_axi_rvalid
  follows in the next cycle and holds until s_axi_rready.
- Byte strobes apply to CTRL. A write to any other address has no effect and answers SLVERR
  (2'b10). A read of a word above 0x20 (byte address 0x24 and up) answers SLVERR with data 0.
  Every other response is OKAY. In release 1.1 the address 0x20 is unused, and a read of 0x20
  to 0x23 answers SLVERR.
- A read and a write accepted in the same cycle at the same address return the value from
  before the write.
- A CTRL write takes effect at the axi_clk edge that accepts it, and a boundary copies CTRL as
  it stands in the boundary cycle, so the copy holds one whole version of the register, never
  a mix.

Test access port
----------------

The TAP follows IEEE 1149.1 for its state machine, instruction register and the BYPASS and
IDCODE instructions. It has no boundary register. tdo changes on the falling edge of tck and
is 0 outside the Shift-IR and Shift-DR states, since the block has no tri-state output.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 4'b0001
     - 32 bits, 32'h1000_0001 (version 1, part and manufacturer fields 0, bit 0 set)
   * - BIST_CTRL
     - 4'b1000
     - 1 bit: the BIST request, which Capture-DR also captures
   * - BIST_STATUS
     - 4'b1001
     - 84 bits, captured in Capture-DR
   * - BYPASS
     - 4'b1111 and every unlisted code
     - 1 bit, captures 0

The instruction register captures 4'b0001. Test-Logic-Reset selects IDCODE. BIST_STATUS
shifts out from bit 0: [0] running, [1] done, [2] hold, [3] refused, then [4 + 10p + m] the
fail bit of macro m of partition p, where m = 4b + i is SRAM i of matrix bank b, m = 8 the
command memory and m = 9 the slope memory. The status bits cross from core_clk through
two-stage synchronizers on tck, so a capture shows a change of a flag from the third rising
edge of tck after it (running one core cycle later). done rises, and running falls with it,
from the seventh, because the fail bits are first copied into tck registers and checked
against done. The fail bits read 0 while done reads 0, so every capture returns either the
run's results or the cleared state with every fail bit 0. A core reset clears the flags at the
second rising edge of core_clk after core_rst_n falls, and until the third rising edge of tck
after that a capture can still show the run's results.

Memory BIST
-----------

A BIST run tests all 80 SRAMs with the March C- algorithm (write 0; up read 0 write 1; up read 1
write 0; down read 0 write 1; down read 1 write 0; read 0), with the all-zeros word as 0 and
the all-ones word as 1, at the core clock, in every partition whatever the mode.

- The BIST request is the BIST_CTRL bit, written at the rising edge of tck that leaves
  Update-DR. It is cleared by trst_n and by Test-Logic-Reset.
- After a core reset the core arms once it sees the request at 0. A request seen at 1 while
  armed and not held starts a run: the core enters the hold at once, every ready and cmd_valid
  go to 0, the products stop, and any frame in progress is abandoned. The engines start
  within 64 core cycles. running reads 1 from the hold until done reads 1.
- The hold lasts until the next core reset, because BIST overwrites the matrix buffer and the
  slopes. A request that rises while held (seen at 0, then at 1) sets refused and changes
  nothing else. A request left at 1 does not.
- A run takes 10 x 256 + 16 core cycles at most.

Resets
------

Each clock domain has its own reset. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports held
     - What it clears alone
   * - core_rst_n
     - 16 core_clk cycles
     - stream_ready, slope_ready, applied_ready and cmd_valid are 0 from the assertion,
       asynchronously, until the first boundary after the release
     - the frame in progress and its copies, the output buffer, the counts, the BIST hold,
       refusal and results
   * - axi_rst_n
     - 8 axi_clk cycles
     - s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and s_axi_rvalid are 0 from
       the assertion, asynchronously, until 3 axi_clk cycles after the release
     - CTRL and any transaction in progress
   * - trst_n
     - 20 ns, with or without tck
     - tdo is 0
     - the TAP state (to Test-Logic-Reset), the instruction (IDCODE) and the BIST request

Notes on each reset alone:

- A core reset abandons the frame in progress. The memory controller, the slope pipeline and
  the mirror driver must restart at a frame boundary with it: the next stream beat accepted is
  the first D beat of a frame, the next applied beat is a[0..3], and so on. After core_rst_n
  rises, the logic leaves reset at the third rising edge of core_clk, and the first boundary
  can be taken in the cycle that begins there. CTRL keeps its value, so with run at 1 the first
  frame starts at the first applied_valid from that cycle on. The TAP and its BIST request are
  not affected; the request must be seen at 0 before it can start another run.
- An AXI reset clears CTRL, so no further boundary is taken until run is written again. A
  frame in progress completes with the settings it copied. CTRL is cleared through a reset that
  is synchronous to axi_clk at assertion and release, so the core never copies a register that
  is only partly cleared.
- trst_n resets the TAP without a tck edge. A BIST run that has started goes on, and the hold
  stays until a core reset.
- The minimum lengths cover each domain's synchronizer, the reset pipeline to the partitions
  and the one-cycle lead of the partition clock-gate enables. Resets may overlap in any order.

Test modes
----------

With test_mode at 1, every clock gate is transparent. With scan_en also at 1, the 160 chains
shift, each from scan_in[n] to scan_out[n] and each in one clock domain. Chains 0 to 127 lie in
the partitions (16 each, partition p owning chains 16p to 16p + 15) and chains 128 to 159 in the
top. Each chain has at most 500 flops. Functional behaviour assumes test_mode and scan_en at 0.
