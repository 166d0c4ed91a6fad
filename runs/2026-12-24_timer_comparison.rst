OpenSTA against the flow's timer on the hand-off, and the TT constraints
=======================================================================

The hand-off check of release 1.1 found OpenSTA 0.3 to 3.9 ps from the flow's final timing in
func and up to 22.9 ps in the top's shift, with the same hand-off folder and constraints, and
left the cause open. This record finds the cause, makes the check compare the two timers
endpoint by endpoint, and adds the hand-off SDC of the TT corner. The layouts are those of
release 1.1 (final GDS ``a85645f9`` and ``648fd5e0``, unchanged); only the check, the
constraint writer's corner list and documents changed.

Runs, from the project's root on the build of the main checkout::

    make THREADS=8 HANDOFF_THREADS=2 handoff          # 1 min 15 s: the TT SDCs, then the folder
    make THREADS=8 HANDOFF_JOBS=3 handoff-check       # 7 min 18 s, beside four DRC draws

Cause
-----

Probes on the partition's func mode at SS and on the top's shift mode at SS, each timed by the
flow's timer and by OpenSTA from the hand-off folder, found three differences between the timers.
None is in the hand-off files.

1. **Inputs of a gate.** The flow's timer times the inputs of a gate that carry one signal as
   switching together, OpenSTA one at a time. The flow's timer has a setting for OpenSTA's way;
   with it the partition's func SS slacks went from 9.78 / 33.44 ps to 10.49 / 35.19 ps, and
   OpenSTA gives 10.46 / 35.20 ps. This is all of the difference in func and bist at both levels.
2. **Reference arrival of a port budget.** A budget given with ``-reference_pin`` counts from
   that register's clock arrival. For an output's setup check the flow's timer takes the
   reference register's early arrival and removes the pessimism of the clock path shared with
   the launch; OpenSTA takes the late arrival with no credit. For hold the sides are swapped.
   On the top's shift path from the TAP's ``tdo`` register to ``tdo`` at SS::

       reference u_tap_ctrl.data_shift_q[51]/CLK   early 148.43 ps   late 176.90 ps   (flow's timer)
                                                   early 148.46 ps   late 176.96 ps   (OpenSTA)
       flow's timer: required 10000 + 148.43 - 300 - 4000 + 5.62 (shared path)  slack 494.56 ps
       OpenSTA:      required 10000 + 176.96 - 300 - 4000                       slack 517.45 ps

   The arrivals agree within 0.06 ps; the slacks differ by the side taken, 28.50 - 5.62 =
   22.88 ps. The flow's timer with its analysis set to a single corner (no early and late)
   gives 517.41 ps on this path, but then gives other slacks that OpenSTA does not, so that
   setting is not used in the check.
3. **Credit for a shared clock path between a rising launch and a falling capture.** On the
   half-cycle path from the TAP state register to the ``tdo`` register, the flow's timer
   credits 5.62 ps and OpenSTA 9.82 ps, so OpenSTA's slack is 4.2 ps larger. It was not found
   how the flow's timer computes its figure; a setting that takes credit only for the same edge
   gives 0 ps.

The check
---------

``make handoff-check`` now runs a fourth session per mode and corner: the flow's timer on the
hand-off folder with the input model set to OpenSTA's (the model session). Both it and the
OpenSTA session write, for setup and for hold, every output port and the 500 worst endpoints
that are not output ports, each with the start of its worst path, its data arrival, its
required time and its capture clock's arrival. The check fails where, for an endpoint in both:

- the worst paths start at the same register and the data arrivals differ by more than 1 ps or
  0.25% of the arrival, whichever is more (delay calculation leaves residues that grow with a
  path; 0.25% is twice the largest seen in the first run, 0.125% at 926 ps, and is not a bound
  derived apart),
- the endpoint is not an output port and the capture clock arrivals differ by as much,
- fewer than 80% of the endpoints have worst paths from the same start, or the two sessions time
  different output ports.

Required times, slacks of output ports and arrivals of paths from input ports, which count from
a reference arrival, are reported and not judged. The earlier gates stay: the flow's timer on
the hand-off within 1 ps of the flow's final timing, and OpenSTA with the hand-off SDC within
0.1 ps of OpenSTA with the flow's applied constraints.

Seen failing: with a model script that keeps the flow's timer's own input model
(``build/handoff_check/bad_model.log``), the partition's check failed in func and bist at SS,
on 43 register arrivals each (the other seven cases stayed within the bounds)::

    FAIL bist slow OpenSTA against the model session: arrival at g_group[3].g_lane[0].u_lane.sum[39]$_DFFE_PP_/D (setup) +8.50 ps of 930.1 ps, over 2.33 ps
    mvm_partition: FAIL

Results
-------

Both levels passed. Worst setup / hold slack in ps; model is the flow's timer with OpenSTA's
input model, flow the flow's final timing session (equal to the flow's timer on the hand-off to
0.00 ps in every case):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - OpenSTA
     - model
     - flow
   * - partition, func and bist, SS
     - 10.5 / 35.2
     - 10.5 / 35.2
     - 9.8 / 33.4
   * - partition, func and bist, TT
     - 123.4 / 22.9
     - 123.3 / 22.9
     - 123.0 / 22.9
   * - partition, func and bist, FF
     - 183.8 / 13.6
     - 183.7 / 13.6
     - 183.5 / 13.6
   * - partition, shift, SS
     - 4,825.8 / 35.2
     - 4,825.7 / 35.2
     - 4,825.0 / 33.4
   * - partition, shift, TT
     - 4,938.2 / 22.9
     - 4,938.2 / 22.9
     - 4,937.9 / 22.9
   * - partition, shift, FF
     - 4,998.6 / 13.6
     - 4,998.5 / 13.6
     - 4,998.3 / 13.6
   * - top, func and bist, SS
     - 7.9 / 17.2
     - 7.8 / 17.3
     - 6.1 / 17.3
   * - top, func and bist, TT
     - 105.9 / 14.0
     - 105.9 / 14.0
     - 101.2 / 14.0
   * - top, func and bist, FF
     - 158.2 / 12.2
     - 158.3 / 12.2
     - 154.3 / 12.2
   * - top, shift, SS
     - 517.4 / 17.2
     - 494.6 / 17.3
     - 494.6 / 17.3
   * - top, shift, TT
     - 587.3 / 14.0
     - 571.8 / 14.0
     - 571.8 / 14.0
   * - top, shift, FF
     - 625.0 / 12.2
     - 613.5 / 12.2
     - 613.5 / 12.2

OpenSTA is within 0.15 ps of the model session in every case but the top's shift, where the
worst path is the ``tdo`` output of item 2. The joint-input model costs the flow 0 to 4.7 ps of
worst slack. Largest endpoint differences, OpenSTA less the model session, over the three modes:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - register arrival
     - capture clock
     - output port slack
     - port reference arrival
   * - partition, SS
     - -1.15 (of 926.5)
     - +0.15
     - +35.5
     - -48.4
   * - partition, TT
     - -0.17
     - -0.05
     - +24.1
     - -32.9
   * - partition, FF
     - -0.08
     - -0.08
     - +17.9
     - -24.4
   * - top, SS
     - -0.56
     - -0.37
     - +72.8 (shift), +65.3 (func)
     - -82.4
   * - top, TT
     - -0.42
     - -0.27
     - +53.8 (shift), +36.1 (func)
     - -59.8
   * - top, FF
     - -0.26
     - -0.12
     - +40.7 (shift), +31.2 (func)
     - -44.8

Required times of endpoints other than ports differ by at most 0.33 ps, except the TAP's
half-cycle path in shift (+4.22 ps SS, +2.74 ps TT, +1.85 ps FF, item 3) and, at the top's TT,
paths from input ports (required and arrival both -8.8 ps, slack within 0.11 ps). So OpenSTA
reads every output port of both levels with more slack than the flow: up to 73 ps at the top
at SS, where the early and late arrivals at the core clock's reference register are 82 ps
apart. The flow's figures, and the port budgets met in them, are the pessimistic reading.

The AXI4-Lite view difference
-----------------------------

The view check of release 1.1 found the top's func and bist views up to 8.3 ps pessimistic on
AXI4-Lite input setup at SS (``s_axi_wstrb[0]`` rising), with scan_en held at 0, and did not
find the cause. The bist view at SS was written again with the input model set to OpenSTA's
(one at a time), and the netlist timed so, each with a copy of the stage's script outside the
repository (``flow/mode_views.tcl``, ``flow/view_check.tcl``)::

    s_axi_wstrb[0] setup slack, rise      netlist     view
      inputs switching together           952.68      944.38    (make view-check)
      inputs one at a time                953.08      953.08

So the view's model keeps the joint-input pessimism on this path where the netlist's timing,
under the case analysis of scan_en, does not. With inputs one at a time the AXI4-Lite group's
largest difference in that view is 1.2 ps (s_axi_rvalid, an output, as before). The views
stay as written, on the safe side; the view check's allowance for this row now names the cause.
Only the bist view at SS was written again.

TT constraints
--------------

The constraint writer now runs at TT too, from the flow's timing of the final database with
the kit's TT Liberty and the partition's TT view, and each level's folder has
``DESIGN_MODE_typical.sdc``. The TT reference pins differ from the SS ones for every clock,
as the FF ones do (``build/handoff_sdc/*/corner_picks.txt``). The six new files are the only
change to the hand-off folder: the other 40 sums equal those of release 1.1's clone.

Not covered
-----------

The credit of item 3 could not be traced in the flow's timer. The port slack figures are the
largest over the ports, not a check of each port's budget in OpenSTA. Sign-off's TT figures,
from the whole runs of the make signoff of commit d67d592 (run record, make signoff after
release 1.1), are given in the integration notes beside these.