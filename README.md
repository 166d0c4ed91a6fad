# levanzo-mvm

levanzo-mvm is the pseudo-open-loop tomographic reconstructor of a laser-tomography
adaptive-optics controller. Each 1 kHz frame it adds the interaction matrix times the applied
mirror commands to 4,096 measured slopes, and multiplies the result by the 512 x 4,096
tomographic matrix into 512 new commands. Both matrices stream in from package memory at
2,048 bits a cycle. The block is built in ASAP7 at 1.35 GHz as a top, `levanzo_mvm`, holding
eight hardened partitions, `mvm_partition`, each with 14 multiply-accumulate lanes and ten
SRAMs (80 in all).

![floorplan of the top](runs/levanzo_mvm_floorplan.png)

The picture shows the top's final GDS of commit fc0b422, drawn by `make top-readme-picture`: the eight partitions with their SRAMs (orange) and cells,
the band and the row channel with the top's cells, and the M8 (red) and M9 (blue) mesh.

**Release 1.2** adds the read-only register SAT_COMMANDS (0x20), the count of each frame's
commands that the output saturation clipped, as an engineering change on the routed top of
release 1.1, which stays the frozen base and rebuilds to the sums below. The change is the
patches in eco/ and three stages of flow/eco.mk on release 1.1's final database: 201 cells
added (the patch, 45 tap buffers beside the registers it reads, 45 repeaters), 68 existing nets
routed again on M2 to M6 with every other wire held, no cell of release 1.1 moved, resized or
removed (runs/2026-12-24_release_1.2_eco.rst, doc/plan.rst Release 1.2 engineering change).
Its sign-off configuration is signoff/levanzo_mvm_eco.toml, with a frozen table and the plan's
goals. **Release 1.2 is not signed off.** `make THREADS=8 signoff` in a fresh clone of commit
3428f34 with an empty build folder took 16,110 s (runs/2026-12-24_release_1.2_eco.rst, Clean
checkout). It rebuilt both levels to release 1.1's sums below, and the ECO to the main
checkout's bytes (final DEF `fc53faf6...`, GDS `a02fa486...`). Every project step passed. It
gave `SIGNOFF PASS mvm_partition: 27 passed` and `SIGNOFF PASS levanzo_mvm: 28 passed`, and
`SIGNOFF FAIL levanzo_mvm_eco` with 24 checks passed:
- gatesim, size and equiv could not run. make signoff did not build the patched top's
  synthesis, which that configuration reads. Commit 4726247 adds the step. In the same clone,
  `make eco-synth` followed by `signoff run --only size,equiv,gatesim` then passed all three
  (2, 6 and 24 items).
- goals failed on nets_rerouted, 269 against 68, as listed. Its pending row named the goal
  without its bound and did not match. The row is corrected.
- clocks is open on the listed port skew, 40.6 ps against 37.0.

Setup, hold, DRC, frozen, LVS, levels and the rest passed as in the main checkout's run.
`signoff run --release` on the ECO configuration was not run: it cannot pass with two rows
open. The cause of the port skew is found but not fixed (Known weaknesses).

**Status: signed off at both levels. Release 1.1 is commit 7fe87ff.** It changes views,
scripts, benches and documents only: the hand-off constraints stand alone, one file for each
level, mode and corner; every mode has Liberty views at SS, TT and FF; each level has a scan
description; and `make handoff` makes again whatever is stale by content. In a fresh clone of
commit 7fe87ff with an empty build folder, `make signoff` built both levels to GDS, ran every
project check, the new hand-off, view and BIST fail-map checks among them, and gave SIGNOFF
PASS at `mvm_partition` (27 checks) and at `levanzo_mvm` (28 checks), ending `make signoff:
every step passed`. `signoff run --release` then gave SIGNOFF PASS at both levels on that
build (runs/2026-12-24_release_1.1.rst). The commits after 7fe87ff add records, documents
and the reader of the DRC draws' windows, and change the hand-off: each level's folder now also
has the TT constraints, and `make handoff-check` times every mode at SS, TT and FF and compares
OpenSTA with the flow's timer endpoint by endpoint (runs/2026-12-24_timer_comparison.rst). The
layouts, and every other step of make signoff, are unchanged. `make signoff` in a fresh clone
of commit d67d592 with an empty build folder passed again, every step and SIGNOFF PASS at both
levels, in 129 minutes, with the same figures and layout sums
(runs/2026-12-24_make_signoff_after_1.1.rst). The final GDS and DEF of both levels are
byte-identical to those of release 1.0 (commit 1094c96, rebuilt for the comparison):

| File | sha256 |
|---|---|
| mvm_partition final GDS | `a85645f98f5c759652380cfdf22d5826f50d401d63c42e5673e807e461dbbf7f` |
| mvm_partition final DEF | `37909c5867492c0b3c52fe761a2a7b8dce03697ac0e04b632e0c6d125848ba59` |
| levanzo_mvm final GDS | `648fd5e0ff401d8e109593ca935a864efadbbbd45dad0c0fed01e8824c236c46` |
| levanzo_mvm final DEF | `39aaba3cf8aaf3e60429985443ebdc3f0ca77109d17f6ce9bb3bb44eb4c5ab6e` |

The figures below come from the make signoff runs of 7fe87ff and d67d592, which agree, unless the row says otherwise. Open:
the top's hold at FF is +7.1 ps against the +10.7 ps it meant to keep, DRC has checked
90.9% of the partition but 62% of the top, and OpenSTA reads the hand-off up to 22.9 ps away
from the flow's timing (Known weaknesses). RTL freeze is declared (runs/2026-12-23_rtl_freeze.rst). The
integration notes for the chip team are in doc/integration.rst.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Lanes L | 6 to 14 | 14 (37 row groups) | bench, workload |
| Latency, last slope to last command | at most 512 G + 64 = 19,008 cycles | 18,971 cycles, stream never stalled | bench, workload |
| Placed cells | about 330,000 | 317,054 (31,335 a partition, 66,374 at the top) | sign-off placed_cells |
| Partition utilization | 63% of the free area | 63.2% at the floorplan with taps, 65.4% placed (band 62 to 66%), 70.1% routed | partition floorplan stage, `make part-check`, route stage |
| Outline | about 2.2:1, long side south | 562.79 x 268.92 um, 2.09:1, 151,345 um2 | sign-off goals |
| Channels between partitions | at most 12 um | 6.8 um columns, 10.8 um row, 11.0 um west | `make top-check` |
| Partition timing, all modes | slack at least 0 | setup +14.5 ps (SS), hold +13.3 ps (FF) | partition sign-off |
| Top timing, all modes | slack at least 0 | setup +6.5 ps (SS), hold +7.1 ps (FF) | top sign-off |
| Core skew through the hierarchy | at most 120 ps | 73.6 ps SS, 34.6 ps FF | `make flat-timing` |
| Flat timing, register to register | slack at least 0 | setup +9.8 ps (SS), hold +12.2 ps (FF) | `make flat-timing` |
| Flops behind clock gates | at least 95% | 99.8% whole design | `make check-shares` |
| SLVT share | at most 25% of cells | under 25% at both levels (doc/power_tables.rst) | `make check-shares` |
| Idle and half-load standard-cell power | at most 15% and 58% of full load | 3.1% and 53.4% (253.3 mW full) | `make check-power` |
| Static drop, sign-off, full load | 2.0% at the top | partition 0.19%, top 1.75% VDD and 1.87% VSS | sign-off ir |
| Static drop at 1.25 x full load | 3% in all (0.5% partition, 2.5% top) | partition 0.37%, top 1.74% (own table) | `make check-ir` |
| DRC | no marker beyond a stock block's classes | 0 on every draw: partition 109 draws covering 140 of 154 windows (90.9%), top 8 draws covering 951 of 1,539 (74.5% of the band and channels) | sign-off drc, runs/2026-12-24_drc_coverage.rst |
| Scan chains | at most 500 flops, one clock each | 16 of 255 a partition, 160 at the top | `make scan-shift` |
| Scan capture | every clock gate transparent in capture | 43,290 flops, 0 mismatches, 99 of 99 gates exercised | `make scan-capture` |
| Memory BIST through the TAP | every macro, final netlist | 80 of 80 pass; a stuck bit in each of the 80 SRAMs sets its own fail bit alone (RTL), one SRAM a partition on the netlists | `make gls-bist`, `make bist-map`, `make bist-map-gls` |
| Equivalence of the last netlists | proved | partition 327 s, top 12 s | `make signoff` |
| Mutants caught | 85% over all modules, 70% in control | top 28/30 and 18/20, partition 27/30 and 18/20 | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| CI time | about 30 minutes | 26 min 41 s for release 1.1's checks (commit 2d90db7); 3,286 s (55 min) with release 1.2's lane run last (CI of the landing of 3428f34): missed. The lane now runs beside the top's checks, not timed yet | `.ci/run` in a fresh clone, CI on landing |
| Hand-off constraints | stand alone, every endpoint constrained | no file sourced, one per mode at SS, TT and FF; the flow's timer on the hand-off folder gives its final timing to 0.00 ps; OpenSTA leaves no endpoint unconstrained, and with the flow's timer set to its input model agrees within 0.15 ps on every worst slack but the top's shift (Known weaknesses) | `make handoff-check` (runs/2026-12-24_timer_comparison.rst) |
| Timing views of every mode | match the netlist | within 2.0 ps per port group, but for the resets, the scan ends in func and 8.3 ps on AXI4-Lite (Known weaknesses) | `make view-check` |
| Skew the chip may add, axi_clk to core_clk | established | axi_clk at most 59.5 ps early or 77.5 ps late | `make flat-timing` |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, every project check passed, and at the release bars | `make signoff` of commits 7fe87ff and d67d592, `signoff run --release` of 7fe87ff |

Release 1.2, the top with SAT_COMMANDS (signoff/levanzo_mvm_eco.toml), in the main checkout
of the commit that adds this table (runs/2026-12-24_release_1.2_eco.rst):

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Change scoped to the new register | release 1.1 held, plan's figures | 201 cells added (plan 180 to 211), 0 removed, resized or moved, 68 existing and 201 new nets routed (goal 68: missed as set), M7 to M9 and their vias unchanged | sign-off frozen and goals |
| Clocks at the ports | port skew at most 37.0 ps | 40.6 ps at SS (release 1.1 33.2 ps): missed | sign-off clocks |
| Top timing, all modes | slack at least 0, no more than 1 ps below 1.1 | setup +12.4 ps (SS), hold +7.1 ps (FF) | sign-off slack, goals |
| Register function | SAT_COMMANDS against the model on every frame | 12 runs pass on the RTL and the ECO netlist | sign-off bench, gatesim |
| Equivalence, ECO netlist to patched RTL | proved | proved (sign-off equiv; eqcheck 14 s) | sign-off equiv, `make eco-equiv` |
| Scan | chains through the new flops | 160 chains, 43,310 flops, chain 144 375; fails with the placement stage's report | `make eco-scan-shift`, `eco-scan-shift-stale`, `eco-scan-capture` |
| Memory BIST through the TAP | every macro, ECO netlist | 80 of 80; fail map 8 of 8 | `make eco-gls-bist`, `eco-bist-map-gls` |
| Flat timing | slack at least 0, skew at most 120 ps | reg-reg +7.9 ps (SS), +10.8 ps (FF), skew 84.6 / 41.5 ps; axi_clk 47.8 ps early or 75.3 ps late at most | `make eco-flat-timing` |
| Power, gated flops, drop | as release 1.1 | idle 3.2%, half 53.4%; 99.8% gated; 1.74% VDD at 1.25 x | `make eco-check-power`, `eco-check-shares`, `eco-check-ir` |
| DRC of the change | every window with an added cell or rerouted wire | 0 markers beyond the stock classes on 9 draws (default, seeds 1 to 8); 51 of the 53 windows that hold the change checked, (2, 2) and (8, 2) not drawn by any | sign-off drc, `make eco-drc-windows` |
| Hand-off of release 1.2 | as release 1.1's | 46 files; hand-off check and view check pass | `make eco-handoff`, `eco-handoff-check`, `eco-view-check` |
| Mutants, coverage | as release 1.1 | 28/30 and 17/20; 100% lines and branches | sign-off mutants, coverage |

signoff/pending lists the port skew and the nets_rerouted goal of release 1.2. The run records in runs/ say what failed and what went unchecked.
Power and drop figures rest on the typical-only fakeram
Liberty, so they are estimates.

## Repository

| Folder | Contents |
|---|---|
| eco/ | release 1.2's change: the patches to the frozen RTL, model and testbench, and the patch logic that the ECO stage maps and places |
| doc/ | the plan (specification with floorplan and clocking), the interface specification, the design review, the integration notes (doc/integration.rst) with the generated pin order and power tables |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two SRAM macros (with a stuck-bit hook and a march monitor), the clock-gate cell and the kit's sequential cells |
| model/ | Python reference model and the generator of the testbench vectors |
| tb/ | the self-checking top-level testbench, the four-state reset bench and the scan shift and capture benches |
| tests/ | model tests, and the generated vectors in tests/cases/ |
| constraints/ | SDC per level and mode (func, shift, bist), and the layout and view files |
| flow/ | stage scripts (floorplan, grid, scan, placement, clock tree, routing, ECO, finish, checks) and settings by level |
| scripts/ | the CI script, bump plan, report tables, cell models, chain lengths and the chain tracer of the capture bench |
| tools/ | the tool include, the synthesis script, the hooks, the simulation and equivalence scripts, and the notes on which tool runs each step |
| signoff/ | sign-off configurations, the locked limits and the open items |
| runs/ | the table of runs (runs.csv), sign-off figures (signoff.csv), run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst, with OpenROAD,
Yosys, Verilator and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

## Use

    make part-final                   # the partition from synthesis to GDS, LEF and Liberty views
    make top-final                    # the top from synthesis through routing, ECO and GDS
    make handoff                      # GDS, LEF, Liberty of every mode, netlist, SPEF, SDC and scan description of both levels
    make view-check                   # each Liberty view against its netlist, port group by port group
    make handoff-check                # the hand-off constraints timed alone, against the flow's timing
    make handoff-tables               # power, share and drop tables of the hand-off (doc/power_tables.rst)
    make top-readme-picture           # the floorplan picture above, from the top's final GDS
    make part-check top-check         # floorplan and scan targets on the placed layouts
    make flat-timing                  # both levels flat, every mode at SS and FF, and core skew
    make equiv-part equiv-top         # the last netlist of each level against its RTL
    make check-shares                 # clock-gated flops and SLVT share
    make scan-shift gls-bist          # shift through every chain, BIST through the TAP
    make bist-map bist-map-gls        # a stuck bit in each SRAM in turn, and its fail bit
    make scan-capture                 # load, one capture pulse and unload on every chain
    make gls-activity check-power     # gate-level activity, and the power ratios
    make check-ir                     # static drop at 1.25 x full load, per rail and level
    make sim4                         # four-state check of the outputs after reset
    make signoff                      # all of the above and both whole sign-off runs
    make ci                           # the test command

`make ci` runs the model tests, `signoff run --only lock,design,bench,coverage` at both levels
with the mutants at the top, the four-state reset check, the flow at full size to GDS at both
levels, the floorplan and scan checks, `signoff run --early` on each placed layout,
`signoff run --only routing,slack` on each routed layout, the partition's cell shares, and the
equivalence of both levels' final netlists, and release 1.2's lane: the patched tree and its
bench, the ECO stages at full size with the router's DRC, `signoff run --only slack` on the ECO
layout and the ECO's equivalence. The function checks, the flow and the partition's
layout checks run in three lanes side by side with pinned cores (scripts/ci.sh), and each check
reports and counts on its own. It ends on a line `ci: N passed, M failed`. With release 1.2's
lane run after the top's checks, CI on the landing of 3428f34 passed in 3,286 s, over the 30
minutes asked. The lane now starts when the top's layout is done and runs beside its checks,
with the cores oversubscribed. Its time is not known until CI runs on this landing. In a fresh clone of
commit 2d90db7, `.ci/run` gave `ci: 15 passed, 0 failed` in 26 minutes 41 seconds, beside
DRC draws of the partition on three cores; the partition's equivalence at three threads ended
it, and it now runs on six after the top's mutants. build/ may be a link to a cache folder;
every result is rebuilt from the committed files, and that clone rebuilt both levels' final
GDS to the same bytes as this checkout's build.

## Known weaknesses

- Release 1.2: the patched bench does not catch SAT_COMMANDS loading without the sequencer's
  frame_active, which differs only when a BIST hold enters in the few cycles between a frame's
  last step and its last command write, a moment the bench cannot hit through the TAP. The
  change's own netlist checks of scan, BIST, power and activity run release 1.1's benches,
  which read no new register; the patched bench runs on the ECO netlist only in sign-off's gate
  simulation. The flow's extraction of the ECO database, read from its DEF, differs from
  release 1.1's on 6,723 nets (226 clock nets) although only 68 existing nets changed in the
  DEF. The stream scan hops read up to 4.7 ps more capture latency in the flow. Most of it is
  coupling to the new wires: 1,031 nets of release 1.1 couple to a new or rerouted net in the
  flow's extraction, and 2,352 in sign-off's. The rest was not traced. The ECO route needed
  nine placement attempts to give every new pin access past the held wires.
- Release 1.2's port skew (40.6 ps against 37.0 at SS) comes from the scratch route. The held
  clock nets are special wires there and lose their double-spacing rule, so the tap nets run
  on the tracks beside the slope port gate's output and the trunks above it. That coupling is
  60 fF on 163 clock nets. Eleven route trials with blockages beside the clock wires, a wider
  spacing rule or a second routing round did not fix it. The best one routed and read 37.1 ps;
  the others did not route in the patch group. Release 1.2 run record, sections on the port
  skew.
- CI with release 1.2's lane took 3,286 s on the landing of 3428f34, over the 30 minutes
  asked. The lane now runs beside the top's checks, and its time will be known from CI on this
  landing.

- The top's hold slack at FF is +7.1 ps, below the +10.7 ps of the run before the closure. It
  is set by the scan hops between stream slices, where sign-off's extraction reads hold up to
  7.6 ps below the flow's. Five changes were tried (runs/2026-12-23_hold_margin.rst). Buffers in
  front of the scan inputs gave +11.5 ps of hold and +9.7 ps of setup at sign-off but failed
  port skew (42.6 ps against 37.0 ps) on the slope port registers, and the other changes ended
  short of setup in the flow, so none was kept.
- Nine mutants survive, each with the reason why no input within the specification tells it
  from the design (runs/2026-12-23_mutants.rst). At the top: the TAP's UPDATE_DR decode with a
  constant bit inverted, which is equivalent in the netlist; pol_shift loaded on every cycle,
  since the control changes only at a frame start or a reset; the stream_ready reset term,
  visible only with a reset shorter than its 16-cycle minimum; the BIST engine's last position
  of an element, hidden because the top waits for all eight partitions. In the partition: the
  drain's last-row bit (both last rows are odd), the bank-1 address priority (bank 1 is never
  written and read in one cycle), and three reset terms of the drain and its enable that the
  next frame start clears.
- The BIST fail map is tested with one stuck bit a macro (bit 45 of word 77), on every macro
  in the RTL but on 8 of the 80 in the netlists, so it shows the wiring of the fail bits and not
  the March C- coverage of other faults. The models' check after a whole March C- run does not
  judge accesses within a run cut short by a core reset.
- Sign-off's static drop draws each partition's power on the line through its centre. The
  top's grid is laid so that every copy meets the same straps there, which is what brought the
  drop under its limit. A run of the top's drop alone, while the partition's own run is stale,
  gives the partitions no power at all and passes; only a run after the partition's whole run
  counts.
- The partition's 0.608 um M6 pins keep pdngen's 288 nm V5 cuts, so V5.M6.AUX.2 (a V5 as wide
  as its M6) marks about 15,000 places a draw against 4,850 with the kit's pins. Stock blocks
  break the rule too, and sign-off does not judge it.
- The sampled DRC has seen 140 of the partition's 154 windows in 109 draws (90.9%) and 951 of
  the top's 1,539 in eight (503 of the 675 in the band and channels). The draw favours windows
  with more signal wires, so those over the SRAMs are rarely drawn: the 14 partition windows
  never drawn each lie 87% or more under an SRAM (runs/2026-12-24_drc_coverage.rst).
- The partial clear of CTRL by an asynchronous axi_rst_n cannot be shown in simulation. The fix
  rests on the synchronous reset structure, which the crossing check reads in the netlist.
- trst_n is listed as a crossing of its own kind, which the sign-off command does not verify.
- The top's slope hold-off is global, so slope beats arrive at most one in seven cycles.
- Flat timing holds the partitions' BIST select in the bist mode only. The func session leaves
  it free and so also times the engine's paths into the SRAMs, which is pessimistic. Its port
  budgets count from the mean arrival over both levels, so port paths are shown there and not
  judged.
- The scan capture run is zero-delay with every clock in phase, so it checks the capture logic
  and the clock gates but not capture timing, and its patterns are pseudo-random with no fault
  coverage. The activity runs start from a random two-state state.
- A timing view cannot hold a `set_max_delay -ignore_clock_latency` bound, so the views give
  the resets (core_rst_n up to 488 ps, trst_n up to 119 ps) and the scan ends in func more
  recovery or setup slack than the netlist. The top's views are up to 8.3 ps pessimistic on
  AXI4-Lite input setup with scan_en held at 0: the view keeps the flow's timer's joint-input
  pessimism there where the netlist's timing does not (runs/2026-12-24_timer_comparison.rst).
- OpenSTA reads the hand-off folder 0.3 to 4.7 ps away from the flow's timing in func and up
  to 22.9 ps in the top's shift, so the 1 ps aim is met by the flow's timer alone. The files are
  not the cause: the flow's timer times a gate's inputs that carry one signal as switching
  together (all of the func difference), takes an output budget's reference arrival from the
  other side of the clock than OpenSTA (OpenSTA gives output ports up to 73 ps more slack at the
  top at SS, and the top's shift worst path 22.9 ps), and credits a shared clock path between
  unlike edges differently (4.2 ps on the TAP's half-cycle path), which was not traced
  (runs/2026-12-24_timer_comparison.rst). OpenSTA also needs a copy of the kit's clock-gate
  Liberty without the open-gate condition on its fall arc to time shift.
- The scan description's flop order comes from the same chain tracer as the capture bench, and
  the shift simulation checks only each chain's length and inversion.
- The floorplan, grid, pin and ECO scripts are still kept per level, and so are the tree
  stage's checks of the hard blocks' clock pins.
- The SRAM clock pins stay on the leaves that the tree builder gives them. The tree stage
  checks that they lie within the registers' arrivals.
- Power and drop figures rest on the typical-only fakeram Liberty, so they are estimates.
