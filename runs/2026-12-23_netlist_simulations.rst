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
times. A missing stitch report and a chain length given wrong also failed. The run shifts
only: no capture cycle is simulated.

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
