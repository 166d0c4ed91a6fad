Supply grid closure: M4 pads, static drop and the ECO
=====================================================

The top's third whole run (commit 2d30353, runs/2026-12-23_top_signoff.rst) failed DRC on
9,524 M4.W.3 and 14 M4.S.2 markers inside the partitions, and read a static drop of 3.58% on
VDD and 3.45% on VSS at full load against 2.0%. Both came from the supply grids. This record
gives the cause and fix of each, the attempts on the drop, and the ECO change that the new
grid needed.

M4 pads on the SRAM pins
------------------------

Every marker stood on an M4 pad of 216 x 96 nm, the via that pdngen drops where an M5 strap
of the partition crosses an SRAM's M4 supply pin. pdngen widens the via's M4 enclosure to the
whole 96 nm height of the pin, and the SRAMs have no layout, so in the top's GDS each pad stood
alone, with vertical edges of 96 nm, an even multiple of M4's 24 nm width (M4.W.3). Where a
strap covers the end of a pin only in part, pdngen made a 202 x 96 nm pad of three square cuts,
24 nm from the SRAM's signal pins on the same row (the 14 M4.S.2 markers of partition 0 at
(62.17, 58.28) um, which is (50.07, 17.24) um in the partition, at the east end of
``u_vec.u_command``).

The partition's grid script now replaces each such via by the wide-power rule's single cut,
216 x 24 nm on M4, V4 and M5 (flow/pdn.tcl, commit 774e2f5), and drops the 28 at pin ends, since
each pin keeps a via at every other strap. The floorplan log reads::

    sram pin vias: 6062 made single-cut, 28 dropped at pin ends

A scratch count over the merged M4 shapes of the partition's final GDS found no shape under
1 um whose height is 48, 96, 144 or 192 nm, and no 216 x 96 or 202 x 96 nm pad (14,965 pads of
216 x 24 nm: 8,902 in the M2-to-M5 stacks and 6,060 on SRAM pins). The other supply vias were
read from the DEF's via list at both levels: the M2-to-M5 stacks of the top's band (M4 pads of
104 x 24 nm) and the partition (216 x 24 nm), and the M5-M6, M6-M7, M7-M8 and M8-M9 arrays,
whose pads all lie inside the straps they join (M6 288 or 608 nm tall, M7 544 nm wide, M8 and
M9 2 um), so no other stack leaves a pad of its own.

The partition's DRC samples 36 of its 154 windows. On the partition with the single-cut vias
and the kit's 0.288 um M6 pins, ``signoff run signoff/mvm_partition.toml --only drc -j 3``
passed on the default draw and on ``--seed`` 1 to 5, each with no marker outside the stock
classes. The M6 pins were then widened (below), and the six draws were run again on the final
partition (commit 24fafcc, the same GDS as at fc0b422), 7 minutes each at ``-j 3``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Stock-class markers (not judged)
   * - default
     - PASS, 3 of 3 items
     - 35,609 in 10 rules
   * - ``--seed 1``
     - PASS
     - 36,921 in 11 rules
   * - ``--seed 2``
     - PASS
     - 34,710 in 10 rules
   * - ``--seed 3``
     - PASS
     - 35,178 in 10 rules
   * - ``--seed 4``
     - PASS
     - 35,952 in 9 rules
   * - ``--seed 5``
     - PASS
     - 33,405 in 9 rules

The stock-class count rose from 25,374 (default draw, 0.288 um pins) to 35,609, nearly all in
V5.M6.AUX.2 (4,850 to 15,155), which wants a V5 cut as wide as its M6. pdngen's M5-to-M6 vias
keep the 288 nm cut of the wide-power rule inside the 608 nm pins. Stock blocks break the rule
too and sign-off does not judge it, but it is listed among the weaknesses.

Static drop at the top
----------------------

Sign-off 1.6d still draws each partition's power (its own run's figure) into the partition's
M6 pin straps on the vertical line through the block's centre. ``ir/VSS.current.csv`` shows it:
each of the 20 VSS pins of partition 0 takes 3 to 6 mA at x = 78.678 um and carries it to the
nearest M7 strap of its net, and little goes the other way::

    M6,68.3100,42.6330,M6,78.6780,42.6330,5.999e-04
    M6,78.6780,42.6330,M6,79.1100,42.6330,6.004e-03

The drop of each copy then followed the distance from its centre line to the nearest M7 strap
of each rail, which differs by copy, because the columns stand 139.968 and 138.24 um apart and
the top's M7 pitch is 10.8 um. On VDD the nearest strap lay 5.0 um from partition 0's centre and
2.4 um from partition 4's, on VSS 0.4 um and 3.0 um. With the sign-off resistances (M6
0.38 ohm a square, V6 8.2 ohm a cut) 1.35 um of a 0.288 um pin at 3.8 mA alone drops 6.8 mV.

Each attempt was built to GDS from the same synthesis in a scratch worktree (the global-route
slack limit raised to 150 ps there, since only the grid was judged) and judged by
``signoff run signoff/levanzo_mvm.toml --only ir -j 2`` with its own ``--out``. Since the
partition's GDS had changed and its own run was stale, sign-off gave the partitions no power
at all in such a run (1.08% and 1.04%, every partition at 0.3 mV or less), so these runs set
``[power] macro_mw.mvm_partition = 58.9``, the partition's last whole-run figure, in the
worktree only. The base run with that line reproduced the whole run's figures.

.. list-table:: Drop at each partition's centre node, mV at full load (VDD / VSS)
   :header-rows: 1

   * - Partition
     - base
     - a: bump offset
     - b: M7 in each copy's frame
     - c: b and 0.608 um M6 pins
   * - 0
     - 24.8 / 14.7
     - 25.0 / 14.6
     - 16.3 / 16.4
     - 12.0 / 12.1
   * - 1
     - 25.1 / 15.9
     - 25.5 / 15.7
     - 16.6 / 17.6
     - 12.2 / 13.1
   * - 2
     - 22.8 / 15.2
     - 23.6 / 15.5
     - 14.1 / 15.2
     - 9.9 / 10.9
   * - 3
     - 23.4 / 16.4
     - 23.6 / 16.5
     - 14.5 / 16.5
     - 10.4 / 12.0
   * - 4
     - 18.1 / 19.7
     - 18.2 / 19.5
     - 13.0 / 13.0
     - 8.7 / 8.9
   * - 5
     - 17.9 / 20.5
     - 18.7 / 20.5
     - 12.5 / 13.5
     - 8.4 / 9.2
   * - 6
     - 11.1 / 23.0
     - 9.9 / 22.8
     - 15.5 / 14.2
     - 11.2 / 10.0
   * - 7
     - 11.8 / 24.1
     - 9.9 / 23.8
     - 16.0 / 15.3
     - 11.7 / 11.0
   * - worst, % of 0.7 V
     - 3.584 / 3.448
     - 3.644 / 3.393
     - 2.370 / 2.510
     - 1.749 / 1.868

a. Bump offset. Of the array offsets that keep 12 columns and 6 rows of bumps, the M9 mesh
3.5 um west and the array starting on VSS brings every partition's centre nearest to a bump of
each rail (45.3 um at worst, against 48.0). The drop barely moved (VDD 3.64%, VSS 3.39%), as the
bump distance was not the cause, and the offset was not kept.

b. M7 over the partitions. The top's M7 at twice the density over the whole die (0.544 um on
5.4 um) took the band's long wires: setup after detailed routing was -40.1 ps and the ECO's
router left 23 shorts, so extraction stopped (RCX-0577) and that layout was never judged. Over
the partitions only, the partitions' own grid of the top now lays M7 in each copy's frame,
VDD and VSS alternating every 2.7 um with a pair 1.35 um either side of the copy's middle,
joined to its M6 pins and to the M8 mesh (flow/top_pdn.tcl, ``partition_m7_strap``). The
top's M7 over the partitions goes from 10% to 20% of the layer. Global route had no overflow.

c. Cause from the current file. With the M7 pair astride every centre, the largest single
drop was the pins' 1.35 um stretch from the centre line to those straps. The partition's M6
pins are now 0.608 um, the widest odd multiple of 32 nm under M6's 0.64 um limit
(flow/mvm_partition.cfg.tcl), which took the worst copy from 17.6 to 13.1 mV. The partition
still closes alone (setup +9.8 ps, hold +13.6 ps at the finish).

The table's last column passes: 1.749% on VDD and 1.868% on VSS against 2.0%, so the ``tool:``
row of the drop is gone. Sign-off still takes the SRAMs' power from the fakeram Liberty (37.7 mW
a partition), not from the requirements' figures. ``make check-ir`` stands as the project's own
table at 1.25 times full load (results in the section on the final layout).

ECO on the new grid
-------------------

The new grid moved the top's layout, and the ECO left -4.4 ps at SS. The worst ends were
slope input ports whose paths carried chains of up to seven hold buffers, put in before the
tree and routes had settled, with 44 ps of hold in hand at FF (slope_data[11] to
``u_vector_in.slope_port_q[11]``). The ECO script now takes out, before its repair and again
after it, on each end under its margin, hold buffers of a chain that feeds that end alone while
the end's fast hold keeps the margin, and routes the nets on both sides again
(flow/top_eco.tcl). It runs as two stages, eco and eco2, each on the extraction of the one
before, and a round runs while setup or hold is under 5 ps. A first trial with the repair's own
buffer removal (``-sequence unbuffer``) removed port buffers too and left 351 nets touching
others, so it was dropped. Trimming only after the repair, in two rounds, left -0.6 ps and then
-15.0 ps, since the second round's rerouting slowed a slope port that it had not trimmed.
Trimming first took out 267 hold buffers and left the top at +6.2 ps setup and +12.2 ps hold in
the flow's own view, so eco2 had nothing to do::

    eco: routed setup wns -12.1 ps (slow), hold wns -11.2 ps (fast)
    eco: 267 hold buffers taken out
    eco: 0 hold buffers taken out
    eco: 6662 nets routed again
