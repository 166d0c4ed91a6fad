Netlist simulations of both levels
==================================

The final netlists of commit 6f9c918 (the same netlists as at commit 2d30353) were simulated
with the kit's cells as zero-delay models: the combinational cells written from the typical
Liberty files, the sequential cells from sim/asap7_sequential.sv, and the SRAMs from their
models with a march monitor bound in. The commands are ``make scan-shift``, ``make gls-bist``,
``make gls-activity`` and ``make check-power``. tools/README.rst says which simulator runs
each.

Scan shift
----------

With test_mode and scan_en at 1 and every clock at 10 ns in phase, each chain is shifted with
516 zeros, 516 ones and 1,032 pseudo-random bits, and its output is compared with the input
delayed by the chain length from the stitch report, one inversion a flop (ASAP7's scan flop
has only QN)::

    SCAN SHIFT PASS: 16 chains, 4065 flops (part, 1 s, build/gls/scan_part/scan.log)
    SCAN SHIFT PASS: 160 chains, 43290 flops (top, 4 s, build/gls/scan_top/scan.log)

At the top, chains 0 to 127 pass through the eight partitions (254 and 255 flops), chain 128
holds the 54 axi_clk flops, chain 129 the 88 tck flops, and chains 130 to 159 the core_clk
flops (354 and 355). A copy of a netlist with one flop's scan input tied to 0
(``SCAN_CUT=N``) failed::

    SCAN chain 5: length 254, measured -1, 891 mismatches, 0 unknown
    SCAN SHIFT FAIL: 1 of 16 chains (part, 0 s, build/gls/scan_part/scan.log)
    SCAN SHIFT FAIL: 8 of 160 chains (top, 2 s, build/gls/scan_top/scan.log)

The second is a partition chain cut inside the partition's netlist, which the top holds eight
times. A missing stitch report and a chain length given wrong also failed. The capture cycle
is simulated by the scan capture run below.

Scan capture
------------

``make scan-capture`` was run at commit b586cc9 on the final netlists rebuilt on 2026-12-23
(SHA-256 of final.v beginning 4723dd620bf7 for the partition and 15050a73d175 for the top),
with the stitch reports of the same layouts. The chains are first traced through each
netlist, backwards from scan_out[n] to scan_in[n] through buffers, inverters and, at the top,
the partitions' scan pins. Every traced chain must match its stitch report in length and in
its first and last flop. The trace gives each flop's position, the inversions on its way in
and out, and the clock gates between it and its clock port.

Every clock pulses together at 10 ns with test_mode at 1. Each of four pseudo-random patterns
is shifted in while the one before is shifted out, and every chain flop's QN is then read by
its hierarchical name and compared with the pattern. scan_en is set to 0, the data and control
inputs take random values (the resets stay released), and the D pin of every chain flop is
read 0.5 ns before one capture pulse. Each bit shifted out afterwards must equal the D that
its flop saw, so a flop whose clock gate stays closed in capture keeps its loaded value and
fails wherever that value differs from D.

Each level runs twice. In four states the SRAM contents and the non-scan flops start unknown,
so a flop whose D is unknown at capture is counted and left out of the comparison. In two
states, starting from random values, no value can be unknown, so every flop is compared and
an unknown D fails the run. A clock gate none of whose flops changed in capture in any
pattern is reported as unchecked and also fails the run, because holding it closed would not
be seen.

.. list-table::
   :header-rows: 1

   * - Level
     - States
     - Chains
     - Flops
     - Captures compared
     - D unknown
     - Changed by the capture
     - Mismatches
     - Time (s)
   * - partition
     - four
     - 16
     - 4,065
     - 16,031
     - 229
     - 2,683
     - 0
     - 3
   * - partition
     - two
     - 16
     - 4,065
     - 16,260
     - 0
     - 2,812
     - 0
     - 2
   * - top
     - four
     - 160
     - 43,290
     - 167,225
     - 5,935
     - 44,206
     - 0
     - 39
   * - top
     - two
     - 160
     - 43,290
     - 173,160
     - 0
     - 47,205
     - 0
     - 10

::

    SCAN CAPTURE PASS: 16 chains, 4065 flops, 4 patterns, 16260 captures compared, 0 with D unknown, 9 clock gates (part, two states, 2 s, build/gls/scan_capture/part/capture_two.log)
    SCAN CAPTURE PASS: 160 chains, 43290 flops, 4 patterns, 173160 captures compared, 0 with D unknown, 99 clock gates (top, two states, 10 s, build/gls/scan_capture/top/capture_two.log)

The whole target took 67 s. No load error and no unknown bit shifted out occurred in any run.
In four states the unknown D pins of the partition were all in the first pattern (224
matrix_value registers of the lanes and five BIST fail flags). At the top they were the
registers loaded from SRAM read data (the lanes' matrix_value and vector_value, the vector
port's held, low and high words), a few BIST fail flags and up to 63 flops of the TAP's data
shift register, from 2,035 in the first pattern down to 679 in the fourth.

The trace found 9 clock gates in the partition and 99 at the top (27 of the top and 9 in each
of the eight partitions, the top's root gate of each partition above them). Every test enable
comes from test_mode, every chain flop is clocked without inversion, and 63 chain flops of
the top sit behind no gate. No gate was left unchecked: the fewest changed captures behind one
gate were 15 (the matrix gate of partition 1, whose inputs come from the top) and 16 (the AXI
register gate), and 59 in the partition's own run.

A gate held closed in capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``GATE_HOLD=NAME`` writes a copy of the netlist that holds the named gate into the run's
folder, with the gate's ENA at 0 and its test enable on scan_en, so that it still opens in
shift and stays closed in capture. The netlists in build/ are left as they are. Both runs failed, with every mismatch behind
the held gate and no load error, so the shift was not affected::

    make scan-capture-part GATE_HOLD=u_gate_mat.u_cell
    scan capture: u_gate_mat.u_cell held closed in capture in build/gls/scan_capture/part_held/part_held.v, 244 chain flops behind it
    SCAN gate u_gate_mat.u_cell: 244 flops, 976 compared, 349 changed by the capture, 349 unloaded wrong
    SCAN CAPTURE FAIL: 6 of 16 chains, 349 mismatches, 0 unloaded unknown, 0 load errors, 229 with D unknown, 0 of 9 clock gates unchecked (part, four states, 3 s, build/gls/scan_capture/part_held/capture_four.log)
    SCAN CAPTURE FAIL: 6 of 16 chains, 349 mismatches, 0 unloaded unknown, 0 load errors, 0 with D unknown, 0 of 9 clock gates unchecked (part, two states, 2 s, build/gls/scan_capture/part_held/capture_two.log)

    make scan-capture-top 'GATE_HOLD=u_clock_reset.partition[3].u_root_gate.u_cell'
    scan capture: u_clock_reset.partition[3].u_root_gate.u_cell held closed in capture in build/gls/scan_capture/top_held/top_held.v, 4065 chain flops behind it
    SCAN CAPTURE FAIL: 16 of 160 chains, 3329 mismatches, 0 unloaded unknown, 0 load errors, 5935 with D unknown, 0 of 99 clock gates unchecked (top, four states, 39 s, build/gls/scan_capture/top_held/capture_four.log)
    SCAN CAPTURE FAIL: 16 of 160 chains, 3842 mismatches, 0 unloaded unknown, 0 load errors, 0 with D unknown, 0 of 99 clock gates unchecked (top, two states, 11 s, build/gls/scan_capture/top_held/capture_two.log)

The first run failed on chains 0, 1, 2, 10, 11 and 15, which hold the matrix gate's flops,
the second on chains 48 to 63 of partition 3. The mismatches equal the captures that changed
behind the held gate. The two runs took 9 s and 59 s.

The trace also failed on its own inputs. While the top was being rebuilt, its new stitch
report met the earlier final netlist, and the top's chains (142 to 159 among them) were
reported with first and last flops other than the report's. A report with every length one
short, a gate name that no netlist holds and a missing report failed before the simulation.
The bench failed on a gate table with a gate that clocks no flop (reported unchecked), and on
a four-state run given the two-state rule (229 unknown D pins). ``make scan-shift`` passed afterwards on the same
netlists in 14 s (``SCAN SHIFT PASS`` for 16 chains and 4,065 flops, and 160 chains and 43,290
flops).

The run is zero-delay and checks logic only: capture timing, at-speed launch and capture, and
skew between the clock domains (all pulsed in phase) are not checked. The patterns are
pseudo-random, so no fault coverage is measured, and the 24 non-scan flops of the top are not
observed.

BIST through the TAP
--------------------

The bench's run ``bist_once`` requests a BIST through the TAP on both final netlists, waits
for done and reads STATUS and the 80 fail bits through the TAP::

    BIST done 2655 cycles after the request
    BENCH PASS
    GLS BIST PASS: 80 of 80 macros written with zeros and ones and read back at every word, BIST_STATUS clean through the TAP

The march monitor counted 1,280 writes and 1,280 reads in each 256-word macro and 640 and 640
in each 128-word macro. With bit 45 of word 77 of SRAM 3 in partition 2 stuck at 1
(``SRAM_FAULT``), the run failed::

    ERROR cycle 3161 (2341.931 ns): STATUS after a BIST run: expected 0xa, seen 0x1a
    BIST_STATUS through the TAP: macro 23 failed (partition 2, SRAM 3)
    BENCH FAIL: 2 errors in test bist_once

The bench's full ``bist`` run also passed on the netlists, on the top's earlier netlist of commit
4874b1c, in 20 minutes.

Activity and power
------------------

The workload, half and idle runs of the bench were simulated on both final netlists, each
writing SAIF over its own window, the same windows as the RTL bench gives. Each run passed
the bench's checks, command data included.

.. list-table::
   :header-rows: 1

   * - Load
     - Window (ns)
     - Simulation
   * - workload
     - 51,196.061 to 65,253.572
     - 1,665 s
   * - half
     - 46,299.533 to 60,357.044
     - 640 s
   * - idle
     - 32,813.333 to 35,786.225
     - 1,007 s

``make check-power THREADS=4`` read the three SAIF files onto both netlists with their
extraction::

    pins annotated, %                  100.0       100.0       100.0
    top cells                          54.36       36.28        7.29
    u_part[0].u_partition              24.91       24.90        0.07
    standard cells                    253.34      136.08        7.83
    SRAMs, at access rate             130.10       67.05        4.00
    standard cells / full, %           100.0        53.7         3.1
        idle / workload    3.1%   limit 15%   ok
        half / workload   53.7%   limit 58%   ok
    PASS power ratios

A load with no window (``GLS_LOADS=axi``) wrote no SAIF and failed. The runs start from a
random two-state state, and the SAIF counts one toggle on every net that is 1 when its window
opens.

Scan capture on the closure's layout
------------------------------------

In ``make signoff`` of commit fc0b422 the top's capture run failed with no mismatch::

    SCAN gate u_axi_regs.u_register_gate.u_cell: 50 flops, 200 compared, 0 changed by the capture, 0 unloaded wrong, unchecked
    SCAN CAPTURE FAIL: 0 of 160 chains, 0 mismatches, 0 unloaded unknown, 0 load errors, 0 with D unknown, 1 of 99 clock gates unchecked (top, two states, 10 s, ...)

The AXI register gate opens only on an accepted write, and none of the four random captures
made one on the new stitch, so a closed gate there could not have been seen. The bench now
offers a write in every capture, to CTRL on every other one, and runs eight patterns. On the
same netlists ``make scan-capture`` passed at both levels (top: 346,320 captures compared in two
states, 21 of the gate's flops changed by the capture), and
``make scan-capture-top 'GATE_HOLD=u_axi_regs.u_register_gate.u_cell'`` failed with 21
mismatches, all behind that gate.
