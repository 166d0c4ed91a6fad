Mutant survivors of both levels
===============================

The whole sign-off runs on commit 2d30353 left four mutants of the top's first draw and two of
its control draw alive, and three and two of the partition's. Each was rebuilt by hand in a
copy of the RTL, in a partition only in the copy that sign-off mutated, and every bench run of
design.json was run on it. Two of the top's survivors now fail, through two new checks. The
other nine cannot be told from the design by any input within the specification and stay
listed, each for the reason given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught before (commit 2d30353)
     - Caught after (commit 6d88175)
   * - ``levanzo_mvm``
     - first
     - 26 of 30
     - 28 of 30
   * - ``levanzo_mvm``
     - control
     - 18 of 20
     - 18 of 20
   * - ``mvm_partition``
     - first
     - 27 of 30
     - 27 of 30
   * - ``mvm_partition``
     - control
     - 18 of 20
     - 18 of 20

The after figures come from ``signoff run signoff/mvm_partition.toml --only mutants -j 4`` (302
s) and ``signoff run signoff/levanzo_mvm.toml --only mutants -j 4`` (602 s) on commit 6d88175,
which drew the same mutants as before. The top's run ended::

    PASS  mutants      2 of 2 items passed, 602 s
            note: survivor 0 (all): rtl/tap_ctrl.sv:59: bit 0 of a constant inverted in 'UPDATE_DR: ...
            note: survivor 29 (all): rtl/part_ctrl.sv:107: u_part[4].u_partition.u_ctrl.ctl_step stuck at 1 ...
            note: survivor 97 (control): rtl/frame_seq.sv:240: u_frame_seq.reset_q stuck at 0 ...
            note: survivor 106 (control): rtl/mbist_engine.sv:105: u_part[2].u_partition.u_mbist.position_last inverted ...

``--only bench`` passed on the same commit at both levels (17 of 17 and 15 of 15 items), with
every run under 2.1 s. No bench run was added.

New checks
----------

Slope pacing. A partition's vec_slope_ready one cycle late (rtl/vec_mem.sv:238, slope_beat
stuck at 0 in partition 1) let the top send the partition's next slope beat 7 cycles after the
last instead of 13. Every beat of partitions 1 to 7 comes after the first product has finished,
so the early beat found its dA in place and the commands stayed right. The pacing is now
given in the interface specification (Frame sequence, Slope pacing), and the bench checks it
at slope_ready on every run: 0 for 12 cycles after a beat within a partition and 6 at a
change of partition, and 1 in the next cycle for every beat from 64 on, unless BIST has been
requested. The mutant fails 9 of the 12 runs::

    ERROR cycle 19343 (14332.793 ns): slope_ready=1 7 cycles after slope beat 64, closed for 12 cycles

With the bench's window shortened to 11 cycles the design failed the half and workload runs
with ``slope_ready=0 12 cycles after slope beat 64, expected 1``.

BIST engine past its march. With running held at 1 once the engine runs
(rtl/mbist_engine.sv:80, the value after 'second_operation <= 1'b1;' stuck at 1, partition 7),
the engine goes on into further passes after the last element, until the partition's root clock
gate closes. No fail bit of those passes can reach STATUS or BIST_STATUS, because the top
captures the fail bits in the cycle in which every partition reports done, and that capture
holds the last compare of the march and no later one. The SRAM models now recognize a whole
March C- run from its operations in order (the final read in either direction) and fail the run
on any access within 16 cycles after it, since BIST holds the core until a core reset. The
mutant fails the bist, tap_reset and both bist_fault runs::

    %Error: fakeram_256x64.sv:79: Assertion failed in levanzo_mvm_tb.dut.u_part[7].u_partition.u_mat.g_bank[0].g_sram[0].u_sram.u_macro: ...: access 1 cycles after a whole March C- run

A copy of the models that printed each whole run counted 160 in the bist run (two runs of 80
macros, 32 of them in the 128-word macros). The check also ran on the RTL in the simulator
that the netlist runs use, where the bist_once run passed and the mutated engine failed with
the same error.

Survivors that stay
-------------------

``rtl/tap_ctrl.sv:59`` (top, first draw). In the mutated netlist the UPDATE_DR decode compares
the state with SELECT_IR's code. The case is a mux tree in which SELECT_IR's own decode takes
precedence, so SELECT_IR keeps its arcs, and UPDATE_DR, now decoded by no item, takes the
tree's last leaf. That leaf is Run-Test/Idle's arc, tms ? Select-DR-Scan : Run-Test/Idle,
which is also UPDATE_DR's own. Every state has its specified successor. The same edit in the
RTL source instead hands SELECT_IR the UPDATE_DR arc, and the bench's TAP reference catches it
in the 4 runs that scan the TAP (``tdo=0 in state SHIFT_IR, expected 1``).

``rtl/mbist_engine.sv:105`` (top, control, partition 2). Partition 2 reports done at the start
of the last element. The top waits until all eight partitions report done, and they run the
march in lockstep, so the other seven set the time of done and of the fail-bit capture, and
the engine's SRAM accesses do not change. A fault run gives the same result with or without
the mutant, in any partition.

``rtl/part_ctrl.sv:107`` (top, first draw, partition 4). pol_shift is read only by the dA
rounding of the first product. ctl_pol_shift changes only with ctl_frame_start, which comes
after the previous frame is complete, and with ctl_reset. The first capture of a frame comes
512 steps after its first step, so a register loaded on every enabled cycle and one loaded on
steps hold the same value whenever the drain reads it. A change of the shift within a frame
would show, but the copies hold for the whole frame.

``rtl/frame_seq.sv:240`` (top, control). stream_ready_q skips its reset, but frame_active_q
clears in the first reset cycle, so the next value is 0 from the second. The port ANDs the
register with the synchronized reset, which stays 0 through a core reset of the 16-cycle
minimum. Only a reset of a cycle or so could show it.

``rtl/lane_drain.sv:54`` (partition, first draw). The inverted register output also feeds the
register's hold path, so the stored bit toggles on every drain clock, and the row compare sees
the true value on odd rows. Both last rows, 13 (L - 1) and 7 (last group), are odd, and the
drain clock runs in every cycle of a drain because drain_busy enables it.

``rtl/mat_buf.sv:58`` (partition, first draw). The mutant drops the priority of a write over
a read for bank 1's address register, which matters only when bank 1 is written and read in
the same cycle. The bank occupancy rule (Implementation plan, Bank occupancy) never allows it.

``rtl/lane_drain.sv:96``, saturate_valid (partition, first draw). Without its reset it takes
shift_valid, which the reset clears in its first cycle, so it is 0 from the second. Even after
a reset of one cycle its stray 1 gives no more than the stray pack cycle of the next mutant.

``rtl/lane_drain.sv:96``, pack_valid (partition, control). Reset to 1, it gives one stray pack
cycle after the release. That cycle advances pack_row to 1 and writes pack_word[15:0], and the
frame's ctl_frame_start, which comes before any capture, clears pack_row, while the frame's
first dA overwrites the word. No dA write is requested, since that needs pack_row[1:0] = 3.

``rtl/part_ctrl.sv:129`` (partition, control). With ctl_reset inverted, the drain clock runs in
a reset only while the drain is active, so the drain's flags are reset while any is set and
are already 0 once none is. pack_row can keep its value through the reset and is cleared by
the next ctl_frame_start before any capture. After the release the clock runs on every cycle,
which costs power and changes no value.

Eight of the nine were rebuilt as the mutated netlist has them, those in a partition in the
mutated copy only, with the toggling register of lane_drain.sv:54 and the lost priority of
mat_buf.sv:58 written out. All 12 runs passed on each. The TAP's was rebuilt only in its RTL
form, which differs from the netlist's as described above.

Not done
--------

No fault run across all eight partitions was added, since neither BIST survivor changes a
fail bit. The fault hook of the SRAM models is unchanged, so the mapping of fail bits to
macros is still checked only for partitions 2 and 3. Neither the gate-level check of sign-off,
which runs the bench list on two netlists, nor the project's netlist BIST run was run with the
new checks.
