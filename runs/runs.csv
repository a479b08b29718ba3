run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
mac-place-1,kabru_mac,3_place,-485.02,-561008.62,-6.58,0.195,,5471,38264,5cb59fe,scan_en buffered as a chain at functional speed; reg-to-reg +155.66
mac-place-2,kabru_mac,3_place,155.66,0,-6.58,0.195,,5471,38264,5cb59fe,scan_en given nine periods in the flow; utilization 74%
top-place-1,kabru_mte,3_4_resized,-5329,-8918745,-5968,0.194,,10092,78896,5cb59fe,partition views from its floorplan carried 6 ns of clock insertion; scan_en chained; detailed placement stopped on 3 unconstrained synchronizer inputs
mac-place-3,kabru_mac,3_place,207.68,0,-7.85,0.195,,5472,38290,5cb59fe,clock pin inside the die; global route 35.8% usage and no overflow; setup +149.38 on global-route parasitics
mac-cts-3,kabru_mac,4_cts,181.04,0,10.01,,,5634,38831,5cb59fe,constraints read again after the tree; 1845 hold buffers; skew 81 ps
top-place-2,kabru_mte,3_place,-142,-23956,13,0.195,,9720,76070,5cb59fe,cfg port gates from the clk-launched cfg reset get 111 ps; reg-to-reg -108.6 (meta_cache.state to mc_link data); 945 failing endpoints
top-place-3,kabru_mte,3_place,-106,-562,13,0.195,,9721,76074,5cb59fe,setup repaired after detailed placement; five cfg port-gate outputs at -106 need an RTL change; every other endpoint within -5.2
mac-place-4,kabru_mac,3_place,150.21,0,-5.8,0.194,,5493,37417,49f0aad,outline 114.8 x 90.2 um for 54.0% at the floorplan (55.4% after repair); worst path a lane round
top-place-4,kabru_mte,3_place,-3.22,-16.25,-62.0,0.192,,8847,65444,ab8cc44+edits,first run of make place-top; 52.5% by the plan's count; partition views missed the clock budget in their arcs (hold -62 at its outputs); 3 ps lost in legalization
top-place-5,kabru_mte,3_place,4.16,0,-0.2,0.193,,8696,64935,ab8cc44+edits,views carry the 150 ps budget in every arc; 10 ps setup margin before legalization; 52.9% by the plan's count; 17.3% SLVT
ci-1,kabru_mte,3_3_place_gp,,,,,,,,ab8cc44+edits,first clean make ci (14.8 min); keep-out check failed on cells of the unlegalized global placement
ci-3,kabru_mte,3_3_place_gp,,,,,,,,ab8cc44+edits,clean make ci in 12.2 min: benches of both levels, top through global placement on the floorplan's views, floorplan check and its self-test, early runs of both levels
top-place-6,kabru_mte,3_place,7.39,0,-2.8,0.192,,8549,64403,ab8cc44+edits,newer core RTL; repair from -23 ps; 52.7% by the plan's count (61.6% as the tools count); 16.3% SLVT; picture from make picture-top
ci-4,kabru_mte,3_3_place_gp,,,,,,,,49f0aad,clean make ci on the final flow files in 12.1 min; every step passed
top-place-7,kabru_mte,3_place,9.35,0,0.8,0.193,,8586,64742,49f0aad,rst_n pin moved to the middle of the south edge (reset paths still +20 ps); repair from -47 ps; 52.7% by the plan's count; 16.2% SLVT; picture from make picture-top
ci-5,kabru_mte,3_3_place_gp,,,,,,,,249f92c,.ci/run from a fresh clone with an empty HOME in 11.3 min: lock, design, bench and mutants on both levels, top through global placement, floorplan check and self-test, early runs; every step passed
mac-route-1,kabru_mac,5_2_route,96.38,0,10.00,0,0,5785,40965,516a047,first tree and route of the partition with make route-mac: 0 DRC after 6 iterations, 0 antenna, setup and hold on global-route parasitics; tree skew 69.6 ps setup and 82.9 ps hold
mac-signoff-1,kabru_mac,6_final,118.64,0,6.68,0,0,5747,40965,5618e68,first whole sign-off run: every layout and timing check passes; 101 pins over the slew limit after extraction (worst 0.3516 ns at SS); gatesim fails on a bench fault
mac-eco-1,kabru_mac,5_4_eco,,,,,,,,5618e68,ECO that removed only the touched nets' wires: the router rerouted every net over the old wires (514370 violations at half of its first pass); stopped
mac-eco-2,kabru_mac,5_4_eco,118.77,0,8.21,,0,,,f23cd8e,ECO with every wire removed: 12 slew nets repaired with 14 buffers and 86 hold buffers; detailed route ended with 0 violations; the run stopped before writing its database because its script was edited while it ran
top-cts-1,kabru_mte,4_cts,,,,,,,,5618e68,stock BUFx24 LVT tree: register mean insertion 386.0 ps and partition pin at 210.4 ps; stopped
top-cts-2,kabru_mte,4_cts,-108.30,,8.12,,,,,f23cd8e+edits,SLVT BUFx12f tree on an M5 estimate: mean insertion 305.5 ps; lane clock gate on its own port buffer gives 154.9 ps at the partition pin; rst_n port-gate outputs fail from the pin's arrival set behind the tree
top-cts-3,kabru_mte,4_cts,-190.32,,7.87,,,,,f23cd8e+edits,reset synchronizer clocked 150 ps early: slower clock port and 5349 hold buffers; not kept
top-cts-4,kabru_mte,4_cts,0.63,,8.12,,,,,1d934bf,asynchronous inputs timed from their pins: setup +0.6 ps and hold +8.1 ps after the tree with 3606 hold buffers
mac-signoff-3,kabru_mac,6_final,118.77,0,8.68,0,0,5759,,7798ef8,SIGNOFF PASS: ECO cleared the 101 slew faults (14 buffers and 86 hold buffers; whole design routed again to 0 violations); gatesim 22 of 22 after the bench fix
mac-eco-3,kabru_mac,5_4_eco,118.77,0,8.21,,0,,,7798ef8,ECO that writes its database before its closing extraction: same repair as mac-eco-2 (14 buffers and 86 hold buffers) and 0 violations after detailed route
ci-6,kabru_mte,3_3_place_gp,,,,,,,,ad12b59,.ci/run from a fresh clone with an empty HOME in 15.9 min with coverage added: lock, design, bench, mutants and coverage on both levels, top through global placement, floorplan check and self-test, early runs; every step passed
top-cts-5,kabru_mte,4_cts,0.29,,5.59,,,,,7798ef8,make route-top on the signed-off partition's views: register mean insertion 304.0 ps; lane clock gate on its port buffer gives 162.2 ps at the partition pin (tree 169.2 ps); 2679 hold buffers; scan_en now buffered
top-route-1,kabru_mte,5_1_grt,0.29,,5.59,60,,,,7798ef8,placement and tree complete (2679 hold buffers); global route stopped with GRT-0116 at a total overflow of 60 after 30 iterations (4031 after two): horizontal congestion over the lower row of metadata macros
ci-7,kabru_mte,3_3_place_gp,,,,,,,,ffa7438,.ci/run from a fresh clone with an empty HOME in 15.8 min at the landing's last flow and bench content; every step passed
top-route-2,kabru_mte,5_1_grt,-0.14,,6.13,179,,,,31c4012,channel of 8 um between the metadata rows: placement +6.85; register mean insertion 364.1 ps (weak port driver); global route stopped at extra iteration 25 with an overflow of 179 (53 to 179 from iteration 10)
top-cts-6,kabru_mte,4_cts,-0.18,,4.99,,,,,0747208,top-route-2's placement with the clock port buffered: register mean insertion 298.9 ps; partition pin 152.7 ps (target 129.7); 3737 hold buffers
top-grt-3,kabru_mte,5_1_grt,,,,0,,,,0747208,top-cts-6 with 15% reserve on M4 to M7: overflow 0 after 13 extra iterations; the repair after it stopped with DPL-0036 on 23 buffers over kabru_mac
top-route-3,kabru_mte,5_1_grt,-0.14,-0.27,7.87,0,,,,4128db3,15% reserve on M4 to M7 and the clock port buffer: mean register insertion 293.3 ps; global route clean after 11 extra iterations; detailed route stopped in its second pass to leave the machine's memory (30 GB a route) to signoff-clean-2
ci-8,kabru_mte,3_3_place_gp,,,,,,,,69f1ada,.ci/run from a fresh clone with an empty HOME in 11.5 min with the 8 um row channel and the 15% global-route reserve: lock, design, bench, mutants and coverage on both levels, top through global placement, floorplan check and self-test, early runs; every step passed
signoff-clean-2,kabru_mac,signoff,118.77,,8.68,,0,5759,37213,31c4012,make signoff in a fresh clone: build-mac and signoff-mac passed (SIGNOFF PASS) with figures equal to mac-signoff-3
signoff-clean-2,kabru_mte,5_4_eco,-84.85,,-3.51,0,4,,,4128db3,same clone from synthesis: detailed route ended with 4 M4 spacing faults at the tag macro joints (1:28 h and 31 GB at 8 threads); extracted -84.85 ps setup and 60 slew faults; the ECO repaired to +0.9 ps before routing again
ci-9,kabru_mte,3_3_place_gp,,,,,,,,eb13258,.ci/run from a fresh clone with an empty HOME in 13 min with the tag macros 1.08 um apart: every step passed
top-route-4,kabru_mte,5_1_grt,0.23,0,9.43,0,,,,58ba90c,tag macros 1.08 um apart and clock nets renamed: mean register insertion 292.8 ps; partition pin 151.5 ps; global route clean after 10 extra iterations; detailed route not run (memory held by signoff-clean-2)
top-final-1,kabru_mte,5_2_route,-103.11,-35070,2.08,0,0,,,1df8199,first detailed route clean in 1:11 h at 8 threads (32.3 GB); extracted wires: 126 slew faults; hold +2.08 at the flow's check and -2.16 at FF in sign-off
top-final-1,kabru_mte,5_4_eco,-310.54,,-1.65,0,0,,,181753d,ECO repaired to +10.07 ps on extracted wires but left its new nets without parasitics; after its route slews reached 680 ps; result set aside
top-final-1,kabru_mte,signoff,-103.11,-35070,-2.16,0,,,,1df8199,sign-off in func func_macoff scan_shift on the first route: slack electrical and ir open; structure passes with the interface's fixed ports listed (structure-1); the other items pass; flat timing -103.1/-2.2; clk insertion 352.5 ps and skew 93.1 ps over both levels
ci-10,kabru_mte,3_3_place_gp,,,,,,,,f5665ad,.ci/run from a fresh clone with an empty HOME in 16.6 min with the reworked ECO script (outside CI's stages) and the interface's fixed ports listed: every step passed
top-final-1,kabru_mte,5_4_eco,-104.85,,-3.16,0,0,,,f5665ad,reworked ECO on a copy of the first route: repairs +10.44 on SPEF with Steiner estimates beneath; whole netlist routed again (GRT 5.5 min no overflow; DRT about 1h20 clean); extracted -104.85 setup -3.16 hold 39 slew faults
top-clock-1,kabru_mte,4_cts,,,,,,,,1df8199,probe on the clock-tree database of top-final-1: the lane clock gate ICGx2 takes 63 ps to the partition's pin (151.8 ps); SLVT ICGx4 gives 115.3 ps; repeaters on the port wire give 151.1 to 161.2 ps
top-grid-1,kabru_mte,6_final,,,,,,,,012843c,probe on the layout of top-final-1 with the grid rebuilt in 13 variants: VDD drop 3.24% down to 1.10%; the chosen grid reads VDD 1.16% VSS 1.44% VDD_MAC 1.33% with sign-off's instance powers
top-grid-1,kabru_mte,6_final,,,,,,,,4b95135,two more variants on the same layout: M8 and M9 every 5 um with M7 back at 10.8 um reads VDD 1.03% VSS 0.95% VDD_MAC 1.33%; taken in place of the denser M7
ci-11,kabru_mte,3_3_place_gp,,,,,,,,969e356,.ci/run from a fresh clone with an empty HOME in 17.5 min with the new top grid and ECO: every step passed
top-grid-1,kabru_mte,6_final,,,,,,,,73bf922,the grid as taken after the spacing table of M8 and M9: 1.5 um core straps every 5 um and 2.0 um partition straps every 20 um read VDD 1.24% VSS 1.15% VDD_MAC 1.33%
signoff-clean-3,kabru_mac,5_4_eco,119.00,,10.00,0,0,,,48743cd,make signoff from a clean checkout: ECO check +118.64 setup +6.34 hold 101 slew faults; the ECO changed 100 cells and 198 nets and kept every other wire; its route clean in 13 min; no slew fault after
signoff-clean-3,kabru_mac,signoff,119.0,,10.2,,0,5760,37213,48743cd,SIGNOFF PASS kabru_mac in the clean checkout: IR 0.156%; power 25.36 mW; wire 232429 um
signoff-clean-3,kabru_mte,5_1_grt,-62.43,,,0,,,,48743cd,grid of 012843c (M7 every 5.4 um): repair from -142.5 on 1714 endpoints stood at -62.4 after 160 iterations and 45 min; stopped
signoff-clean-3,kabru_mte,4_1_cts,-1.14,,-2.36,,,,,73bf922,lane clock gate ICGx4 SLVT: partition clock pin 116.1 ps against a target of 123.5 ps on placement parasitics
signoff-clean-3,kabru_mte,5_1_grt,-53.24,,,0,,,,73bf922,no overflow; M7 resource back; repair from -142.5 on 1664 endpoints at -53.2 after 170 iterations and 40 min when recorded; run goes on
ci-12,kabru_mte,3_3_place_gp,,,,,,,,246a3ef,.ci/run from a fresh clone with an empty HOME in 18.1 min with the grid of 73bf922: every step passed
top-eco-1,kabru_mte,5_4_eco,-49.62,-1331.85,-0.34,0,0,,,51fa976,run e on a copy of the first route at 6 threads: 208 nets with a wire on a gcell edge inside a pin unrouted ahead of the route; no DRT-1231; route clean in 54 min; extracted after: 139 failing endpoints and 4 slew faults; a repeater on a 125 um wire timed on the Steiner estimate
signoff-clean-3,kabru_mac,5_4_eco,119.00,,10.00,0,0,,,51fa976,start 9 at 12 threads: the same 100 cells and 198 nets and the same slacks as at 8 threads; finish and views again
signoff-clean-3,kabru_mte,5_1_grt,-53.24,-12395.0,,0,,,,51fa976,start 9 from the floorplan: repair at -53.243 from pass 170 to 210; OpenROAD crashed with signal 11 in pin access of the repair's incremental route at pass 210 after 59 min
signoff-clean-3,kabru_mte,5_1_grt,-53.24,-12395.0,,0,,,,a5d5d06,start 10 with the repair on the worst 10% of failing endpoints: the same passes and the same crash at pass 210
ci-13,kabru_mte,3_3_place_gp,,,,,,,,63afa57,.ci/run from a fresh clone with an empty HOME in 17.2 min: every step passed
ci-14,kabru_mte,3_3_place_gp,,,,,,,,0f0577c,.ci/run from a fresh clone with an empty HOME in 18.2 min: every step passed
signoff-clean-3,kabru_mte,5_1_grt,-48.79,-905.92,10.01,0,,,,0f0577c,start 11 with -max_iterations 170 on the repair: no crash; repair final -6.0 ps on 38 endpoints; after legalization and incremental route -48.8 ps; 44 min
signoff-clean-3,kabru_mte,5_1_grt,-48.79,-905.92,10.01,0,,9515.43,,12b85a3,start 12 at 12 threads: the same passes and figures as start 11 in 42 min
signoff-clean-3,kabru_mte,5_2_route,-86.43,-13226.05,-6.95,0,0,,,12b85a3,start 12: detailed route clean in 75 min at 35.9 GB; extracted wires read by the ECO's check: 461 failing endpoints (246 on bypass_row) and 84 slew faults
signoff-clean-3,kabru_mte,5_4_eco,-60.86,,3.36,0,0,,,12b85a3,start 12: 417 cells and 859 nets repaired; 220 edge-pin nets unrouted; routed clean in seven passes without DRT-1231; 5 slew faults after
signoff-clean-3,kabru_mte,6_final,-60.86,,-5.19,0,0,9356.57,,12b85a3,start 12 sign-off: SIGNOFF FAIL (clocks failed; slack ir electrical open); 613 setup endpoints; hold in scan_shift FF; VSS 1.613%; clk 315.9 ps and 58.6 ps skew over both levels
top-route-5,kabru_mte,5_1_grt,-85.12,-6929.71,,0,,,,12b85a3,probe: start 12's global-route database routed again and timed on its own routes: 427 failing endpoints (placement estimate +33.4 ps)
top-route-5,kabru_mte,5_1_grt,-36.44,-680.04,,0,,,,12b85a3,probe: the same with -resistance_aware: 60 failing endpoints
top-route-5,kabru_mte,5_1_grt,0.015,0,10.02,0,,9479.17,,2aa14f3,the flow's global-route stage with ENABLE_RESISTANCE_AWARE=1 on start 12's clock tree at 4 threads: repair from -39.2 ps on 446 endpoints; 29 min; detailed route OOM-killed after 33 min
top-route-5,kabru_mte,5_1_grt,0.862,0,10.04,0,,9404.1,,12b85a3+rtl,uncommitted registered row select in the metadata cache with resistance-aware global route at 4 threads: repair from -32.9 ps on 44 endpoints
ci-15,kabru_mte,3_3_place_gp,,,,,,,,2aa14f3,.ci/run from a fresh clone with an empty HOME in 16.8 min beside a top detailed route: every step passed
top-route-5,kabru_mte,5_2_route,-57.08,,-1.39,0,0,,,2aa14f3,detailed route of the resistance-aware global route at 12 threads: clean in 63 min at 35.3 GB; extracted wires read by the ECO's check: 70 slew faults; ECO not run
top-route-6,kabru_mte,3_place,5.32,0,,,,,67817,4d8df34,closure RTL (rtl-closure-1) built from synthesis at 4 threads: placement timed with the layer RC and estimate_parasitics -placement
top-route-6,kabru_mte,5_1_grt,,,,300,,,,4d8df34,global route failed (GRT-0116) with overflow 300 (M6 175 M4 77 M2 45) after 30 extra iterations; wire 1319727 um against 1136332 in top-route-5
ci-16,kabru_mte,3_3_place_gp,,,,,,,,9920534,.ci/run from a fresh clone with an empty HOME in 14.8 min beside two global-route probes: every step passed
top-route-6,kabru_mte,5_1_grt,,,,979,,,,4d8df34,probe: the same clock-tree database with 60 extra iterations: 979 after 20; stopped at 24
top-route-6,kabru_mte,5_1_grt,,,,1109,,,,4d8df34,probe: the same without resistance-aware route: the same overflow as the run through iteration 10; stopped
top-route-6,kabru_mte,5_1_grt,1.706,0,10.02,0,,,,4d8df34+edit,probe: the same with 10% reserve on M4 to M7: no overflow after 22 iterations; repair from -27.9 ps on 275 endpoints
top-route-7,kabru_mte,5_2_route,-74.21,-6851.14,-10.71,0,1,36618,,4d8df34+edit,detailed route of top-route-6's probe with 10% reserve on M4 to M7 at 12 threads: 61 min at 37.2 GB; 1 M3 spacing fault at u_meta_data_3_0; 153 slew faults on the extracted wires; 288 failing endpoints
ci-17,kabru_mte,3_3_place_gp,,,,,,,,d26c0be,.ci/run from a fresh clone with an empty HOME in 13.8 min: every step passed
top-eco-2,kabru_mte,5_4_eco,10.45,,10.01,,,,,36a3f64,ECO repair session on signoff-clean-3's pre-ECO wires with every mode and corner: slew 0/0/0 at SS/TT/FF; one-corner sessions read -15.93 setup and +5.35 hold with the new nets estimated; route not run
top-eco-2,kabru_mac,5_4_eco,119.02,,9.94,,0,,,36a3f64,the partition's ECO end to end with the new stage: route clean, no slew fault at any corner
ci-18,kabru_mte,3_3_place_gp,,,,,,,,36a3f64,.ci/run from a fresh clone with an empty HOME in 12.5 min with the multi-mode ECO stage: every step passed
top-route-8,kabru_mte,5_1_grt,,,,0,,36710,72489,5ab31e9,timing revision T1 from synthesis: overflow cleared in 25 iterations at 1248649 um; repair_design stopped with DPL-0036 on 5 long-wire buffers over the partition; SRAM clock buffers found 43 um from their pins
rtl-timing-1,kabru_mte,bench,,,,,,,72489,5ab31e9,timing revision T1: bench 15/15 with responses one cycle later; verdict bound 4158 verdicts worst 6 edges; coverage 99.5/99.3; mutants with no new survivor; review D1 to D6
ci-19,kabru_mte,3_3_place_gp,,,,,,,,ea9ee42,.ci/run from a fresh clone with an empty HOME in 15.0 min on the timing revision: every step passed
top-route-9,kabru_mte,5_1_grt,0.85,0,10.0,0,,36710,72489,6d67e0a,timing revision with 140 corner buffers and SRAM clock buffers at their pins: 54 endpoints at -15.0 ps before repair; 1249049 um of wire; detailed route held 4 faults from iteration 10 to 33 and was stopped for time
ci-20,kabru_mte,3_3_place_gp,,,,,,,,7af2070,.ci/run from a fresh clone with an empty HOME in 20.5 min beside a detailed route: every step passed with the D1 selftests
top-route-10,kabru_mte,5_2_route,-136.53,-10398.26,3.31,0,4,,,18ffcb2,detailed route of top-route-9's global route stopped after iteration 14 at 12 threads: 92 min at 39.2 GB; 4 faults at u_meta_data_3_0's pin edge; extracted: 424 endpoints fail at SS where the estimate read -0.52; 129 slew faults at SS
top-route-10,kabru_mte,5_4_eco,11.15,,10.03,,,,,18ffcb2,ECO session on the extracted wires of every mode and corner: 152 slew buffers in 179 nets and 73 threshold-voltage swaps; 13 slew faults left at SS; its route held 2 faults from iteration 16 and was stopped at iteration 52
ci-21,kabru_mte,3_3_place_gp,,,,,,,,835e67c,.ci/run from a fresh clone with an empty HOME in 18.6 min beside the top's ECO route: every step passed with the capped ECO route and the release steps
ci-22,kabru_mte,3_3_place_gp,,,,,,,,6b4b07d,.ci/run from a fresh clone with an empty HOME in 19.0 min beside release-1's partition build: every step passed
wire-rc-1,kabru_mte,5_1_grt,-70.59,-7328.40,,,,,,626564b,probe: global route's estimate of top-route-10's database with the layer capacitances fitted to its extracted wires (kit's values -0.52/-0.64; extracted -136.53/-10398.26)
ci-23,kabru_mte,3_3_place_gp,,,,,,,,fa1c811,.ci/run from a fresh clone with an empty HOME in 19.8 min beside release-1's partition ECO: every step passed with the fitted wire capacitances and the ECO rounds
bench-rates-1,kabru_mte,bench,,,,,,,,67a885d,run updates (make bench-updates) added with this record on the RTL and bench of 67a885d: TAG_WRITE 2.00 and WRITE_TAG 2.50 cycles a line over 128 intervals of 160-line streams on hits; 2.00 and 3.00 on rows of one data macro over 95 intervals
sram-rates-2,kabru_mte,bench,,,,,,,,67a885d,scripts/sram_access.py on the workload run: window 2742 cycles (2748 in the specification; 2742 also at 5b44135); line buffer 0.4391/0.4380; tags 0.1751; metadata data way 0 0.1014/0.0956; macro_mw 1.317 and 0.525
release-1,kabru_mac,signoff,119.02,,9.94,,0,,37213,fa1c811,make signoff from a clean checkout: ECO round 1 repaired 101/60/89 slew faults at SS/TT/FF and hold at FF (+6.68 to +9.94); round 2 checks clean; SIGNOFF PASS 26 passed and release PASS 27 passed
release-1,kabru_mte,5_1_grt,,,,4,,,80255,fa1c811,top on the fitted wire capacitances: clock tree +0.03 setup and +9.16 hold on the estimate with 3067 hold buffers; global route stopped after 30 congestion iterations with 4 overflows at the east pin edges of u_meta_data_1_0 and u_meta_data_3_0 (54 min)
release-1,kabru_mte,5_1_grt,1.10,0,10.00,0,,,87978,4d7f93c,global route again with 60 congestion iterations: no overflow after iteration 31 (56 min); repair from 64 setup and 115 hold endpoints to +1.10 setup and +10.00 hold on the fitted estimate
top-eco-3,kabru_mte,5_4_eco,10.13,,10.03,,105,,,4d7f93c,ECO round 1 again on top-route-10's extracted wires with the fitted estimate for new nets: session -136.53 to +10.13 setup and +10.03 hold with 10/6/5 slew faults left; its route at 105 faults after iteration 3 was killed by the out-of-memory killer when release-1's detailed route started
ci-24,kabru_mte,3_3_place_gp,,,,,,,,a5fc800,.ci/run from a fresh clone with an empty HOME in 24.6 min beside release-1's top detailed route: every step passed
release-1,kabru_mte,5_2_route,,,,,19,,,4d7f93c,detailed route of the top at 12 threads: 1:58:23 and 38.3 GB at its peak; stopped at its cap of 14 iterations with 19 faults at the pin edges of the u_meta_data_3_0/3_1 pair channel
release-1,kabru_mte,5_4_eco,-93.15,-2484.42,8.81,,5,,,acac02e,ECO round 1: extracted -98.09 setup with 185/178/215 slew faults before repair; session +10.88 setup and +10.05 hold; after its four routes (1/4/4/5 faults) -93.15 on 103 endpoints with 14/12/40 slew faults; 15 nets at the pair channels' pin edges gained over 5 fF after losing their wires ahead of the routes
release-1,kabru_mte,5_4_eco_2,,,,,5,,,acac02e,ECO round 2 stopped at once with EST-0104 (inconsistent parasitics state): the fill of round 1's database is tied to the supplies and was taken out after the estimate; make signoff failed the top's build
unit-cells-1,kabru_mte,unit_synthesis,,,,,,,52799,7ffcd19,cells by unit of the top with scripts/unit_cells.py (LVT; each unit alone): every count equals the specification table
top-eco-4,kabru_mte,5_4_eco_2,10.05,,10.00,,,,,eaefdda,ECO round 2 on release-1 round 1 with the fill taken out before the estimate: no EST-0104; session -93.15 to +10.05 setup and +10.00 hold with 6 slew faults left at each corner; stopped in its first route for release-1
ci-25,kabru_mte,3_3_place_gp,,,,,,,,764081e,.ci/run from a fresh clone with an empty HOME in 14.7 min beside release-1: every step passed
ci-26,kabru_mte,3_3_place_gp,,,,,,,,c79c5ff,.ci/run from a fresh clone with an empty HOME in 17.9 min beside release-1: every step passed
release-1,kabru_mte,5_4_eco,-163.37,-2993.51,8.81,,4,,,d8c9bf6,ECO round 1 again with one extra route of fault nets: session +10.88 setup and +10.05 hold; its two routes left 1 and 4 faults; after route -163.37 on 104 endpoints with 15/13/41 slew faults; 18 nets at the data macros' pin edges grew >5 fF
release-1,kabru_mte,5_4_eco_2,-58.49,-3227.54,10.07,,5,,,d8c9bf6,ECO round 2: session +10.33 setup and +10.07 hold with 6 slew faults left; its routes left 3 and 5 faults; after route -58.49 on 131 endpoints (59 from r4_write to the data macros' write data; 53 from head_entry to the SC link) with 8/7/35 slew faults
release-1,kabru_mte,signoff,-58.49,-3228,10.07,,2,10762.6,72474,d8c9bf6,SIGNOFF FAIL 22 passed; failed routing lvs (one M6 short and one M2 spacing fault at the pair channels) and ir clocks (stale pending rows: VDD 1.542% VSS 1.416% VDD_MAC 0.956%; clock slew 26.5 ps at TT); open slack electrical (8/7/35 slew pins); project checks pass but utilization (54.8%) and flat timing; handoff read back
release-1,kabru_mte,signoff_pending,,,,,2,,,104f1bf,signoff run --only routing lvs ir clocks on release-1's top with the updated pending list: SIGNOFF PARTIAL 2 passed (ir and clocks); open routing and lvs under their new rows
ci-27,kabru_mte,3_3_place_gp,,,,,,,,4b9d6da,.ci/run from a fresh clone with an empty HOME in 16.9 min: every step passed
top-route-11,kabru_mte,4_1_cts,0.50,,10.00,,,37040,74862,f8b0765,T2 with a write bus for each macro pair and the clock gates placed by script: synthesis 74862 cells; placement +9.1; the tree's repair from -65.5 on 539 endpoints to +0.5 setup and +10.0 hold
top-route-11,kabru_mte,5_1_grt,,,,643,,,,f8b0765,stopped after 40 extra iterations of global route: 2696 overflowed gcells after 5 and 643 after 40 (release-1 520 and 0 after 32); all horizontal over the data macros and pair channels at x 110-150 um; 512 nets across the rows where 256 were
ci-28,kabru_mte,3_3_place_gp,,,,,,,,a7930d1,.ci/run from a fresh clone with an empty HOME in 19.5 min beside top-route-12's placement: every step passed
top-route-12,kabru_mte,4_1_cts,-17.70,,,,,,72961,e96aaa5,revised T2 with the clock gates placed by script: the tree's repair ended at -17.7 on a path into sc_req_ready; mean clk register arrival 338.3 ps (release-1 283.6) with 22 delay buffers and a cfg_clk branch of three levels
top-route-12,kabru_mte,4_1_cts,,,,,,,72961,0ce458b,second start with the gates left to the placer: placement +21.15; the same tree (338.3 ps mean arrival; 22 delay buffers); the repair started at -186.7 on 752 endpoints and ended with the session
mac-signoff-4,kabru_mac,signoff,119.01,,9.94,,0,5756,37213,0ce458b,the partition rebuilt from an empty build folder on a new machine (make views-final-mac at 8 threads) and signed off with make signoff-mac: SIGNOFF PASS 27 passed; runs/signoff.csv unchanged
top-route-13,kabru_mte,3_place,13.74,,,,,,73332,f6c6644,the mends K1 to K4 with the clock gates placed by script: 54.9% by the plan's count at the floorplan
top-route-13,kabru_mte,4_1_cts,0.00,,10.00,,,,73332,f6c6644,no delay buffers and a cfg_clk branch of two levels; mean clk register arrival 292.7 ps; the tree's repair from -85.6 on 453 endpoints; 3304 hold buffers
top-route-13,kabru_mte,5_1_grt,,,,4,,,73332,f6c6644,ended with the session in global route after 39 extra iterations: 1147 overflowed gcells after 5 and 4 after 35; superseded by a15a8ff
top-route-14,kabru_mte,3_place,22.73,,,,,,73241,a15a8ff,the mends K1 to K4 and G2: 55.0% by the plan's count at the floorplan
top-route-14,kabru_mte,4_1_cts,0.06,,10.00,,,,73241,a15a8ff,no delay buffers; mean clk register arrival 303.7 ps; 4011 hold buffers
top-route-14,kabru_mte,5_1_grt,0.19,,8.56,0,,,,a15a8ff,no overflow after 21 extra iterations (745 after 5); the step took 53 min
top-route-14,kabru_mte,5_2_route,-76.15,,-6.45,,11,,,a15a8ff,extracted wires before any ECO: hold +1.73 in func at FF and -6.45 in scan_shift at FF; 39 slew violations; ended with the session in the first ECO round's reroute
ci-30,kabru_mte,3_3_place_gp,,,,,,,,71aba25,.ci/run from a fresh clone with an empty HOME in 23.9 min beside top-route-14's global route: every step passed
ci-31,kabru_mte,3_3_place_gp,,,,,,,,8674c95,.ci/run from a fresh clone with an empty HOME in 21.4 min beside top-route-15's synthesis and placement: failed at the floorplan check only, since the pending utilization row still gave 55.0% where a2e5d94 gives 54.9%; bench, coverage, mutants, verdict and selftests passed
top-route-15,kabru_mte,3_place,16.76,,,,,,73382,a2e5d94,the tree's RTL (T2 and the mends K1 to K5 and G2): 54.9% by the plan's count at the floorplan
top-route-15,kabru_mte,4_1_cts,3.07,,4.16,,,,73382,a2e5d94,no delay buffers; mean partition register arrival 293.7 ps; 3322 hold buffers
top-route-15,kabru_mte,5_1_grt,2.03,,10.02,0,,,,a2e5d94,no overflow after 15 extra iterations (589 after 5); the step took 28 min
ci-32,kabru_mte,3_3_place_gp,,,,,,,,66f3378,.ci/run from a fresh clone with an empty HOME in 23.4 min beside top-route-15's detailed route: every step passed; coverage 99.66% of lines and 99.44% of branches; mutants 29 of 30 and 20 of 20 in control (survivor 14)
top-route-15,kabru_mte,5_2_route,-23.20,,-0.55,,0,,,a2e5d94,extracted wires before any ECO: hold +0.56 in func at FF and -0.55 in scan_shift at FF; 28 slew violations at SS; no routing fault; detailed route 1 h 50 min at 37.8 GB
top-route-15,kabru_mte,5_4_eco,-117.63,,8.48,,0,,,a2e5d94,ECO round 1: +10.44 setup and +10.02 hold in its session; after its route -117.63 on 6 endpoints at SS (bit 57 of the metadata row through a 37.2 fF rerouted net); 3 slew violations at SS
top-route-15,kabru_mte,6_finish,11.81,0.00,10.02,,0,,,a2e5d94,ECO round 2: +12.10 setup and +10.02 hold in its session; its route left no fault; the flow's finish report gives +11.81 setup (not sign-off's figure); make build-top 5 h 11 min from synthesis
top-route-15,kabru_mte,signoff,11.81,,9.80,,0,,121204,a2e5d94,signoff run at 6f6a1e2: SIGNOFF FAIL 24 passed; slack electrical routing lvs failed only on release-1's pending rows (removed); clocks on clk port skew 79.3 against 55.6; record not updated; flat timing passed; clock-tree skew 104.2 ps
top-cts-8,kabru_mte,4_1_cts,,,,,,,,5788e0c,tree builder alone on top-route-15 placement: clk register skew estimated at SS 110.3 ps after detailed placement by default and 53.8 ps with -no_obstruction_aware (-balance_levels the same tree); request data registers 431.8 and 374.3 ps late arrival
ci-33,kabru_mte,3_3_place_gp,,,,,,,,5788e0c,.ci/run from a fresh clone with an empty HOME in 16.1 min beside top-route-16 global route: every step passed; coverage 99.65% of lines and 99.44% of branches; mutants 29 of 30 and 20 of 20 in control (survivor 14)
top-route-16,kabru_mte,5_1_grt,,,0.75,147,,,72664,5788e0c,stopped with GRT-0116 after 60 extra iterations (147 overflowed edges); -no_obstruction_aware clocked cfg_clk key registers 16.3 ps after their source: 1216 hold buffers on key_q paths in the east strip against 259 in top-route-15; CTS -0.57 setup
top-cts-9,kabru_mte,4_1_cts,,,,,,,,5788e0c,tree builder alone on top-route-16 placement: default clk register skew 52.5 ps (request data registers +33.8 over the mean) and key registers 6.7 ps ahead of their source; -no_obstruction_aware 40.2 ps but key registers 16.3 ps behind; two builder calls in one session stop with CTS-0065
top-route-17,kabru_mte,5_1_grt,,,3.69,175,,,72664,8c20a02,K6 RTL with the tree builder default: CTS -0.21 setup +3.69 hold 3649 hold buffers (2252 ending at scan inputs); global route 52 overflow after 30 and 4 after 40 iterations; after 60 it dropped the clock NDR (GRT-0273) and ran 60 more; stopped with GRT-0116 at 175 overflowed edges after 3 h 9 min
top-route-18,kabru_mte,4_1_cts,-0.67,,4.36,,,,72664,1097f83,scan chains ordered by clock leaf after the tree: 1844 hold buffers (331 at scan inputs) against 3649; CTS stage
top-route-18,kabru_mte,5_1_grt,0.03,,10.00,0,,,72664,1097f83,no overflow after 49 congestion iterations (1 h 18 min of routing); course like top-route-17 up to 40 iterations; repair: 566 buffers on 285 nets, setup +0.034, hold +10.00 with 106 hold buffers; incremental route no overflow; 1 h 38 min for the stage
ci-34,kabru_mte,3_3_place_gp,,,,,,,,37fc505,.ci/run from a fresh clone with an empty HOME in 16.1 min beside top-route-17 and top-route-18 global routes: every step passed; coverage 99.65% of lines and 99.44% of branches; mutants 29 of 30 and 20 of 20 in control (survivor 14)
top-route-19,kabru_mac,6_final,119.02,,9.94,,,,,acee1d8,partition rebuilt from an empty build folder at 12 threads: ECO after route equal to mac-signoff-4
top-route-19,kabru_mte,5_1_grt,0.03,,10.00,0,,,72664,acee1d8,rebuilt from synthesis on a new machine: placement +11.40; CTS 1844 hold buffers -0.67/+4.36; global route no overflow after 49 iterations and repair equal to top-route-18 (1 h 34 min)
top-route-19,kabru_mte,5_2_route,-90.28,,5.83,,164,,,acee1d8,extracted wires before ECO: -90.28 at SS (line buffer write data from mc_link entry through a 77-load buffer) and +5.83 hold at FF; 164 faults at the iteration cap of 14; 1 h 48 min at 39.0 GB; check-clock-tree on it: clk 257.6 to 305.7 ps skew 48.1 ps; cfg_clk skew 45.0 ps
top-route-19,kabru_mte,5_4_eco,10.46,,10.00,,,,,acee1d8,ECO round 1 in its session: +10.46 setup at SS and +10.00 hold (scan_shift FF) after repair; 134 cells and 271 nets to route; then its global route of 686 nets stopped the stage with GRT-0116 (144 overflowed edges after 60 iterations), so no ECO route ran; gate-level reset-x power-cycle and scan-shift pass on the routed netlist before ECO with both SRAM model sets
ci-35,kabru_mte,3_3_place_gp,,,,,,,,cf9bbcd,.ci/run from a fresh clone with an empty HOME in 16 min beside top-route-19's ECO stage: every step passed
