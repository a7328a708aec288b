Held start and scan-chain checks
================================

A held ``ts_start`` behind back-to-back writes
----------------------------------------------

A ``ts_start`` that came during a state write was held, as the interface gives it, but it did not fire when the write ended if the router sent the next header at the edge after the last data flit.
A write keeps ``rt_in_ready`` high through its last data flit, so the next header is taken at the next edge.
``config_busy`` counted that header (the term ``header && !head_status``, which lets a header taken at the edge of a new start go first), and timestep control applied it to the pending start too.
With twelve state writes sent this way, all twelve landed and the timestep started after the last flit of the twelfth.

Commit 309f7bf splits the decoder's output in two: ``config_busy`` is the open packet or read response alone, and ``config_header`` is the header of this cycle.
Only a start captured at the edge of a header gives way to it.
A pending start fires in the first cycle with no packet or response open, and a header taken in that cycle parks until ``ts_done``, as any header during a timestep.
After a read response and after a reserved or bad packet, ``rt_in_ready`` is low at the edge before the first cycle with nothing open, so no header arrives in that cycle. The bench checks both cases.

The bench's run ``test=start,seed=4`` now goes on, after the start test and a reset, with the sequence ``held_start`` (the sign-off command takes twelve runs at most, so it joins an existing run, whose start test is unchanged).
On case sigma_delta it starts a timestep during a 256-word read response and at the edge of a reserved header, each with a table write queued behind, then sends twelve state writes back to back with ``ts_start`` at the second data flit of the first.
It checks that the header behind waits with ``rt_in_ready`` low until ``ts_done``, that ``ts_done`` comes one timestep (within 12 cycles of the first timestep's length) after the end of the first packet or response, and that the final state read back is the model's with the eleven later writes applied after the timestep.
The first write rewrites two neurons of lane 0 with the words that they hold before the timestep, chosen where the timestep changes both, so the final state also shows whether it landed first.

=============================== ======================================= =======================================
``tb/run.sh``                   RTL before 309f7bf                      RTL of 309f7bf
=============================== ======================================= =======================================
``+test=held_start +seed=7``    FAIL, 21 errors, the first at the       PASS, ``ts_done`` 1,296 cycles after
                                second header (``rt_in_ready`` high)    the first packet (first timestep 1,297)
``+test=start +seed=4``         FAIL at the same check                  PASS
All twelve runs                 not run                                 12 runs, 0 failed, 35.4 s at -O0
=============================== ======================================= =======================================

The first error on the old RTL::

  [11571] BENCH ERROR: second of twelve state writes: rt_in_ready high or 0 more flits taken before ts_done

``signoff run --only lock,design,bench,coverage,mutants`` on the new bench and RTL passed: 15 of 15 bench items, coverage 3 of 3, mutants 2 of 2.
Two mutants survive.
Survivor 107, ``!reset`` stuck at 1 in a free thread's visit in ``thread_control``, is the one that runs/trial-placement.rst explains.
Survivor 10 is new with this draw: ``settle_q <= 2'd3`` in ``timestep_control`` with bit 1 inverted, so the completion check waits one cycle after the start pulse instead of three.
Each lane's ``busy`` is set at the edge after the pulse and reaches timestep control with no register between, so the check sees a busy lane from the second cycle on, which one cycle of wait already covers.
The mutant is therefore taken to change no output; this is reasoned from the RTL, not proved, and no test for it was written.

Scan-chain checks
-----------------

The chain walk at the end of ``check_floorplan.tcl`` never ran on stitched chains: every caller loads the globally placed database, where each scan flop's SI is still on its own QN, and the script then noted "not stitched yet" and passed, as it would have on a stitched database with no flop on a chain.

``flow/check_scan.tcl`` now takes its stage from ``SCAN_CHECK_STAGE`` (``placed`` or ``stitched``) and never guesses it from the connections.
At the placed stage (CI) it checks ``SCAN_CHAINS`` against 8, the ports ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en``, that every flop is a scan flop whose SE traces back to ``scan_en``, and that every SI is still on its own QN.
At the stitched stage it traces each SI back through single-input buffers and delay cells to a ``scan_in`` port or a flop's QN, requires each chain to end at its own ``scan_out``, every flop to sit on exactly one chain, and the walked order to equal the chains file.
``make scan-check`` walks 3_scan.odb against chains.tsv, ``make final-scan-check`` walks 6_final.odb against 4_cts_chains.tsv, and ``make scan-check-selftest`` breaks chains on the stitched database; the three form the own check ``scan_chains`` of ``make signoff``.

On a build of 41ecf4a (the RTL before 309f7bf) through the scan stage:

============================== ==================================================================================
Run                            Result
============================== ==================================================================================
``make scan-check``            chain lengths 1461 1468 1464 1443 1478 1439 1476 1458, 11,687 of 11,687 scan flops,
                               the order of chains.tsv
``make scan-check-selftest``   15 passed, 0 failed: six cases that must pass (buffers and delay cells after a
                               ``scan_in``, between flops, in series and before a ``scan_out``), nine that must
                               fail (a skipped flop, an inverter, an SI on a logic net, a flop off its chain, two
                               ``scan_out`` swapped, a closed loop, the stitched database checked as placed,
                               ``SCAN_CHAINS`` at 7, chains.tsv with two flops swapped)
``make flow-ci``               6 checks passed, 22 self-test cases passed, six of them the new scan cases
============================== ==================================================================================

At the placed stage 348 flops reach their own QN through buffers that placement put on the QN net; the check counts them as not stitched.
The final-stage walk was tried only on the stitched database with 88 buffers and delay cells added in memory; its first run on a real final database is the closing run below.

Closing run of 86b9fb7
----------------------

``make signoff`` ran on a clean clone of commit 86b9fb7 (the RTL of 309f7bf, the restored scan checks and the lock's new limits), with an empty build folder and the checkout untouched, at 8 threads, from 22:22 to 02:05 UTC (3 h 42 min).
It gave SIGNOFF PASS with 28 checks passed (``--record``, lock passed), and every own check passed, ``scan_chains`` among them; the floorplan check printed the starting utilization of 51.0% as open, as listed in signoff/pending.
CI's command on another clean clone of 86b9fb7 passed beside it in 981 s.

The router reached 0 markers after iteration 6 (19,975, 3,977, 3,941, 353, 103, 8, 0; ``detailed_route`` 5,075 s).
The ECO found hold at -1.8 ps at FF on its extraction, added 10 hold cells, and rerouted 53 nets in one try, with no DRT-1231::

  5_3_eco: hold repair at a margin of 7 ps: 10 cells added
  5_3_eco: detailed_route took 2589 s
  5_3_eco: cells: 47444, 10 added; nets rerouted: 53; router markers: 2
  6_final: setup at slow: worst 51.3 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 7.0 ps

The two markers left are M1 and M2 spacing between ``VSS`` and a clock net (``delaynet_25_clk``), the class that the clock rule's spacing gives (runs/hold-power.rst); sign-off's routing and DRC checks pass.
The chain walk on the final database found 8 chains of 1,453 to 1,471 flops in the order of 4_cts_chains.tsv, through the hold buffers on them.

=================================== ========================= =========================
Figure (sign-off)                   Release 1.1 (ec0185d)     86b9fb7
=================================== ========================= =========================
Setup at SS                         +31.7 ps                  +50.9 ps
Hold at FF / SS / TT                +8.1 / +24.9 / +17.4 ps   +7.0 / +26.4 / +14.6 ps
Hold cells (tree, global route,     3,114 + 221 + 0 = 3,335   1,165 + 73 + 10 = 1,248
ECO)
Power at TT, workload               47.285 mW                 43.042 mW
Logic power (without the SRAMs)     16.949 mW                 12.682 mW
Clock slew at TT                    37.3 ps                   32.2 ps
Clock insertion SS / TT / FF        320.3 / 252.8 / 216.6 ps  326.2 / 260.1 / 224.6 ps
Clock skew SS / TT / FF             58.4 / 51.5 / 48.9 ps     68.3 / 62.4 / 60.7 ps
Port registers from the mean        26.7 / 26.8 / 27.8 ps     31.2 / 30.6 / 31.2 ps
Synthesized / placed cells          49,148 / 51,806           43,326 / 44,753
Cell area                           8,949.3 um2               8,398.3 um2
SLVT share                          9.2%                      11.3% (5,039 of 44,753)
Densest 10 um window after the tree 90.0, 89.4, 89.3%         90.2, 91.7, 89.8%
IR drop VDD / VSS (TT)              1.79 / 1.58%              1.77 / 1.55%
Worst slew at SS                    273.7 ps                  309.2 ps (limit 320)
Wire length                         481,318 um                474,409 um
Starting utilization                53.6%                     51.0% (pending)
=================================== ========================= =========================

Power by group, from the report: clock 4.403 mW, sequential 3.943, combinational 4.336, SRAMs 30.360 (with 2.5 mW each added).
Mutants: 96.7% of all and 95% in control, with the two survivors given above; coverage 100% of lines and branches.
After the run, on its build folder: ``make ir-drop`` gave 2.12% on VDD and 1.86% on VSS at the slow corner with the workload, ``make views-check`` found the late and early models within 0.0 ps of flat timing at SS, TT and FF, and ``make views-driver`` (a BUFx4 on every input, SS) found the models up to 5.0 ps optimistic for setup at the inputs, -2.8 to +1.1 ps for hold, and 5.7 ps early at every output, inside the integration notes' 7 ps and 3 ps margins.
``make hold-report`` was not run on this build.
