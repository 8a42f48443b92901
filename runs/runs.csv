run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
r01,c13a884,place (legalization failed),,,,,,,106820,16 slots; DPL-0036 on 52 cells left in the slot fence
r02,ff44e87,place,-111.688,-1105634.7,,0.0991,,12418,106820,16 slots; scan_en unbuffered; floorplan check missed column centre and fence
r03,ff44e87,place,-111.131,-969498.7,,0.0992,,10269,87441,12 slots with the rc_req pin window (uncommitted); synth 482 s; place 472 s; fence check missed on taps and ties; outline fixed
r04,ff44e87,place,-104.034,-956274.5,,0.0990,,,87441,12 slots; fence removed; HPWL 1070829 against 1355941 with the fence
r05,ff44e87,placed (repair_design stopped),,,,,,,87441,no fanout limit; repair_design made no progress in 15 min
r06,697a563,place,-104.214,-934511.4,,0.0997,,10252,88596,clean run; synth 284 s; place 261 s; floorplan check 22 of 22; early PARTIAL with 5 passed
r07,b4af815,placed,-3.862,-76.6,,,,11144,96358,clk WNS -0.140 ns; presetn to apb_pready -3.862 ns; 74 slew violations; SLVT 2.2%
r08,0165681,placed (stopped in repair_timing),-0.822,-2246.0,,,,,88266,HB barred in synthesis and repair; ABC chains rebuilt with BUFx2; figures after repair_design; RTL 4c08885
r09,0165681,placed (stopped in repair_timing),-1.281,-5080.3,,,,,88266,remove_buffers before global placement (9755 buffers); figures after repair_design; worse than r08; reverted; RTL 4c08885
r10,0165681,placed (stopped in repair_timing),-1.507,-5458.5,,,,,84067,RTL 14fa9a3 exported from git; remove_buffers in place; figures after repair_design; repair_timing at -0.852 after 560 iterations; early PARTIAL 5 passed; floorplan check 22 of 22
r11,0165681,placed,-0.050,-0.234,,,,11087,90316,RTL 14fa9a3 exported from git; chains kept; 20 failing endpoints; 0 slew violations; SLVT 2.8%; clk WNS target -0.059 met
r12,3533a6e,placed,-0.081,-0.121,,,,,89944,clean clone through make at 8 threads; RTL with 8e6124b; 3 failing endpoints all slot to slot (round-robin grant into another slot's produced flag); SLVT 2.6%; CI path 14.4 min; early PARTIAL 4 passed; floorplan check 22 of 22
r13,1728a6b,placed,-0.012,-0.045,,,,,91616,produced flag decoded from the slot state; every port buffered; port buffers legalized within 60 x 30 um; 14 failing endpoints; SLVT 2.4%; placed stage 15.5 min at 8 threads
r14,cdd36c3,groute (stopped without convergence),-0.143,-13.954,0.004,not converged,,20713,95808,clock tree with SRAM leaves; hold in rounds (2642 buffers); global route stopped after about 40 min of extra iterations; centre bins 55-87% cell area; routability placement at density 0.60 left 13.6% of tiles overflowing
r15,cdd36c3,place (stopped),,,,,,,,routability-driven placement at density 0.50; trial-route congestion 1.74 then 1.46 at best; HPWL 1615399 um (+40%); reverted
r16,4129e94,groute (probe),,,,18012,,,95808,r14 tree database; reserve 0.05 vertical and 0.25 horizontal; clock non-default rules removed; 5 extra iterations in 6 min; overflow in the band 160-220 um; the stage run with the rules kept was stopped after an hour of rounds
r17,b5fc054,route (stopped by DRT-0255),,,,18012,149355,,95808,detailed route of the r16 probe at 12 threads; first iteration at 70% after 26 min with 149355 violations and 31 GB; DRT-0255 on 18 paging-cache macro data pins
r18,7b0aedc,cts (stopped),-0.158,-10.148,,1321 (placement),,20770,95127,one site of padding in global and detailed placement; rows end 6 um from macro pin faces; 8 threads; HPWL 1339130 um; 73% of slot cells between the paging-cache pairs (floorplan check missed); stopped for timing and slot spread
r19,79a23f4,route (first iteration),-0.161,-32.541,0.005,16647,294043,20803,96535,no padding; rows end 6 um from pin faces; floorplan to tree at 4 threads (placed WNS 0); figures of timing after the tree with placement parasitics; SRAMs moved onto the M4 track grid after global route; DRT first iteration 55 min at 12 threads and 31 GB with 302519 violations; second iteration 70 min to 294043
r20,ad91777,route (stopped in the third iteration),-0.151,-55.920,-0.089,696,121569,20932,97237,placed stage spreads cells after the first repair at density penalty 0.1 (placed WNS -46.5 ps; overflow of the placed database 220); tree -149.5 ps / -8.69 ns with hold +7.2 ps and 2459 hold buffers; global route repair 642 buffers then a second route; figures at global route parasitics; walk slots 82% between the PSC pairs (check wants 85%)
r21,6243c55,cts,-0.00006,-0.00006,0.0097,,,20872,95684,r20 placed database through the designed tree at 4 threads (26.5 min); trunk to the strip centre and H-tree over 759 gate copies and 350 leaf buffers; figures at SS with placement parasitics; mean insertion 458 ps; register skew 63.1 ps; enable slack +3.3 ps; 1465 hold buffers; not routed
r22,1d538b5,groute,-0.0349,-6.004,0.0059,5,,20553,93218,chained slot outputs (RTL aeefa59); slot bands in scan and placement stages; pins placed again after the scan stage; designed tree; global route reserve 0.25 on every layer; placed WNS -164.6 ps; tree -118.9 ps / -9.15 ns with hold +6.4 ps and 1722 hold buffers; first route overflow 2 and second 5; figures at global route parasitics after repair; worst cut 50.3% on the placed database; detailed route at 8 threads: 51619 violations after iteration 0 (39 min) and 12223 after iteration 1 (42 min)
r23,9d99846,groute,-0.0472,-0.469,0.0065,7,,20549,93554,paging-cache start table read in the probe read cycle (RTL 9d99846); flow as r22; placed WNS -194.2 ps; tree -201.0 ps / -46.5 ns (PASID cache pending_sid to victim behind a 171 ps hold buffer) with hold +8.0 ps; first route overflow 6 and second 7; figures at global route parasitics after repair; worst cut 49.9% on the placed database; floorplan check 25 of 25
r23,9d99846,route,,,,,0,,93554,detailed route on the r23 global route database at 12 threads: 0 violations after ten iterations (53534 12843 11237 581 67 36 29 26 26 0) in 2 h 8 min; 1115085 um of wire and 1290517 vias; on extracted parasitics setup -114.9 ps (TNS -30.3 ns) and hold +0.02 ps at SS with 855 slew or capacitance pins over; ECO stage stopped in repair_design on RSZ-0074
r23e,9d99846,eco (trial),-0.0203,-0.049,0.0054,,,,,third form of the ECO stage on a copy of the r23 routed database at 6 threads: guides cleared and changed nets estimated from placement; 252 buffers for slew and 51 resized; setup -114.9 to -20.3 ps (estimates for changed nets) with 25 buffers and 590 resized; 12 hold buffers; 2450 nets marked and 2161 wires removed; incremental detailed route on the changed nets killed by the out-of-memory handler in its first iteration; figures before rerouting
r23,9dbe256,eco,-0.109,-19.761,-0.0009,5,0,,,skew stage (207 clock buffers on 146 late capture leaves) and ECO stage on the r23 routed database at 12 threads: before repair setup -100.5 ps (TNS -13.4 ns) and hold -20.5 ps; repair on placement estimates for changed nets reached setup +0.004 ps and hold +5.0 ps with 252 slew buffers and 352 hold buffers; every signal net routed again: 5 overflowing cells and 0 detailed-route violations after eight iterations (about 2 h); figures on the stage's extraction of the routed result; 224 slew pins over
r23,7d31258,eco (second run),-0.058,-8.573,0.0073,9,0,,95426,"ECO stage again on the r23 skew database at 12 threads with placement estimates at 1.10 times the platform signal wire RC and margins (slew 15%, cap 10%, setup 10 ps, hold 12 ps); 763 slew buffers, 613 resized for setup (reached -2.0 ps on estimates), 425 hold buffers; 2642 cells changed; 0 detailed-route violations after nine iterations (1 h 47 min); database written before extraction (186708 patch shapes); figures on the stage's extraction; 22 slew pins over"
r23,20b77a6,signoff (whole),-0.0658,-7.245,0.0034,,0,11631,95426,whole make signoff from a clean clone at -j 10 on the final layout after the second ECO run: SIGNOFF OPEN (26 passed; open: slack and electrical); setup -65.8 ps at SS on 521 endpoints; 22 slew pins at SS and 7 at TT and FF; DRC LVS routing hold clocks IR goals and rtl (1 h 43 min; 27 points on random cycles) pass; check-final PASS
r23,ff406a8,swap,-0.0223,-0.0895,0.0012,,,11631,95426,Vt swap stage on the r23 ECO database at 8 threads with routing untouched: SPEF read with | as its divider so every gated clock net is annotated (before: -65.8 ps and 7.24 ns as sign-off); 13 launch clock gates and 3296 data path cells to SLVT (44 undone for hold); 17 endpoints under the 10 ps margin; SLVT 8.7%; 13 slew pins on 5 nets left; figures on the stage's extraction (runs/r23_vt_swap.rst)
r23,ff406a8,signoff (whole),-0.0223,-0.0895,0.0012,,0,11631,95426,whole make signoff from a clean clone at 8 threads on the final layout after the Vt swap stage: SIGNOFF OPEN (26 passed; open: slack and electrical); setup -22.3 ps at SS on 9 endpoints; 13 slew pins at SS and 7 at TT and FF on five nets; DRC LVS routing hold clocks IR goals and rtl (1 h 39 min) pass; power 56.0 mW (55.6 before the swaps)
r23,aba2564,fix and second swap (probe),-0.0479,-0.2028,0.0011,,0,,95929,scratch stage (not in the flow) on the r23 Vt swap database at 12 threads: ECO repair again on extracted parasitics (160 slew buffers in 93 nets; 39 resized for setup; 332 hold buffers; 538 cells changed; setup +3.2 ps and hold 12.0 ps after repair) then every signal net routed again (0 violations after 14 iterations in 1 h 35 min) and the Vt swap stage again at 8 threads: -71.6 ps (TNS 1.99 ns) after the route and -47.9 ps (TNS 0.20 ns) after the swap; the five slew nets passed but 11 pins on other nets went over; not taken (runs/r23_fix_reroute.rst)
r24,cec035c,placed (probe p2),-0.1103,-14.138,,,,20064,,"uncommitted RTL changes on cec035c, probe at 4 threads: every slot arbiter a kept module in the two slot bands beside mid-height with a direct choice; read path lookups at arrival and ID record; result selects from flops; fill set valid flags taken with the tag read; 433 failing endpoints (r23 1,046); worst the second-level chain (-110.3 ps) (runs/r24_rtl_at_cause.rst)"
r24,cec035c,placed (probe p3),-0.0822,-3.030,,,,20120,,"uncommitted RTL: p2 with the registered choice on the four paging-cache ports; 126 failing endpoints; worst invalidation hold through ready and grant into slot 11 (-82.2 ps) and the second-level chain from slot 0 (-80.9 ps)"
r24,bfdce4b,placed (probe p4),-0.0534,-0.788,,,,20214,91935,"RTL of bfdce4b and flow through placement as committed: ready and take between port and arbiter, registered restart choice, result register in entry_fill; 48 failing endpoints; cut report worst 47.7%; floorplan check 25 of 25 at 52.73%; SLVT 2.2% placed"
r24,bfdce4b,placed (probe p5),-0.1873,-16.906,,,,,,"p4 with placement repair on 1.10 times the platform signal wire RC (uncommitted flow change, not kept): reads -118.8 ps at 1.0 and -187.3 ps at 1.10 where p4 reads -53.4 and -120.6 ps; 5,587 buffers in the first repair against 4,884"
r24,bfdce4b,cts (probe p4),-0.0489,-0.584,0.0092,,,,94559,"LVT tree with a short trunk and four levels on the p4 placement (tree stage of the next commit): insertion 336 to 395 ps (mean 366), 39.1 ps worst register skew, 102.0 ps with OCV and CRPR, ports within 27.4 ps, 85.6 ps worst tree pin slew; SLVT 2.4% (runs/r24_clock_tree.rst)"
r24,cb5093e,groute (probe p4),-0.0655,-1.976,0.0041,0,,20951,96293,"global route stage at 8 threads on the p4 tree with estimates at 1.15 times the layer RC and margins (setup 30 ps, slew 15%, cap 10%, hold 12 ps): repair reached +12.4 ps on the first route, the second route read -65.5 ps (grant path from a paging cache ready into the far slots); 8 slew pins over 320 ps; no overflow; detailed route not started (runs/r24_global_route.rst)"
r24,0d35450,placed (probe p6),-0.0345,-0.285,,,,20316,92606,"two-entry probe queues in the paging caches (port ready from a flop); 19 failing endpoints, worst a slot probe request into another slot through the grant (-34.5 ps); cut report worst 48.0%; floorplan check 25 of 25; SLVT 2.1% placed"
r24,2e677bb,cts (probe p6),-0.0152,-0.032,0.0021,,,,95098,"tree stage on the p6 placement (RTL of 0d35450): insertion 337 to 384 ps (mean 361), 36.2 ps worst register skew, 100.9 ps with OCV and CRPR, ports within 23.2 ps, 85.6 ps worst tree pin slew; SLVT 2.2%"
r24,e829a2b,groute (probe p6),-0.0371,-0.157,0.0077,2,,,,"global route stage on the p6 tree (RTL of 0d35450) at 8 threads, layer RC x1.15 and the margins: repair reached -14.6 ps on the first route, the second route read -37.1 ps (TNS 0.16 ns; p4 -65.5 ps, 1.98 ns), hold +7.7 ps, overflow in 2 routing cells; aims not met, detailed route not started"
r24,e829a2b,groute (probe p7g),-0.6516,-2331.149,,,,,,"p6 tree with incremental routing of the nets that legalization moved (uncommitted, not kept): read -651.6 ps after the first repair had reached -14.6 ps, and the next incremental route stopped on GRT-0703"
r24,fb8707a,groute (probe p7g2),-0.0065,-0.010,0.0103,2,,,,"p6 tree (RTL of 0d35450) with repair on the second route, a third route and hold buffers on setup paths removed before hold repair (two rounds; the commit has three): -37.1 ps on the second route, +30.3 ps after its repair, -6.5 ps on the third (write chain; invalidation engine state into slot 4 -3.5 ps); 11 slew pins over 320 ps; 2 overflowing routing cells"
r25,b1a2f43,placed,0.0000,0.000,,,,,92778,"rebuild for release 1.1 from a clean checkout and an empty build folder; RTL with the registered write choice; no failing endpoint at SS with ideal clocks; floorplan check 25 of 25 at 53.02%; cut report worst 48.7%; SLVT 1.9% (runs/r25_rebuild.rst)"
r25,fb8707a,cts,0.0018,0.000,0.0092,,,,95166,"insertion 334.8 to 386.3 ps (mean 362.9), register skew 39.1 ps (105.8 ps with OCV and CRPR), ports within 25.9 ps, tree pin slew 89.1 ps at SS; SLVT 1.9%"
r25,fb8707a,groute,-0.0110,-0.032,0.0092,0,,,97073,"three rounds of repair and route at 1.15x layer RC: routes 2 to 4 read -14.5, -60.1 and -11.0 ps after repairs to +30 ps; worst through a tree-stage hold buffer on the invalidation broadcast into slot 1; 3 slew pins over 320 ps; no overflow; SLVT 2.5%"
r25,0e08bd8,route,,,,,0,,,"detailed route from 8_groute.odb at 12 threads, droute.tcl as at fb8707a: 0 violations after iteration 8 (55,823 13,613 12,079 564 63 14 13 13 0), 2 h 01 min, peak 34.9 GB (runs/r25_rebuild.rst)"
r25,d7b45d5,skew,-0.0185,-0.061,,,,,,"route's own extraction read with | as divider: setup -18.5 ps, TNS 0.06 ns before the skew buffers; 4 buffers on 6 capture leaves of slot 1 (first run at 20e96e4 read the SPEF with / and missed 1,001 gated clock nets)"
r25,d7b45d5,eco (first run),,,,0,59,,,"before repair -18.5 ps, TNS 0.03 ns, hold +0.5 ps, 13 slew pins; 120 slew buffers, 18 resized, 108 hold buffers, 251 cells and 471 nets changed, 4,974 kept nets rerouted for pin access; route at 12 threads 28,373 2,261 1,165 123 70 60 59 59, then killed for memory (49 GB) in the stubborn tiles pass; 22 of the 59 at kept non-default-rule clock vias; no database"
r25,bf8d996,eco (second run),,,,0,61,,,"six non-default-rule clock nets routed again too; same repair (251 cells, 471 nets), 4,980 kept nets rerouted; route at 8 threads 28,261 2,112 1,057 91 63 61 61, then killed for memory (49 GB) in the stubborn tiles pass again; 2 of the 61 on the non-default-rule nets; no database"
r26,41d6ce9,placed,-0.0447,-0.0447,,,,,93482,"RTL of 6aff3e6 (fcee0f5 mends and the split second-level start table); 85,771 cells after synthesis; one failing endpoint with ideal clocks (a high-fanout register through slot 11 down the chain into u_entry_fill held_fill); floorplan check 25 of 25 at 53.12%; cuts worst 48.7% (runs/r26_rebuild.rst)"
r26,41d6ce9,cts,-0.0039,-0.004,0.0092,,,,95879,"insertion 335.7 to 390.2 ps (mean 365.6), register skew 40.4 ps, ports within 29.9 ps, tree pin slew 85.6 ps"
r26,41d6ce9,groute,0.0057,0,0.0021,3,,,97566,"1.15 times the layer RC, fourth route: +5.7 ps, hold +2.1 ps; 3 tracks of overflow in 2 routing cells (M4, M5, M7); 22 slew pins, worst 428.5 ps on two BUFx2 nets of 11 loads; SLVT 2.1%"
r26,41d6ce9,route,,,,,0,,,"detailed route at 12 threads: 0 violations after iteration 7 (53,430 12,663 11,122 438 23 4 4 0), 2 h 13 min, peak 35.2 GB, from a global route with 3 tracks of overflow"
r26,41d6ce9,skew,,,,,,,,"route's own extraction: no failing setup endpoint, so no capture leaf qualified; 0 buffers"
r26,ee3a35a,eco,-0.0193,-0.02,0.0094,0,0,,97819,"repair: +9.8 ps, hold +0.3 ps, 13 slew pins before; 109 slew buffers, 136 hold buffers, 7 resized, 252 cells and 469 nets; whole block routed from guides (unchanged nets on the route stage's guides) at 12 threads: 0 violations after iteration 8 (53,885 13,130 11,548 469 33 10 9 9 0), 2 h 05 min, peak 36.1 GB; own extraction -19.3 ps on one endpoint, hold +9.4 ps, no slew or capacitance violation"
r26,ee3a35a,swap,0.0143,0,0.0094,,,,97819,"7 data path cells to SLVT, none undone; SLVT 2.1%; final, GDS and sign-off not run yet"
r26,ad9c9d8,final,0.0143,0,0.0094,,,,97819,"Vt swap stage run again (the first run's database was not written when the session's runs ended), same lines; fill 452,613 cells; GDS with no orphan cell; views built and check-views 42 of 42"
r26,30ee7e2,signoff (whole),0.0143,0,0.0094,,0,,97819,"whole make signoff at 8 threads: SIGNOFF FAIL, 27 passed; rtl failed on 201 registers and 12 macro inputs of the first-level cache: synthesis dropped the constant final_address lane of the probe queue and numbered its flops one bit lower than the RTL; setup +14.3 ps SS, hold +9.4 ps FF, slew, IR, DRC, LVS, routing, gatesim 24 of 24 and mutants pass (an earlier run at ad9c9d8 was stopped after 16 min, failing only on the two pending rows with nothing under them)"
r26,8bca9c9,signoff (whole),0.0143,0,0.0094,,0,11927,97819,"whole make signoff at 8 threads on the final layout: SIGNOFF PASS, 28 passed (first-level probe queue listed as moved registers for the rtl proof); setup +14.3 ps SS, hold +9.4 ps FF, worst slew 280.6 ps, IR 2.26% VDD and 2.10% VSS, DRC LVS routing pass, rtl 7 of 7 (27 points on random cycles), mutants 30/30 and 16/20; check-final PASS; 2 h 17 min"
r27,8f253a5,placed,-0.1227,-23.867,,,,,93813,"start filter RTL from an empty build folder; 85,747 cells after synthesis; floorplan check 25 of 25 at 53.54%; 599 failing endpoints at SS with ideal clocks, worst AW valid through the write take into slot write_request; start filter read path -71.5 ps at the first-level macro address"
r27,8f253a5,cts,-0.2207,-1.584,0.0098,,,,96141,"after setup repair -34.9 ps on 6 endpoints; hold repair put an HB4xp67 on axi_rid[3], -220.7 ps into the read buffer ID bits; port leaves 363.2 ps mean; SLVT 2.4%"
r27,8f253a5,groute,-0.1976,-1.364,0.0109,4,,,98151,"routes 2-4 read -162.9, -173.0, -197.6 ps after repairs (r26: -41.1, -26.6, +5.7); worst eight endpoints are the read buffer ID bits behind a hold buffer on axi_rid[3] ahead of its fanout; SLVT 3.2%; detailed route not started"
r28,7b41857,placed,0,0,,,,,93802,"RTL of 8f253a5 with the read ID tables and record registers held in an 8 x 48 um box on the east strip during global placement; scan, place and later stages rerun in r27's build folder; no failing endpoint at SS with ideal clocks; SLVT 2.4%"
r28,7b41857,cts,-0.0007,-0.0007,0.0092,,,,96236,"port leaves 366.9 ps mean; axi_rid[3] meets hold without a hold buffer; SLVT 2.4%"
r28,7b41857,groute,-0.0266,-0.066,0.0057,23,,,98384,"routes 2-4 read -28.2, -28.0, -26.6 ps; worst unnamed flop through a synthesized BUFx2 tree into the entry fill's held flag; overflow at the second-level upper macro's north-west corner and beside the PASID entry macro; 2 pins at 551 ps slew; SLVT 3.9%"
r28,7b41857,route,,,,,0,,,"make route at 12 threads: 56,390, 13,659, 12,350, 710, 54, 24, 24, 0 violations over iterations 0-7; 2 h 13 min, peak 35.9 GB; 1,188,919 um of wire; timing on routed wires not yet read"
r28,db102cb,skew,-0.0026,-0.004,,,,,,"route's own extraction at SS; one skew buffer on clknet_clkleaf_93 (10 registers, 12.6 ps asked)"
r28,db102cb,eco,0,0,0.0103,,0,,98613,"repair: 96 slew pins (147 buffers on 89 nets), 3 setup endpoints, 79 hold buffers; ECO route of the whole block from guides 0 violations after iteration 8 (57,449 at iteration 0), 1 h 55 min at 12 threads, peak 36.3 GB; figures on its own extraction"
r28,db102cb,swap,0.0177,0,0.0103,,,,98613,"setup +17.7 ps before the stage, no cell swapped; SLVT 3,902 (4.0%)"
r28,db102cb,final,0.0177,0,0.0103,,,,98613,"441,111 filler cells; views 42 of 42; final clock tree 327.2 to 391.8 ps, 43.9 ps skew, 94.8 ps worst tree pin slew (7 of 14,144 over 90 ps)"
r28,257ca1d,signoff (whole),0.0177,0,0.0109,,0,12264,98613,"whole make signoff at 8 threads: SIGNOFF OPEN, 27 passed, goals open on the large-page target only; setup +17.7 ps SS, hold +10.9 ps FF, clock slew 59.9 ps TT, IR 2.26% VDD and 2.10% VSS, DRC LVS routing pass, rtl 7 of 7 with no register listing (27 points on random cycles); check-final PASS; 2 h 11 min"
