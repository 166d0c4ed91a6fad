Sign-off with every step of make signoff
========================================

``make signoff`` was run in a fresh clone of commit 8aab9b9, whose flow is that of commit
fc0b422 (runs/2026-12-23_hold_margin.rst gives the attempts that were not kept), and whose scan
capture bench is that of commit 6666e09. It built both levels from synthesis to GDS, ran every
project check and the hand-off tables, then the whole sign-off of the partition and of the top
with ``-j 6 --record``. It took 124 minutes and ended::

    SIGNOFF PASS mvm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS levanzo_mvm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

Both final GDS files, and the top's final DEF, had the same sha256 sums as those of the
fc0b422 build, so the layout is the one released as 1.0, and runs/signoff.csv was recorded
with the same figures. The hand-off tables changed only in their commit and report times.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - floorplan and scan checks
     - PASS, 7 checks (partition) and 8 checks (top)
   * - four-state reset check
     - PASS, every control output known after its reset
   * - flat timing
     - PASS, register to register +9.8 ps SS and +18.0 ps FF (func), all paths +9.8 and
       +8.6 ps, skew 73.6 ps SS and 34.6 ps FF
   * - equivalence of the final netlists
     - PASS, partition 459 s, top 12 s
   * - cell shares
     - PASS at both levels
   * - scan shift
     - PASS, 16 chains and 4,065 flops (partition), 160 chains and 43,290 flops (top)
   * - scan capture
     - PASS, 8 patterns, 9 clock gates (partition) and 99 (top), in four and two states
   * - memory BIST on the final netlist
     - PASS, 80 of 80 macros
   * - activity runs, power ratios
     - PASS, idle 3.1% and half load 53.4% of 253.26 mW
   * - static drop at 1.25 x full load
     - PASS, partition 0.327% VDD and 0.374% VSS, top 1.743% and 1.571%
   * - hand-off tables
     - written (doc/power_tables.rst)

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - checks passed
     - 27 (23 minutes)
     - 28 (52 minutes, drc ending 49 minutes in)
   * - setup, worst of func, shift and bist at SS
     - +14.5 ps
     - +6.5 ps
   * - hold, worst at FF
     - +13.3 ps
     - +7.1 ps
   * - static drop at full load (VDD / VSS)
     - 0.175% / 0.187%
     - 1.748% / 1.867%
   * - DRC
     - 258 rules, no marker outside the stock classes
     - 258 rules, no marker outside the stock classes
   * - mutants caught, all and control
     - 27/30, 18/20
     - 28/30, 18/20
   * - placed cells
     - 31,335
     - 66,374

The top's hold at FF stays at +7.1 ps, under the +10.7 ps that the closure meant to keep
(README, Known weaknesses). The DRC ran on each level's default draw only. No check was
skipped, and signoff/pending is empty.
