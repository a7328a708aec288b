run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,core_area_um2,note
trial-placement,HEAD,detailed placement,125.4,0.0,-3.9,,,46155,19788,"setup at SS and hold at FF, ideal clocks, placement-estimated wires; hold not yet repaired; cells exclude 2685 taps and end caps and 6 SRAMs"
scan-en-buffered,d19aa51,detailed placement,80.8,0.0,-6.1,,,46404,19788,"scan_en left free in the flow so that repair buffers it; then eight chains stitched"
global-route,554d138,global route,11.5,0.0,6.9,0,,53175,19788,"scan_en held low as in func; -50.5 ps with scan_en free; clock insertion 333.4 ps and skew 62.7 ps at slow"
global-route-rebuilt,684e67c,global route,11.5,0.0,6.9,0,,53175,19788,"rebuilt from an empty build folder: every figure equal to 554d138's"
detail-route-full,684e67c,detailed route (stopped),,,,,15350,53175,19788,"router markers 42408 22499 20872 after iterations 0 to 2 and 15350 at 70% of iteration 3; stopped after 2 h 25 min of routing"
first-full-pass,64b61c9,GDS (router stopped after iteration 0),24.8,0.0,4.7,0,36375,50484,19788,"whole sign-off: FAIL on routing (40766 markers, 8041 shorts), drc (1810), lvs (1257 shorts) and electrical (196 slew pins at SS); slack, clocks, power, ir 1.76%, gatesim, equiv, coverage and mutants passed"
