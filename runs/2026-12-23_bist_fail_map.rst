Memory BIST fail map
====================

Release 1.0 tested the map from macros to BIST_STATUS fail bits in partitions 2 and 3 only.
Each of the 80 SRAMs now takes a stuck bit in turn, and every run must set exactly that
macro's fail bit, [4 + 10p + m] for macro m of partition p, and the failure flag of STATUS.

Runs
----

``make bist-map`` runs the bench's ``bist_fault`` test on the RTL once for each macro with
the bit stuck at 0 and once stuck at 1 (160 runs, four side by side, 41 s in all, the RTL
compiled once). ``make bist-map-gls`` runs eight of them on the final netlists of both levels
in four states, with the cell models and the march monitor of ``make gls-bist``: one macro in
each partition, spread over both banks, the command memory and the slope memory. The script
reads each log on its own, besides the bench's verdict: one fault line naming the intended
SRAM, two BIST readings each with the failure flag and flags 4'b0110, the one expected fail
bit, and on the netlists 80 full march runs and no partial one.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - RTL, 80 macros at 0 and at 1
     - ``BIST MAP PASS: 160 of 160 runs, 80 macros, each with its own fail bit 4 + 10p + m alone
       and the failure flag in STATUS``
   * - netlists, macros 0, 15, 28, 39, 43, 56, 61, 74
     - ``BIST MAP PASS: 8 of 8 runs``, 7.6 to 13.2 s a run
   * - RTL, macro 23 told to the bench as 24 (``BIST_MAP_MISNUMBER=23``)
     - ``BIST MAP FAIL: rtl: 2 of 160 runs failed or missing``
   * - netlists, macro 39 told as 40
     - ``BIST MAP FAIL: gls: 1 of 8 runs failed or missing``
   * - copies of passing logs with an extra fail bit, a missing own bit, STATUS without the
       flag, and one log deleted
     - ``BIST MAP FAIL: rtl: 4 of 160 runs failed or missing``

The fail bits seen run from 4 for macro 0 of partition 0 to 83 for the slope memory of
partition 7, in order, with no gap and no repeat (``build/bist_map/rtl/map.txt``).

The bench's ``check_bist_fault`` compares the whole fail field with a one-hot of the macro, so
it failed on an extra bit, a missing bit and an out-of-range number. It read ``+fault_macro=abc``
or ``23x`` as macro 0, and such a run passed against a fault in macro 0. The test now takes the
number as plain digits only and stops otherwise.

Not covered
-----------

The fault is one bit, bit 45 of word 77 of the SRAM model, so the runs show how the fail bits
are wired, not how well March C- finds other faults. On the netlists 8 of the 80 macros ran;
matrix SRAMs 2 and 7 of a partition were not among them.
