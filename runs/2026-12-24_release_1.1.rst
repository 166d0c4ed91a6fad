Release 1.1
===========

Release 1.1 changes views, scripts, benches and documents, and leaves the layout of release
1.0 as it is. Its hand-off constraints stand alone, every mode has timing views, each level
has a scan description, the BIST fail map is tested on every macro, flat timing holds the
BIST select in the bist mode, the skew that the chip may add between core_clk and axi_clk is
given, and ``make handoff`` makes again whatever is stale by content.

make signoff from a clean checkout
----------------------------------

Commit 7fe87ff was cloned into an empty folder, with build/ linked to an empty folder, and
``make signoff`` was run there (8 threads for the layout, ``-j 6`` for sign-off, beside DRC
draws on the main checkout). It took 132 minutes and ended::

    SIGNOFF PASS mvm_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS levanzo_mvm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

Every step of the project passed in that run, the new ones among them::

    levanzo_mvm: PASS                       (make handoff-check, both levels)
    PASS: every figure within 2.0 ps or within the range of its known cause   (make view-check)
    flat timing: PASS (setup and hold met between registers, core_clk skew within 120.0 ps)
    allowed: axi_clk up to 77.5 ps later (func axi_clk->core_clk setup slow) and 59.5 ps earlier
    BIST MAP PASS: 160 of 160 runs, 80 macros, each with its own fail bit 4 + 10p + m alone ...
    BIST MAP PASS: 8 of 8 runs, 8 macros, ...
    SCAN SHIFT PASS: 160 chains, 43290 flops (top, 37 s, build/gls/scan_top/scan.log)

The final GDS and DEF of both levels have the same sha256 sums as those of release 1.0,
which was rebuilt from commit 1094c96 in a worktree of its own at 8 threads for the
comparison, and as those of the main checkout's build. The clone's hand-off folder has the
same 40 sums as the main checkout's::

    a85645f98f5c759652380cfdf22d5826f50d401d63c42e5673e807e461dbbf7f  mvm_partition final.gds
    37909c5867492c0b3c52fe761a2a7b8dce03697ac0e04b632e0c6d125848ba59  mvm_partition final.def
    648fd5e0ff401d8e109593ca935a864efadbbbd45dad0c0fed01e8824c236c46  levanzo_mvm final.gds
    39aaba3cf8aaf3e60429985443ebdc3f0ca77109d17f6ce9bb3bb44eb4c5ab6e  levanzo_mvm final.def

.. list-table:: Sign-off figures of the run
   :header-rows: 1

   * - Figure
     - mvm_partition
     - levanzo_mvm
   * - setup slack, SS (func and bist / shift)
     - +14.5 / +4,829.9 ps
     - +6.5 / +517.7 ps
   * - hold slack, FF
     - +13.3 ps
     - +7.1 ps
   * - static drop
     - 0.187%
     - 1.867% (VSS)
   * - mutants caught, all / control
     - 27/30, 18/20
     - 28/30, 18/20
   * - equivalence of the final netlist
     - 327 s
     - 12 s

The figures equal those of release 1.0's make signoff. The project's drop table at 1.25 x gave
0.327% / 0.374% in the partition and 1.743% / 1.571% at the top, and the power ratios 3.1%
idle and 53.4% half load.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 8`` was then run on both levels in the same clone,
the partition first, since the top's levels check reads its run::

    SIGNOFF PASS mvm_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS levanzo_mvm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition took 19.5 minutes and the top 45. The record check compared each main figure
with runs/signoff.csv and passed (24 of 24 items in the partition, 29 of 29 at the top).
Nothing stood open, and signoff/pending is empty. Release 1.1 is commit 7fe87ff. The commits
after it add records, documents and the reader of the DRC draws' windows, none of which
``make signoff`` or sign-off reads.

Not covered
-----------

The top's hold at FF stays at +7.1 ps against the +10.7 ps of the closure's aim, nine mutants
survive, and the SRAM views are typical only, as in release 1.0. The partition's sampled DRC
has seen 74% of its windows (run record, DRC coverage by repeated sign-off draws). OpenSTA
reads the hand-off within 3.9 ps of the flow's timer in func and 22.9 ps in the top's shift,
and the TT corner has no hand-off SDC.
