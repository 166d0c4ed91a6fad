Sign-off of the closure layout
==============================

``make signoff`` was run in a fresh clone of commit fc0b422, with the supply grid and ECO of
runs/2026-12-23_grid_closure.rst. It built both levels from synthesis to GDS (ECO included),
ran the project's own checks and the hand-off tables, then the whole sign-off of the partition
and of the top with ``-j 6 --record``. It took 112 minutes and ended::

    SIGNOFF PASS mvm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS levanzo_mvm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: failed: scan-capture

Both levels are signed off. The one failed step was the top's scan capture run, which left the
AXI register gate unchecked, since no random capture opened it. The bench now offers a write
in every capture (commit 6666e09), and ``make scan-capture`` then passed at both levels on the
same netlists and failed on that gate held closed (runs/2026-12-23_netlist_simulations.rst,
Scan capture on the closure's layout). The rest of ``make signoff`` was not run again at that
commit.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, commit 2d30353
     - Top, commit fc0b422
     - Partition, commit fc0b422
   * - verdict
     - FAIL (drc), ir open
     - PASS, 28 checks
     - PASS, 27 checks
   * - setup, worst of func, shift and bist at SS
     - +5.0 ps
     - +6.5 ps
     - +14.5 ps
   * - hold, worst at FF
     - +10.7 ps
     - +7.1 ps
     - +13.3 ps
   * - static drop at full load (VDD / VSS)
     - 3.58% / 3.45%
     - 1.75% / 1.87%
     - 0.19%
   * - DRC markers outside the stock classes
     - 9,538
     - 0 (308 of 1,539 windows)
     - 0 (36 of 154 windows)
   * - power at the workload
     - 515.3 mW
     - 515.3 mW
     - 58.9 mW
   * - mutants caught, all and control
     - 26/30, 18/20
     - 28/30, 18/20
     - 27/30, 18/20
   * - placed cells
     - 68,530
     - 66,374
     - 31,335

The hold slack of the top fell from +10.7 to +7.1 ps at FF, below the figure that the closure
meant to keep, though above zero. It comes from the ECO's new trimming of hold buffers, whose
12 ps margin in the flow's view left 7 ps at sign-off. It was not repaired at this commit and is
listed in the README.

Every mode (func, shift, bist) was timed at SS, TT and FF in both runs, and slack passed 63 of
63 items at the top and 54 of 54 in the partition. Shift setup is +4.83 ns in the partition and
the bist mode equals func at both levels.

DRC draws
---------

The top's DRC ran on its default draw in the whole run, and on ``--seed 1`` and ``--seed 2``
on the same GDS (bytes equal to the fc0b422 build) with ``signoff run --only drc -j 3``, 45
minutes each. All three passed with no marker outside the stock classes (475,795, 476,485 and
485,653 stock-class markers, mostly V5.M6.AUX.2 and V2.M3.AUX.2). The partition's six draws are
in runs/2026-12-23_grid_closure.rst.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both levels, every mode
     - PASS: register to register setup +9.8 ps (SS), hold +12.2 ps (FF); core skew 73.6 ps SS,
       34.6 ps FF, against 120 ps
   * - cell shares
     - PASS at both levels
   * - power ratios (gate-level SAIF)
     - PASS: idle 3.1%, half 53.4% of 253.26 mW standard cells
   * - static drop at 1.25 x full load
     - PASS: partition 0.327% / 0.374%, top 1.743% / 1.571% (VDD / VSS)
   * - equivalence
     - PASS: partition 410 s, top 9 s
   * - scan shift
     - PASS: 16 chains of 4,065 flops, 160 chains of 43,290
   * - scan capture
     - FAIL at the top (AXI register gate unchecked), PASS after commit 6666e09
   * - BIST through the TAP
     - PASS: 80 of 80 macros
   * - four-state reset check, floorplan and scan checks
     - PASS

The mutant survivors and their reasons are in runs/2026-12-23_mutants.rst. runs/signoff.csv
holds the figures that this run recorded.
