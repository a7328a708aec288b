# Orchha-NE neuron engine

The neuron engine is the update stage of one neuron core of the Orchha-NE neuromorphic processor.
It holds 256 neurons in each of its three lanes, runs each neuron's model microprogram once per timestep with eight hardware threads a lane, and sends the spikes to the core's router.
It is written in SystemVerilog and hardened flat in ASAP7 at 900 MHz, with six SRAM macros, and is built 128 times on the chip.

![Routed neuron engine](runs/layout.png)

The routed block from `make signoff` on commit 86b9fb7: the six SRAMs in grey along the south edge, bit-sliced flops in red, other flops in blue, clock gates in green and other cells in light grey.

**Commit 86b9fb7 is signed off.** `make signoff` from a clean clone of 86b9fb7 with an empty build folder and the checkout untouched gave SIGNOFF PASS with every own check passing (runs/held-start.rst, Closing run of 86b9fb7).
`signoff run signoff/neuron_engine.toml --release` on that build, with runs/signoff.csv as that run recorded it, gave SIGNOFF PASS with 29 checks passed.
signoff/pending holds one row of the project's own, `floorplan_utilization` (below).
The last declared release is 1.1, commit ec0185d, and release 1.0 is commit 63a37be; each stays buildable as it is (check it out and run `make signoff`).
Release 1.2 was not declared.

## Targets and results

The figures of 86b9fb7 come from its closing run, at 8 threads, 3 h 42 min in all (runs/held-start.rst, Closing run of 86b9fb7); sign-off's figures are in runs/signoff.csv, recorded by that run.
Release 1.1's come from its own closing run on a clean clone of ec0185d (runs/route-time.rst, Closing run of release 1.1).

| Target | Specification | 86b9fb7 | Release 1.1 (ec0185d) | Stage |
| --- | --- | --- | --- | --- |
| Clock | 1111 ps (900 MHz) at SS, 0.63 V, 100 C | setup +50.9 ps in mode func at SS (sign-off), +51.3 ps in the flow's final report; over 5.3 ns in mode shift | setup +31.7 ps (sign-off), +32.8 ps (flow) | routed, extracted |
| Hold at SS and FF | no negative slack | +7.0 ps at FF, +26.4 ps at SS, +14.6 ps at TT (sign-off) | +8.1, +24.9, +17.4 ps | routed, extracted |
| Placed cells | about 50,000 | 44,753, plus taps and end caps and 6 SRAMs (43,326 synthesized) | 51,806 (49,148) | routed |
| Lanes | 2 to 4, planned 3 | 3 | 3 | synthesis |
| Timestep of a 20-microword model | at most 5,200 cycles | 5,141 cycles | 5,141 cycles | RTL bench |
| Outline | 2:1, long side east-west | core 199.152 x 99.360 um, die 203.472 x 103.680 um (21,096 um2) | the same | floorplan, fixed at RTL freeze |
| Starting utilization | 54% | 51.0% (58.8% after routing), pending | 53.6% (61.6%) | floorplan |
| Clock insertion | at most 350 ps | 326.2 ps slow, 260.1 ps typical, 224.6 ps fast | 320.3, 252.8, 216.6 ps | routed, extracted |
| Clock skew | at most 80 ps | 68.3 ps slow, 62.4 ps typical, 60.7 ps fast | 58.4, 51.5, 48.9 ps | routed, extracted |
| Port registers from the mean | within 55 ps | 31.2 ps slow, 30.6 ps typical, 31.2 ps fast | 26.7, 26.8, 27.8 ps | routed, extracted |
| SLVT share | at most 32% of cells | 11.3% (5,039 of 44,753) | 9.2% | routed |
| Bit-slice sites | within 2 um | 0.000 um for 7,632 flops after every stage | the same | routed |
| Scan | eight chains, full scan | 8 chains of 1,453 to 1,471 flops, walked on the stitched and final databases and flushed on the final netlist | 8 chains of 1,453 to 1,479 flops, flushed | routed |
| Routing | no overflow, no marker, signals on M1 to M7 | no overflow at global route; 0 router markers after iteration 6; the ECO's reroute left 2 clock-to-VSS spacing markers on M1 and M2; passes in sign-off | 0 markers, no reroute in the ECO | detailed route and ECO |
| Electrical | slew, capacitance and fanout limits | passes in sign-off (worst slew 309.2 ps at SS against 320 ps) | passes (273.7 ps) | routed, extracted |
| Static IR drop | within 3% per rail | 1.77% (12.4 mV) on VDD and 1.55% on VSS in sign-off (typical corner, workload activity) | 1.79% and 1.58%; 2.15% and 1.89% at SS in `make ir-drop` | routed, extracted |
| Power | (no limit) | 43.042 mW at TT with the workload, 12.682 mW without the SRAMs | 47.285 mW, 16.949 mW | routed, extracted |
| DRC, LVS | no marker, no short | both pass in sign-off | both pass | routed |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | RTL bench |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% of all, 95% of control | 100%, 90% | RTL bench |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed with `--record`; 29 with `--release` | SIGNOFF PASS, 28 with `--record`, 29 with `--release` | whole run |

## Using the repository

The test command, which CI runs from a clean checkout:

    make -j 3 --output-sync=target ci

It runs the reference model's tests, `signoff run signoff/neuron_engine.toml --only lock,design,bench,coverage,mutants` (4 threads), the four-state reset test, the flow through global placement with its checks and their self-test (the floorplan and placed-stage scan checks among them, 8 threads), and `signoff run --early` on the placed database; the bench and the flow run side by side.
On a clean clone of 86b9fb7 it passed in 981 s (16 minutes) with an empty HOME, beside that commit's closing run. The aim is 20 minutes, and global placement takes 9.6 to 16 minutes of it, depending on the machine's load.

| Command | What it does |
| --- | --- |
| `make synth` | ORFS synthesis to build/flow/1_synth.v |
| `make floorplan` | Outline, pins, macros, taps, power grid and scan flops |
| `make place` | Bit-slice placement, global placement, repair and detailed placement |
| `make scan`, `make scan-flush` | Scan chains on the placed block, and the flush of every chain |
| `make scan-check`, `make final-scan-check`, `make scan-check-selftest` | The chain walk of the stitched and of the final database against their chains files, and the walk failing on broken chains |
| `make cts`, `make clock-check`, `make global-route` | Clock tree, its insertion and skew check at each corner, global route |
| `make detail-route`, `make eco` | Detailed route (at most 13 iterations), then the post-route ECO: repair on extracted parasitics and a route of the changed nets |
| `make finish`, `make gds` | Fill, extraction, the final database, DEF, netlist and SPEF, and the GDS |
| `make density` | Cell density of each lane's band, register-file rows, densest 10 x 10 um window, SRAM channel and the rows above the band, after placement and after the tree |
| `make ir-drop` | Static drop at the workload's activity with 2.5 mW for each SRAM, from sign-off's activity file (runs/ir-drop.rst) |
| `make views-check`, `make views-check-selftest` | The late and early Liberty models at SS, TT and FF against flat timing of the final database, every port at both edges (Liberty models against the flat block) |
| `make views-driver` | The same comparison at SS with a BUFx4 driving every input, `clk` included: the models' error at the top, which the integration notes' port margin covers |
| `make slice-check-def`, `make slice-check-def-selftest` | The bit-slice check on a delivered DEF and its sites file, and the same check failing on a copy with one flop moved 3 um |
| `make views` | Hand-off views in build/flow/views: GDS, LEF, netlist, DEF with the bit-slice sites file, the SDC of each mode, and the late and early Liberty models and SPEF at the slow, fast and typical corners, one corner a session |
| `make own-checks` | The project's own checks: floorplan, scan chains of the stitched and final databases, scan flush of the final netlist, four-state reset, routed clock tree at three corners, SLVT share and bit-slice sites |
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
- runs/: one table of runs (runs/runs.csv) and a record of each run that decided something.

## Status

Closed: the trial netlist (specification, reference model, RTL at full size, testbench, constraints, and the flow through placement), the six cases of the second reading of the plan (doc/design_review.rst, S1 to S6), the first full pass, timing closure to sign-off (release 1.0, runs/closure-pass.rst), the hand-off views and notes, release 1.1 with every stage register on its scripted site (runs/route-time.rst), the gates of the registers that load rarely (runs/hold-power.rst), the held `ts_start` behind back-to-back writes and the scan-chain checks (runs/held-start.rst), and the interface's gaps that a reading of it found (doc/interface.rst).

The held-start sequence of the bench runs inside the run `test=start,seed=4`, after the start test and a reset, because the command takes at most twelve bench runs; `tb/run.sh held_start` runs it alone (runs/held-start.rst).

The RTL was frozen at commit b992cd8 and changed twice since, at d2506f5 and 309f7bf (doc/plan.rst, RTL freeze).
The floorplan takes the outline fixed at RTL freeze from `flow/config.mk` (`CORE_WIDTH_UM`, `CORE_HEIGHT_UM`): core 199.152 x 99.360 um, die 203.472 x 103.680 um (21,096 um2, the locked limits' largest die area), and the floorplan check fails any other.

The closing run of 86b9fb7 (runs/held-start.rst) gave SIGNOFF PASS and passed every own check. Its ECO repaired hold from -1.8 ps to +7.0 ps at FF with 10 cells and rerouted 53 nets in one try (2,589 s), and its figures make the table above, runs/signoff.csv and the integration notes. Its detailed route took 5,075 s (85 minutes), inside the aim of 90 minutes at 8 threads.

Open:
- Starting utilization: the gated netlist starts at 51.0% in the fixed outline, under the specification's 54%, because it synthesizes about 5% smaller than release 1.1's. Reaching 54% would take a smaller outline or padding, so the miss stands in signoff/pending under `floorplan_utilization` until the requirements decide between the two rules. The floorplan check prints it as OPEN and passes while the row stands, and fails without it. The command does not judge project-own rows, so the row does not change its verdict.
- The ECO's reroute repeats the router's pin access after each DRT-1231 on a scan input that the ECO did not touch (three tries on the closing run of 893ecd1, none on 86b9fb7's), and it leaves spacing markers between clock nets and the rails on M1 and M2 (2 on 86b9fb7), which sign-off's routing check, holding those nets to the LEF's spacing, passes. The likely cause is the clock rule's 0.036-um spacing on M1 to M3, which meets clock pin-access shapes near the rails; this is reasoned, not tested (runs/hold-power.rst).
- The densest 10 x 10 um window of the band after the tree is about 90% (90.2%, 91.7% and 89.8% in lanes 0 to 2 on 86b9fb7), against the plan's aim of 70%. The register file's 24-bit words fill columns 0 to 23 and their multiplexers crowd those columns.
- CI's time depends on the machine's load (19 to 22 minutes), against the aim of 20.
- The SRAMs have a typical view only; every figure whose path passes through an SRAM is an estimate.
- Sign-off adds the 2.5 mW of each SRAM to the SRAM's own model power, which the specification's line does not (runs/ir-drop.rst).
- Two mutants survive in the sign-off draw: a free thread's visit not gated by reset in `thread_control` (runs/trial-placement.rst) and the settle count of `timestep_control` set to 1 in place of 3, which is taken to change no output (runs/held-start.rst). Both reasons are reasoned from the RTL, not proved.
