# levanzo-mvm

levanzo-mvm is the pseudo-open-loop tomographic reconstructor of a laser-tomography
adaptive-optics controller. Each 1 kHz frame it adds the interaction matrix times the applied
mirror commands to 4,096 measured slopes, and multiplies the result by the 512 x 4,096
tomographic matrix into 512 new commands. Both matrices stream in from package memory at
2,048 bits a cycle. The block is built in ASAP7 at 1.35 GHz as a top, `levanzo_mvm`, holding
eight hardened partitions, `mvm_partition`, each with 14 multiply-accumulate lanes and ten
SRAMs (80 in all).

![floorplan of the top](runs/levanzo_mvm_floorplan.png)

The picture shows the top's final GDS of release 1.2, drawn by `make top-readme-picture`: the
eight partitions with their SRAMs (orange) and cells, the band and the row channel with the
top's cells, and the M8 (red) and M9 (blue) mesh.

**Status: release 1.2 is signed off at both levels.** Release 1.2 adds the read-only register
SAT_COMMANDS (0x20), the count of each frame's commands that the output saturation clipped, and
keeps BIST_STATUS's fail bits in tck registers, so that done and the fail bits of every capture
belong to one state, across a core reset too (runs/2026-12-25_release_1.2.rst). The partition
is release 1.1's and rebuilds to its sums. The top is laid out again from its sources by the
same flow, so its cells and wires are new, while its ports, pin places, outline, grid and bumps
are release 1.1's. In the main checkout, starting from an empty build folder, `make THREADS=8
signoff` on the sources of commit 38d63e1 (the RTL, constraints and flow of every later
commit are the same) built both levels to GDS, ran every project check and
gave `SIGNOFF PASS mvm_partition: 28 passed` and `SIGNOFF PASS levanzo_mvm: 29 passed`, in
148 minutes. Its view check failed on two causes that the run record gives, and passed when run
again with their ranges (Known weaknesses). `signoff run --release` then gave `SIGNOFF PASS
mvm_partition: 29 passed` and `SIGNOFF PASS levanzo_mvm: 30 passed` on that build. The figures below come from that run
unless the row says otherwise. Final layouts:

| File | sha256 |
|---|---|
| mvm_partition final GDS | `a85645f98f5c759652380cfdf22d5826f50d401d63c42e5673e807e461dbbf7f` |
| mvm_partition final DEF | `37909c5867492c0b3c52fe761a2a7b8dce03697ac0e04b632e0c6d125848ba59` |
| levanzo_mvm final GDS | `1cce11f5033421012888cef54759522ea44776d0f6e55e2e8d14732429c739f1` |
| levanzo_mvm final DEF | `9dccf1a54e3cb6edf93c50a904521bc1a10d0f6920cc78fcbb43a5bca93218c6` |

Release 1.1 is commit 7fe87ff, signed off at both levels and at the release bars
(runs/2026-12-24_release_1.1.rst); its top GDS and DEF had the sums `648fd5e0...` and
`39aaba3c...`. Release 1.2 was first made as an engineering change on release 1.1's routed top.
Its patches, stages and sign-off configuration (eco/, flow/eco.mk, flow/top_sat_*.tcl,
signoff/levanzo_mvm_eco.toml) stay in the tree but are no longer built, and run at commit
012ca36 (runs/2026-12-24_release_1.2_eco.rst). That change ended with port skew 40.6 ps against
37.0 ps. The top laid out from its sources reads 29.4 ps.

Open: DRC has checked 810 of the new top's 1,539 windows, the views are up to 6.9 ps optimistic
on two inputs, OpenSTA reads the hand-off up to 24.4 ps away from the flow's timing, and CI's
time without the engineering change's lane is not yet measured (Known weaknesses). The
integration notes for the chip team are in doc/integration.rst.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Lanes L | 6 to 14 | 14 (37 row groups) | bench, workload |
| Latency, last slope to last command | at most 512 G + 64 = 19,008 cycles | 18,971 cycles, stream never stalled | bench, workload |
| Placed cells | about 330,000 | 315,832 (31,335 a partition, 65,152 at the top) | sign-off placed_cells, `make check-shares` |
| Partition utilization | 63% of the free area | 63.2% at the floorplan with taps, 65.4% placed (band 62 to 66%), 70.1% routed | partition floorplan stage, `make part-check`, route stage |
| Outline | about 2.2:1, long side south | 562.79 x 268.92 um, 2.09:1, 151,345 um2 | sign-off goals |
| Channels between partitions | at most 12 um | 6.8 um columns, 10.8 um row, 11.0 um west | `make top-check` |
| Partition timing, all modes | slack at least 0 | setup +14.5 ps (SS), hold +13.3 ps (FF) | partition sign-off |
| Top timing, all modes | slack at least 0 | setup +9.5 ps (SS), hold +8.9 ps (FF) and +6.2 ps (TT) | top sign-off |
| Clocks at the ports | port skew at most 37.0 ps | core_clk 29.4 ps (SS) | top sign-off clocks |
| Core skew through the hierarchy | at most 120 ps | 50.8 ps SS, 30.7 ps FF | `make flat-timing` |
| Flat timing, register to register | slack at least 0 | setup +9.8 ps (SS), hold +13.5 ps (FF) | `make flat-timing` |
| Flops behind clock gates | at least 95% | 99.8% whole design | `make check-shares` |
| SLVT share | at most 25% of cells | 10.1% whole design, 7.6% top, 10.8% partition | `make check-shares` |
| Idle and half-load standard-cell power | at most 15% and 58% of full load | 3.2% and 53.4% (251.8 mW full) | `make check-power` |
| Static drop, sign-off, full load | 2.0% at the top | partition 0.19%, top 1.75% VDD and 1.87% VSS | sign-off ir |
| Static drop at 1.25 x full load | 3% in all (0.5% partition, 2.5% top) | partition 0.37%, top 1.87% (own table) | `make check-ir` |
| DRC | no marker beyond a stock block's classes | 0 on every draw. Partition: 109 draws of its unchanged layout cover 140 of 154 windows (90.9%). Top: six draws of the new layout (the whole run's and seeds 1 to 5) cover 810 of 1,539 windows (52.6%), 462 of the 675 in the band and channels (68.4%) | sign-off drc, runs/2026-12-24_drc_coverage.rst, runs/2026-12-25_release_1.2.rst |
| Scan chains | at most 500 flops, one clock each | 16 of 255 a partition, 160 at the top, longest 355 | `make scan-shift` |
| Scan capture | every clock gate transparent in capture | 43,394 flops, 0 mismatches, 100 of 100 gates exercised | `make scan-capture` |
| Memory BIST through the TAP | every macro, final netlist | 80 of 80 pass; a stuck bit in each of the 80 SRAMs sets its own fail bit alone (RTL), one SRAM a partition on the netlists | `make gls-bist`, `make bist-map`, `make bist-map-gls` |
| BIST_STATUS across a core reset | done and fail bits of one state | 21 reset leads and three stopped-tck states, each reading the run's results or all 0; both runs fail on the sources before the change | bench, bist_reset_capture and bist_reset_stopped |
| Equivalence of the last netlists | proved | partition 421 s, top 15 s | `make equiv-part`, `make equiv-top`, sign-off equiv |
| Mutants caught | 85% over all modules, 70% in control | top 28/30 and 17/20, partition 27/30 and 18/20 | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| CI time | about 30 minutes | 26 min 41 s for release 1.1's checks (commit 2d90db7); not yet measured for this commit | `.ci/run` in a fresh clone, CI on landing |
| Hand-off constraints | stand alone, every endpoint constrained | no file sourced, one per mode at SS, TT and FF; the flow's timer on the hand-off folder gives its final timing to 0.00 ps; OpenSTA leaves no endpoint unconstrained, and with the flow's timer set to its input model agrees within 0.3 ps on every worst slack but the top's shift (Known weaknesses) | `make handoff-check` |
| Timing views of every mode | match the netlist | within 2.0 ps per port group, but for the resets, the scan ends in func, AXI4-Lite (up to 6.7 ps pessimistic) and stream_valid and cmd_ready (up to 6.9 ps optimistic), each with its cause shown (Known weaknesses) | `make view-check` |
| Skew the chip may add, axi_clk to core_clk | established | axi_clk at most 110.3 ps early or 50.8 ps late | `make flat-timing` |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, every project check passed, and at the release bars (partition 29 checks, top 30) | `make signoff`, `signoff run --release` on its build |

signoff/pending is empty. The run records in runs/ say what failed and what went unchecked.
Power and drop figures rest on the typical-only fakeram
Liberty, so they are estimates.

## Repository

| Folder | Contents |
|---|---|
| eco/ | release 1.2 as an engineering change on release 1.1's routed top (patches, patch logic), with flow/eco.mk, flow/top_sat_*.tcl and signoff/levanzo_mvm_eco.toml; not built, they run at commit 012ca36 |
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
equivalence of both levels' final netlists. The function checks, the flow and the partition's
layout checks run in three lanes side by side with pinned cores (scripts/ci.sh), and each check
reports and counts on its own. It ends on a line `ci: N passed, M failed`. In a fresh clone of
commit 2d90db7, with the same checks, `.ci/run` gave `ci: 15 passed, 0 failed` in 26 minutes 41
seconds. CI on the landing of 3428f34, with release 1.2's engineering change in a lane of its
own, took 3,286 s. That lane is gone, and the time of this commit's CI is not known until it
runs on landing. build/ may be a link to a cache folder; every result is rebuilt from the
committed files.

## Known weaknesses

- The bench does not catch SAT_COMMANDS loading without the sequencer's frame_active, which
  differs only when a BIST hold enters in the few cycles between a frame's last step and its
  last command write, a moment the bench cannot hit through the TAP.
- BIST_STATUS shows done from the seventh rising edge of tck after the run ends, four edges
  later than the other flags, since the fail bits are checked against done first. The two bench
  runs of that rule place a core reset at 21 leads around one capture edge and stop tck in three
  states, which is a sample, not a proof, of the crossing.
- The bench list holds twelve runs at most, so the two runs of the fail bits across a core
  reset replace the two bist_fault runs, each of which they run first.

- The top's hold slack is +8.9 ps at FF and +6.2 ps at TT, on the input path from cmd_ready
  to the output buffer's fill count. Sign-off's extraction reads hold up to 7.6 ps below the
  flow's on some paths (runs/2026-12-23_hold_margin.rst), and the flow's timing ECO repairs to
  12 ps.
- Ten mutants survive, each with the reason why no input within the specification tells it
  from the design (runs/2026-12-23_mutants.rst). At the top: the TAP's UPDATE_DR decode with a
  constant bit inverted, which is equivalent in the netlist; pol_shift loaded on every cycle,
  since the control changes only at a frame start or a reset; the stream_ready reset term,
  visible only with a reset shorter than its 16-cycle minimum; the BIST engine's last position
  of an element, hidden because the top waits for all eight partitions; and the BIST start
  delay's compare inverted (105), which starts the engines about 47 cycles early, within the 64
  cycles that the specification allows. Release 1.1's bench caught it, but the bench now waits
  33 cycles before its first STATUS poll, so that a hold has reached the core
  (runs/2026-12-24_release_1.2_eco.rst, Sign-off). In the partition: the drain's last-row bit (both last rows are odd), the
  bank-1 address priority (bank 1 is never written and read in one cycle), and three reset
  terms of the drain and its enable that the next frame start clears.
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
- The sampled DRC has seen 140 of the partition's 154 windows in 109 draws (90.9%), and 810 of
  the new top's 1,539 in six draws (462 of the 675 in the band and channels).
  Release 1.1's top had 951 in eight draws. The draw favours windows with more signal wires, so
  those over the SRAMs are rarely drawn: the 14 partition windows never drawn each lie 87% or
  more under an SRAM (runs/2026-12-24_drc_coverage.rst, runs/2026-12-25_release_1.2.rst).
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
  the resets and the scan ends in func more recovery or setup slack than the netlist. The top's
  views are up to 6.7 ps pessimistic on the AXI4-Lite inputs, since they keep the flow's timer's
  joint-input pessimism there where the netlist's timing does not. They are up to 6.9 ps
  optimistic on stream_valid and 3.7 ps on cmd_ready, whose worst paths pass through a full
  adder's CON to SN arc that the view writer does not follow (runs/2026-12-25_release_1.2.rst).
- OpenSTA reads the hand-off folder 0.3 to 2.6 ps away from the flow's timing in func and up
  to 24.4 ps in the top's shift, so the 1 ps aim is met by the flow's timer alone. The files are
  not the cause: the flow's timer times a gate's inputs that carry one signal as switching
  together (all of the func difference), takes an output budget's reference arrival from the
  other side of the clock than OpenSTA (OpenSTA gives output ports up to 79 ps more slack at the
  top at SS, and the top's shift worst path 24.4 ps), and times the TAP's half-cycle path with
  a required time 7.8 ps later at SS, which was not traced (doc/integration.rst, Constraints).
  OpenSTA also needs a copy of the kit's clock-gate Liberty without the open-gate condition on
  its fall arc to time shift.
- The scan description's flop order comes from the same chain tracer as the capture bench, and
  the shift simulation checks only each chain's length and inversion.
- The floorplan, grid, pin and ECO scripts are still kept per level, and so are the tree
  stage's checks of the hard blocks' clock pins.
- The SRAM clock pins stay on the leaves that the tree builder gives them. The tree stage
  checks that they lie within the registers' arrivals.
- Power and drop figures rest on the typical-only fakeram Liberty, so they are estimates.
