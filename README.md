# Orchha-NE neuron engine

The neuron engine is the update stage of one neuron core of the Orchha-NE neuromorphic processor.
It holds 256 neurons in each of its three lanes, runs each neuron's model microprogram once per timestep with eight hardware threads a lane, and sends the spikes to the core's router.
It is written in SystemVerilog and hardened flat in ASAP7 at 900 MHz, with six SRAM macros, and is built 128 times on the chip.

![Routed neuron engine](runs/layout.png)

The routed block from `make picture` on commit 64b61c9: the six SRAMs in grey along the south edge, bit-sliced flops in red, other flops in blue, clock gates in green and other cells in light grey.

The design is **not signed off**. The first full pass reached GDS with the router stopped after its first iteration, so the layout still has router markers, shorts and DRC errors, and signoff/pending lists every miss of the whole sign-off run.
The second pass (runs/closure-pass.rst) gives the bit-slice band room and routes without the iteration limit; its full run from a clean checkout has not been made yet, so every figure below is still the first pass's.

## Targets and results

Figures come from the first full pass on commit 64b61c9 (runs/first-full-pass.rst): the flow from an empty build folder by `make global-route` and `make signoff`, with `signoff run signoff/neuron_engine.toml --record`, `make views` and `make own-checks` started side by side once the GDS was written. The bench, coverage and mutant figures come from that sign-off run, and its figures are in runs/signoff.csv.
`make signoff` then ran in one piece from a clean checkout of commit aa2babd, whose flow is that of 64b61c9, in 2 hours 42 minutes, and repeated every figure below exactly (runs/make-signoff.rst).

| Target | Specification | Measured | Stage |
| --- | --- | --- | --- |
| Clock | 1111 ps (900 MHz) at SS, 0.63 V, 100 C | setup +24.8 ps, met in both modes at every corner (sign-off); +14.8 ps at SS in the flow | routed, extracted |
| Hold at SS and FF | no negative slack | hold +4.7 ps, met at every corner (sign-off and the flow) | routed, extracted |
| Placed cells | about 50,000 | 50,484, plus 2,685 taps and end caps and 6 SRAMs | routed |
| Lanes | 2 to 4, planned 3 | 3 | synthesis |
| Timestep of a 20-microword model | at most 5,200 cycles | 5,141 cycles | RTL bench |
| Outline | 2:1, long side east-west | core 199.152 x 99.360 um, die 203.472 x 103.680 um (21,096 um2) | floorplan, fixed at RTL freeze |
| Starting utilization | 54% | 53.6% (60.9% after routing) | floorplan |
| Clock insertion | at most 350 ps | 324.7 ps slow, 250.4 ps typical, 210.4 ps fast | routed, extracted |
| Clock skew | at most 80 ps | 64.7 ps slow, 50.7 ps typical, 44.1 ps fast | routed, extracted |
| Port registers from the mean | within 55 ps | 19.8 ps | routed, extracted |
| SLVT share | at most 32% of cells | 9.5% | routed |
| Bit-slice sites | within 2 um | 0.000 um for 8,766 flops | routed |
| Scan | eight chains, full scan | 8 chains of 1,441 to 1,472 flops, all flushed on the final netlist | routed |
| Routing | no overflow, no marker, signals on M1 to M7 | no overflow at global route; 40,766 router markers and 8,041 shorts after one iteration; no signal above M7 | detailed route, one iteration |
| Electrical | slew, capacitance and fanout limits | 196 pins over the 320-ps slew limit at SS, among them configuration write data and `scan_en` branches into the register-file clock gates | routed, extracted |
| Static IR drop | within 3% per rail | 1.76% (12.3 mV) over the M9 pins, workload activity | routed, extracted |
| DRC, LVS | no marker, no short | 1,810 markers in 23 rules (47 of 231 windows); 1,257 shorted groups | routed |
| Coverage | 90% of lines and branches | 100% and 100% | RTL bench |
| Mutants | 85% of 30, 70% of 20 in control | 100% of all, 90% of control | RTL bench |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN in the run of `make signoff` on aa2babd: 24 checks passed; routing, drc, lvs and electrical failed and are open, each listed in signoff/pending (on 64b61c9, before they were listed: SIGNOFF FAIL) | whole run |

## Using the repository

The test command, which CI runs from a clean checkout:

    make -j 3 --output-sync=target ci

On a clean clone of commit 81eb11e it took 25 minutes, on a machine that was also running a detailed route, against 35 to 38 before the bench and the flow ran side by side; global placement alone takes 13 to 16 of them.
It runs the reference model's tests, `signoff run signoff/neuron_engine.toml --only lock,design,bench,coverage,mutants` (4 threads), the four-state reset test, the flow through global placement with its checks and their self-test (the floorplan check among them, 8 threads), and `signoff run --early` on the placed database; the bench and the flow run side by side.

| Command | What it does |
| --- | --- |
| `make synth` | ORFS synthesis to build/flow/1_synth.v |
| `make floorplan` | Outline, pins, macros, taps, power grid and scan flops |
| `make place` | Bit-slice placement, global placement, repair and detailed placement |
| `make scan`, `make scan-flush` | Scan chains on the placed block, and the flush of every chain |
| `make cts`, `make clock-check`, `make global-route` | Clock tree, its insertion and skew check at each corner, global route |
| `make detail-route`, `make eco` | Detailed route to convergence, then the post-route ECO: repair on extracted parasitics and a route of the changed nets |
| `make finish`, `make gds` | Fill, extraction, the final database, DEF, netlist and SPEF, and the GDS |
| `make density` | Cell density of each lane's band, register-file rows, densest 10 x 10 um window, SRAM channel and the rows above the band, after placement and after the tree |
| `make ir-drop` | Static drop at the workload's activity with 2.5 mW for each SRAM, from sign-off's activity file (runs/ir-drop.rst) |
| `make views-check`, `make views-check-selftest` | The late and early Liberty models at SS, TT and FF against flat timing of the final database, every port at both edges (Liberty models against the flat block) |
| `make slice-check-def`, `make slice-check-def-selftest` | The bit-slice check on a delivered DEF and its sites file, and the same check failing on a copy with one flop moved 3 um |
| `make views` | Hand-off views in build/flow/views: GDS, LEF, netlist, DEF with the bit-slice sites file, the SDC of each mode, and the late and early Liberty models and SPEF at the slow, fast and typical corners, one corner a session |
| `make own-checks` | The project's own checks: floorplan, scan flush of the final netlist, four-state reset, routed clock tree at three corners, SLVT share and bit-slice sites |
| `make signoff` | Everything to GDS, the views, the whole sign-off run with `--record`, then the own checks; an own check that fails must stand in signoff/pending |
| `make picture` | PNG of the placed and of the routed block |
| `tb/run.sh` | The testbench's runs in Verilator, with the project's own simulation models |
| `python3 model/make_cases.py` | Regenerates the bench's cases in tests/cases/ |

The tools that the project needs are on the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with the slang frontend, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest.
build/ holds every result and is not committed; make it a link to a cache folder if you want results to outlive the checkout.

## Documents

- doc/plan.rst: the specification, with the pipeline, the microword, the floorplan and clocking.
- doc/interface.rst: ports, packets, flits, status, reset and the outcome wherever requests meet.
- doc/design_review.rst: the review table of the plan and of the second lane floorplan.
- doc/integration.rst: notes for placing the engine in the core mesh: outline, pins, clock, budgets, reset and scan, power, views and the bit-slice check.
- runs/: one table of runs and a record of each run that decided something.

## Status

Closed: the trial netlist (specification, reference model, RTL at full size, testbench, constraints, and the flow through placement), the six cases of the second reading of the plan (doc/design_review.rst, S1 to S6), and the first full pass: scan, the clock tree, routing to GDS, the whole sign-off run with every miss in signoff/pending, coverage in CI, the RTL freeze, the hand-off views and `make signoff` from a clean checkout (runs/first-full-pass.rst, runs/make-signoff.rst).

RTL freeze: the RTL is frozen at commit b992cd8 (doc/plan.rst, RTL freeze), with the outline fixed at core 199.152 x 99.360 um and die 203.472 x 103.680 um (21,096 um2), now also a goal of the locked limits.

Open, closure (a converged route and SIGNOFF PASS): the second pass is on main but has not had its full run.
The thread contexts are no longer bit-sliced, global placement caps each lane's band at 50%, the flow times what sign-off times (no path from `scan_en`), global route plans less capacity on M2 and M3 and repairs slew, load, setup and hold, the router runs without an iteration limit, and `flow/eco.tcl` repairs on extracted parasitics after it (runs/closure-pass.rst).
On trial run X2 the band fell from 74% to 54% after placement and from 81% to 60% after the tree, and the router went from 25,211 markers after its first iteration to 742 after its fourth and 122 after its twelfth, 2 hours 28 minutes after it started (the first pass still had 15,350 in its fourth); its tail had not ended when this was written, so its routed database and sign-off are not known, and the 90-minute aim is missed (runs/closure-pass.rst).
The ECO stage was run only on the first pass's unconverged route, where its reroute stopped on pins without access points (DRT-1231) on nets that it had not touched; it has not yet run on a converged route.
The review of the changed floorplan (doc/design_review.rst, F1 to F12) left one finding open: the control pipeline registers (thread, target, neuron, shift and take of each stage) have no scripted site, as in the first pass.
The flow's drop analysis at the workload's activity reads 2.12% and 1.88% (runs/ir-drop.rst); sign-off adds the 2.5 mW of each SRAM to the SRAM's own model power, which the specification's line does not.

Open, hand-off and release 1.0: doc/integration.rst holds the integration notes with the first pass's figures; `make views` delivers the DEF and the bit-slice sites, and `make slice-check-def` checks a DEF handed back; the egress fairness bound is in doc/interface.rst (Outbound flits) and the bench checks it (runs/egress-fairness.rst); CI runs the bench and the flow side by side.
`make views` now delivers a late and an early Liberty model at each corner with the SDC's derates in them, and on the first pass's database `make views-check` passes at SS, TT and FF with every port within 0.05 ps of flat timing (Liberty models against the flat block).
The top reads them with `read_liberty -max` and `-min` and sets the engine's cell derates to 1.0 (Neuron engine integration notes, Timing models at the top).
Still open: the views from the final database, and release 1.0, which waits for closure.

The design is not signed off. signoff/pending lists every miss of the first pass's whole run; the project's own checks all pass there.

Surviving mutants are listed in runs/trial-placement.rst with the reason each one changes nothing at the ports; the round-robin pointer's two mutants are now caught (runs/egress-fairness.rst).
