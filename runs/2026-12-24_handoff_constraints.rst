Stand-alone hand-off constraints
================================

The release 1.0 hand-off copied the committed mode SDCs, which source the sign-off command's
``sdc.tcl`` for ``at_mean_arrival``, so a chip team could not read them without it. The
hand-off now carries one SDC for each level, mode and corner, written by
``scripts/handoff_sdc.py`` from the committed constraints. The flow's timing session of the
final database and SPEF (``flow/handoff_sdc.tcl``, which runs ``flow/timing.tcl``) writes out
the constraints it applied, and the script puts the reference pin that each clock's budgets
picked into the committed text, with the common file read in, the branches not taken
dropped, the scan-end loop unrolled and every comment kept. It stops on a budget whose
reference it cannot resolve.

Reference pins
--------------

The register nearest the mean arrival differs between SS and FF for every clock of both
levels. At the partition the SS pin costs 0.35 ps at FF. At the top the SS core_clk pin
(``u_stream_in.slice[1].data_stage[1][34]``) lies 13.7 ps after the mean arrival at FF, and
the flow's setup at FF falls from 154.3 to 140.0 ps with it, so each corner has its own file
(``DESIGN_MODE_slow.sdc``, ``DESIGN_MODE_fast.sdc``)::

    levanzo_mvm func core_clk: slow picks u_stream_in.slice[1].data_stage[1][34]$_DFF_P_/CLK,
      fast picks u_vector_in.forward[3].vector_stage[3][14]$_DFF_P_/CLK

The check
---------

``make handoff-check`` times each level's hand-off folder in every mode at SS and FF, in three
sessions that read only the folder, the partition's folder at the top, and the kit:

- OpenSTA with the hand-off SDC, which must leave no endpoint unconstrained and no port
  without a setup path, or without a hold path unless its hold is false-pathed,
- OpenSTA with the flow's applied constraints, which must give the same slacks within 0.1 ps,
- the flow's timer with the hand-off SDC, which must give the flow's final timing within 1 ps.

.. list-table:: Worst setup / hold slack, ps
   :header-rows: 1

   * - Level, mode, corner
     - OpenSTA
     - flow's timer, hand-off
     - flow's final timing
   * - partition, func and bist, SS
     - 10.5 / 35.2
     - 9.8 / 33.4
     - 9.8 / 33.4
   * - partition, func and bist, FF
     - 183.8 / 13.6
     - 183.5 / 13.6
     - 183.5 / 13.6
   * - partition, shift, SS
     - 4,825.8 / 35.2
     - 4,825.0 / 33.4
     - 4,825.0 / 33.4
   * - partition, shift, FF
     - 4,998.6 / 13.6
     - 4,998.3 / 13.6
     - 4,998.3 / 13.6
   * - top, func and bist, SS
     - 7.9 / 17.2
     - 6.1 / 17.3
     - 6.1 / 17.3
   * - top, func and bist, FF
     - 158.2 / 12.2
     - 154.3 / 12.2
     - 154.3 / 12.2
   * - top, shift, SS
     - 517.4 / 17.2
     - 494.6 / 17.3
     - 494.6 / 17.3
   * - top, shift, FF
     - 625.0 / 12.2
     - 613.5 / 12.2
     - 613.5 / 12.2

The flow's timer reproduces its final figures from the folder to 0.00 ps. OpenSTA gives the
hand-off SDC and the flow's applied constraints the same slacks, so the difference from the
flow's timer (0.3 to 3.9 ps in func, 22.9 ps at the top's shift) is the timers' own. With the
same constraints OpenROAD's timer gave OpenSTA's figures (partition func SS 10.46 / 35.20 ps).
At the top's shift the worst path runs from the TAP's tdo register to tdo, whose reference
register is clocked through a clock gate, and the flow's timer gives it a smaller clock load
and a reconvergence credit that OpenSTA does not. Which timer is right there was not found.

Two findings shaped the check. First, OpenSTA gave 8,320 (partition) and 23,335 (top)
unconstrained endpoints in shift: the kit's clock-gate cells put the condition
``(ENA) + (!ENA * SE)`` on the CLK to GCLK fall arc, and with SE held at 1 OpenSTA disables
the default rise arc (``report_disabled_edges``: ``CLK GCLK constant SE=1``), so no rising edge
passes a gate held open. The OpenSTA sessions read copies of the kit's sequential Liberty with
that condition removed (ten arcs a file), after which no endpoint is unconstrained. Second, at
the top in func and bist 161 endpoints are reached only from scan_in and axi_rst_n, which
carry no input delay but a maximum delay with no hold check, and OpenSTA's check lists them.
The session proves for each that every path to it is such a bounded path, and lists them::

    u_axi_regs.write_ready_q$_DFF_P_/SI  scan_in[128] max delay 10.000ns slack 9781.7 ps
    u_clock_reset.u_axi_reset_sync.first_stage$_DFF_P_/D  axi_rst_n max delay 1.481ns slack 1413.8 ps

Seen failing: a partition folder whose func SDCs lost the ``-max`` input delay of ``mat_valid
mat_data*`` failed with ``FAIL func slow: 257 ports without a setup or hold path``; flow
figures 2 ps off failed with ``flow timer on the hand-off 2.00 ps from the flow``; a Liberty
with no clock-gate arc to mend failed. A slack comparison alone would not have found the
missing budget, since the worst slacks did not move.

Not covered
-----------

The TT corner has no hand-off SDC, since the flow has no timing session there. OpenSTA's
figures differ from the flow's by more than 1 ps, as above, and that difference is reported,
not judged.
