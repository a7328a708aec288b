run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,core_area_um2,note
trial-placement,HEAD,detailed placement,125.4,0.0,-3.9,,,46155,19788,"setup at SS and hold at FF, ideal clocks, placement-estimated wires; hold not yet repaired; cells exclude 2685 taps and end caps and 6 SRAMs"
scan-en-buffered,d19aa51,detailed placement,80.8,0.0,-6.1,,,46404,19788,"scan_en left free in the flow so that repair buffers it; then eight chains stitched"
global-route,554d138,global route,11.5,0.0,6.9,0,,53175,19788,"scan_en held low as in func; -50.5 ps with scan_en free; clock insertion 333.4 ps and skew 62.7 ps at slow"
global-route-rebuilt,684e67c,global route,11.5,0.0,6.9,0,,53175,19788,"rebuilt from an empty build folder: every figure equal to 554d138's"
detail-route-full,684e67c,detailed route (stopped),,,,,15350,53175,19788,"router markers 42408 22499 20872 after iterations 0 to 2 and 15350 at 70% of iteration 3; stopped after 2 h 25 min of routing"
first-full-pass,64b61c9,GDS (router stopped after iteration 0),24.8,0.0,4.7,0,36375,50484,19788,"whole sign-off: FAIL on routing (40766 markers, 8041 shorts), drc (1810), lvs (1257 shorts) and electrical (196 slew pins at SS); slack, clocks, power, ir 1.76%, gatesim, equiv, coverage and mutants passed"
make-signoff,aa2babd,GDS (router stopped after iteration 0),24.8,0.0,4.7,0,36375,50484,19788,"make signoff in one piece from a clean checkout in 2 h 42 min at 8 threads; every figure equal to 64b61c9's; SIGNOFF OPEN with routing, drc, lvs and electrical pending; the six own checks passed"
trial-a-density-caps,aa2babd with flow edits,detailed route iteration 0 (lost at 60%),1.9,,-34.5,0,21890,53508,19788,"partial blockages over the register-file blocks (20%) and datapath rows (75%) in global placement, repair at global route; block 78% after placement and 88% after the tree; markers 9824 at 30% and 21890 at 60% of iteration 0 against 10252 and 23000; cells after the tree incl. taps; results lost with the machine"
trial-b-free-rows,aa2babd with flow edits,global route (failed),,,,overflow,,,19788,"trial A with hard blockages over the register-file rows without flops until the tree; block 73% after the tree; global route kept overflow after 50 extra iterations; stopped"
trial-c-taller-blocks,aa2babd with flow edits,global route (failed),36.8,0.0,5.3,18,,53591,19788,"trial A with 1.6 times the rows for register-file words, 4 threads; block 67% after placement, 77% after the tree; wirelength 665077 um against 567389; 18 overflowed gcells (GRT-0116); setup and hold after the tree; cells incl. taps"
trial-d-column-gap,aa2babd with flow edits,detailed route (iteration 0),22.8,0.0,-3.2,0,35860,53472,19788,"trial A with a 1.404-um column pitch (a free site between flops), 4 threads; markers 40724 at the end of iteration 0 against 42408, same mix; wirelength 599041 um; setup with scan_en low"
trial-e-rf-spread,aa2babd with flow edits,detailed route (iteration 0),14.1,0.0,2.8,0,29248,53178,19788,"register-file bits spread over all 40 columns, no other change; 4 threads to global route, 8 for the router; wirelength 530248 um against 567389; markers 29149 at the end of iteration 0 against 42408; setup with scan_en low"
closure-x1-contexts-free,97c9cc1 with flow edits,detailed route (stopped at 60% of iteration 0),8.5,0.0,15.0,0,11723,54494,19788,"thread contexts not scripted, repair at global route, per-layer global-route capacity, setup repair with scan_en low; 8 threads; band 69.7% after placement and 77.5% after the tree (lane 0); wirelength 550154 um; markers 5858 at 30% and 11723 at 60% of iteration 0 against 10252 and 23000; stopped for X2; cells at global route incl. taps"
closure-x2-band-cap,97c9cc1 with flow edits,detailed route (iteration 18 running when recorded),31.1,0.0,15.0,0,234,54730,19788,"X1 with each band capped at 50% in global placement and no path from scan_en timed; 4 threads to global route, 8 for the router; band 54.0% after placement and 59.9% after the tree (lane 0); wirelength 575807 um; router markers 25211, 6446, 5484, 742, 303, 240, 194, 173, 143, 134, 125, 122, 122, 119, 113, 106, 105, 234 after iterations 0 to 17 (2 h 28 min with pin access to iteration 11); clock at SS after the tree 332.5 ps insertion, 52.8 ps skew; timing figures at global route; main 6a62ccd's flow to global route, but for the thread count and its global placement, which held scan_en low where main leaves the paths from scan_en untimed"
closure-g1-layer-adjust,2080630 with flow edits,global route,27.8,0.0,14.7,0,,54731,19788,"X2's tree with global-route adjustments of 0.65 on M2, 0.55 on M3 and 0.15 on M4 to M7; 4 threads; M2 demand 148213 to 102947 and M3 239952 to 199879, M4 170101 to 211020 and M5 115665 to 151149; wirelength 579104 um against 575807; no overflow after 3 extra iterations; adopted in b1614a1"
closure-signoff-1f02fba,1f02fba,sign-off (full run),-3.7,-6.9,3.9,0,0,52045,19788,"make signoff from a clean clone (started on b1614a1, checkout moved to 1f02fba before the ECO); 8 threads; router 23110, 5336, 4784, 515, 197, 156, 138, 127, 124, 112, 97, 84, 84 after iterations 0 to 12 (2 h 23 min), 81 of the last 84 rectangle-only markers on the double-width clock trunk; ECO: 5 cells, trunk routed again at normal width, 444 then 0 markers; setup miss on 2 endpoints from rt_out_ready; cells exclude taps and SRAMs"
closure-g2-trunk-normal-width,da12863 with flow edits,detailed route (stopped in iteration 1),23.7,0.0,14.9,0,22710,54777,19788,"closing run's tree with the clock trunk at double spacing and normal width from global route; 4 threads; 201 hold buffers at global route; 22710 markers after iteration 0 against 23110; stopped to free cores for CI; timing figures at global route"
closure-eco-trial-19aa3ca,19aa3ca,ECO (stopped at its slice check),36.9,0.0,6.1,,0,54755,19788,"flow/eco.tcl on a copy of the closing run's 5_2_route.odb at 4 threads; constraints read again after the parasitics: setup +36.6 ps and hold +1.3 ps before repair; 22 hold buffers at a 6 ps margin with a 25 ps setup margin (21 buffers and setup +0.2 ps without it); 100 nets unrouted and 24 new; router 554, 18, 0 markers in 5523 s; stopped with FLW-0070 since the trial's folder had no slice_sites.tsv, so no database and no extracted timing after the reroute; timing figures are the ECO's before placement; cells count every leaf instance, taps and SRAMs included"
closure-signoff-63a37be,63a37be,sign-off (full run),32.9,0.0,8.8,0,0,52064,19788,"make signoff from a clean clone (started on 9cfc17e, checkout moved to 2aa9311, 19aa3ca and 63a37be, each before the stage that reads the changed files); 8 threads, 16938 s; router 23110 ... 84, 84 after iterations 0 to 12 (7304 s), as the closing run; ECO: constraints read again after the parasitics, 2 cells for slew and 22 hold buffers at 6 ps with a 25 ps setup margin, 100 nets unrouted and 24 new, 554, 18, 0 markers; finish +29.9/+8.8 ps; SIGNOFF PASS, 28 passed; every own check passed; cells exclude taps and SRAMs"
trial-t1-control-words,2f5599b with flow edits,detailed route (stopped in iteration 1),2.6,0.0,15.0,0,20046,54124,19788,"control words v1 (95 words on 173 rows, 16 narrow words without a free row), multiplexer padding, cap over the FIFO rows, trunk at normal width; 8 threads; setup +1.3 ps after the tree's hold repair and -27.8 ps at global route before repair (hold buffers on rt_out_ready); 20046 markers after iteration 0 in 1552 s against 23110 in 1572 s; stopped to free cores for T2; timing figures at global route after repair"
trial-t2-1808136,1808136,sign-off (trial build folder),31.7,0.0,8.1,0,0,51806,19788,"review fixes (96 words on 183 rows, stage 6 write-back flags and stage 7 word, pairs by RTL width) and hold repair keeping 25 ps of setup; 8 threads; router 21509, 3700, 3442, 137, 12, 3, 3, 0 after iterations 0 to 7 in 5929 s (CI beside it for 25 min); ECO changed nothing (+32.8/+8.1 ps on extracted parasitics, 376 s); SIGNOFF PASS, 29 passed, without --record (1797 s); IR 1.79%/1.58%; cells exclude taps and SRAMs"
closing-1.1-ec0185d,ec0185d,sign-off (full run),31.7,0.0,8.1,0,0,51806,19788,"make signoff from a clean clone, empty build folder, checkout untouched, nothing else on the machine; 8 threads, 12238 s; router 21509, 3700, 3442, 137, 12, 3, 3, 0 after iterations 0 to 7 (detailed_route 6058 s), as T2; ECO changed nothing (+32.8/+8.1 ps, 317 s); SIGNOFF PASS, 28 passed with --record, 29 with --release (1419 s); every own check passed; IR 1.79%/1.58%; cells exclude taps and SRAMs"
attempt1-760d230,760d230,sign-off (full run; SIGNOFF FAIL on clock slew),31.0,0.0,5.8,0,0,45759,18896,"gated RTL, scan order by leaf, hold margin 9 ps; make signoff on a clean clone, 8 threads; hold cells 1584 + 134 + 16 = 1734; router 20728, 4373, 3587, 233, 18, 2, 0 after iterations 0 to 6 (detailed_route 2334 s); ECO 16 cells (2196 s); logic power 12.828 mW (43.192 - 30.364 in sign-off); SIGNOFF FAIL: clocks, slew 60.045 ps at TT on cfg_rdata flops behind one gate of 64 flops; hold FF +5.8 ps, setup SS +31.0 ps in sign-off; 7082 s"
trial-b-delay-cells,015a69f (flow of),clock tree,12.4,0.0,7.2,,,47678,18896,"attempt 1 3_scan.odb with HB1xp67 to HB4xp67 freed for hold repair; 1060 hold cells after the tree against 1584; estimated parasitics"
attempt2-435e66d,435e66d,detailed route (stopped in iteration 1),34.4,0.0,9.1,0,,47804,18896,"flow of 015a69f (delay cells for hold repair); make signoff on a clean clone, 8 threads; tree as trial B (1060 hold cells); global route added 54 repair and 72 hold cells; stopped to free the cores for attempt 3; its tree is attempt 1's, so the clock slew fault stands"
trial-s2-leaf-split-60,e376a76 (flow of) with the split over 60 um and the buffer in place,global route,37.5,0.0,9.0,0,,47836,18896,"attempt 2 3_scan.odb; 5 leaves split; 1096 hold cells after the tree; worst clock slew at TT on global route's parasitics 56.3 ps (probe) on a 51-um leaf"
trial-s4-leaf-split-40,e376a76 (flow of),global route,12.4,0.0,9.1,0,,47889,18896,"attempt 2 3_scan.odb; 50 leaves split over 40 um, buffer moved to the side it keeps; 1128 hold cells after the tree, 47 at global route; worst clock slew at TT on global route's parasitics 42.4 ps (probe)"
attempt3-e376a76,e376a76,post-route ECO (stopped in its second reroute),45.2,0.0,6.7,0,,47891,18896,"clock leaves over 40 um split after the tree (50); make signoff on a clean clone, empty build folder, 8 threads; hold cells 1128 + 47 + 1 = 1176; router 20839, 4408, 3522, 216, 5, 5, 0 after iterations 0 to 6 (detailed_route 5616 s on this machine); ECO on extracted wires: +45.2 ps setup, hold +5.8 to +6.7 ps with 1 hold cell; worst clock pin slew at TT 39.0 ps on the ECO's extracted wires (probe); no sign-off yet"
attempt3-full-35c885d,35c885d (flow of e376a76),sign-off,44.5,0.0,5.9,0,0,45244,18896,"make signoff on a clean clone, empty build folder, 8 threads, 4 h 29 min; SIGNOFF PASS with every own check; hold cells 1128 + 47 + 1 = 1176; logic power 12.884 mW in sign-off (43.248 total); clock slew 39.0 ps at TT; ECO reroute 4780 s left 77 router markers (clock nets to rails, M1 and M2), sign-off routing and DRC pass; core 194.4 x 97.2 um, not release 1.1's outline; hold at FF under the ECO's 6 ps"
trial-o-outline-1.1,35c885d with the core set to 199.152 x 99.360 um,global route,7.5,0.0,9.1,0,,48150,19788,"release 1.1's outline on the gated netlist: starting utilization 51.3% (the floorplan check wants 54 +- 1); 38 leaves split; hold cells 1180 after the tree and 90 at global route; setup +24.6 ps after the tree; not routed in detail"
closing-893ecd1,893ecd1,sign-off,41.1,0.0,4.7,0,0,45464,19788,"make signoff on a clean clone, empty build folder, 8 threads, 5 h 10 min; release 1.1's outline, starting utilization 51.3% (pending); SIGNOFF PASS, every own check passed; hold cells 1180 + 90 + 4 = 1274; logic power 13.056 mW; router 21902, 4379, 3668, 217, 0 (detailed_route 5243 s); ECO reroute 7671 s in three tries after DRT-1231, 130 clock markers left, hold +7.1 ps before the reroute and +4.7 ps at FF in sign-off"
closing-86b9fb7,86b9fb7,sign-off,50.9,0.0,7.0,0,0,44753,19788,"make signoff on a clean clone, empty build folder, 8 threads, 3 h 42 min; RTL of 309f7bf (held ts_start fires once no packet is open); SIGNOFF PASS, every own check passed, scan_chains among them; starting utilization 51.0% (pending); hold cells 1165 + 73 + 10 = 1248; logic power 12.682 mW (43.042 total); router 19975, 3977, 3941, 353, 103, 8, 0 (detailed_route 5075 s); ECO reroute 2589 s in one try, 2 clock-to-VSS markers left, sign-off routing and DRC pass"
