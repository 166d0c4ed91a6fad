Release 1.2: the SAT_COMMANDS engineering change
=================================================

Release 1.2 adds the read-only register SAT_COMMANDS (0x20) to the routed top of release 1.1.
The RTL, model and bench changes are the patches in ``eco/``, which ``make eco-tree`` applies
to a copy of the frozen sources. The layout change is three stages of ``flow/eco.mk`` on release
1.1's final database: ``eco-place`` (flow/top_sat_eco.tcl), ``eco-route``
(flow/top_sat_route.tcl, scripts/def_splice.py, flow/top_sat_join.tcl) and ``eco-final``
(flow/finish.tcl, the timing views, the GDS and flow/top_sat_hold.tcl). The partition and
release 1.1's top are rebuilt unchanged: ``make part-final top-final`` in the same checkout
after the change left both final databases and the sums of the README untouched.

Plan against result
-------------------

All counts are those of the last run, at 8 threads (``build/levanzo_mvm_eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (doc/plan.rst)
     - Result
   * - patch cells (gates and scan flops)
     - 115 to 121
     - 111 of the mapped 121 (repair took out 10 of its own buffers and inverters)
   * - tap buffers
     - 45
     - 45
   * - repeaters and repair buffers
     - 20 to 35
     - 45
   * - hold buffers
     - up to 10
     - 0
   * - cells added
     - 180 to 211
     - 201
   * - cells of release 1.1 moved, resized or removed
     - 0
     - 0 (the stage stops if one is)
   * - existing nets routed again
     - 68
     - 68
   * - new nets
     - one for each new cell output
     - 201
   * - fill cells under new cells
     - not planned
     - 930 taken out, the rest of release 1.1's 645,195 put back, gaps filled anew
   * - time at 8 threads
     - not planned
     - place 36 s, route 679 s (nine attempts), finish 76 s

The repair added more buffers than the 20 to 35 planned for the crossing, since the setup
margin of 80 ps on placement estimates also buffered the clip detector's long nets. The total
stays within the plan.

Worst paths before and after
----------------------------

The flow's own extraction, final database, slow corner for setup and fast for hold.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup
     - Hold
   * - release 1.1 (build/levanzo_mvm/final)
     - +6.2 ps, stream_data[1419] into slice 5
     - +12.2 ps, scan hop slice 4 to slice 5
   * - release 1.2 (build/levanzo_mvm_eco/final)
     - +7.7 ps, stream_data[1419] into slice 5
     - +9.9 ps, scan hop slice 3 to slice 2

The change's own ends (flow/top_sat_hold.tcl, eco_ends.rpt) keep 19.8 ps of hold at FF or
more, against the floor of 14 ps, and 21 ps of setup at SS or more. Note that the flow's
extraction of the ECO database differs from release 1.1's on 6,723 nets, 226 of them clock
nets, although the DEF of both differs only in the 68 rerouted nets and the new ones (compared
net by net). The ECO database is read from its DEF and release 1.1's was not, so the stream
scan hops read up to 4.7 ps more capture latency in the flow. Sign-off reads the DEF at both.

Attempts
--------

Each line is a run of the stage from release 1.1's database (runs/runs.csv).

1. The patch placed by its fan-in beside the output stage, on the leaf that clocks
   ``valid_shifted_q``: the router found pins that it could not reach with the other wires held
   (DRT-0073), and once they were moved left 365, 211 and 148 violations, all at (269-273,
   18-21) um, where M3 already carries over 400 um of wire in each 5 x 5 um square. The AND-OR
   gates ahead of the read data flops had been placed midway between their fan-in, which gave
   those flops -96 to -284 ps of setup on placement estimates. They are now anchored beside the
   flops. repair_design also moved a held cell by one site, so every held cell is fixed around
   each repair and legalization.
2. The patch moved as a group 25 um west to (240, 22) um: 72 violations on M2, shorts between
   held M2 wires and the scan flops' own M2 pins and blockages. A scan flop now takes no place
   under a held M2 wire, and the router is called again from its wires.
3. First routed layout: setup -47.1 ps, since the output stage's ``shifted_q`` nets carried the
   patch's branch (1.3 fF of wire in release 1.1, 10.3 fF after) into the saturation paths, and
   the kept count missed the read data flops by 42 ps, clocked from a leaf 30 um away.
4. The new flops on the nearest strong leaf of the reduction tree: setup +0.3 ps, but a scan hop
   into that leaf's own sinks fell from 20 to 4.2 ps of hold, since 20 more sinks slowed it.
5. Tap buffers, a leaf whose sinks kept 30 ps of hold, and the patch mapped with 55% of the
   period at its inputs: repair took a tap buffer out again (-25.8 ps from ``index_q[6]``) and
   the faster read select needed 22 hold buffers.
6. Tap buffers held and BUFx4, the AXI side of the patch mapped at 40%, setup margin 80 ps:
   setup +7.7 ps and hold +9.9 ps in the flow, 201 cells, routed after nine attempts. Kept.

The attempts of the last route, by the cells that the router could not reach or left beside a
violation: 4, 27, 1, 38, 1, 4, 1, 1, 1, then none. The last call's violations by iteration:
709, 387, 318, 90, 69, 56, 32, 31, 21, 14, 12, and 0 at the end. The stage can take up to twelve
attempts. The ones of 27 and 38 cells came from markers whose own nets gave the cells to move,
which the stage takes within about 6 um.

Checks of the ECO
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - patched bench, 12 runs (signoff --only design,bench)
     - PASS, 17 of 17 items
   * - four-state reset check on the patched RTL (make eco-sim4)
     - SIM4 PASS
   * - scan shift, ECO netlist with the ECO's stitch report (make eco-scan-shift)
     - PASS, 160 chains, 43,310 flops, chain 144 375 flops
   * - the same with the placement stage's report (make eco-scan-shift-stale)
     - fails as it must: ``chain 144: 375 flops traced, 355 in the report``
   * - scan capture (make eco-scan-capture)
     - PASS
   * - equivalence of the ECO netlist to the patched RTL (make eco-equiv)
     - PASS, 14 s
   * - BIST through the TAP, ECO netlist (make eco-gls-bist)
     - PASS, 80 of 80
   * - flat timing (make eco-flat-timing)
     - PASS, register to register +7.9 ps SS, +10.8 ps FF, core skew 84.6 ps SS, 41.5 ps FF;
       axi_clk may be 75.3 ps later or 47.8 ps earlier than core_clk
   * - BIST fail map on the ECO netlist (make eco-bist-map-gls)
     - PASS, 8 of 8 runs, each macro's own fail bit alone
   * - gated flops and SLVT (make eco-check-shares)
     - PASS, 99.8% of 43,334 flops gated, SLVT 10.0% whole and 7.2% at the top, 317,255 placed
       cells in all (release 1.1: 317,054)
   * - power ratios on the ECO netlist, benches of release 1.1 (make eco-check-power)
     - PASS, idle 3.2% and half 53.4% of 253.35 mW
   * - own drop table at 1.25 x (make eco-check-ir)
     - PASS, top 1.743% VDD and 1.571% VSS, as release 1.1
   * - hand-off of release 1.2 (make eco-handoff, eco-handoff-check, eco-view-check)
     - see below

The BIST, power and scan benches on the ECO netlist are those of release 1.1, which read no
new register. The patched bench runs on the RTL and, in sign-off's gate simulation, on the ECO
netlist.

A nested call of make in the first view check of release 1.2 laid out both levels again in its
own build folder, through the links to the partition's build and the ECO's final folder, and
wrote release 1.1's top over the ECO's final files while the first whole sign-off run was
reading them. That run was stopped. The partition's final GDS and DEF came out byte-identical,
the ECO's final files were made again from its routed database with the sums of before
(final.def fc53faf6..., final.gds a02fa486...), and the view check now names its steps in one
call. The whole sign-off run below was started afresh.

The hand-off of release 1.2 (``build/levanzo_mvm_eco/release/handoff``, 46 files) passed
``make eco-handoff-check`` (OpenSTA against the flow's timer with its input model, every
endpoint within bounds at both levels) and ``make eco-view-check`` (every figure within 2.0 ps or
within the range of its known cause).

Sign-off
--------

``signoff run signoff/levanzo_mvm_eco.toml -j 6 --record`` in the main checkout, 62 minutes:

::

    PASS  frozen       12 of 12 items passed
    FAIL  clocks       31 of 33 items passed
            fail port_skew/func/SS/core_clk: 0.04064 ns (at most 0.037035), u_vector_in.slope_port_q[26]$_DFF_P_/CLK at 0.6061, mean 0.5654; 14 of 2406 port registers over
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
            fail mvm_partition: no run of its own has judged this GDS
    FAIL  goals        16 of 17 items passed
            fail nets_rerouted/max: 269 (at most 68)
    SIGNOFF FAIL levanzo_mvm_eco (not signed off): 27 passed; failed: clocks, levels, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (sign-off of d67d592)
     - Release 1.2
   * - setup at SS, every mode
     - +6.5 ps
     - +12.4 ps
   * - hold at FF
     - +7.1 ps
     - +7.1 ps
   * - port skew at SS
     - 33.2 ps
     - 40.6 ps (limit 37.0)
   * - mutants, all and control
     - 28/30, 18/20
     - 28/30, 17/20
   * - cells added, removed, moved, resized
     - 
     - 201, 0, 0, 0
   * - nets routed again
     - 
     - 269 (68 existing, 201 new)

The port skew is the slope port registers', which failed the same way in one of release 1.1's
closure trials, when new wires ran beside the slope port gate's clock net. No clock wire moved
here, so the added load comes from the change's wires next to it at sign-off's extraction. A
keep-out around that net in the scratch routing session is the next step. The goal
nets_rerouted was set to the 68 existing nets from a trial of the frozen check whose new nets
were still unrouted; the figure counts the new nets too. The goal is kept as set and listed.
The levels check reads a whole run of the partition under build/signoff, which make signoff
runs first and which this run, made on its own, did not find.

The control mutant 105 (the BIST start delay compare inverted in mbist_ctrl, so that the
engines start about 47 cycles early) survives the patched bench and was caught by release
1.1's. The patched bench waits 33 cycles before its first STATUS poll, so that a BIST hold has
reached the core, and no longer sees the early start. The specification only bounds the start
(within 64 core cycles), so no test within it tells the mutant from the design.

DRC: the default draw of the whole run and draws with seeds 5 and 2, each PASS with no marker
beyond the stock classes, checked 569 of the 1,539 windows. Of the 53 windows that hold an
added cell or a rerouted wire (``python3 scripts/eco_windows.py``), 48 were checked and 5 were
not: columns and rows (16, 1), (22, 1), (2, 2), (5, 2) and (8, 2), in the band at x = 20 to 227
um, y = 10 to 30 um.

``signoff run signoff/mvm_partition.toml --release -j 3`` on the same build (the partition is
release 1.1's, rebuilt byte-identical) gave ``SIGNOFF PASS mvm_partition: 29 passed``.

Not run in this first session: ``make signoff`` from a clean checkout with the change,
``signoff run --release`` on the ECO configuration (it cannot pass with the two open rows), and
CI with the ECO lane. The sections below were added later.

Port skew: cause
----------------

Read with a probe of our own, not a check: OpenROAD's timer with sign-off's SS Liberty, its
SS extraction (the SPEF of each whole run) and the func constraints, the capture clock of
``u_vector_in.slope_port_q[26]`` expanded stage by stage, release 1.1 (sign-off run of the
clean checkout of 7fe87ff) against release 1.2 (``build/signoff_eco_2``). No clock cell or
wire differs, but six clock nets on the path carry more capacitance, and the register's clock
comes 9.6 ps later (1,292.2 ps against 1,301.8 ps from the edge at 740.7 ps):

.. list-table::
   :header-rows: 1

   * - Clock net (driver)
     - Load in 1.1
     - Load in 1.2
   * - clkbuf_2_2_0_core_clk
     - 12.52 fF
     - 13.96 fF
   * - clkbuf_leaf_9_core_clk
     - 9.87 fF
     - 11.10 fF
   * - clkbuf_9_9__f_core_clk
     - 19.59 fF
     - 21.86 fF
   * - clkbuf_leaf_18_core_clk
     - 9.44 fF
     - 10.07 fF
   * - clkbuf_leaf_43_core_clk
     - 6.65 fF
     - 6.94 fF
   * - the slope port gate's output
     - 21.84 fF
     - 24.37 fF

In sign-off's SS extraction the change's nets couple 60.4 fF onto 163 clock nets. The
largest are clknet_4_4_0__11287_ (4.12 fF), the slope port gate's output (4.11 fF),
clknet_9_9__f_core_clk (4.08 fF), clknet_5_4_0__11296_ (3.09 fF) and clknet_2_2_0_core_clk
(3.01 fF), nearly all from the tap nets (eco_sat_tap_net*). The slope port gate's tree and
the trunks above it run through x = 229 to 300 um, y = 1 to 34 um. The tap buffers beside the
output-stage registers and the patch group also stand there. This also explains most of the
extraction difference noted under the worst paths. 2,352 nets of release 1.1 that were not
rerouted have a coupling to a new or rerouted net in sign-off's extraction, and 1,031 in the
flow's. The rest of the 6,723 were not traced.

Port skew: keep-out trials
--------------------------

The scratch route was given routing blockages beside the held clock wires of M4 to M6 that are
at least 1 um long. Each trial ran first on the kept placement, with the router called up to
three times as in the stage (runs/runs.csv):

1. Rectangles two tracks wide on each side of 2,661 clock wires: 21,996 markers on the first
   call. A blockage that covers a held wire is read as a short.
2. Blockages only on the free stretches of those tracks, with room for the end-of-line rules
   (15,650 blockages): 1,127 markers, all in the patch group.
3. As 2, with no blockage within 3 um of a new cell (14,224 blockages): 74 markers next to 8
   new cells. The whole stage was then run from a fresh ECO placement. The loop re-placed
   4, 67, 2, 1, 19, 1, 1, 20, 29, 1 and 12 cells in turn, and its twelfth attempt still ended
   with 120 markers. It did not converge.
4. As 3, but only beside clock trunks, the 471 clock nets that drive a clock buffer or gate:
   91 markers with two tracks, 50 with one. The markers lie where the tap nets pass the slope
   port gate's trunks (x = 250 to 275 um, y = 0 to 25 um).

On the placement of attempt 12 of trial 3, the route without any blockage also ends with 15
markers, so that placement was at the edge as well.

More trials followed, each of the whole stage from a fresh ECO placement unless it says
otherwise. Port skew figures come from the SS timing files (sta.tsv) of ``signoff run --only
clocks`` on a configuration that names the trial's DEF. The skew is the latest core_clk sink
against the mean of all of them, which gives the 40.6 ps of the sign-off run exactly. The
clock check's own verdict was not waited for in these trials.

5. One track beside the trunks only: routed after 10 attempts (642 s). Flow setup +5.9 ps,
   hold +11.3 ps. Port skew 37.4 ps (slope_port_q[26] at 601.5 ps against 606.1).
6. One track beside every clock wire, with the 3 um room: routed after 10 attempts (486 s).
   Flow setup +8.7 ps, hold +11.0 ps. Port skew 37.1 ps, still over 37.0. The tap wires that
   are left beside the slope path's trunks (clknet_leaf_9_core_clk, clknet_9_9__f_core_clk,
   the slope port gate's output) run on M6 at the minimum spacing inside the room around the
   new cells, where no blockage is made.
7. As 6, with a room of 0.5 um: 12 attempts, and the last ended with 1,662 markers.
8. As 6, with the changed nets kept to M2-M5: 12 attempts, and the last ended with 148
   markers.
9. No blockage, but a rule of three times the spacing on M4-M6 for the changed nets. On the
   kept placement it routed on the first call, but the router keeps such a rule only from
   routed wires, not from held ones. Tap wires still ran at the minimum spacing beside held M6
   clock wires, and the outcome moved by chance. By our own probe, the register's clock was
   3.4 ps later than in release 1.1 with the rule on the 163 new nets, and 11.6 ps later with
   it on all 268.
10. Route clean first, then block beside the clock wires that changed wires ran beside, and call
    the router again from its wires. The router left its wires on the new blockages (352
    markers). Routed again from the start around those 866 blockages: 96 markers, with 222
    runs still beside 126 clock wires.

11. As 6, with the room on M4 and M5 only and M6 blocked up to the new cells: 12 attempts, and
    the last stopped with a tap buffer's input left without pin access.

No trial was kept, and the route stage is 3428f34's. The mechanism is that the held clock
nets lose their double-spacing routing rule as special wires. The tap buffers must sit beside
the output-stage registers, and those registers stand among the slope port gate's trunks.
Trial 6 comes within 0.1 ps. The next step is to move the patch group and the taps' long
runs off those trunks, for example by a placement region for the patch group away from
x = 229 to 300 um, and then to route with trial 6's blockages.

The row stays in signoff/pending.

More DRC draws
--------------

Four more draws of the same ECO GDS (sums as above), ``signoff run
signoff/levanzo_mvm_eco.toml --only drc -j 3 --seed N`` with seeds 1, 3, 4 and 6, two at a
time. Each drew 308 of the 1,539 windows, ran 53 to 56 minutes and passed, with no marker
beyond the stock classes. ``make eco-drc-windows`` over the seven draws (the whole run's
default draw and seeds 1 to 6) gave:

::

    levanzo_mvm: 7 runs, 882 of 1539 windows checked (57.3%)
    eco windows: 201 cells added, 269 nets rerouted or new, 53 windows of 57 x 27 hold them
    eco windows: 51 of 53 checked by 7 draws
    window   2   2  x   19.747 y   19.920  -
    window   8   2  x   78.988 y   19.920  -

Windows (2, 2) and (8, 2), in the band at x = 19.7 to 29.6 um and 79.0 to 88.9 um, y = 19.9
to 29.9 um, were not drawn. (2, 2) holds wires of the change only, and (8, 2) one repeater of
the crossing (load_slew67240) and its wires. The draws
are random, so each window has about one chance in five per draw.

Clean checkout
--------------

``make THREADS=8 signoff`` in a fresh clone of commit 3428f34 with an empty build folder took
16,110 s. Both levels rebuilt to release 1.1's sums. The ECO's route took 9 attempts, 624 s,
and its final DEF and GDS came out byte-identical to the main checkout's
(``fc53faf6...``, ``a02fa486...``). Every project step passed. The three sign-off runs
ended::

    SIGNOFF PASS mvm_partition: 27 passed
    SIGNOFF PASS levanzo_mvm: 28 passed
    ERROR gatesim      12 of 13 items passed
            error synth/build: files.synth: there is no file build/levanzo_mvm_eco/synth/synth.v
    OPEN  clocks       31 of 33 items passed   (the port skew row)
    FAIL  goals        16 of 18 items passed
            fail nets_rerouted/max: 269 (at most 68)
            fail pending/nets_rerouted: nothing fails under the pending row levanzo_mvm_eco:goals:nets_rerouted: remove the row
    SIGNOFF FAIL levanzo_mvm_eco (not signed off): 24 passed; failed: gatesim, size, equiv, goals; open: clocks

Two faults of the project showed here that the main checkout's run did not:

- make signoff never built the patched top's synthesis (``make eco-synth``), which the ECO
  configuration reads as files.synth, so gatesim, size and equiv could not run. Commit
  4726247 adds the step. In the same clone, ``make eco-synth`` followed by ``signoff run
  signoff/levanzo_mvm_eco.toml --only size,equiv,gatesim -j 8`` gave PASS size (2 items),
  equiv (6) and gatesim (24).
- The pending row of the goal named it without its bound, so it did not match the item
  nets_rerouted/max. The row now names the item.

Setup, hold, slack, electrical, frozen, lvs, drc, mutants (survivors as before, 105 among
them), levels and the rest passed. ``signoff run --release`` on the ECO configuration was not
run, since it cannot pass with the two rows open.

Seeds 7 and 8 (also PASS, no marker beyond the stock classes) drew 40 of the 53 windows
between them, but neither (2, 2) nor (8, 2): after nine draws, 51 of the 53 windows that hold
the change are checked.
