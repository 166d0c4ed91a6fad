DRC coverage by repeated sign-off draws
=======================================

The sign-off DRC of ASAP7 runs the flow's KLayout deck on a sample of the die's windows, 36
or a fifth of them, whichever is more, and ``--seed N`` draws another sample. The windows are
equal squares of at most 10 um, so the partition (133.164 x 108.000 um) has 14 x 11 windows of
9.512 x 9.818 um and the top (562.788 x 268.920 um) has 57 x 27 of 9.873 x 9.960 um. Repeated
draws were run on the released layout of both levels to find how much of each die the deck
has seen. Each draw was run from the project's root as::

    signoff run signoff/mvm_partition.toml --only drc -j 3 --seed N --out build/drc/mvm_partition_seedN

with no ``--seed`` for the default draw, and likewise for ``signoff/levanzo_mvm.toml``, at
most three draws side by side, beside other runs. Every draw read the final GDS and DEF with the sha256 sums
recorded in each ``report.json`` (top GDS ``648fd5e0``, partition GDS ``a85645f9``), and these
files were unchanged at the end of the session.

Finding the windows
-------------------

Neither the deck's logs nor ``report.json`` name the windows. A draw leaves one cut GDS per
window in its ``drc`` folder, holding every shape that touches the window grown by 0.6 um,
taken whole, and the tap cell nearest to it. ``scripts/drc_windows.py`` takes each cut's
window as the die square whose grown outline touches every shape of the cut. It fails on a
tie, on shapes left out that do not fit in one cell, on a count of cuts other than the one in
the report's note, on a counted marker of ``violations.txt`` that touches no window found, on
a report whose GDS sum differs from the layout given, and on any file it cannot read. In
every cut of these draws the square touched all shapes or all but 31, which were a single
tap cell of 0.108 x 0.314 um. It writes the windows of each draw and the union per level::

    python3 scripts/drc_windows.py build/drc/mvm_partition_* build/drc/levanzo_mvm_* \
        --def build/levanzo_mvm/final/final.def \
        --block-lef build/mvm_partition/abstract/mvm_partition.lef --csv build/drc/windows.csv

The check was seen to fail on two bad inputs, a copy of the partition's default draw with one
cut truncated and one with two cuts merged into one file::

    error: build/drc/bad_truncated/drc/window7.gds: Unexpected end-of-file (position=2999990, ...
    error: build/drc/bad_merged/drc/window7.gds: 128751 shapes lie off square (2, 2) over 131.004 x 59.475 um, more than one tap cell

Partition
---------

Every draw passed with no marker outside the stock classes. The stock markers are mostly
via enclosures under the supply straps, as in the default draw::

    PASS  drc          3 of 3 items passed, 569 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64
            note: the deck ran on 36 of the die's 154 windows; --seed draws others
            note: 35609 markers lie in 10 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Stock markers
     - Time (min)
     - New windows
     - Union
   * - default
     - PASS
     - 35,609
     - 9.5
     - 36
     - 36
   * - seed 1
     - PASS
     - 36,921
     - 10.0
     - 23
     - 59
   * - seed 2
     - PASS
     - 34,710
     - 9.5
     - 13
     - 72
   * - seed 3
     - PASS
     - 35,178
     - 6.7
     - 7
     - 79
   * - seed 4
     - PASS
     - 35,952
     - 6.8
     - 4
     - 83
   * - seed 5
     - PASS
     - 33,405
     - 6.3
     - 4
     - 87
   * - seed 6
     - PASS
     - 35,273
     - 6.2
     - 3
     - 90
   * - seed 7
     - PASS
     - 36,326
     - 6.7
     - 2
     - 92
   * - seed 8
     - PASS
     - 34,404
     - 6.1
     - 4
     - 96
   * - seed 9
     - PASS
     - 34,308
     - 6.1
     - 1
     - 97
   * - seed 10
     - PASS
     - 36,883
     - 6.7
     - 1
     - 98
   * - seed 11
     - PASS
     - 33,029
     - 5.7
     - 2
     - 100
   * - seed 12
     - PASS
     - 33,786
     - 5.9
     - 2
     - 102
   * - seed 13
     - PASS
     - 36,602
     - 6.4
     - 0
     - 102
   * - seed 14
     - PASS
     - 34,298
     - 6.8
     - 2
     - 104
   * - seed 15
     - PASS
     - 34,755
     - 5.7
     - 2
     - 106
   * - seed 16
     - PASS
     - 35,976
     - 6.8
     - 0
     - 106
   * - seed 17
     - PASS
     - 34,934
     - 6.8
     - 2
     - 108
   * - seed 18
     - PASS
     - 34,433
     - 6.8
     - 1
     - 109
   * - seed 19
     - PASS
     - 35,312
     - 6.3
     - 3
     - 112
   * - seed 20
     - PASS
     - 35,435
     - 6.0
     - 0
     - 112
   * - seed 21
     - PASS
     - 34,593
     - 6.0
     - 1
     - 113
   * - seed 22
     - PASS
     - 36,829
     - 6.5
     - 0
     - 113
   * - seed 23
     - PASS
     - 36,627
     - 6.5
     - 0
     - 113
   * - seed 24
     - PASS
     - 35,794
     - 5.9
     - 0
     - 113
   * - seed 25
     - PASS
     - 35,988
     - 6.5
     - 0
     - 113
   * - seed 26
     - PASS
     - 37,198
     - 7.3
     - 0
     - 113
   * - seed 27
     - PASS
     - 34,831
     - 6.5
     - 1
     - 114
   * - seed 28
     - PASS
     - 34,319
     - 6.9
     - 0
     - 114
   * - seed 29
     - PASS
     - 35,840
     - 6.6
     - 0
     - 114
   * - seed 30
     - PASS
     - 37,097
     - 6.7
     - 0
     - 114

After 31 draws (the default and seeds 1 to 30) the union was 114 of 154 windows (74.0%), short
of the 139 (90%) aimed at. The draw favours windows that hold more signal wires, so the windows
over the SRAM macros, which hold few, are seldom drawn. Of the last 17 draws, 11 added no window
and none more than three, and the loop was stopped after seed 30 in the session of release 1.1.

Further draws
~~~~~~~~~~~~~

In the next session the draws went on, four loops of three threads side by side and later a
fifth, each draw as above: seeds 31 to 98 and 101 (each loop ended on the seed it was running
when the union passed 90%) and 1001 to 1009, 78 draws. Every one passed with no marker outside
the stock classes. In seed order:

.. list-table::
   :header-rows: 1

   * - Seeds
     - Draws
     - Stock markers
     - Time (min)
     - New windows
     - Union after
   * - 31 to 50
     - 20
     - 33,946 to 36,636
     - 6.8 to 8.2
     - 12
     - 126
   * - 51 to 70
     - 20
     - 33,573 to 36,790
     - 7.3 to 8.5
     - 8
     - 134
   * - 71 to 90
     - 20
     - 33,684 to 37,397
     - 6.7 to 8.8
     - 3
     - 137
   * - 91 to 98, 101
     - 9
     - 33,728 to 37,632
     - 6.9 to 7.9
     - 3
     - 140
   * - 1001 to 1009
     - 9
     - 34,865 to 37,204
     - 7.0 to 8.4
     - 0
     - 140

The 109 draws were read again together by the committed script::

    python3 scripts/drc_windows.py -j 3 build/drc/mvm_partition_default build/drc/mvm_partition_seed* \
        --csv build/drc/windows_part.csv
    mvm_partition: 109 runs, 140 of 154 windows checked (90.9%)

The 14 windows never drawn each lie 87% to 100% under the SRAMs (taken from the macros'
placements in the final DEF and the fakeram LEF sizes): columns and rows (0, 5), (0, 6),
(0, 8), (1, 5), (4, 0), (6, 4), (7, 7), (8, 3), (8, 5), (8, 7), (12, 7), (13, 3), (13, 7) and
(13, 9), counted from the south-west. Of the 67 windows at least half under an SRAM, 53 were
checked; every window less than half under one was checked.

Top
---

All eight draws passed with no marker outside the stock classes, in 17 stock rules (in the
default draw 237,726 of 475,795 are V7.M8.AUX.2). The M4.S.2 and M4.W.3 markers of the third
whole top run of release 1.0's closure were not seen. Each draw took 48 to 53 minutes at three
threads.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Stock markers
     - Time (min)
     - New windows
     - Union
   * - default
     - PASS
     - 475,795
     - 48.0
     - 308
     - 308
   * - seed 1
     - PASS
     - 476,485
     - 48.5
     - 148
     - 456
   * - seed 2
     - PASS
     - 485,653
     - 48.6
     - 114
     - 570
   * - seed 3
     - PASS
     - 482,070
     - 48.3
     - 92
     - 662
   * - seed 4
     - PASS
     - 487,533
     - 49.3
     - 86
     - 748
   * - seed 5
     - PASS
     - 490,764
     - 50.4
     - 64
     - 812
   * - seed 6 (next session)
     - PASS
     - 494,656
     - 50.6
     - 71
     - 883
   * - seed 7 (next session)
     - PASS
     - 485,312
     - 52.9
     - 68
     - 951

Seeds 6 and 7 ran in the next session beside the partition's draws and a make signoff, and the
eight draws were read again together::

    python3 scripts/drc_windows.py -j 4 build/drc/levanzo_mvm_default build/drc/levanzo_mvm_seed{1..7} \
        --def build/levanzo_mvm/final/final.def --block-lef build/mvm_partition/abstract/mvm_partition.lef \
        --csv build/drc/windows_top.csv
    levanzo_mvm: 8 runs, 951 of 1539 windows checked (61.8%)

A window counts as band or channel if any part of it lies outside every partition instance,
taken from the placements in the top's final DEF. The column channels are 6.8 um wide, narrower
than a window, so most channel area lies in windows that are partly over a partition.

.. list-table::
   :header-rows: 1

   * - Windows
     - Die
     - Checked in the six draws
     - Checked in the eight draws
   * - wholly over a partition
     - 864
     - 353
     - 448
   * - partly over a partition
     - 368
     - 183
     - 216
   * - clear of every partition
     - 307
     - 276
     - 287
   * - band and channels (the two rows above)
     - 675
     - 459 (68.0%)
     - 503 (74.5%)
   * - whole die
     - 1,539
     - 812 (52.8%)
     - 951 (61.8%)

Not covered
-----------

The partition's union is 90.9% after 109 draws; its 14 windows never checked lie mostly under
the SRAMs, whose layout the GDS does not hold (pins only), so what they would check is the
supply straps and the wires over the macros. At the top, after eight draws, 172 windows of the band
and channels and 416 wholly over the partitions were not checked in any draw (each partition's
own draws cover the inside of its copies, which are the same cell). The windows of each draw are in
``build/drc/windows.csv`` (release 1.1's session, both levels),
``build/drc/windows_part.csv`` (all 109 partition draws) and ``build/drc/windows_top.csv`` (all
eight top draws). The cut rule rests on the margin of 0.6 um and on one tap cell per
cut, and a change of either in the sign-off command makes the script fail rather than guess.
