# Physical flow

The flow takes `neuron_engine` from its RTL to GDS in ASAP7.
Synthesis is ORFS's own, driven by `flow/config.mk`.
Every later stage is an OpenROAD script in this folder, run through the ORFS Makefile's `run` target so that the platform's and `config.mk`'s settings reach it, and each saves its database in `build/flow/`.

## Running it

You run the flow from the repository's root with make:

| Target | Runs | Leaves in build/flow/ |
| --- | --- | --- |
| `make synth` | ORFS synthesis of design.json's files against constraints/func.sdc | `1_synth.v` |
| `make floorplan` | outline, pins, SRAMs, taps, power grid, scan flops | `2_floorplan.odb`, `2_pdn.odb`, `2_scan.odb` |
| `make place` | bit-slice placement, global placement, repair, detailed placement | `3_1_slice.odb`, `3_2_global.odb`, `3_3_repair.odb`, `3_place.odb` |
| `make flow-ci` | the flow through global placement, then the checks and their self-test | logs `ci_check.log`, `ci_selftest.log` |
| `make picture` | a drawing of the placed block: SRAMs dark grey, scripted flops red, other flops blue, clock gates green, other cells light grey | `3_place.png` |

A stage runs again only when the content of its scripts, of `config.mk`, of the SDC or of its input database changes.
Each stage keeps a stamp (`*.stamp`) with the hash of those inputs, and the stamp is rewritten only when the hash changes, so touching a file does nothing.
Every OpenROAD run uses 8 threads, whatever make is told.

You can point the flow elsewhere on make's command line, for example to try an RTL snapshot in a folder of your own:

    make place BUILD=build/flow-try RTL="$(ls snapshot/*.sv)" SDC=snapshot/func.sdc

Each stage appends its key lines (sizes, slack, counts, run time) to `build/flow/notes.txt`.
Logs are in `build/flow/logs/`, reports in `build/flow/reports/`.

## Stages

| Database | Script | Work |
| --- | --- | --- |
| `1_synth.v` | ORFS `do-yosys` | slang frontend, flat, flops on DFFHQN, SLVT and LVT beside RVT |
| `2_floorplan.odb` | `floorplan.tcl`, `pins.tcl`, `macros.tcl` | core and die, rows, tracks, pins, SRAMs, the platform's taps; `check_macros.tcl` |
| `2_pdn.odb` | `pdn.tcl` | grid from M1 to M9, SRAM grids, pins on M9; `check_power.tcl` |
| `2_scan.odb` | `scan_swap.tcl` | every DFFHQN replaced by the SDFH of the same drive and Vt |
| `3_1_slice.odb` | `slice_place.tcl`, `strip_place.tcl` | datapath flops fixed on scripted sites, the west strip's flops fixed in the strip; `slice_check.tcl` |
| `3_2_global.odb` | `global_place.tcl` | port buffers, timing- and routability-driven global placement |
| `3_3_repair.odb` | `repair.tcl` | tie cells, `repair_design`, setup `repair_timing` |
| `3_place.odb` | `detail_place.tcl` | legalisation, `improve_placement`, mirroring, `check_placement` |

Hold is not repaired here: that waits for the clock tree.
Until the scan chains are stitched, each scan flop's SE is on `scan_en` and its SI on its own QN.

## Floorplan

The core is the 2:1 outline fixed at RTL freeze, `CORE_WIDTH_UM` × `CORE_HEIGHT_UM` (199.152 × 99.360 um).
It was sized from release 1.1's synthesized cell and SRAM area at the starting utilization, `CORE_UTILIZATION` (54%), with its height rounded up to a whole number of row pairs (0.54 um) and its width to a multiple of 0.432 um, where the site grid (0.054 um) and the M5 pitch (0.048 um) meet.
Later netlists keep it, because the engine is tiled.
The gated netlist of release 1.2 starts at 51.3%, so `check_floorplan.tcl` reports the utilization as open while `signoff/pending` lists it under `floorplan_utilization`, and as a failure otherwise.
The die adds `CORE_MARGIN` (2.16 um) on every side for the pins; that margin is a whole number of rows, sites and M4 and M5 tracks.

A west strip of 15 um holds the port and control logic.
The rest of the core is cut into one slab per lane, west to east, so a slab is (core width − 15 um) / 3 wide.
Each lane's microcode SRAM sits at its slab's west side in MY, with its pins facing east, and its state SRAM at the east side in R0, with its pins facing west.
Both stand on the core's south edge, 0.54 um inside the slab.
Their pin edges face the same channel of logic, and the backs of neighbouring lanes' SRAMs meet across each slab boundary.
A soft blockage 5 um wide beside each pin edge keeps global placement out of the rows there, for the address, data and hold buffers.

| Figure | Release 1.1's run of 49,148 synthesized cells |
| --- | --- |
| Core | 199.152 × 99.360 um |
| Die | 203.472 × 103.680 um |
| Starting utilization | 53.6% |
| Lane slab | 61.384 um |

The pins are centred on their tracks, two tracks long.
The west edge carries, from the south, `clk`, the scan ports, `rst_n` and the timestep ports, then the router's inbound and outbound ports, on M4 and spread evenly over the core's height.
The north edge carries `syn_valid`, `syn_ready` and `syn_data` on M5, above lanes 0 and 1.

## Bit-slice placement

In each lane, bit i of every register-file word, accumulator and datapath pipeline register sits in column i, 40 columns at the SDFHx1 pitch of 1.35 um.
The control fields of the stage registers are packed into words of their stage, each centred on the columns (`control_fields` in `slice_place.tcl`).
The words are stacked north to south in stage order over the rows between the SRAMs' halo and a 5.3 um band left at the top of the slab for the input FIFO, two rows a word; the band is a few rows short of that, and the pairs of neighbouring words that are narrowest together sit in neighbouring rows (listed in the notes).
The thread contexts are not scripted; the placer puts them with the thread control and the SRAM interface.
Global placement caps each lane's band and the FIFO rows above it at 50% with a partial blockage, removed again before legalisation, since the detailed placer takes any blockage as hard.
Every stage keeps one free site on each side of the OA33x2, OAI22x1 and OA22x2 cells, the register file's read multiplexers, at legalisation (`pad_mux_cells` in `setup.tcl`).
The columns step over the platform's taps, so that a bit has the same x in every row; this costs under 1 um of the slab's width.
The flops are FIRM, so global placement, repair and legalisation leave them where they are.

The west strip's flops (`config_decoder`, `spike_egress`, `timestep_control` and the reset register) are fixed in the strip by `strip_place.tcl`.
Flat synthesis keeps module names on flops alone, and the global placer does not keep cells inside a region (a test held 140 of 333 inside an exclusive one), so a quick global placement first gives each flop its height, and the flop is then set in the strip's row nearest that height, filling at most half of each row.
Their logic follows them in the real global placement.
The strip's flops are listed in `slice_sites.tsv` too, so `slice_check.tcl` covers them.

The registers are listed at the top of `slice_place.tcl` in stage order, each with a pattern on its flops' names, and the control fields with their widths in the RTL's order.
When the RTL renames a register, change its pattern there.
A register that matches no flop in some lane stops the stage, and so does a stage register (`s1_` to `s7_`) that is neither a listed datapath word nor a listed control field (FLW-0156).
A listed control field with no flop was merged by synthesis into an equal register; the notes list those.

## Clock tree, routing and ECO

| Database | Script | Work |
| --- | --- | --- |
| `4_cts.odb` | `cts.tcl` | clock tree with the SRAMs on the register tree, setup repair with `scan_en` held low, hold repair |
| `5_1_grt.odb` | `global_route.tcl` | the clock trunk and branches at double spacing, global route with less capacity planned on M2 and M3, then slew, load, setup and hold repair on its parasitics, the changed nets routed again, antennas |
| `5_2_route.odb` | `detail_route.tcl` | detailed route, capped at `ROUTE_END_ITER` iterations, with the router's markers after every iteration in the reports and their counts in the notes |
| `5_3_eco.odb` | `eco.tcl` | extraction in a session of its own, repair of slew, load, setup (to 25 ps) and hold (to 7 ps, keeping the 25-ps setup margin) on it, with the constraints read again after the parasitics, the new and resized cells placed with every other cell locked, and only the changed nets and the nets of their neighbours routed again, capped at `ECO_ROUTE_END_ITER` iterations |
| `6_final.odb` | `finish.tcl` | fill, the final database, DEF, netlist and SPEF |

No path from `scan_en` is timed in the flow (`setup.tcl`), since both sign-off modes hold it constant; repair still sizes its net for slew, load and fanout.
`make density` writes each lane's band density after placement and after the tree to `reports/density_*.rpt`.

## Checks

| Check | Fails when | Self-test case |
| --- | --- | --- |
| SDC read (`setup.tcl`) | the SDC raises any warning, such as a name that matches nothing | a `get_ports` of a port that does not exist |
| `check_constraints.tcl` | `check_setup` reports anything, or an endpoint that is not held constant has no timing | an output left without an output delay |
| `check_macros.tcl` | a macro lies outside the core, overlaps another, is not fixed, is turned by 90 degrees, is off the site or row grid, or has an M4 pin off its track | one case for each |
| `check_power.tcl` | a supply pin is not on VDD or VSS, or `check_power_grid` finds an unconnected part | a cell's VDD pin taken off the net |
| `slice_check.tcl` | a scripted flop is missing or more than 2 um from its site | a flop moved 3 um east |
| `check_floorplan.tcl` | the outline is not 2:1 east-west or not the frozen one, the starting utilization is not 54% and not listed as pending, a macro is off the south edge or lacks its blockage, a pin is off its edge or layer, the clock is not the southmost west pin, scan pins are not south of the router's, signals may use layers other than M2 to M7, or the supply pins are not on M9 | utilization set to 60%, the utilization miss not listed, the outline 0.432 um wider, signals allowed on M8, a router pin on the north edge, a macro off the south edge |
| `check_scan.tcl` at the placed stage | `SCAN_CHAINS` in `config.mk` is not 8, the ports are not `scan_in[0..7]`, `scan_out[0..7]` and `scan_en`, a flop other than an SDFH is left, a flop's SE does not come from `scan_en` straight or through buffers, or a flop's SI is not on its own QN, straight or through the buffers that placement put on the QN net | `SCAN_CHAINS` set to 7, `scan_out[7]` renamed, one flop back on its DFFHQN, one SI on another flop's QN, one SE taken off `scan_en`, the placed database checked as stitched |

`make flow-ci` runs every check on `3_2_global.odb`, then `ci_selftest.tcl`, which breaks the database in memory, one case at a time, and passes only if each check fails as it must.
`check_scan.tcl` is told in `SCAN_CHECK_STAGE` which stage it must find (`placed` here), and never guesses it from the connections.

`check_scan.tcl` at the stitched stage checks the same settings, ports, masters and enables, the clock gates' enables too, and then walks the chains.
It traces each flop's SI back through single-input, non-inverting cells (the BUF and HB cells that port buffering and hold repair put on chain nets) to a `scan_in` port or a scan flop's QN, and fails on any other cell it meets.
It fails unless chain k runs from `scan_in[k]` to the flop that drives `scan_out[k]`, each QN and each `scan_in` feeds one SI, and every scan flop lies on exactly one chain.
It notes each chain's length, and fails when the walk's order differs from the chains file that the flush shifts through.

| Target | Database | Chains file | Leaves |
| --- | --- | --- | --- |
| `make scan-check` | `3_scan.odb` | `chains.tsv` of `scan_stitch.tcl` | `3_scan_chains.rpt`, each chain's length, first and last flop |
| `make final-scan-check` | `6_final.odb` | `4_cts_chains.tsv`, which `scan_reorder.tcl` writes after the clock tree whether `SCAN_REORDER` is on or off | `6_final_chains.rpt` |
| `make scan-check-selftest` | `3_scan.odb` | `chains.tsv` | `scan_selftest.log` |

The self-test (`scan_selftest.tcl`) edits the stitched database in memory.
It must pass with a BUFx2 after `scan_in[0]`, an HB1xp67 between a QN and the next SI, a BUFx2 and an HB4xp67 in series there, and an HB1xp67 before `scan_out[3]`.
It must fail, with the problem each case was built for, on a chain that skips a flop, an INVx1 on a chain, an SI on a logic net, a flop cut out of its chain, two chains ending at each other's `scan_out`, a chain closed on itself, the stitched database checked as placed, `SCAN_CHAINS` set to 7, and a chains file with two flops swapped.
A case in which the check stops for any other reason fails.
`make signoff` runs all three under the own check `scan_chains`.

## Settings

Synthesis, corners and placement settings are in `config.mk`, each with its reason.
The list of cells that synthesis must not use is set there with `override`, because the platform sets it after reading the design's settings.
Repair runs with both corners loaded: `slow` from the WC libraries and `fast` from the BC libraries, each with the SRAMs' typical Liberty, which the SDC derates.
