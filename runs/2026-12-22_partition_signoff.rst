First whole sign-off of the partition
=====================================

``signoff run signoff/mvm_partition.toml`` ran in every mode on the routed partition of commit
07e4d33 (L = 14, die 133.16 x 108.00 um). It ended SIGNOFF FAIL with 23 checks passed and
five failed. ::

    PASS  placement    4 of 4      PASS  slack        54 of 54
    PASS  grid         7 of 7      PASS  clocks       15 of 15
    PASS  crossings    4 of 4      PASS  sdc          29 of 29
    PASS  macros       11 of 11    PASS  constrained  26 of 26
    PASS  lvs          7 of 7      PASS  exceptions   3 of 3
    PASS  electrical   19 of 19    PASS  rtl          7 of 7
    PASS  routing      6 of 6      PASS  mutants      2 of 2
    PASS  drc          3 of 3      PASS  power        3 of 3
    PASS  coverage     3 of 3      PASS  ir           2 of 2
    FAIL  gatesim      0 of 13     ERROR size, equiv  no file build/mvm_partition/synth/mvm_partition.v
    FAIL  structure    5 of 6      ERROR record       runs/signoff.csv has no row

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func and bist, SS
     - +13.7 ps
   * - hold slack, FF
     - +12.1 ps
   * - clock latency and skew, SS
     - 270.7 ps, 11.7 ps
   * - clock slew at the pins, TT
     - 23.7 ps (limit 60)
   * - cells placed, cell area
     - 31,371, 4,401 um2
   * - power, workload run (SRAMs by Liberty)
     - 58.9 mW, of which 37.7 mW in the SRAMs
   * - static drop
     - 0.240% (limit 0.4%)
   * - lines and branches covered
     - 100%, 100%
   * - mutants caught
     - 90% over all modules, 90% in control
   * - router and deck markers
     - 0, 0 judged (25,121 markers in the ten rules that stock blocks break)

Causes and fixes:

- size and equiv read a netlist name that the configuration had wrong. The synthesis product
  is ``synth.v``, and the configuration now names it.
- structure listed 32 unread inputs, mat_data[224] to mat_data[255]. At 14 lanes slots 14 and 15
  of the slice carry no element, so they are listed under ``[[allow]]`` with that reason.
- gatesim failed every run on the final netlist at time 0, in the top's assertion
  ``partitions_in_lockstep``. From a random start the top's registered reset copy is unknown
  on the first edge, so the top's assertions are now also held off while the reset
  synchronizer's output, which clears asynchronously, is low.
- record needs a first row in runs/signoff.csv, which ``--record`` writes once the run passes.

The power and drop figures rest on the fakeram Liberty, which is a typical-only view, so they
are estimates.

Second whole run
----------------

With those fixes and the bench's two BIST fault runs, ``signoff run
signoff/mvm_partition.toml --record`` on the same routed partition ended::

    SIGNOFF PASS mvm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record

gatesim passed 24 of 24 runs on the synthesized and the final netlist from three random starts
and from all ones, equiv proved the final netlist against the synthesized one, and rtl rests
577 of 13,004 compare points (the lanes' partial products) on 20,000 random cycles. The run
wrote the first rows of runs/signoff.csv. The top has had no whole run yet, so the partition's
pass says nothing of the top's timing across the partition boundary.

Third whole run
---------------

The partition's RTL and layout have not changed since the second run, but the bench holds the
top's RTL, which changed with the top's gate enables, the shared forwarding stage, the AXI
readys and the TAP's fail capture. ``signoff run signoff/mvm_partition.toml --record -j 4``
on commit ca22344, from a layout rebuilt by ``make part-final`` (same figures as before), took
31 minutes and ended::

    SIGNOFF PASS mvm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record

The figures equal the recorded ones (setup +13.7 ps at SS, hold +12.1 ps at FF, 58.9 mW on the
workload, 26,776 synthesized cells), so runs/signoff.csv is unchanged. The mutant survivors
are the two named under known weaknesses in the README. DRC ran on 36 of the die's 154
windows, as the command draws them.

The GDS merge was then changed to fill the top's block cell and to write no timestamps, which
rebuilt the partition's GDS with the same content and new bytes. The whole run was repeated
on commit 6d7ba33 and gave the same SIGNOFF PASS with the same figures in 31 minutes.
