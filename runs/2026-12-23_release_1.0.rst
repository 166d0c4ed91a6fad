Release 1.0
===========

``signoff run signoff/NAME.toml --release -j 8`` was run on both levels in the clone of commit
1094c96 in which ``make signoff`` had built the layouts (the commits after fc0b422 change only
the scan capture bench, documents and records, none of the stages' inputs). ``make scan-capture``
passed at both levels in that clone first. The partition ran first, since the top's levels
check reads its run::

    SIGNOFF PASS mvm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS levanzo_mvm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition took 15.5 minutes and the top 34. With --release the record check compared each
main figure with runs/signoff.csv, as written by ``make signoff``, and passed (24 of 24 items
in the partition, 29 of 29 at the top). Nothing stood open, and signoff/pending is empty.

Release 1.0 is commit 1094c96. What it does not hold: the top's hold slack at FF is +7.1 ps,
below the +10.7 ps of the earlier layout; nine mutants survive with their reasons; every SRAM
figure rests on the typical-only fakeram views; the DRC deck samples a quarter of each die a
draw. The README lists these with the other weaknesses.
