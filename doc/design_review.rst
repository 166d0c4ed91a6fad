Design review
=============

The plan was reviewed twice against the requirements before design work, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now in the design or
the reason for none, and the testbench run, assertion or flow run that covers it. Runs are
named as the testbench names them (``+test=NAME``). Rows CL-1 to CL-3 are findings of the
sign-off runs after RTL freeze, of which the first two changed the layout. Rows EC-1 to EC-8
are the review of SAT_COMMANDS as an engineering change on release 1.1's routed top, before
its first sign-off run: EC-1 to EC-5 were raised against the change's brief, and EC-6 to EC-8
by a review of the written plan. EC-9 was found by that sign-off run. Release 1.2 is now laid
out from its sources, so EC-1, EC-3 to EC-6, EC-8 and EC-9 concern only the engineering
change's scripts, which are kept but no longer built, while EC-2 and EC-7 hold for the layout
from the sources too. BS-1 was found in releases 1.1 and 1.2 after they were laid out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With single-port SRAMs and both sides at one beat a cycle, a stream lead of 257 beats
       writes the bank that the lanes still read, and 255 reads a bank still being written. Only
       the north row's slices were padded, so one row collided 86 times a product.
     - serious
     - Slices and lockstep control reach every partition's SRAMs with equal depth. One central
       bank occupancy count lets the lanes enter a bank only after its 256th beat and the
       stream only after the lanes have left it.
     - assertions in mat_buf and frame_seq, live in every run; workload at zero stall cycles
   * - DR-2
     - The slope memory's single port is oversubscribed by back-to-back slope beats, by a
       read-modify-write meeting a group end, and by the last beat meeting the first lane read
       of the second product.
     - serious
     - Priority lane reads, dA writes, read-modify-writes. A partition's slope_ready stays low
       while its read-modify-write is in flight. Lanes read a vector word once every four
       columns.
     - one-grant assertion in vec_mem; stalls (back-to-back slopes), workload (slopes during
       the first product, last beat before the second)
   * - DR-3
     - The mode bit and the shifts take effect mid-frame: switching to two sensors after slope
       2,048 deadlocks the frame, switching back wakes partitions without applied commands,
       and an AXI reset mid-product changes cmd_shift between commands.
     - serious
     - Copies of mode and shifts are taken once a frame at the boundary and cleared only by the
       core reset. Partitions that are switched on again are cleared by the frame start.
     - modes (mode switch between frames, CTRL written mid-frame); resets (axi_rst_n alone
       mid-product)
   * - DR-4
     - Closed clock gates block the synchronous reset and BIST, so a core reset in two-sensor
       mode leaves partitions 4 to 7 mid-frame and BIST never finishes there.
     - serious
     - Every gate opens for its domain's reset and for BIST, besides test_mode. The minimum
       core reset covers synchronizer, reset pipeline and the root enable's lead.
     - resets (core reset in two-sensor mode, then a four-sensor frame); bist (started in
       two-sensor mode); final-netlist BIST run
   * - DR-5
     - Registered readys stay high until the edge after reset assertion, so a beat is counted
       as sent and dropped, and a core reset alone shifts later products.
     - serious
     - Readys and cmd_valid are forced low from the reset's asynchronous assertion. The
       neighbors restart at a frame boundary with the core reset. Beat and slope counts are in
       status registers.
     - resets (each reset asserted with valid high mid-transfer, first access after release)
   * - DR-6
     - No lockstep stall for cmd_ready low or stream bubbles: six command beats pile up, and
       lanes read unwritten words after long bubbles.
     - serious
     - frame_seq withholds the column step when the next block is incomplete or the output
       buffer cannot take the commands in flight.
     - stalls (random bubbles, cmd_ready low for long stretches); buffer assertion
   * - DR-7
     - BIST through the TAP has no frame interlock and overwrites the prefetched bank or s_pol
       while the ports keep accepting.
     - serious
     - BIST starts only after frame_seq holds the core with every ready and cmd_valid low,
       until the next core reset. TAP status shows refused and held.
     - bist (mid-frame and between frames, then a core reset and a correct frame)
   * - DR-8
     - A root-gate enable flop clocked at the root forms a register pair with about 300 ps of
       skew against the 120 ps limit.
     - serious
     - The enable flop is clocked at leaf latency like frame_seq and placed beside the gate, so
       the gating check lies at the gate's clock pin over a few microns.
     - flat-timing skew report and clock-gating checks at SS and FF after the tree
   * - DR-9
     - The kit's fakeram_256x64 model ORs writes, so simulations read the OR of two rows and
       March elements fail on every matrix macro.
     - minor
     - The project's own models of both macros are used by every simulation and named in the
       sign-off configuration.
     - workload; final-netlist BIST run
   * - DR-10
     - The last row group has 8 valid rows at L = 12. Writing L dA values wraps to slope word 0
       and handing off L sums gives 129 command beats.
     - minor
     - Only the valid rows of the last group are written or handed off. dA writes that
       straddle words are read-modify-writes.
     - workload (all 512 commands, exactly 128 beats)
   * - DR-11
     - A gated partition keeps its last partial sum, which is added to every command of later
       two-sensor frames.
     - minor
     - reduce_out masks inactive partitions with the frame's mode copy.
     - modes (four-sensor frame then two-sensor frame)
   * - SR-1
     - With the boundary right after the last partial sum leaves the partitions, the last
       commands of a frame are still in the reduction and are rounded with a new cmd_shift or
       masked with a new mode.
     - serious
     - The boundary waits until the frame's last command has been written into the output
       buffer.
     - modes (cmd_shift and mode changed during a frame, last commands checked)
   * - SR-2
     - trst_n cannot reset a TAP built from synchronously reset scan flops while tck is
       stopped, so a random BIST request at power-up holds the core after every core reset.
     - serious
     - The TAP state, instruction and BIST request are non-scan flops cleared asynchronously by
       trst_n. After a core reset the core arms only once it sees the request low.
     - tap_reset (trst_n with tck stopped from a random state, then a core reset)
   * - SR-3
     - No event defined the boundary, so the first frame after power-up ran with reset
       settings and later mode writes took effect a frame late.
     - serious
     - A run bit in CTRL, which holds all three settings. The boundary is taken at the first
       applied_valid once run is set and the previous frame is complete. ACTIVE reports the
       copy in use.
     - boundary (frame starts only after run and applied_valid, first frame uses the written
       settings)
   * - SR-4
     - The asynchronous assertion of axi_rst_n lands next to an axi_clk edge, so CTRL clears
       only partly and the core copies a corrupt shift.
     - serious
     - CTRL is cleared by a reset synchronized to axi_clk at assertion and release. The raw
       reset only forces the handshake outputs low, and the added cycles are in the minimum
       length.
     - resets (axi_rst_n alone around a boundary); the four-state simulation cannot show a
       partial clear, so the fix rests on the synchronous structure, which the crossing check
       reads in the netlist
   * - CL-1
     - The partition's M5 straps met the SRAMs' M4 supply pins through vias whose M4 pad filled
       the pin's 96 nm height. The SRAMs have no layout, so in the top's GDS 6,062 pads a
       partition stood alone with 96 nm edges (M4.W.3), and 28 where a strap covered a pin's
       end sat 24 nm from the SRAM's signal pins (M4.S.2). The partition's sampled DRC windows
       never met them.
     - serious
     - Each such via is the wide-power rule's single 216 x 24 nm cut, and those at pin ends
       are dropped. The top's band stacks were read too (104 x 24 nm pads).
     - drc of the top's whole run; partition drc on six draws (runs/2026-12-23_grid_closure.rst)
   * - CL-2
     - Sign-off draws each partition's power on the line through its centre. The columns'
       pitch is no multiple of the top's 10.8 um M7 pitch, so each copy's nearest M7 strap of
       each rail lay 0.4 to 5 um from that line, on 0.288 um M6 pins: 3.58% on VDD and 3.45%
       on VSS at full load against 2.0%, worst at partitions 1 and 7.
     - serious
     - M7 over each partition in the partition's own frame, VDD and VSS alternating every
       2.7 um with a pair astride the middle, and 0.608 um M6 pins in the partition. A bump
       offset nearer the centres was tried and changed little, and twice the M7 over the
       whole die cost the band's wires 40 ps, so neither was kept.
     - ir of the top's whole run (1.75% and 1.87% in --only ir); make check-ir
   * - CL-3
     - Sign-off's extraction reads more delay than the flow's on long branches of the gated
       clock trees, so hold at the scan hops between stream slices was up to 7.6 ps shorter
       at sign-off than in the flow's view. The ECO's 12 ps margin left +7.1 ps at FF.
     - minor
     - None kept. Buffers in front of the scan inputs met hold at sign-off (+11.5 ps) but
       lengthened the slope port gate's output route, and port skew failed (42.6 ps against
       37.0 ps). The layout of the closure stands, with hold above zero.
     - slack and clocks of the top's --only runs (runs/2026-12-23_hold_margin.rst)
   * - EC-1
     - The flow's timing ECO rounds, reused for the change, repair every endpoint and trim hold
       buffers anywhere: in release 1.1 such a round moved or removed 267 hold buffers and
       routed 6,662 nets again.
     - serious
     - The change is a stage of its own. Every cell and net of release 1.1 is held, repair acts
       on the new cells and nets alone, and the stage stops if a held cell moved or changed.
     - frozen placement and the goals cells_removed, cells_moved and cells_resized of the
       change's sign-off run
   * - EC-2
     - The ten kept-count bits cross about 230 to 270 um of band. Driven by an x1 flop, such a
       net reaches 400 to 470 ps of transition at SS against the 320 ps limit.
     - serious
     - Repair of the new nets with a 60 um longest unbuffered wire. The layout from the sources
       repairs them with the rest of the top's nets.
     - electrical of the change's sign-off run and of the top's whole run
   * - EC-3
     - Routing the changed nets with the other wires free moves clock trunks and neighbours,
       whatever their wire type or dont_touch mark.
     - serious
     - The changed nets are routed in a scratch session in which every other net is special
       wiring, on M2 to M6, and only their wires are spliced into the layout.
     - goal nets_rerouted (68) and frozen layers M7 to M9 and their vias
   * - EC-4
     - A new scan hop behind the reduction's gate, repaired only to the flow's 12 ps, can read
       near 0 ps of hold at sign-off, whose extraction read such hops up to 7.6 ps lower.
     - serious
     - Every new or changed end is repaired to 17 ps at placement and held to 14 ps on the
       change's own extraction, or the stage fails.
     - the ECO final's end report; hold at FF of the change's sign-off run
   * - EC-5
     - Scan benches and the scan description that read the placement stage's stitch report
       find chain 144 20 flops short.
     - serious
     - The ECO stage writes its own stitch report, which the change's scan description and
       scan benches read.
     - make eco-scan-shift passes with the ECO's report and fails with the placement stage's
   * - EC-6
     - The plan counted 20 to 30 repeaters from the 190 um between the fences' centres, but the
       read data flops stand at x = 17 to 60 um and the output stage's registers at 272 um,
       so each bit runs 229 to 272 um and needs three or four repeaters at 60 um.
     - minor
     - The plan counts the repeaters from the placed ends, 20 to 35 once the patch stands
       25 um west of the output stage (EC-8), and 180 to 211 added cells with the tap buffers.
     - goal cells_added of the change's sign-off run
   * - EC-7
     - FRAMES, SAT_COMMANDS and FRAMES read equal across a core reset, with three frames
       completed after it, give the count of another frame than the one FRAMES names.
     - minor
     - The specification's rule holds only with no core reset between the reads, and says so.
     - none: a read across a core reset is outside the rule
   * - EC-8
     - New cells placed under release 1.1's wires had pins that the router could not reach with
       the other wires held, and the first routing attempt stopped.
     - serious
     - A scan flop, whose pins and blockages include M2, takes no place under a held M2 wire.
       The routing stage lists the cells whose pins it cannot reach or that stand beside a
       violation it cannot clear, and the ECO stage places them again with those places kept
       free, up to eleven times. The patch's cells, but for the gates that read only the output
       stage's registers, stand as a group 22 um west of those registers, and every new cell
       keeps two free sites either side.
     - the ECO route stage's attempts (runs record of the change)
   * - EC-9
     - Found by the change's first sign-off run, not by the review. In the scratch route the
       held clock nets are special wires and lose their double-spacing rule, so the changed
       nets take the tracks beside them. The tap nets put 60 fF on 163 clock nets, and the
       slope port registers' clock comes 9.6 ps later: port skew 40.6 ps against 37.0 ps.
     - serious
     - Not fixed in the engineering change. Eleven route trials with blockages beside the
       clock wires, a wider spacing rule on the changed nets or a second routing round did not
       close it, and the best routed at 37.1 ps. The top is now laid out from its sources, with
       every clock net under its own rule.
     - clocks of the change's sign-off run; the runs record of the change, sections on the
       port skew; clocks of the top's whole run for the new layout
   * - BS-1
     - A core reset clears done and the fail bits at one core edge, but the synchronized done
       reads 1 for two more tck edges. A BIST_STATUS capture in that window, or the first
       capture after tck stopped in Capture-DR across the reset, read done 1 with every fail
       bit 0, so a failing SRAM read as passed.
     - serious
     - The fail bits are copied into tck registers at the first edge at which the synchronized
       done reads 1, and done is shown only when the synchronized done still reads 1 three
       edges later. The fail bits read 0 while done reads 0.
     - bist_reset_capture and bist_reset_stopped (each fails on the sources before the fix);
       crossings of the top's whole run

