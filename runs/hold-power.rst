Hold cells and power of release 1.1
===================================

Release 1.1 (commit ec0185d) spends 3,335 of its 51,806 placed cells on hold repair and 16.949 mW at TT with the workload on its logic, against 30.336 mW for the six SRAMs.
This record measures both on a rebuild of that release, names the causes, and gives the fixes and the first build with them.

The rebuild ran ``make signoff`` on a clean clone of ec0185d with an empty build folder, at 8 threads, in 4,931 s, and ended in SIGNOFF PASS with every own check passing.
Its figures equal the closing run's: 51,806 placed cells, 47.285 mW, hold +8.1 ps at FF and setup +31.7 ps at SS.

Power by group
--------------

``flow/report_power.py`` sorts sign-off's per-instance power (``power/instances.tsv``, TT with the workload's activity) into groups, and reads the annotated activity for each flop's clock duty::

  group                              cells  internal switching  leakage    total
  SRAMs                                  6    14.521     0.042    0.773   15.336
  flops                              11687     5.831     0.341    0.033    6.205
  clock-tree buffers and wires        1288     2.915     2.805    0.011    5.730
  other logic                        34828     1.698     2.644    0.076    4.419
  clock-tree dummy loads               407     0.330     0.000    0.002    0.331
  clock gates                          261     0.125     0.030    0.001    0.156
  hold cells                          3335     0.058     0.049    0.000    0.107
  SRAMs, added by sign-off               6                                15.000
  logic (all but the SRAMs): 16.949 mW
  leakage of the logic by threshold (mW): LVT 0.049, RVT 0.003, SLVT 0.070

Flops are most of it, and most of the flops' power is the internal power of the clock pin.
4,415 flops are clocked in every cycle and draw 5.444 mW, while the 7,272 behind gates draw 0.761 mW::

  every cycle    4415 flops   5.444 mW
  10 to 50%      1704 flops   0.261 mW
  1 to 10%       1536 flops   0.222 mW
  under 1%       4032 flops   0.278 mW

Of the flops clocked every cycle, six register groups change in under 0.4% of cycles.
They are clocked and hold their value in over 99.6% of cycles:

=============================================== ===== ======= ================= ==========
Register group (three lanes)                    Flops mW      Changes per cycle Held share
=============================================== ===== ======= ================= ==========
``u_beats.g_entry[*].entry_q`` (input FIFO)     1,104 1.171   0.0015            0.999
``u_spikes.g_entry[*].entry_q`` (spike FIFO)    576   0.606   0.0006            0.999
``cfg_rdata_q``                                 192   0.216   0.0032            0.997
``u_threads.g_table[*].entry_q``                168   0.190   0.0000            1.000
``fetch_hold_q``                                96    0.108   0.0000            1.000
``state_hold_q``                                72    0.081   0.0000            1.000
All six                                         2,208 2.372
=============================================== ===== ======= ================= ==========

The existing gates' enable duty at the workload: 21 stage gates 1.000, 24 accumulator gates 0.016, 192 register-file word gates 0.005 (0.000 to 0.011), 24 thread-context gates 0.132.
The stage gates are open in every cycle of the workload, as the pipeline never stalls in it.
The clock tree's buffers and wires (5.730 mW) follow from the sinks below them, and the 407 dummy loads that the tree builder adds to balance branches draw 0.331 mW and occupy 407 placed cells.
Leakage is 0.122 mW of the logic in all, so Vt recovery has little to win at TT.

Hold cells by class
-------------------

``make hold-report`` times the final database with its extracted parasitics at FF and follows each chain of hold cells to the pin that it repairs::

  NOTE hold_report: parasitics: extracted, corner fast
  NOTE hold_report: hold cells: 3335

Every hold cell is a BUFx2_ASAP7_75t_R (0.073 um2).
3,114 were added after the tree at a margin of 15 ps, and 221 at global route.
The last column estimates, for each class, how many cells the chains would need to reach sign-off's own +6 ps on the extracted wires: for each chain, the slack without the chain, less 6 ps, over the delay of one of its cells.

=========== ========================================== ===== ======== ======== ===================
Class       Cause                                      Cells Area um2 Power uW Needed at +6 ps
=========== ========================================== ===== ======== ======== ===================
Scan input  Launch and capture on different gates      1,036 75.5     6.1      468
Scan input  Same gate, different leaf net              902   65.8     10.1     146
Scan input  Same leaf net                              42    3.1      5.5      0
Scan input  Through logic                              38    2.8      0.0      29
Functional  Register to register, through logic        901   65.7     58.1     462
Input port  Minimum input delay of 0 ns                 294   21.4     6.4      183
SRAM pin    SRAM inputs                                122   8.9      21.2     101
All                                                    3,335 243.1    107.3    1,389
=========== ========================================== ===== ======== ======== ===================

About 1,950 of the cells come from the 15 ps margin rather than from sign-off's figure.
The scan classes alone hold 2,018 cells, because chains stitched by location before the tree hop from leaf to leaf: 2,658 leaf changes along the chains, 1,315 of them to a later clock.

The margin was compared with the step that it covers.
Over the 13,022 register pins with a hold slack under 30 ps at FF, the slack on the extracted final database less the estimate after the tree was -3.1 ps at the first percentile, -0.8 at the fifth, -0.5 at the tenth, +0.4 at the median and +6.1 at the ninetieth.
Sign-off's +6 ps plus 3 ps for the step gives the 9 ps margin of 1.2, and the routed ECO repairs the few pins beyond it at 6 ps.

Fixes
-----

Each fix goes to a cause above.

=============================== ========================================================= ===========================================
Cause                           Fix                                                       Where
=============================== ========================================================= ===========================================
Rarely loaded registers clocked A clock gate for each FIFO entry, thread-table entry, and  ``rtl/input_fifo.sv``, ``rtl/spike_fifo.sv``,
every cycle                     the configuration read, fetch hold and state hold         ``rtl/thread_control.sv``, ``rtl/lane.sv``
                                registers, in the one level of gates
Scan chains hop between leaves  Chains ordered one clock leaf at a time after the tree,   ``flow/scan_reorder.tcl``, sourced by
                                preferring a leaf that is clocked no later                ``flow/cts.tcl``
Hold margin of 15 ps            9 ps after the tree and at global route                   ``HOLD_MARGIN_PS`` in ``flow/config.mk``
=============================== ========================================================= ===========================================

The RTL change keeps every register, module and instance name that the limits and the floorplan scripts use.
The locked bench passed unchanged on it, with a timestep of 5,141 cycles, and so did coverage (100% of lines and branches) and mutants (100%, control 90%, with the same two surviving control mutants as 1.1), in 205 s at 4 threads.
The four-state reset test and its selftest passed.

Trial on release 1.1's placement
--------------------------------

The clock-tree stage ran with the new flow on the rebuild's ``3_scan.odb`` (build folder ``build/tA``), to judge the scan order and the margin without the RTL change::

  4_cts: scan order: leaf changes 2658 to 1141, of them to a later clock 1315 to 599, chain wire 20975 to 23296 um
  4_cts: hold repair: 1429 cells added
  4_cts: setup at slow: worst 35.7 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 5.3 ps

=================================== ============ ==========
After the tree                      Release 1.1  Trial
=================================== ============ ==========
Hold cells added                    3,114        1,429
Leaf changes along the chains       2,658        1,141
Chain wire                          20,975 um    23,296 um
Setup at SS (estimated)             +40.6 ps     +35.7 ps
Hold at FF (estimated)              +7.8 ps      +5.3 ps
Cells                               54,262       52,577
=================================== ============ ==========

The chains grew by 11% in wire, which shift at 100 MHz does not notice.

The rebuild's router reached zero markers after iteration 7, as the closing run did, but its counts differed from iteration 0 on (16,205, 3,366, 3,257, 127, 12, 3, 3, 0 against 21,509, 3,700, 3,442, 137, 12, 3, 3, 0) on this machine; its final figures were equal.

First full build of 1.2 (attempt 1)
-----------------------------------

``make signoff`` ran on a clean clone of commit 760d230 (gated RTL, scan order by leaf, hold margin 9 ps), with an empty build folder, at 8 threads.
The figures below are the flow's own; sign-off's follow in the last section::

  4_cts: scan order: leaf changes 3032 to 1379, of them to a later clock 1519 to 767, chain wire 24489 to 26471 um
  4_cts: hold repair: 1584 cells added
  4_cts: setup at slow: worst 17.7 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst -35.5 ps
  5_1_grt: hold repair: 134 cells added
  5_3_eco: hold repair at a margin of 6 ps: 16 cells added
  6_final: placed cells 45759, cell area 8450.7 um2, utilization 61.9%
  6_final: setup at slow: worst 31.6 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 5.8 ps

======================================= ========================= =========================
Figure                                  Release 1.1 (rebuild)     Attempt 1 (760d230)
======================================= ========================= =========================
Hold cells (tree, global route, ECO)    3,114 + 221 + 0 = 3,335   1,584 + 134 + 16 = 1,734
Placed cells                            51,806                    45,759
Cell area                               8,949.3 um2               8,450.7 um2
Densest 10 um window after the tree     90.0, 89.4, 89.3%         88.9, 89.9, 90.5%
Router markers by iteration             16,205 to 0 after 7       20,728, 4,373, 3,587, 233,
                                                                  18, 2, 0 after 6
detailed_route                          2,094 s                   2,334 s
ECO                                     147 s, no change          2,196 s, 16 cells
Setup at SS, flow's final report        +32.8 ps                  +31.6 ps
Hold at FF, flow's final report         +8.1 ps                   +5.8 ps
======================================= ========================= =========================

Attempt 1 misses the hold-cell target (1,734 against 1,667 or fewer), and its final hold at FF in the flow's report (+5.8 ps) is under the 6 ps that the ECO aims at.
After the tree, hold repair stopped with the worst hold at -35.5 ps, and global route repaired the rest.

Trial B: delay cells for hold repair (attempt 2)
------------------------------------------------

The platform's list of cells the flow may not use bars every ``*xp*`` cell, and so the HB delay cells.
Trial B ran the clock-tree stage on attempt 1's ``3_scan.odb`` with HB1xp67 to HB4xp67 (RVT) freed for hold repair only::

  4_cts: hold repair: 1060 cells added
  4_cts: setup at slow: worst 12.4 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 7.2 ps

Hold cells after the tree fell from 1,584 to 1,060, and repair reached +7.2 ps instead of stopping at -35.5 ps.
Commit 015a69f frees them in the same way at global route and in the ECO.
Its full build (attempt 2, below) was stopped in detailed routing, so the hold-cell count at sign-off and the route with the delay cells come from attempt 3.

Power of attempt 1
------------------

``flow/report_power.py`` read sign-off's per-instance power of attempt 1::

  group                              cells  internal switching  leakage    total
  SRAMs                                  6    14.521     0.070    0.773   15.364
  other logic                        30147     1.670     2.636    0.071    4.378
  clock-tree buffers and wires        1441     2.028     1.965    0.013    4.005
  flops                              11687     3.558     0.352    0.033    3.943
  clock-tree dummy loads               420     0.260     0.000    0.002    0.262
  clock gates                          330     0.157     0.031    0.001    0.189
  hold cells                          1734     0.027     0.024    0.000    0.051
  logic (all but the SRAMs): 12.828 mW

============================== =============== ===============
Group (mW)                     Release 1.1     Attempt 1
============================== =============== ===============
Flops                          6.205           3.943
Clock-tree buffers and wires   5.730           4.005
Other logic                    4.419           4.378
Clock-tree dummy loads         0.331           0.262
Clock gates                    0.156           0.189
Hold cells                     0.107           0.051
Logic                          16.949          12.828
============================== =============== ===============

Flops clocked in every cycle fell from 4,415 (5.444 mW) to 2,207 (3.082 mW).
The logic's power is 24% lower, against the target of 10%.
On release 1.1 the same sum equalled sign-off's total less its SRAM power (47.285 - 30.336 = 16.949 mW).

Sign-off of attempt 1
---------------------

Sign-off on attempt 1's build ended in SIGNOFF FAIL, 26 checks passed and one failed (7,082 s for the whole ``make signoff``)::

  FAIL  clocks       8 of 10 items passed, 296 s
        fail slew/func/TT: 60.045 ps (at most 60), g_lane[2].u_lane.cfg_rdata[60]$_DFF_P_/CLK; 2 of 11687 pins over

Its own totals confirm the power reading: 43.192 mW less 30.364 mW of SRAMs is 12.828 mW of logic.
Setup at SS was +31.0 ps and hold +5.8 ps at FF and +23.0 ps at SS.
The clock slew fault is at the flops behind the new configuration read gate, which drives 64 flops of a lane on one leaf net; that branch needs a buffer or a split gate.
Hold at FF (+5.8 ps) is 0.2 ps under the ECO's 6 ps.
The own checks did not run, since ``make signoff`` stops at a failed sign-off.
Dummy loads of the tree (``CTS_DUMMY_LOADS``) were not tried.

Attempt 2: delay cells
----------------------

Attempt 2 ran ``make signoff`` on a clean clone of 435e66d (the flow of 015a69f) at 8 threads.
Its stages up to the tree repeated trial B exactly (1,060 hold cells, setup +12.4 ps and hold +7.2 ps after the tree).
At global route it added 54 cells in ``repair_design`` and 72 hold cells, and ended at setup +34.4 ps at slow and hold +9.1 ps at fast, 47,804 cells::

  5_1_grt: before repair:
  5_1_grt: setup at slow: worst -16.4 ps, total -16.4 ps, 1 endpoints failing; hold at fast: worst -3.0 ps
  5_1_grt: setup at slow: worst 34.4 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 9.1 ps

Its clock tree is attempt 1's, so it would have failed the clock slew as attempt 1 did.
It was stopped in the router's second iteration, to give its cores to attempt 3.

Clock slew of the long leaves
-----------------------------

A probe (not committed) read the databases with the TT Liberty and reported each clock leaf's worst clock-pin slew and its span, the half-perimeter of its flops and its buffer.
On attempt 2's tree (the tree of attempt 1), placement estimates gave 39.5 ps at TT on the leaf whose flops failed in sign-off, and global route's parasitics 54.0 ps, against sign-off's 60.045 ps on the extracted wires.
That leaf, behind lane 2's configuration read gate, holds 9 flops over 83.9 um.
The slew at its far flops is the wire's: its buffer's output slew is about 12 ps, and at the slow corner the same pins read only about 5% more than at TT.
The tree builder's clusters behind the gates of lane 2, whose flops lie far apart, span 50 to 84 um; 31 leaves span over 50 um and 49 over 40 um.

Each trial ran the tree and global route on attempt 2's ``3_scan.odb`` at 8 threads:

===== =================================================================== ====== ========== =============== ======================
Trial Leaf split                                                          Leaves Hold cells Setup at slow   Worst clock slew at TT
                                                                          split  after tree after global    at global route
                                                                                            route (ps)      (ps)
===== =================================================================== ====== ========== =============== ======================
none  (attempt 2)                                                         0      1,060      +34.4           54.0
S1    over 50 um, cut at the median, before the padding is trimmed        31     1,099      not run         not run
S2    over 60 um, cut at the widest gap, after trimming, buffer in place  5      1,096      +37.5           56.3
S3    over 40 um, as S2                                                   76     1,125      not run         not run
S4    over 40 um, as S2, and the buffer moves to the side it keeps        50     1,128      +12.4           42.4
===== =================================================================== ====== ========== =============== ======================

S1 split before the tree's padding was trimmed, and the trim stops at the first sink whose path holds no delay buffer.
Two variants that split before the trim show the cost: with three passes and each buffer moved to the centre of its side (42 leaves), the trim removed 1 of its 11 padding buffers, setup after the tree fell from +12.4 to +7.2 ps and hold cells rose to 1,199; S2's split done before the trim removed 2 and gave 1,155 hold cells and +14.8 ps at global route.
The split therefore comes after the trim.
S2 left leaves of 51 to 59 um, on which global route's parasitics gave up to 56.3 ps.
S3 kept each buffer where the tree builder put it, often between its two sides, so later passes split off one flop at a time.
S4 is the flow from commit e376a76 (``CTS_LEAF_MAX_SPAN_UM`` = 40): its worst leaf at global route reads 42.4 ps, and its 50 copies are leaf buffers at the same depth as the leaves they split.
Its worst setup path at global route runs from the port ``rt_out_ready``, as in the earlier closing runs; the ECO repairs setup to +25 ps on the extracted wires.

Attempt 3: split clock leaves
-----------------------------

Attempt 3 ran ``make signoff`` on a clean clone of e376a76 with an empty build folder, at 8 threads, from 20:14 UTC.
Up to global route it repeated trial S4 exactly: 50 leaves split, 1,128 hold cells after the tree and 47 at global route, setup +12.4 ps at slow and hold +9.1 ps at fast on global route's parasitics, 47,889 cells.
The router reached zero markers after iteration 6 by itself::

  5_2_route: router markers after iteration 0: 20839, in 1608 s
  5_2_route: router markers after iteration 1: 4408, in 1888 s
  5_2_route: router markers after iteration 2: 3522, in 1290 s
  5_2_route: router markers after iteration 3: 216, in 614 s
  5_2_route: router markers after iteration 4: 5, in 75 s
  5_2_route: router markers after iteration 5: 5, in 20 s
  5_2_route: router markers after iteration 6: 0, in 114 s
  5_2_route: wrote 5_2_route.odb after 6349 s

``detailed_route`` took 5,616 s on this machine (attempt 1: 2,334 s for 20,728, 4,373, 3,587, 233, 18, 2 and 0 markers, on the machine of the previous session).
The ECO read the extracted wires and added one cell in ``repair_design`` and one hold cell::

  5_3_eco: setup at slow: worst 45.2 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 5.8 ps
  5_3_eco: hold repair at a margin of 6 ps: 1 cells added
  5_3_eco: setup at slow: worst 45.2 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 6.7 ps

Hold cells, counted as for attempt 1 (after the tree, at global route, in the ECO): 1,128 + 47 + 1 = 1,176, against the target of 1,667 or fewer and attempt 1's 1,734.
On the routed database with the wires that the ECO extracted, the probe read a worst clock pin slew of 39.0 ps at TT (a 34-um leaf of 16 flops behind an input FIFO entry's gate of lane 0); for comparison, sign-off read attempt 1's failing leaf at 60.045 ps, where global route's parasitics of attempt 2, with the same tree, gave 54.0 ps.
Setup came out at +45.2 ps, against +12.4 ps at global route.

The ECO's first reroute stopped on DRT-1231 (a pin without an access point, ``_66886_/A``) and the stage routed again after unrouting one more net, as it is written to do; its router had 114 and then 77 markers in its passes when the run was stopped.
The session's landing time came during that second reroute, before the final stage, the views and sign-off: attempt 3 has no sign-off verdict, no power figure and no own check yet.
Its figures above come from the stage logs of that run; they are not sign-off's.

Full build of attempt 3
-----------------------

``make signoff`` ran on a clean clone of commit 35c885d (the flow of e376a76; the later commits change documents only), with an empty build folder and the checkout untouched, at 8 threads, from 23:50 to 04:19 UTC (4 h 29 min).
A second build ran beside it for its first 85 minutes, so the times below are not those of an idle machine.
Every stage up to global route repeated the stopped attempt 3 exactly, and so did the detailed route (the same markers after each iteration, ``detailed_route`` 5,555 s).

The ECO ended its reroute with 77 router markers, after the router's cap at iteration 4::

  5_3_eco: DRT-1231 on _66886_/A: unrouted _35895_
  5_3_eco: routing again after unrouting 1 more nets
  5_3_eco: detailed_route took 4780 s
  5_3_eco: cells: 47891, 2 added; nets rerouted: 9; router markers: 77

Each reroute starts with a pass over the whole die (15 minutes), which leaves 117 and then 194 markers, and the count stays at 77 from the second iteration on.
Every one of the 77 lies between a clock net and a rail on M1 or M2, and the clock nets carry the tree's double-spacing rule.
Sign-off's routing check and its DRC deck both passed, but the routing check notes that it held nets with a non-default rule to the LEF's spacing, not to that rule's, so the 77 places where the clock nets may lack their double spacing are judged by nothing but the router.
The ECO still took 5,043 s for two cells, and its reroute is the first thing to change.

A probe (not committed) read the detailed route's own ``5_2_route.odb`` of this build, unchanged and with no net unrouted, in a new OpenROAD session with the ECO's routing layers and ran ``detailed_route -droute_end_iter 0`` on it (8 threads, 1,639 s)::

  [INFO DRT-0199]   Number of violations = 77.
  Viol/Layer          M1     M2     M3
  Metal Spacing       28     48      1

Its 77 markers are the ECO's 77, at the same places.
So the markers do not come from the ECO's two cells or nine nets: the router finds them on the database that it wrote with none, as soon as it reads that database again, and the ECO's iterations cannot clear them.
Why the routing session saw none is not known.
A second probe read the same database and printed the clock nets' rule: ``clock_trunk``, with width 0.018 um and spacing 0.036 um on M1, M2 and M3, twice the LEF's M1 and M2 spacing.
The clocks route on M4 to M7, so their only M1 and M2 shapes are the pin-access vias at the cells, and each marker is such a shape within 0.036 um of a rail.
A likely cause, by reasoning and not tested, is that the routing session chose those access points under the LEF's spacing, and a new session reads them back as wires of the rule.
Giving the rule no layers below M4 would remove the difference; it is not tried, since it changes every clock net's route.

Sign-off (``--record``) gave SIGNOFF PASS, 27 checks passed, with ``lock`` not applicable in that clone.
The release run in the same clone, with the lock in reach, is below.

=================================== ========================= ========================= =========================
Figure                              Release 1.1 (ec0185d)     Attempt 1 (760d230)       Attempt 3 (35c885d)
=================================== ========================= ========================= =========================
Verdict                             SIGNOFF PASS              SIGNOFF FAIL (clock slew) SIGNOFF PASS
Hold cells (tree, global route,     3,114 + 221 + 0 = 3,335   1,584 + 134 + 16 = 1,734  1,128 + 47 + 1 = 1,176
ECO)
Logic power at TT (sign-off)        16.949 mW                 12.828 mW                 12.884 mW
Total power at TT (sign-off)        47.285 mW                 43.192 mW                 43.248 mW
Setup at SS, func                   +31.7 ps                  +31.0 ps                  +44.5 ps
Hold at FF / SS / TT                +8.1 / +24.9 / +17.4 ps   +5.8 / +23.0 / not read   +5.9 / +19.8 / +12.3 ps
Clock slew at TT                    37.3 ps                   60.045 ps                 39.0 ps
Clock insertion SS / TT / FF        320.3 / 252.8 / 216.6 ps  not run                   314.9 / 244.4 / 210.2 ps
Clock skew SS / TT / FF             58.4 / 51.5 / 48.9 ps     not run                   63.7 / 51.0 / 48.8 ps
Port registers from the mean        26.7 / 26.8 / 27.8 ps     not run                   26.7 / 22.8 / 23.0 ps
Placed cells                        51,806                    45,759                    45,244
Cell area                           8,949.3 um2               8,450.7 um2               8,459.6 um2
SLVT share                          9.2%                      not run                   9.6% (4,364)
Densest 10 um window after the tree 90.0, 89.4, 89.3%         88.9, 89.9, 90.5%         88.8, 89.9, 90.3%
Router markers by iteration         16,205 to 0 after 7       20,728 to 0 after 6       20,839, 4,408, 3,522, 216,
                                                                                        5, 5, 0 after 6
detailed_route                      6,058 s                   2,334 s                   5,555 s
ECO                                 317 s, no change          2,196 s, 16 cells         5,043 s, 2 cells, 77
                                                                                        markers left
IR drop VDD / VSS (TT)              1.79 / 1.58%              not read                  1.51 / 1.82%
Core                                199.152 x 99.360 um       194.400 x 97.200 um       194.400 x 97.200 um
Die                                 203.472 x 103.680 um      198.720 x 101.520 um      198.720 x 101.520 um
=================================== ========================= ========================= =========================

Power by group in sign-off's per-instance power (``flow/report_power.py``)::

  group                              cells  internal switching  leakage    total
  SRAMs                                  6    14.521     0.070    0.773   15.364
  other logic                        30140     1.671     2.647    0.071    4.390
  clock-tree buffers and wires        1491     2.104     1.964    0.013    4.081
  flops                              11687     3.558     0.351    0.033    3.942
  clock-tree dummy loads               420     0.260     0.000    0.002    0.262
  clock gates                          330     0.158     0.031    0.001    0.189
  hold cells                          1176     0.009     0.010    0.000    0.019
  SRAMs, added by sign-off               6                                15.000
  logic (all but the SRAMs): 12.884 mW
  leakage of the logic by threshold (mW): LVT 0.052, RVT 0.003, SLVT 0.066

The 50 split leaves cost 0.076 mW of clock power against attempt 1 (4.081 against 4.005 mW).
The hold cells fell to 35% of release 1.1's count, and the logic's power is 24.0% lower.

``make hold-report`` on the final database at FF, with the columns of the table of release 1.1 above::

  NOTE hold_report: parasitics: extracted, corner fast
  NOTE hold_report: hold cells: 1176

Every hold cell is an HB4xp67_ASAP7_75t_R (0.102 um2).

=========== ========================================== ===== ======== ======== ===================
Class       Cause                                      Cells Area um2 Power uW Needed at +6 ps
=========== ========================================== ===== ======== ======== ===================
Scan input  Launch and capture on different gates      681   69.5     1.8      126
Scan input  Same gate                                  18    1.8      0.1      1
Scan input  Through logic                              10    1.0      0.0      10
Functional  Register to register, through logic        379   38.7     15.6     206
Input port  Minimum input delay of 0 ns                 84    8.6      1.4      33
SRAM pin    SRAM inputs                                4     0.4      0.5      3
All                                                    1,176 120.0    19.3     379
=========== ========================================== ===== ======== ======== ===================

Against release 1.1, the scan classes fell from 2,018 to 709 cells and the functional class from 901 to 379; the cell area of the hold cells fell from 243.1 to 120.0 um2.
Scan chains that hop between clock gates still hold 681 cells, of which the estimate needs 126 at sign-off's +6 ps; the rest come from the 9 ps margin after the tree.

Release run
~~~~~~~~~~~

With runs/signoff.csv as the ``--record`` run wrote it, ``signoff run signoff/neuron_engine.toml -j 8 --release --out build/signoff-release`` in the same clone and on the same build, with the lock in reach, gave::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS neuron_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside it, ``make views-check views-driver`` (2 threads) on that build found the late and early models within 0.0 ps of flat timing at SS, TT and FF (tolerance 2 ps), and with a BUFx4 driving every input at SS within 10 ps: up to 5.8 ps optimistic for setup at the inputs, -2.8 to +1.9 ps for hold, and 5.8 ps early at every output, inside the integration notes' port margins of 7 ps and 3 ps.
These views are of attempt 3's outline.
The recorded runs/signoff.csv of that clone is not committed, since release 1.2 is not declared; main keeps release 1.1's record.
The own checks in ``make signoff`` passed: floorplan, scan flush of the eight chains (1,449 to 1,478 flops), four-state reset, routed clock tree at three corners, SLVT share and bit-slice sites (7,632 flops at 0.000 um after every stage).

runs/layout-attempt3.png is ``make picture`` of this build's final database, in the colours of runs/layout.png.

Targets of release 1.2 that attempt 3 misses:

- The outline. The floorplan sizes the core from the synthesized area at 54% starting utilization, and the gated RTL of d2506f5 synthesizes to 6,982.7 um2 of cells (44,012) where release 1.1 had more, so the core shrank to 194.400 x 97.200 um and the die to 198.720 x 101.520 um (20,174 um2).
  The specification fixes the outline at RTL freeze, and release 1.1's was core 199.152 x 99.360 um and die 203.472 x 103.680 um; the locked goal (die area at most 21,096 um2) passes, but the outline is not 1.1's, so the pins and the views differ from 1.1's and attempt 3 cannot replace release 1.1 in the core mesh.
  Attempt 2's build, whose synthesis and floorplan are attempt 1's, had the same outline (``2_floorplan: core 194.400 x 97.200 um, die 198.720 x 101.520 um, utilization 53.7%``); the change was not seen until this run.
  With 1.1's outline held, the same netlist starts at 51.3% utilization (trial below), under the specification's 54%, which the floorplan check holds to within one point; the two targets cannot both hold on this RTL without padding the design, which is barred.
- Hold at FF: +5.9 ps in sign-off, against the ECO's 6 ps (attempt 1: +5.8 ps). The ECO repaired to +6.7 ps on its own extraction; the reroute of its nine nets and the final extraction took 0.8 ps back.
- Routing markers: 77 router markers after the ECO (above), where release 1.1 had none; sign-off's routing and DRC checks pass.

Release 1.2 is therefore not declared from this build.

Trial O: release 1.1's outline
------------------------------

Trial O ran ``make global-route`` on a clean clone of 35c885d with one uncommitted change, the core set to release 1.1's 199.152 x 99.360 um in ``flow/floorplan.tcl``, in a build folder of its own at 8 threads::

  2_floorplan: core 199.152 x 99.360 um, die 203.472 x 103.680 um, utilization 51.3%
  4_cts: split 38 clock leaves over 40 um
  4_cts: hold repair: 1180 cells added
  4_cts: setup at slow: worst 24.6 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 6.0 ps
  5_1_grt: hold repair: 90 cells added
  5_1_grt: setup at slow: worst 7.5 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 9.1 ps
  5_1_grt: cells: 48150

================================== ================= =================
Figure                             Attempt 3         Trial O
================================== ================= =================
Core                               194.400 x 97.200  199.152 x 99.360
Starting utilization               53.7%             51.3%
Clock leaves split                 50                38
Hold cells, tree and global route  1,128 + 47        1,180 + 90
Setup at slow after the tree       +12.4 ps          +24.6 ps
Setup at slow after global route   +12.4 ps          +7.5 ps
Hold at fast after global route    +9.1 ps           +9.1 ps
Cells after global route           47,889            48,150
================================== ================= =================

With 1.1's outline the same netlist places and routes globally, with 1,270 hold cells so far against the target of 1,667, and its starting utilization is 51.3%, under the specification's 54% and outside the floorplan check's one point.
The trial was not routed in detail.


Closing run of 893ecd1
----------------------

``make signoff`` ran on a clean clone of commit 893ecd1 (release 1.1's outline fixed in ``flow/config.mk``, ECO hold margin 7 ps), with an empty build folder and the checkout untouched, at 8 threads, from 05:43 to 10:53 UTC (5 h 10 min).
It gave SIGNOFF PASS with 28 checks passed (``--record``, lock passed), and every own check passed; the floorplan check printed the starting utilization of 51.3% as open, as listed in signoff/pending.
``--release`` was not run on it, since the build misses a held target (below).

Up to global route it repeated trial O exactly (38 leaves split, 1,180 + 90 hold cells, setup +7.5 ps, hold +9.1 ps).
The router reached 0 markers after iteration 4 (21,902, 4,379, 3,668, 217, 0; ``detailed_route`` 5,243 s).
The ECO found hold +3.7 ps at FF on its extraction, added 4 hold cells and 1 buffer, and reached +7.1 ps::

  5_3_eco: hold repair at a margin of 7 ps: 4 cells added
  5_3_eco: DRT-1231 on g_lane\[0\].u_lane.u_beats.read_q\[6\]$_SDFFE_PP0P_/SI: unrouted _01243_
  5_3_eco: DRT-1231 on g_lane\[1\].u_lane.u_spikes.g_entry\[1\].entry_q\[4\]$_DFF_P_/SI: unrouted _05465_
  5_3_eco: detailed_route took 7671 s
  5_3_eco: cells: 48155, 5 added; nets rerouted: 14; router markers: 130
  6_final: setup at slow: worst 41.1 ps, total 0.0 ps, 0 endpoints failing; hold at fast: worst 4.7 ps

Its reroute ran three times, each stopped by DRT-1231 in iteration 2 on a scan input that the ECO had not touched, and left 130 markers, all M1 and M2 spacing with a clock net, as attempt 3's 77.
The reroute and the final extraction took 2.4 ps of hold at FF, so the 1 ps added to the margin did not hold.

=================================== ========================= ========================= =========================
Figure (sign-off)                   Release 1.1 (ec0185d)     Attempt 3 (35c885d)       893ecd1
=================================== ========================= ========================= =========================
Hold cells (tree, global route,     3,114 + 221 + 0 = 3,335   1,128 + 47 + 1 = 1,176    1,180 + 90 + 4 = 1,274
ECO)
Logic power at TT                   16.949 mW                 12.884 mW                 13.056 mW
Setup at SS                         +31.7 ps                  +44.5 ps                  +41.1 ps
Hold at FF / SS / TT                +8.1 / +24.9 / +17.4 ps   +5.9 / +19.8 / +12.3 ps   +4.7 / +27.1 / +15.2 ps
Clock slew at TT                    37.3 ps                   39.0 ps                   33.5 ps
Clock insertion SS / TT / FF        320.3 / 252.8 / 216.6 ps  314.9 / 244.4 / 210.2 ps  325.7 / 255.5 / 217.1 ps
Clock skew SS / TT / FF             58.4 / 51.5 / 48.9 ps     63.7 / 51.0 / 48.8 ps     71.3 / 60.4 / 55.1 ps
Port registers from the mean (SS)   26.7 ps                   26.7 ps                   39.3 ps
Placed cells                        51,806                    45,244                    45,464
Cell area                           8,949.3 um2               8,459.6 um2               8,483.1 um2
Densest 10 um window after the tree 90.0, 89.4, 89.3%         88.8, 89.9, 90.3%         91.0, 90.0, 90.1%
IR drop VDD / VSS                   1.79 / 1.58%              1.51 / 1.82%              1.79 / 1.57%
Die                                 203.472 x 103.680 um      198.720 x 101.520 um      203.472 x 103.680 um
Starting utilization                53.6%                     53.7%                     51.3% (pending)
=================================== ========================= ========================= =========================

The worst hold path at FF runs from ``u_config_decoder.cfg_wdata[53]`` to the state SRAM's ``wd_in[53]`` of lane 0 (+4.675 ps).
Both recovery targets are met (1,274 hold cells, 13.056 mW), but hold at FF misses the held +6 ps, so release 1.2 is not declared from this build.
Power by group (``flow/report_power.py``): clock-tree buffers and wires 4.184 mW, flops 3.943, other logic 4.453, dummy loads 0.252, clock gates 0.187, hold cells 0.036.
The views, views-check and hold report were not run on this build.
