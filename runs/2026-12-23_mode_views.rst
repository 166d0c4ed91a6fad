Timing views of the shift and bist modes
========================================

Release 1.0 hands off one Liberty view of each level a corner, for the func mode. Release 1.1
adds a view of each level for the shift and the bist mode at SS, TT and FF, written from the
same final databases and SPEF. Every view, the func views included, was then timed as the
only cell of a wrapper netlist and compared with the final netlist at its ports, mode by mode
and corner by corner.

Views
-----

``flow/mode_views.tcl`` writes one view a session, as the finish's ``flow/views.tcl`` does.
It reads the mode's own constraints (``DESIGN_shift.sdc``, ``DESIGN_bist.sdc``) with
``port_drivers`` set to 0 beforehand, so that no port has a driving cell. The script counts
every read of the variable and stops when the constraints never read it. The top's view of a
mode is written with the partition's view of the same mode and corner. Given the func mode's
constraints, the script wrote SS views of both levels whose tables (2,180 for the partition,
11,671 for the top) equal those of the finish's SS views.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/mode_views/DESIGN/``
     - Library and cell
   * - shift, SS, TT, FF
     - ``DESIGN_shift_slow.lib``, ``DESIGN_shift_typical.lib``, ``DESIGN_shift_fast.lib``
     - ``DESIGN_shift_CORNER``, ``DESIGN``
   * - bist, SS, TT, FF
     - ``DESIGN_bist_slow.lib``, ``DESIGN_bist_typical.lib``, ``DESIGN_bist_fast.lib``
     - ``DESIGN_bist_CORNER``, ``DESIGN``

The views differ little from the func views. The partition's shift views change six or seven
tables at a corner. The minimum period of core_clk grows by 277.8 ps, which is the shift
mode's larger setup uncertainty (300 ps against 22.2 ps), and the hold of bist_run, the clock
tree paths and the minimum pulse width move by at most 2.6 ps. Its bist views change only
the hold of bist_run, by at most 2.6 ps. The top's bist views equal its func views table for table at every corner,
as the top's bist constraints argue. The top's shift views hold 322 more tables than the func
views, because the scan ends are timed against their chains' clocks in shift and are static
in func, and 79 to 84 tables differ.

Comparison with the netlists
----------------------------

Each level, mode and corner was timed twice under the mode's constraints with
``port_drivers`` 0 (``flow/view_check.tcl``):

- the final database with its SPEF and propagated clocks,
- the view alone, linked from Liberty in a wrapper whose ports carry the view's pin names.

Both sessions read the constraints once, before the clocks are propagated, so that
``at_mean_arrival`` returns ``-clock CLOCK`` and every budget counts from the clock port. A
view has no register that a mean arrival could be taken from. Each session writes the worst
setup and hold slack of every port for a rising and a falling edge. ``scripts/view_check.py``
groups the ports, gives the worst setup and hold slack of each group for inputs and outputs
apart in both, and their difference (view minus netlist). It also gives the largest
difference of any one port and edge in the group, so that an arc off the group's worst path
is compared as well. ``make view-check`` writes every figure of the 18 comparisons to
``build/view_check/comparison.txt``.

The table gives the largest of both differences over the three corners, in ps. A mark (*)
is a difference over 2 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - func
     - shift
     - bist
   * - levanzo_mvm
     - matrix stream (``stream_*``)
     - 0.7
     - 0.7
     - 0.7
   * - levanzo_mvm
     - slopes (``slope_*``)
     - 0.6
     - 0.6
     - 0.6
   * - levanzo_mvm
     - applied commands (``applied_*``)
     - 0.6
     - 0.6
     - 0.6
   * - levanzo_mvm
     - commands (``cmd_*``)
     - 2.0
     - 2.0
     - 2.0
   * - levanzo_mvm
     - AXI4-Lite (``s_axi_*``)
     - 8.3 (*)
     - 1.2
     - 8.3 (*)
   * - levanzo_mvm
     - TAP (tms, tdi, tdo)
     - 0.5
     - 0.5
     - 0.5
   * - levanzo_mvm
     - scan (``scan_in*``, ``scan_out*``)
     - 583.1 (*)
     - 1.1
     - 583.1 (*)
   * - levanzo_mvm
     - resets (core_rst_n, axi_rst_n, trst_n)
     - 488.4 (*)
     - 488.4 (*)
     - 488.4 (*)
   * - mvm_partition
     - control (``ctl_*``)
     - 0.2
     - 0.2
     - 0.2
   * - mvm_partition
     - stream slice (``mat_*``)
     - 0.0
     - 0.0
     - 0.0
   * - mvm_partition
     - vectors (``vec_*``)
     - 0.8
     - 0.8
     - 0.8
   * - mvm_partition
     - partial sums (``psum_*``)
     - 0.9
     - 0.9
     - 0.9
   * - mvm_partition
     - BIST (``bist_*``)
     - 0.8
     - 0.8
     - 0.8
   * - mvm_partition
     - scan (``scan_in*``, ``scan_out*``)
     - 0.8
     - 0.8
     - 0.8

The partition's views agree with its netlist within 0.9 ps in every mode, and are never more
than 0.01 ps optimistic. Apart from the causes below, the top's figures agree within 2.0 ps.
The largest optimistic one is cmd_ready falling at TT, 1.98 ps, which gives the commands'
2.0 ps and is not marked. The top's outputs are up to 1.2 ps pessimistic in the view.

Causes of the marked differences
--------------------------------

Resets, and the scan ends in func and bist, are bounded by ``set_max_delay
-ignore_clock_latency`` from or to the port. The netlist then counts the path from the port to
the register, or from the register's clock pin to the port, without the clock's insertion
delay. A timing model holds arcs relative to the clock pin only, with the insertion delay
inside them, so the view's recovery and setup arcs gain that delay and its clock to output
arcs lose it. The differences are the insertion delay of the registers concerned:

.. list-table::
   :header-rows: 1

   * - Port, edge
     - Modes
     - SS
     - TT
     - FF
   * - core_rst_n, rise (recovery)
     - func, shift, bist
     - +488.4
     - +347.5
     - +267.1
   * - trst_n, rise (recovery)
     - func, shift, bist
     - +118.6
     - +84.6
     - +65.0
   * - scan_in, worst bit
     - func, bist
     - +509.8 (bit 128)
     - +362.9 (bit 128)
     - +286.8 (bit 149)
   * - scan_out, worst bit
     - func, bist
     - -583.1 (bit 128)
     - -413.3 (bit 128)
     - -324.8 (bit 152)

The scan ends are static in func and bist and keep more than 8.8 ns of slack in both
timings. The reset figures matter more, because the view overstates the reset's slack
against the one-period bound of the constraints. At SS in func the group's worst recovery
slack is 449.0 ps in the netlist and 599.6 ps in the view. This applies to the func views of
release 1.0 as well. A user of the view who needs the bound of the constraints must subtract
the insertion delay, or time the netlist. In shift the reset budget is large, so the group's
worst differs by only 0.2 ps.

The AXI4-Lite inputs' setup arcs are pessimistic in the func and bist views by up to 8.3 ps
at SS (s_axi_wstrb[0] rising), 5.7 ps at TT and 4.4 ps at FF. The other AXI write inputs
(s_axi_awaddr[7:2], s_axi_awvalid, s_axi_wvalid, s_axi_wstrb[2:1]) are 4.0 to 7.6 ps tighter
at SS. The group's worst setup slack differs by only 0.1 ps, because the worst AXI input takes
another path.

The netlist times s_axi_wstrb[0] rising into ``u_axi_regs.run_q`` at a setup constraint of
-255.71 ps, whereas the func view gives -247.42 ps at zero transitions. The shift view gives
-255.72 ps, and so do func views written with scan_en at 1 or with scan_en left free. Only the
case analysis of scan_en at 0 makes the view tighter. An axi_clk made by ``create_clock`` and
the removal of the scan and clock exceptions left the func view's figure as it was, and
without derates the difference was still 7.9 ps. The netlist timed with scan_en free keeps
the same two endpoints and the same slack, so the case analysis hides no further path there.
The endpoints are SLVT scan flops (``SDFHx4``, ``SDFHx1``), whose D setup and hold arcs also
come with conditions on SE. A copy of the SS SLVT sequential library without its 54
setup and hold arcs that have a condition on SE, used outside the repository, left the func view at -247.42 ps, so they are
not the cause. No side input of the two gates on the path (``_39048_``, ``_39050_``) comes
from scan_en within six levels. The cause therefore lies in how the timing model is built
under the case analysis of scan_en, and was not found. The error is on the safe side, and the
check accepts it up to 10 ps.

The top's mode views report once each that ``write_timing_model`` leaves out path exceptions
with ``-through`` or ``-to`` (LPN-0006), as the finish's func views do. The top's
constraints have such exceptions between core_clk and tck and to ``scan_out*``. The
comparison above shows no difference from them at the listed ports.

Check
-----

The comparison fails when a figure differs by more than 2 ps, unless the row lies within the
range of one of the four causes above (``KNOWN`` in ``scripts/view_check.py``). It also fails
on a missing or unparsed slack file, on a port set that differs between netlist and view, on
a group that matches no port, and on a group whose inputs or outputs have no setup check in
the netlist. The make rules stop at the first session that fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - comparison, all 18
     - views and netlists as built
     - PASS, 27 rows over 2 ps, each within its cause's range
   * - one altered arc
     - partition shift SS view, ctl_step setup ``rise_constraint`` raised by 5 ps
     - FAIL, ``control input setup ... port ctl_step rise off by -5.0 ps``
   * - tolerance of 1 ps
     - ``VIEW_TOLERANCE=1.0``
     - FAIL, 11 figures, make stops with an error
   * - missing figure
     - top bist TT netlist slacks deleted
     - FAIL, ``bist_typical_netlist.tsv: missing``
   * - unparsed line
     - a hold slack replaced by ``n/a``
     - FAIL, ``cannot parse``
   * - constraints without ``port_drivers``
     - an SDC with one clock only
     - session error, ``never read port_drivers``, no view written

The altered arc moved the port's rising-edge slack only. The group's worst stayed at
5124.3 ps in both timings, so the per-port comparison was needed to find it.

Not covered
-----------

The views use the kit's typical fakeram Liberty at every corner, as the func views do. The
comparison holds the inputs at zero transition and the outputs at the constraints' 5 fF, so
it checks the tables at their first index only for the input transition. Other transitions
and loads are interpolated in the view and were not compared. The cause of the AXI4-Lite
difference was narrowed to the case analysis of scan_en but not found here; it was found later
to be the flow's timer's model of a gate's inputs (run record, OpenSTA against the flow's timer
on the hand-off, and the TT constraints). The 1.98 ps by which
the view is optimistic for cmd_ready at TT was not examined.
