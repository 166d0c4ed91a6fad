date,design,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
2026-12-22,mvm_partition,func constraints equal columns,place,-13.0,-43.1,-11.4,,,,,bist mode -658.5 ps
2026-12-22,mvm_partition,flow constraints equal columns,place,17.5,0.0,-11.3,,,4130,65.8,-68.7 ps before setup repair
2026-12-22,mvm_partition,flow constraints columns by lanes,place,14.2,0.0,-11.1,,,4127,65.8,-12.5 ps before setup repair; IR 0.41% pre-CTS
2026-12-22,mvm_partition,outline for the top's 2.2:1 aspect,place,5.8,0.0,13.6,,,4150,65.4,die 133.16 x 108.00 um; -66.5 ps before setup repair; shift +4842.9 and bist +5.8 ps
2026-12-22,mvm_partition,clock tree on M5 with 30 ps skew bound,cts,17.0,0.0,14.9,,,4393,69.3,hold at FF; 1891 hold buffers; registers 259.1 to 318.5 ps at SS
2026-12-22,mvm_partition,global and detailed route,route,10.8,0.0,13.0,0,0,4457,70.3,extracted; global route +9.1 / +7.4 ps before repair; 684 hold buffers
2026-12-22,mvm_partition,fill GDS and views,final,10.8,0.0,13.0,0,0,4457,70.3,signoff slack and electrical passed: setup +13.7 ps (SS) hold +12.1 ps (FF)
2026-12-22,levanzo_mvm,clock tree with default hold buffer limit,cts,-203.8,-1449.2,-65.3,,,6754,30.6,hold at FF; SS hold -111.3; hold repair stopped at its default buffer limit after 7220; skew over both levels 139.0 ps at SS derated
2026-12-22,levanzo_mvm,clock tree with gate copies,cts,-207.2,-4545.8,-57.1,,,6879,31.1,hold at FF; SS hold -106.4; clock gates copied beside their registers; skew over both levels 101.2 ps SS and 71.1 ps FF nominal
2026-12-22,levanzo_mvm,clock tree with hold buffers up to 60% and fences dropped,cts,-211.9,-2251.2,2.2,,,7666,34.7,hold at FF; SS hold +12.5; 17233 hold buffers; skew over both levels 94.5 ps SS and 71.4 ps FF nominal; setup misses on clock gate enables
2026-12-22,levanzo_mvm,global route,route,-188.4,-3726.7,-34.5,902,,7666,34.7,902 tracks over the capacity less a fifth and none short of tracks; stopped before detailed route (limit 30 ps)
2026-12-22,levanzo_mvm,register-fed gate enables,place,30.2,0.0,-12.7,,,6564,29.7,ideal clocks; hold left to the tree stage
2026-12-22,levanzo_mvm,register-fed gate enables,cts,-57.5,-844.4,1.2,,,7719,34.9,hold at FF; status into AXI read data and far gate enables remain
2026-12-22,levanzo_mvm,register-fed gate enables,route,-114.3,,-41.0,,,7719,34.9,global route only; stopped before detailed route (limit 30 ps)
2026-12-23,levanzo_mvm,band 39.96 um with unit and AXI changes,eco,5.2,0.0,6.9,0,0,8921,32.4,commit ca22344; signoff: 45 ports without buffer and shift hold -86.0 ps from scan_in
2026-12-23,levanzo_mvm,port buffers and timed scan ends,route,-23.5,-2354.9,-0.6,0,0,8864,32.2,global route -13.1 / +14.4 ps after repair; 1612 tracks over the adjusted capacity and none short of tracks
2026-12-23,levanzo_mvm,ECO with 12 ps in hand,eco,9.8,0.0,12.4,0,0,8990,32.6,14328 nets routed again; 2119 hold buffers
2026-12-23,levanzo_mvm,fill GDS and views,final,9.8,0.0,12.4,0,0,8990,32.6,commit 6f9c918; signoff slack and electrical passed: setup +5.0 ps (SS) hold +10.7 ps
2026-12-23,mvm_partition,single-cut SRAM pin vias,final,12.1,0.0,11.9,0,0,4448,70.1,commit 774e2f5; 6062 vias made single-cut and 28 dropped; drc passed on the default draw and seeds 1 to 5
2026-12-23,levanzo_mvm,grid a: M9 mesh 3.5 um west and bumps from VSS,final,-1.8,-6.2,8.5,0,0,9179,33.3,scratch worktree with a 150 ps route limit; --only ir 3.64% VDD / 3.39% VSS
2026-12-23,levanzo_mvm,grid b: top M7 on 5.4 um over the whole die,route,-40.1,-1215.7,6.5,0,0,8931,32.4,scratch; the ECO's router left 23 shorts and extraction stopped (RCX-0577)
2026-12-23,levanzo_mvm,grid b over the partitions: M7 in each copy's frame,final,-13.4,-50.8,14.0,0,0,9205,33.4,scratch; --only ir 2.37% VDD / 2.51% VSS
2026-12-23,mvm_partition,M6 pins 0.608 um,final,9.8,0.0,13.6,0,0,4448,70.1,commit 24fafcc
2026-12-23,levanzo_mvm,grid c: b and the partition's 0.608 um M6 pins,final,-4.4,-9.9,11.7,0,0,8969,32.6,scratch; --only ir 1.75% VDD / 1.87% VSS; the same layout in the checkout of commit 24fafcc
2026-12-23,levanzo_mvm,ECO trims hold buffers that setup can't afford,final,6.2,0.0,12.2,0,0,8932,32.6,commit 2d90db7; 267 hold buffers taken out; eco2 had nothing to do
2026-12-23,levanzo_mvm,a: ECO hold margin 19 ps at every end,eco,-4.4,-4.4,12.1,0,,,,scratch; 7695 hold buffers; eco2 extraction stopped on 542 faults (RCX-0577)
2026-12-23,levanzo_mvm,b: scan inputs padded to 19 ps in the ECO alone,final,-8.2,,13.8,0,0,,,scratch; 660 buffers; eco +6.0/+5.4 eco2 +3.2/+13.5 eco3 -8.2/+13.8
2026-12-23,levanzo_mvm,c: scan inputs padded at the global-route repair,final,6.6,0.0,12.1,0,0,,,scratch; 1608 + 106 buffers; --only slack +2.4 ps SS / +10.3 ps FF; port skew 42.7 ps (limit 37.0)
2026-12-23,levanzo_mvm,d: c with ECO margins 16 and 13.5 ps,final,14.1,0.0,14.6,0,0,9080,33.0,commit 6c1bd15 (reverted in 8aab9b9); --only slack +9.7 ps SS / +11.5 ps FF; port skew 42.6 ps (limit 37.0)
2026-12-23,levanzo_mvm,e: d with the route stage's cells held while the scan buffers were legalised,final,-7.9,,11.9,0,0,,,scratch; 1531 + 87 buffers; eco3 read +12.9 ps before routing
2026-12-24,mvm_partition,release 1.1: make signoff in a clean clone of 7fe87ff,signoff,14.5,0.0,13.3,0,0,,,SIGNOFF PASS 27 and --release 28; 31 DRC draws cover 114 of 154 windows
2026-12-24,levanzo_mvm,release 1.1: make signoff in a clean clone of 7fe87ff,signoff,6.5,0.0,7.1,0,0,,,SIGNOFF PASS 28 and --release 29; GDS and DEF identical to release 1.0; 6 DRC draws cover 812 of 1539 windows
2026-12-24,mvm_partition,DRC draws: seeds 31 to 98 and 101 and 1001 to 1009 on the release 1.1 layout,drc,,,,,0,,,78 draws each PASS; union of 109 draws 140 of 154 windows (90.9%)
2026-12-24,levanzo_mvm,DRC draws: seeds 6 and 7 on the release 1.1 layout,drc,,,,,0,,,both PASS; union of 8 draws 951 of 1539 windows (61.8%) and 503 of 675 in the band and channels
2026-12-24,mvm_partition,make signoff in a clean clone of d67d592,signoff,14.5,0.0,13.3,0,0,,,SIGNOFF PASS 27; every step passed; 129 min for both levels
2026-12-24,levanzo_mvm,make signoff in a clean clone of d67d592,signoff,6.5,0.0,7.1,0,0,,,SIGNOFF PASS 28; layouts and hand-off sums as in the main checkout
2026-12-24,levanzo_mvm_eco,SAT_COMMANDS ECO: patch by its fan-in at the output stage on the leaf of valid_shifted_q,eco route,,,,,365,,,router stopped: pins walled in and more nets than tracks at (269-273 18-21) um; placement estimates gave the read data flops -96 to -284 ps with the AND-OR gates midway
2026-12-24,levanzo_mvm_eco,AND-OR gates beside the read data flops; held cells fixed around repair,eco route,,,,,211,,,repair_design had moved a held cell by one site; 13 rounds left 211 violations at the same place
2026-12-24,levanzo_mvm_eco,patch moved as a group 25 um west to (240 22) um; one site padding,eco route,,,,,72,,,scan flops' M2 pins under held M2 wires: shorts on M2 beside the new flops
2026-12-24,levanzo_mvm_eco,scan flops kept off held M2; two sites padding; router called again from its wires,final,-47.1,-196.0,11.1,,0,,,routed after 6 attempts; shifted_q QN nets 10 fF with the patch's branch (-47 ps into ring_q); kept count 42 ps late from a leaf 30 um away
2026-12-24,levanzo_mvm_eco,flops on the nearest strong leaf of the reduction tree,final,0.3,0.0,4.2,,0,,,that leaf's own scan hop lost 16 ps of hold with 20 more sinks
2026-12-24,levanzo_mvm_eco,tap buffers; leaf with 30 ps of hold in release 1.1; patch mapped at 55% input delay,final,-25.8,-28.1,8.9,,0,,,repair took out a tap buffer on index_q[6]; 22 hold buffers on the read data flops with a faster read select
2026-12-24,levanzo_mvm_eco,tap buffers held (BUFx4); AXI side of the patch at 40%; setup margin 80 ps,final,7.7,0.0,9.9,,0,,,routed after 9 attempts; 201 cells added; the flow's view of 1.1 is 6.2 / 12.2 ps
2026-12-24,levanzo_mvm_eco,blockages over the tracks beside held clock wires of M4-M6 (whole rectangles),route,,,,,21996,,,first router call on the kept placement; blockages over held wires read as shorts; stopped
2026-12-24,levanzo_mvm_eco,blockages on the free stretches of two tracks beside held clock wires,route,,,,,1127,,,15650 blockages; every marker in the patch group; stopped
2026-12-24,levanzo_mvm_eco,free stretches of two tracks; none within 3 um of a new cell,route,,,,,120,,,74 markers on the kept placement; from a fresh placement 12 attempts without a clean route; not kept
2026-12-24,levanzo_mvm_eco,free stretches of two tracks beside clock trunks only (nets that drive a clock buffer or gate),route,,,,,91,,,1556 trunk wires; kept placement; markers where the tap nets pass the slope port gate's trunks (x 250-275 um y 0-25 um)
2026-12-24,levanzo_mvm_eco,free stretch of one track beside clock trunks only,route,,,,,50,,,kept placement; not kept
2026-12-24,levanzo_mvm_eco,as trunks one track; whole stage from a fresh ECO placement,final,,,11.3,,0,,,routed after 10 attempts (642 s); flow setup +5.9 ps; sign-off timing files: port skew 37.4 ps (slope_port_q[26] 601.5 ps against 606.1); not kept
2026-12-24,levanzo_mvm_eco,free stretch of one track beside every held clock wire of M4-M6; none within 3 um of a new cell; fresh placement,final,,,11.0,,0,,,routed after 10 attempts (486 s); flow setup +8.7 ps; sign-off timing files: port skew 37.1 ps against 37.0; tap wires still beside M6 trunks inside the 3 um room; not kept
2026-12-24,levanzo_mvm_eco,as above with no blockage within 0.5 um of a new cell only,route,,,,,1662,,,12 attempts without a clean route; stopped
2026-12-24,levanzo_mvm_eco,as above (3 um) with the changed nets kept to M2-M5,route,,,,,148,,,12 attempts without a clean route; stopped
2026-12-24,levanzo_mvm_eco,rule of three times the spacing on M4-M6 for the changed nets,route,,,,,0,,,router keeps the rule from routed wires only: tap wires still at minimum spacing beside held M6 clock wires; not kept
2026-12-24,levanzo_mvm_eco,clean route then blockages beside the clock wires that changed wires ran beside; router called again from its wires,route,,,,,352,,,the router left its wires on the new blockages; stopped
2026-12-24,levanzo_mvm_eco,as above with the changed nets routed again from the start around those 866 blockages,route,,,,,96,,,222 changed runs still beside 126 clock wires; stopped
2026-12-24,levanzo_mvm_eco,as one track beside every clock wire with the 3 um room on M4 and M5 only (M6 blocked up to the new cells),route,,,,,,,,12 attempts; the last stopped with a tap buffer's input without pin access; stopped
2026-12-25,levanzo_mvm,release 1.2: the top laid out from sources with SAT_COMMANDS and BIST_STATUS in tck registers,route,-17.4,-88.9,3.1,0,0,8720,31.7,route stage before the timing ECO rounds
2026-12-25,levanzo_mvm,release 1.2: the top laid out from sources with SAT_COMMANDS and BIST_STATUS in tck registers,final,5.1,0.0,3.4,0,0,8860,32.2,flow's final timing; sign-off --only slack SS +9.5 ps setup and FF +6.2 ps hold
2026-12-25,levanzo_mvm,release 1.2: make signoff from an empty build folder on the sources of 38d63e1,signoff,9.5,0.0,6.2,0,0,8789,,SIGNOFF PASS 29 at the top and 28 at the partition; view check failed on two causes then given ranges and passed; --release PASS 30 and 29
2026-12-25,levanzo_mvm,release 1.2: DRC draws of the new top (whole run and seeds 1 to 5),drc,,,,,0,,,all PASS; together 810 of 1539 windows and 462 of 675 in the band and channels
