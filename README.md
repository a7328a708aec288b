# Orchha-NE neuron engine

The neuron engine is the update stage of one neuron core of the Orchha-NE neuromorphic processor.
It holds 256 neurons in each of its three lanes, runs each neuron's model microprogram once per timestep with eight hardware threads a lane, and sends the spikes to the core's router.
It is written in SystemVerilog and hardened flat in ASAP7 at 900 MHz, with six SRAM macros, and is built 128 times on the chip.

![Routed neuron engine](runs/layout.png)

The routed block from `make signoff` on commit ec0185d (release 1.1): the six SRAMs in grey along the south edge, bit-sliced flops in red, other flops in blue, clock gates in green and other cells in light grey.

**Release 1.1 is commit ec0185d.** The design is **signed off**: `make signoff` from a clean clone of ec0185d with an empty build folder and the checkout untouched gave SIGNOFF PASS with every own check passing and signoff/pending empty, and `signoff run signoff/neuron_engine.toml --release` on that build, with runs/signoff.csv as that run recorded it, gave SIGNOFF PASS with 29 checks passed (runs/route-time.rst, Closing run of release 1.1).
The recorded runs/signoff.csv and the run's records landed in the commits after ec0185d. Those commits change documents and records, and the makefiles now take the absolute path of each build folder, which leaves every command for the repository's own relative folders as it was (runs/ir-drop.rst, On release 1.1's closing run).
Release 1.1 puts every stage register's control fields on scripted sites, and its detailed route ends at zero markers by itself.

Release 1.0 is commit 63a37be, signed off by its own closing run (runs/closure-pass.rst, Second closing run), and it stays buildable as it is: check it out and run `make signoff`.
What stays open is listed under Status.

## Targets and results

Release 1.1's figures come from `make signoff` on a clean clone of commit ec0185d with an empty build folder, at 8 threads, 3 h 24 min in all, on a machine that ran nothing else (runs/route-time.rst, Closing run of release 1.1).
Release 1.0's come from `make signoff` on a clean clone of commit 63a37be, at 8 threads, 4 h 42 min in all; that run started on 9cfc17e, and its checkout was moved to 2aa9311, 19aa3ca and 63a37be, each time before the stage that reads the changed files (runs/closure-pass.rst, Second closing run).
Sign-off's figures are in runs/signoff.csv, recorded by release 1.1's run.

| Target | Specification | Release 1.1 (ec0185d) | Release 1.0 (63a37be) | Stage |
| --- | --- | --- | --- | --- |
| Clock | 1111 ps (900 MHz) at SS, 0.63 V, 100 C | setup +31.7 ps in mode func at SS (sign-off), +32.8 ps in the flow's final report; over 5.3 ns in mode shift | setup +32.9 ps (sign-off), +29.9 ps (flow); over 5 ns in mode shift | routed, extracted |
| Hold at SS and FF | no negative slack | hold +8.1 ps at FF, +24.9 ps at SS, +17.4 ps at TT (sign-off) | +8.8 ps at FF, +29.4 ps at SS, +18.2 ps at TT | routed, extracted |
| Placed cells | about 50,000 | 51,806, plus 2,685 taps and end caps and 6 SRAMs | 52,064 | routed |
| Lanes | 2 to 4, planned 3 | 3 | 3 | synthesis |
| Timestep of a 20-microword model | at most 5,200 cycles | 5,141 cycles | 5,141 cycles | RTL bench |
| Outline | 2:1, long side east-west | core 199.152 x 99.360 um, die 203.472 x 103.680 um (21,096 um2) | the same | floorplan, fixed at RTL freeze |
| Starting utilization | 54% | 53.6% (61.6% after routing) | 53.6% (61.7%) | floorplan |
| Clock insertion | at most 350 ps | 320.3 ps slow, 252.8 ps typical, 216.6 ps fast | 319.3, 251.5, 215.7 ps | routed, extracted |
| Clock skew | at most 80 ps | 58.4 ps slow, 51.5 ps typical, 48.9 ps fast | 53.7, 48.2, 46.7 ps | routed, extracted |
| Port registers from the mean | within 55 ps | 26.7 ps slow, 26.8 ps typical, 27.8 ps fast | 24.0, 25.4, 27.2 ps | routed, extracted |
| SLVT share | at most 32% of cells | 9.2% (4,776 of 51,806) | 9.2% (4,769 of 52,064) | routed |
| Bit-slice sites | within 2 um | 0.000 um for 7,632 flops, the stage registers' control fields among them, after every stage and in the delivered DEF | 0.000 um for 7,110 flops; the control fields were not scripted | routed |
| Scan | eight chains, full scan | 8 chains of 1,453 to 1,479 flops, all flushed on the final netlist | 8 chains of 1,440 to 1,481 flops | routed |
| Routing | no overflow, no marker, signals on M1 to M7 | no overflow at global route; 0 router markers after iteration 7, with no reroute in the ECO; passes in sign-off | 84 markers after 12 iterations, 0 after the ECO routed the clock trunk again | detailed route and ECO |
| Electrical | slew, capacitance and fanout limits | passes in sign-off (worst slew 273.7 ps at SS against 320 ps) | passes (306.6 ps) | routed, extracted |
| Static IR drop | within 3% per rail | 1.79% (12.5 mV) on VDD and 1.58% on VSS in sign-off (typical corner); 2.15% and 1.89% at the slow corner in `make ir-drop`, both with the workload's activity over the M9 pins | 1.80% and 1.59% in sign-off; 2.16% and 1.90% at SS in `make ir-drop` | routed, extracted |
| DRC, LVS | no marker, no short | both pass in sign-off | both pass | routed |
| Coverage | 90% of lines and branches | 100% (572 of 572) and 100% (236 of 236) | the same | RTL bench |
| Mutants | 85% of 30, 70% of 20 in control | 100% of all, 90% of control | the same | RTL bench |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed with `--record`, 29 with `--release`; signoff/pending empty | the same | whole run |

## Using the repository

The test command, which CI runs from a clean checkout:

    make -j 3 --output-sync=target ci

On a clean clone of commit f52ed6b (the code of 63a37be) it took 989 s (16.5 minutes) with an empty HOME, beside a 4-thread views check; on 63a37be it took 1,444 s (24 minutes) while the machine also ran that commit's sign-off, and CI's own run of 9cfc17e passed in 1,240 s. On a clean clone of 1808136 it passed in 1,327 s (22 minutes) beside a detailed route, on 797f701 in 1,150 s (19 minutes) with the machine otherwise idle, and on 7b06ac5, whose makefiles take the absolute path of each build folder, in 1,196 s (20 minutes) with the machine otherwise idle. The aim is 20 minutes; global placement takes 9.6 to 16 minutes of it, depending on the machine's load.
It runs the reference model's tests, `signoff run signoff/neuron_engine.toml --only lock,design,bench,coverage,mutants` (4 threads), the four-state reset test, the flow through global placement with its checks and their self-test (the floorplan check among them, 8 threads), and `signoff run --early` on the placed database; the bench and the flow run side by side.

| Command | What it does |
| --- | --- |
| `make synth` | ORFS synthesis to build/flow/1_synth.v |
| `make floorplan` | Outline, pins, macros, taps, power grid and scan flops |
| `make place` | Bit-slice placement, global placement, repair and detailed placement |
| `make scan`, `make scan-flush` | Scan chains on the placed block, and the flush of every chain |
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
- runs/: one table of runs and a record of each run that decided something.

## Status

Closed: the trial netlist (specification, reference model, RTL at full size, testbench, constraints, and the flow through placement), the six cases of the second reading of the plan (doc/design_review.rst, S1 to S6), the first full pass (runs/first-full-pass.rst, runs/make-signoff.rst), timing closure to sign-off, the hand-off views and notes with release 1.0, and release 1.1 with every stage register on its scripted site and a route that ends clean by itself (runs/route-time.rst).

RTL freeze: the RTL was frozen at commit b992cd8 and changed once since, at d2506f5, to gate the registers that load rarely (doc/plan.rst, RTL freeze; doc/design_review.rst, C1 to C5).
Release 1.1's outline is core 199.152 x 99.360 um and die 203.472 x 103.680 um (21,096 um2, the locked limits' largest die area).
From commit 893ecd1 the floorplan takes that outline from `flow/config.mk` (`CORE_WIDTH_UM`, `CORE_HEIGHT_UM`) and the floorplan check holds the core to it.
From d2506f5 up to 893ecd1 the floorplan sized the core from the synthesized area at 54% starting utilization, so those commits build a smaller outline, core 194.400 x 97.200 um and die 198.720 x 101.520 um (20,174 um2), with other pin positions than release 1.1's (runs/hold-power.rst, Full build of attempt 3).
On the gated netlist the fixed outline starts at 51.3% utilization, under the specification's 54%, because that netlist synthesizes about 5% smaller than release 1.1's. Reaching 54% would take a smaller outline or padding, so the miss stands in signoff/pending under `floorplan_utilization`, and the floorplan check reports it as open (runs/hold-power.rst, Trial O).

Timing closure (release 1.0): the second closing run signs off (runs/closure-pass.rst).
The thread contexts are no longer bit-sliced, global placement caps each lane's band at 50%, the flow times what sign-off times (no path from `scan_en`), global route plans 0.65 of M2 and 0.55 of M3 away and repairs slew, load, setup and hold, the router keeps a marker report after every iteration and stops after iteration 12, and `flow/eco.tcl` repairs on extracted parasitics with the constraints read again after them, to 25 ps of setup and 6 ps of hold.
The first closing run (commit 1f02fba) missed setup by 3.7 ps at SS on paths from `rt_out_ready`: its ECO took the port budgets before the extracted parasitics and put three hold buffers on those paths. The second closing run's ECO reads the constraints again after the parasitics and keeps a 25-ps setup margin during hold repair.

Release 1.1 (runs/route-time.rst):
- The control fields of stages 1 to 7 (valid, thread, neuron, take, target, shift, round, branch, destination, the operation and write-back flags) are packed into words of their stage, centred on the 40 columns and stacked in stage order, 96 words a lane on 183 rows; the FIFO band gives up 10 rows for them. The sites file, the slice check after every stage and `make slice-check-def` cover them. Review finding F2 is fixed, and the review of the control words is in doc/design_review.rst (G1 to G13).
- The register file's multiplexer cells (OA33x2, OAI22x1, OA22x2) keep a free site on each side, global placement's cap reaches over the FIFO rows, the clock trunk has double spacing at the normal width from global route, and hold repair after the tree and at global route keeps 25 ps of setup.
- In the closing run the router reached zero markers after iteration 7 by itself, and `detailed_route` took 6,058 s, against 7,304 s and 84 markers on 1.0. The ECO found +32.8 ps of setup and +8.1 ps of hold on extracted parasitics and changed nothing (317 s, against 3,395 s). The whole `make signoff` took 3 h 24 min, against 4 h 42 min.
- The closing run repeated trial T2 (the code of 1808136, in a reused build folder) exactly, stage by stage.

Hand-off: doc/integration.rst holds the integration notes with the figures of release 1.1's closing run; `make views` delivers GDS, LEF, netlist, DEF with the bit-slice sites, the SDC of each mode, and a late and an early Liberty model and SPEF at SS, TT and FF; `make slice-check-def` checks a DEF handed back; the egress fairness bound is in doc/interface.rst (Outbound flits) and the bench checks it (runs/egress-fairness.rst); CI runs the bench and the flow side by side.
On release 1.1's build, `make views-check` found the late and early models within 0.0 ps of flat timing at every port at SS, TT and FF (tolerance 2 ps), and `make slice-check-def` found all 7,632 scripted flops of the delivered DEF at their sites (0.000 um).
With a BUFx4 driving `clk` and every input at SS (`make views-driver`), the models were up to 6.2 ps optimistic for setup at the inputs, up to 2.6 ps optimistic for hold, and 5.7 ps early at the outputs on release 1.1's build (4.9 ps and 5.8 ps on release 1.0's), so the integration notes keep 7 ps of setup margin and 3 ps of hold margin at the ports.
The top reads the models with `read_liberty -max` and `-min` and sets the engine's cell derates to 1.0 (Neuron engine integration notes, Timing models at the top).

Release 1.2, hold-cell and power recovery (runs/hold-power.rst), is open. The table above still gives release 1.1's figures, from commit ec0185d.
- Measured on a rebuild of 1.1: hold cells by class and power by group (`make hold-report`, `flow/report_power.py`).
- Attempt 1 (commit 760d230: clock gates for 2,208 rarely loaded flops, scan order by clock leaf after the tree, hold margin 9 ps) ended in SIGNOFF FAIL: the clock slew at two flops behind the new configuration read gate, which drives 64 flops of a lane, was 60.045 ps at TT against 60 ps. It has 1,734 hold cells, over the target of 1,667, and +5.8 ps of hold at FF, under the ECO's 6 ps. Its logic power in sign-off is 12.828 mW (43.192 - 30.364), under the target of 15.3 mW.
- Attempt 2 (commit 015a69f) lets hold repair use the HB delay cells; on attempt 1's placement it cut hold cells after the tree from 1,584 to 1,060. Its full build reached global route (setup +34.4 ps, hold +9.1 ps) and was stopped in detailed routing; its clock tree is attempt 1's.
- Attempt 3 (commit e376a76) splits every clock leaf that spans over 40 um after the tree (50 leaves); on global route's parasitics the worst clock pin slew at TT fell from 54.0 to 42.4 ps. Its first `make signoff` was stopped in the ECO's second reroute when the session's time ran out.
- Attempt 3's full build (`make signoff` on a clean clone of 35c885d, the flow of e376a76, empty build folder, 4 h 29 min) gave SIGNOFF PASS, with every own check passing and 29 checks passed by `--release` on that build, 1,176 hold cells (target 1,667 or fewer; 1.1: 3,335) and 12.884 mW of logic power in sign-off (target 15.3 mW or less; 1.1: 16.949 mW). Setup is +44.5 ps at SS and the clock slew 39.0 ps at TT. It misses three targets of the release, so release 1.2 is not declared from it (runs/hold-power.rst, Full build of attempt 3):
  - the outline is not release 1.1's (above);
  - hold at FF is +5.9 ps in sign-off, under the ECO's 6 ps;
  - the ECO's reroute of nine nets took 4,780 s and left 77 router markers, all between clock nets and rails on M1 and M2, the same 77 that the router finds on the detailed route's own database, unchanged, read in a new session; sign-off's routing and DRC checks pass, and its routing check holds such nets to the LEF's spacing, not to their double-spacing rule.
- The closing run of 893ecd1 (release 1.1's outline, ECO hold margin 7 ps; `make signoff` on a clean clone, 5 h 10 min) gave SIGNOFF PASS with every own check passing, 1,274 hold cells and 13.056 mW of logic power, but hold at FF is +4.7 ps against the held +6 ps: the ECO's reroute ran three times after DRT-1231 and took 2.4 ps from its +7.1 ps. Release 1.2 is not declared (runs/hold-power.rst, Closing run of 893ecd1).

Open:
- Release 1.2: the outline of release 1.1 with the smaller netlist of d2506f5 starts at 51.3% utilization, under the specification's 54%, so the two targets cannot both hold on this RTL without padding. The flow keeps the outline and lists the utilization in signoff/pending. The ECO now repairs hold to 7 ps, against 6 ps, for the 0.8 ps that attempt 3 lost after repair. On the closing run of 893ecd1 that margin did not hold: the reroute took 2.4 ps. Next untried steps: give the clock rule no layers below M4, which likely causes the clock markers and the reroute's DRT-1231 tries, and repair hold again after the reroute.
- The detailed route took 6,058 s (101 minutes) in release 1.1's closing run, 11 minutes over the aim of 90 minutes at 8 threads, on a machine that ran nothing else. Iterations 0 to 2 take 4,438 s over the register file's rows, as on 1.0; no change aimed at them has been tried (runs/route-time.rst).
- The densest 10 x 10 um window of the band after the tree is about 90% (90.0%, 89.4% and 89.3% in lanes 0 to 2), against the plan's aim of 70%. The register file's 24-bit words fill columns 0 to 23 and their multiplexers crowd those columns, while the band east of them holds few cells (runs/layout.png).
- CI's time depends on the machine's load: 19 to 20 minutes on clean clones of 797f701 and 7b06ac5 on an idle machine, 22 minutes beside a detailed route, against the aim of 20.
- The SRAMs have a typical view only; every figure whose path passes through an SRAM is an estimate.
- Sign-off adds the 2.5 mW of each SRAM to the SRAM's own model power, which the specification's line does not (runs/ir-drop.rst).

signoff/pending holds one row of the project's own, `floorplan_utilization`, for the starting utilization of 51.3%. The command does not judge rows of that kind, so it does not change its verdict (on attempt 3's build, `--release` with the row present gave SIGNOFF PASS). The floorplan check prints the miss as OPEN and passes while the row stands, and fails without it, so `make own-checks` counts the floorplan check as passed.

Surviving mutants are listed in runs/trial-placement.rst with the reason each one changes nothing at the ports; the round-robin pointer's two mutants are now caught (runs/egress-fairness.rst).
