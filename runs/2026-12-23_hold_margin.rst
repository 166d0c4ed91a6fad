Top hold margin: scan hops and the ECO's margins
================================================

The closure's top (commit fc0b422) was signed off with hold +7.1 ps at FF, below the +10.7 ps
that the run before it had. The flow's own report of the same layout read +12.2 ps. This
record gives the cause of the difference and the five changes tried. None was kept.

Cause
-----

The top's final database was timed in a scratch session at the fast corner with the flow's
constraints, once with the flow's SPEF and once with sign-off's FF SPEF, and the hold slack of
every end under 30 ps compared. Sign-off's extraction gives the same wires about 7% less
capacitance in all, but more delay on the long branches of the gated clock trees. Hold read
lower at sign-off where the capturing register's clock runs through more of a gated tree than
the launching one's, which is the case at the scan hops between stream slices:

.. list-table::
   :header-rows: 1

   * - Ends under 30 ps
     - Count
     - Worst at sign-off
     - Flow minus sign-off, median / 95% / worst
   * - scan inputs
     - 7,744
     - +7.1 ps (``u_stream_in.slice[5].data_stage[1][104]``)
     - 0.7 / 1.5 / 7.6 ps
   * - other inputs
     - 1,088
     - +14.1 ps (``u_vector_in.valid_first_q[0]``)
     - 3.9 ps (99%) / 6.5 ps worst

The worst path at sign-off::

    u_stream_in.slice[4].data_stage[1][175]/QN -> hold42356 -> hold42357
      -> u_stream_in.slice[5].data_stage[1][104]/SI
    capture clock 0.3564 ns (flow 0.3450), arrival 0.3678 ns (flow 0.3621)
    slack 0.0071 ns (flow 0.0122)

The flow's extraction was run again from sign-off's DEF with sign-off's cut resistances, and
with resistor limits of 0 and 10 ohms. Each gave the flow's SPEF again (163.58 pF on the
common nets against sign-off's 152.00 pF) and the same slacks, so the difference lies in the
extraction itself, and the flow has to keep the margin.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change
     - Flow, SS setup / FF hold
     - Sign-off, SS setup / FF hold
     - Result
   * - commit fc0b422: ECO margin 12 ps
     - +6.2 / +12.2 ps
     - +6.5 / +7.1 ps
     - signed off; hold short at the scan hops
   * - a. ECO hold margin 19 ps at every end
     - not reached
     - not run
     - 1,359 ends, 7,695 hold buffers; the ECO's routes left 542 faults and extraction
       stopped (RCX-0577)
   * - b. buffers in front of scan inputs to 19 ps, in the ECO alone
     - +6.0 / +5.4 ps after eco, +3.2 / +13.5 after eco2, -8.2 / +13.8 after eco3
     - not run
     - 660 buffers; routing them moved clock wires, an input port's hold fell to 5.4 ps,
       and later rounds traded it for setup
   * - c. scan inputs padded at the repair on the global routes, ECO margin 12 ps
     - +6.6 / +12.1 ps
     - +2.4 / +10.3 ps
     - scan hops cleared; port paths ``slope_data[87]`` (setup) and ``applied_valid`` to
       ``u_frame_seq.stream_ready_q`` (hold) left short; port skew failed
   * - d. c, with ECO margins 16 ps setup and 13.5 ps hold, a third round (commit 6c1bd15)
     - +14.1 / +14.6 ps
     - +9.7 / +11.5 ps
     - slack passed; port skew failed
   * - e. d, with the cells held in place while the route stage legalised the scan buffers
     - -7.9 / +11.9 ps after eco3
     - not run
     - the ECO rounds ended short of setup

In b, the cells that the repair left as they were were also held in place during
legalisation, and the result was the same to the ps, so the clock wires were moved by the
router. In c, the ECO's own report before routing read +12.0 ps of setup, and routing the
repaired nets took 5.4 ps of it, which is why d repairs with 16 ps in hand. Its logs::

    scan hold: 1608 buffers added                       (route)
    eco: before routing, setup wns 15.9 ps (slow), hold wns 14.3 ps (fast)
    eco: routed setup wns 7.4 ps (slow), hold wns 13.2 ps (fast)   (eco2 starts)
    eco: routed setup wns 14.1 ps (slow), hold wns 14.6 ps (fast)  (eco3: no round)

Sign-off of d, ``signoff run signoff/levanzo_mvm.toml --only slack,electrical,clocks -j 8``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Hold FF
   * - func
     - +9.7 ps
     - +110.7 ps
     - +11.5 ps
   * - shift
     - +517.7 ps
     - +587.4 ps
     - +11.5 ps
   * - bist
     - +9.7 ps
     - +110.7 ps
     - +11.5 ps

Slack passed 63 of 63 items and electrical 19 of 19, but clocks failed::

    fail port_skew/func/SS/core_clk: 0.042648 ns (at most 0.037035),
      u_vector_in.slope_port_q[111]$_DFF_P_/CLK at 0.6039, mean 0.5612; 33 of 2406 port registers over

c failed the same item with 42.7 ps. The slope port registers hang on one clock gate whose
output net drives 14 leaf buffers. In d it carried 26.3 fF against 21.8 fF at commit
fc0b422, with the gate and the leaf buffers at the same places, so its route had grown among
the scan buffers, and the leaf buffer's delay rose from 58 to 73 ps. At commit fc0b422 the
same check read 33.2 ps. Holding the placed cells during the route stage's legalisation (e)
gave other routes, and the ECO rounds then ended at -7.9 ps of setup in the flow's view. The
third round's report before routing read +12.9 ps, so routing the 714 nets that it changed
cost 20.8 ps. The ECO's timing before routing does not foresee the routes of the nets
that it changes, and the gap grows with the neighbours that the router moves.

Outcome
-------

None of the attempts gave a layout that passes every timing check with the 10.7 ps of hold,
so the flow went back to that of commit fc0b422 (commit 8aab9b9), whose layout was signed
off with hold +7.1 ps. The partition's layout and views were byte-identical in every attempt,
since it sets no scan hold margin. The miss stays listed in the README with its cause. The
next step is a fix that does not add cells near the port registers' clock gates: the scan
hops' hold taken at the clock tree (the stream slices' gated trees balanced to within the
extraction gap), or the ECO timing its new nets on global routes before it routes them.
