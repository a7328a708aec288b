# Orchha-NE neuron engine

The neuron engine is the update stage of one neuron core of the Orchha-NE neuromorphic processor.
It holds 256 neurons in each of its three lanes, runs each neuron's model microprogram once per timestep with eight hardware threads a lane, and sends the spikes to the core's router.
It is written in SystemVerilog and hardened flat in ASAP7 at 900 MHz, with six SRAM macros, and is built 128 times on the chip.

![Routed neuron engine](runs/layout.png)

The routed block from `make signoff` on commit 1f02fba: the six SRAMs in grey along the south edge, bit-sliced flops in red, other flops in blue, clock gates in green and other cells in light grey.

The design is **not signed off**. The second pass's full run routes clean: routing, DRC, LVS and the electrical limits pass in sign-off, with the clock trunk routed again at normal width by the post-route ECO. One miss is left: setup in mode func at SS misses by 3.7 ps on 2 of 23,983 endpoints, on paths from `rt_out_ready`, and it stands in signoff/pending (runs/closure-pass.rst).

## Targets and results

Figures come from `make signoff` on a clean clone of commit 1f02fba with an empty build folder, at 8 threads (runs/closure-pass.rst). The run started on b1614a1 and its checkout moved to 1c8166c and then 1f02fba while the detailed route ran, before the ECO stage; those commits change only `flow/eco.tcl`, and make redoes a stage whose inputs' content changed. Its sign-off run gave SIGNOFF FAIL only because signoff/pending still listed routing, DRC, LVS and slew rows that now pass. With those rows dropped (commit e4527bb), `signoff run signoff/neuron_engine.toml --record` ran again on the same build and `make own-checks` ran beside it; the figures below are from those runs, and sign-off's are in runs/signoff.csv.

| Target | Specification | Measured | Stage |
| --- | --- | --- | --- |
| Clock | 1111 ps (900 MHz) at SS, 0.63 V, 100 C | setup -3.7 ps in mode func at SS on 2 of 23,983 endpoints (from `rt_out_ready`, listed in signoff/pending), met in mode shift and at the other corners (sign-off); +10.0 ps at SS in the flow's final report | routed, extracted |
| Hold at SS and FF | no negative slack | hold +3.9 ps, met at every corner (sign-off and the flow) | routed, extracted |
| Placed cells | about 50,000 | 52,045, plus 2,685 taps and end caps and 6 SRAMs | routed |
| Lanes | 2 to 4, planned 3 | 3 | synthesis |
| Timestep of a 20-microword model | at most 5,200 cycles | 5,141 cycles | RTL bench |
| Outline | 2:1, long side east-west | core 199.152 x 99.360 um, die 203.472 x 103.680 um (21,096 um2) | floorplan, fixed at RTL freeze |
| Starting utilization | 54% | 53.6% (61.7% after routing) | floorplan |
| Clock insertion | at most 350 ps | 319.3 ps slow, 251.5 ps typical, 215.8 ps fast | routed, extracted |
| Clock skew | at most 80 ps | 53.7 ps slow, 48.2 ps typical, 46.8 ps fast | routed, extracted |
| Port registers from the mean | within 55 ps | 24.0 ps slow, 25.4 ps typical, 27.2 ps fast | routed, extracted |
| SLVT share | at most 32% of cells | 9.2% (4,769 of 52,045) | routed |
| Bit-slice sites | within 2 um | 0.000 um for 7,110 flops after every stage | routed |
| Scan | eight chains, full scan | 8 chains of 1,440 to 1,481 flops, all flushed on the final netlist | routed |
| Routing | no overflow, no marker, signals on M1 to M7 | no overflow at global route; 84 router markers after 12 iterations, all but 3 on the clock trunk's double-width wires; 0 after the ECO routed the trunk again at normal width; passes in sign-off | detailed route and ECO |
| Electrical | slew, capacitance and fanout limits | passes in sign-off; no violator on the ECO's extracted wires | routed, extracted |
| Static IR drop | within 3% per rail | 1.80% (12.6 mV) on VDD and 1.59% on VSS over the M9 pins, workload activity | routed, extracted |
| DRC, LVS | no marker, no short | both pass in sign-off | routed |
| Coverage | 90% of lines and branches | 100% (572 of 572) and 100% (236 of 236) | RTL bench |
| Mutants | 85% of 30, 70% of 20 in control | 100% of all, 90% of control | RTL bench |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, slack open with its one row in signoff/pending (the first pass over the build gave SIGNOFF FAIL, on four stale rows of signoff/pending and that miss) | whole run |

## Using the repository

The test command, which CI runs from a clean checkout:

    make -j 3 --output-sync=target ci

On a clean clone of commit 086da6a it took 24 minutes (27 on eb4ed31), on a machine that was also running the closing run, against 35 to 38 before the bench and the flow ran side by side; global placement alone takes 13 to 16 of them.
It runs the reference model's tests, `signoff run signoff/neuron_engine.toml --only lock,design,bench,coverage,mutants` (4 threads), the four-state reset test, the flow through global placement with its checks and their self-test (the floorplan check among them, 8 threads), and `signoff run --early` on the placed database; the bench and the flow run side by side.

| Command | What it does |
| --- | --- |
| `make synth` | ORFS synthesis to build/flow/1_synth.v |
| `make floorplan` | Outline, pins, macros, taps, power grid and scan flops |
| `make place` | Bit-slice placement, global placement, repair and detailed placement |
| `make scan`, `make scan-flush` | Scan chains on the placed block, and the flush of every chain |
| `make cts`, `make clock-check`, `make global-route` | Clock tree, its insertion and skew check at each corner, global route |
| `make detail-route`, `make eco` | Detailed route (at most 13 iterations), then the post-route ECO: repair on extracted parasitics, the clock trunk at normal width, and a route of the changed nets |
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

Open, closure (issue 9): the second pass's full run is made and routes clean, but one setup miss is left.
The thread contexts are no longer bit-sliced, global placement caps each lane's band at 50%, the flow times what sign-off times (no path from `scan_en`), global route plans 0.65 of M2 and 0.55 of M3 away and repairs slew, load, setup and hold, the router keeps a marker report after every iteration and stops after iteration 12, and `flow/eco.tcl` repairs on extracted parasitics and routes the clock trunk again at normal width (runs/closure-pass.rst).
The band fell from 74% to 54% after placement and from 81% to 60% after the tree, and the router went from 23,110 markers after its first iteration to 515 after its fourth and 84 after its thirteenth, in 2 hours 23 minutes at 8 threads, against the 90-minute aim.
81 of those 84 were rectangle-only markers on the trunk's double-width wires; the ECO's reroute at double spacing and normal width left none.
The miss: setup in mode func at SS, -3.7 ps on 2 endpoints behind `rt_out_ready` and three hold buffers. The ECO and the finish stage saw +10.0 ps there, so the ECO did not repair them: both took the port budgets' mean clock arrival when they read the constraints, before the extracted parasitics, 14 ps early. A probe on the final database that read the constraints again after the parasitics gave -3.95 ps on the worst endpoint, against sign-off's -3.72 ps. Both stages now read the constraints again after `read_spef` (commit e7ea27f); no full run has used that yet.
Also open: global route does not yet give the trunk the normal-width rule itself (trial G2 was stopped after the router's first iteration), the ECO's own estimate after its reroute reads hold -25.4 ps on global-route parasitics and is not a measure, and setup (+10.0 ps in the flow) and hold (+3.9 ps) are below the first pass's margins of +24.8 and +4.7 ps.
The review of the changed floorplan (doc/design_review.rst, F1 to F12) left one finding open: the control pipeline registers (thread, target, neuron, shift and take of each stage) have no scripted site, as in the first pass.
The flow's drop analysis at the workload's activity reads 2.12% and 1.88% on the first pass (runs/ir-drop.rst); sign-off adds the 2.5 mW of each SRAM to the SRAM's own model power, which the specification's line does not.

Open, hand-off and release 1.0 (issue 10): doc/integration.rst holds the integration notes, with the clock and scan figures of the closing run and the power figures of the first pass; `make views` delivers the DEF and the bit-slice sites, and `make slice-check-def` checks a DEF handed back; the egress fairness bound is in doc/interface.rst (Outbound flits) and the bench checks it (runs/egress-fairness.rst); CI runs the bench and the flow side by side.
`make views` now delivers a late and an early Liberty model at each corner with the SDC's derates in them, and on the first pass's database `make views-check` passes at SS, TT and FF with every port within 0.05 ps of flat timing (Liberty models against the flat block).
The top reads them with `read_liberty -max` and `-min` and sets the engine's cell derates to 1.0 (Neuron engine integration notes, Timing models at the top).
On the closing run's database, `make views` and `make views-check` ran whole and the models matched flat timing at every port to 0.0 ps at SS, TT and FF, and `make slice-check-def` found all 7,110 bit-sliced flops of the delivered DEF at their sites (0.000 um).
Still open: the power figures of the integration notes from the closing run, and release 1.0, since `signoff run --release` admits nothing open and the setup miss is listed; the release run was not made.

The design is not signed off. signoff/pending lists the one miss of the closing run; the project's own checks all pass there.

Surviving mutants are listed in runs/trial-placement.rst with the reason each one changes nothing at the ports; the round-robin pointer's two mutants are now caught (runs/egress-fairness.rst).
