# levanzo-mvm

levanzo-mvm is the pseudo-open-loop tomographic reconstructor of a laser-tomography
adaptive-optics controller. Each 1 kHz frame it adds the interaction matrix times the applied
mirror commands to 4,096 measured slopes, and multiplies the result by the 512 x 4,096
tomographic matrix into 512 new commands. Both matrices stream in from package memory at
2,048 bits a cycle. The block is built in ASAP7 at 1.35 GHz as a top, `levanzo_mvm`, holding
eight hardened partitions, `mvm_partition`, each with 14 multiply-accumulate lanes and ten
SRAMs (80 in all).

![placed top](runs/levanzo_mvm_placed.png)

**Status: not signed off.** The partition is routed and its whole sign-off run gives
SIGNOFF PASS. The top is placed at full
size and goes through the clock tree and global routing, where setup still misses at the slow
corner. RTL freeze is not declared. Figures below come from commit c5f5f0c and the runs
named in runs/.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Lanes L | 6 to 14 | 14 (37 row groups) | bench, workload |
| Latency, last slope to last command | at most 512 G + 64 = 19,008 cycles | 18,971 cycles, stream never stalled | bench, workload |
| Partition cells | about 37,000 | 26,759 synthesized | sign-off size |
| Partition utilization | 63% of the free area | 63.9% at the floorplan, 65.4% placed | partition floorplan and placement |
| Partition timing at SS, 740.7 ps, all modes | slack at least 0 | setup +13.7 ps, hold +12.1 ps (FF) | partition sign-off |
| Top timing at SS | slack at least 0 | +30.2 ps placed (ideal clocks); -57.5 ps after the tree; -114.3 ps after global route | top placement, tree and route stages |
| Outline | about 2.2:1, long side south | 562.79 x 268.92 um, 2.09:1 | top floorplan |
| Channels between partitions | at most 12 um | 6.8 um columns, 10.8 um row | top floorplan check |
| Core skew through the hierarchy | at most 120 ps | 94.5 ps nominal, 138.6 ps with 5% derates, from the first top tree | top tree stage |
| SLVT share | at most 25% of cells | 11.6% partition, 0.9% top (synthesis) | partition sign-off, top synthesis |
| Flops behind clock gates | at least 95% | 100% partition (4,065), 99.4% top (RTL count) | partition route stage, top RTL |
| Static IR drop at full load | 0.4% partition, 2.0% top | 0.240% partition; top not measured at full load | partition sign-off |
| Idle and half-load standard-cell power | at most 15% and 58% of full load | not measured yet | |
| Scan chains | at most 500 flops, one clock each | 16 of 255 flops a partition, 32 of at most 386 at the top | floorplan checks |
| Mutants caught | 85% over all modules, 70% in control | top 26/30 and 18/20, partition 27/30 and 18/20 | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS; top: lock, design, bench, mutants and early checks pass, no whole run | runs/2026-12-22_partition_signoff.rst |

Open items stand in signoff/pending with their figures, and the run records in runs/ say what
failed and what went unchecked.

## Repository

| Folder | Contents |
|---|---|
| doc/ | the plan (specification with floorplan and clocking), the interface specification, the design review |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two SRAM macros (with a stuck-bit hook for BIST tests) and of the clock-gate cell |
| model/ | Python reference model and the generator of the testbench vectors |
| tb/ | the self-checking top-level testbench and the four-state reset bench |
| tests/ | model tests, and the generated vectors in tests/cases/ |
| constraints/ | SDC per level and mode (func, shift, bist), and the layout and view files |
| flow/ | stage scripts (floorplan, grid, scan, placement, clock tree, routing, finish, checks) and settings by level |
| tools/ | the tool include, the synthesis script, the hooks, and the notes on which tool runs each step |
| signoff/ | sign-off configurations, the locked limits and the open items |
| runs/ | the table of runs (runs.csv), run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst, with OpenROAD,
Yosys, Verilator and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

## Use

    make part-final                   # the partition from synthesis to GDS and views
    make top-place                    # the top through placement, on the partition's views
    make top-route                    # the top's tree and routing (stops while setup misses)
    make part-check top-check         # floorplan and scan targets on the placed layouts
    make sim4                         # four-state check of the outputs after reset
    make ci                           # the test command

`make ci` runs the model tests, `signoff run --only lock,design,bench` at both levels with the
mutants at the top, the flow at full size through placement at both levels, the floorplan and
scan checks and `signoff run --early` on each placed layout, and ends on a line
`ci: N passed, M failed`. build/ may be a link to a cache folder; every result is rebuilt from
the committed files.

## Known weaknesses

- Mutants that no port shows: at the top, a partition's vec_slope_ready one cycle late (the
  top's slope hold-off covers it, and the pacing of slopes is not specified), a partition's BIST
  engine running on after its pass or reporting done early (the top gathers fail bits once all
  eight are done), and the stream_ready reset term (visible only with a reset shorter than a
  cycle). In the partition, the drain's last-row bit, the bank-1 address priority and three
  reset terms that later logic clears. Two further survivors were judged equivalent.
- The partial clear of CTRL by an asynchronous axi_rst_n cannot be shown in simulation. The fix
  rests on the synchronous reset structure, which the crossing check reads in the netlist.
- The top's slope hold-off is global, so slope beats arrive at most one in seven cycles.
- The top's unit clock-gate enables come from registers that stand far from their gates, and
  the core status reaches the AXI read data across the band in one cycle. Both fail setup after
  the top's tree (runs/levanzo_mvm_clock_tree.rst).
- The top's stage scripts repeat parts of the partition's (common set-up, tree, routing,
  placement and pictures) rather than sharing them.
- The SRAM clock pins stay on the leaves that the tree builder gives them.
- Power and drop figures rest on the typical-only fakeram Liberty, so they are estimates.
