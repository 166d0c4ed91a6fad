make signoff after release 1.1
==============================

The commits after release 1.1 (7fe87ff) change the hand-off check, the hand-off constraints'
corners and documents, not the design or the layout. To show that make signoff still passes
as a whole with them, it was run once more from a clean checkout.

Run
---

A fresh clone of commit d67d592 with an empty build folder (a link to a cache folder), on this
machine, beside partition and top DRC draws on up to nine other threads::

    make THREADS=8 signoff

It took 7,763 s (129 minutes) and ended::

    SIGNOFF PASS mvm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS levanzo_mvm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

Every project step passed, among them ``make handoff-check`` with the new model session
(``mvm_partition: PASS``, ``levanzo_mvm: PASS``, the same figures as in the main checkout's
run, runs record OpenSTA against the flow's timer on the hand-off), ``make view-check``, the
scan, BIST and fail-map runs, flat timing, equivalence (partition 319 s, top 13 s), cell
shares, power ratios (3.1% and 53.4%) and the drop table. The clone's final GDS and DEF of both
levels have the sums of release 1.0 and 1.1 given in the README, and its hand-off folder the
same 46 sums as the main checkout's (the 40 of release 1.1 and the six TT constraint files).

Sign-off figures
----------------

From each level's ``report.json``, worst slack in ps (setup / hold), equal to release 1.1's at
SS and FF:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS
     - TT
     - FF
   * - partition, func and bist
     - 14.5 / 33.9
     - 125.2 / 22.7
     - 185.5 / 13.3
   * - partition, shift
     - 4,829.9 / 33.9
     - 4,940.0 / 22.7
     - 5,000.3 / 13.3
   * - top, func and bist
     - 6.5 / 19.6
     - 105.1 / 19.7
     - 156.4 / 7.1
   * - top, shift
     - 517.7 / 19.6
     - 587.3 / 19.7
     - 624.9 / 7.1

Static drop 0.187% (partition) and 1.867% (top); mutants 27 of 30 and 18 of 20 (partition),
28 of 30 and 18 of 20 (top); placed cells 31,335 and 66,374.

Not run
-------

``signoff run --release`` was not run again on this build; the layouts, which its bars judge,
are release 1.1's. The clone's regenerated ``doc/power_tables.rst`` differs from the committed
one only in its commit and times, and was committed.
