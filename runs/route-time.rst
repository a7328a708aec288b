Control words and router time
=============================

Release 1.0 (commit 63a37be) left two things short: the control fields of the stage registers were placed freely, and its detailed route took 7,304 s at 8 threads and stopped after iteration 12 with 84 markers, 81 of them rectangle-only markers on the clock trunk's double-width wires, which the ECO then routed again for about 50 minutes.
This record gives the cause of the router's time, the changes made for release 1.1 and the trials that judged them.
Each trial ran in a build folder of its own from release 1.0's synthesis and floorplan, at 8 threads.

Where the router spends its time
--------------------------------

On release 1.0's closing run, iterations 0 to 3 took 5,195 of the router's 7,219 s:

========= ======= ====== =========
Iteration Markers Time   Note
========= ======= ====== =========
0         23,110  1572 s
1         5,336   1702 s
2         4,784   1152 s
3         515     769 s
4 to 12   84      2024 s 81 of the last 84 on the trunk
========= ======= ====== =========

The markers after iteration 1 were read by layer, type and place, and the cells under each marker were looked up in the routed database (release 1.0's build folder, 4 threads, read only).
Of the 5,336 markers, 3,019 lay over the register-file rows and 1,108 in the FIFO rows above the band, against 343 over the pipeline words.
The main types were end-of-line keep-out on M2 (1,351, each marker reported three times) and M4 (637), spacing on M1 (454) and M3 (303), and shorts on M2 (240).

=================== ======= ======================== ======================== ===================
Region              Markers Over AO and OA cells     AO and OA share of area  SDFH share of area
=================== ======= ======================== ======================== ===================
Register-file rows  3,019   66.8%                    20.6%                    55.5%
FIFO rows           1,108   73.8%                    32.7%                    39.6%
Pipeline words      343     58.2%                    15.5%                    53.4%
=================== ======= ======================== ======================== ===================

On M2 in the band and the FIFO rows, 1,475 of 1,592 markers between two signal nets had both nets on pins of one cell, and so did all 407 such markers on M1.
The cells were the register file's read multiplexers: OA33x2 (six inputs 0.054 um apart, under about three M2 tracks), OAI22x1 and OA22x2.
Their markers rose with clustering, from 0.31 a cell with at most two such cells within 1.5 um in the same and the neighbouring rows to 1.26 to 1.66 with nine or more.
The densest tenth of 2.7 x 2.16 um bins held 3,059 of the band's and FIFO rows' 4,443 markers, at 77% utilization against 57% elsewhere.
The band's density cap ended at the top of the band, and 725 of these cells, all 362 OA33x2 of the FIFO rows among them, stood above it.
The flops were not the cause (0.078 markers a flop in the band against 0.063 elsewhere), and neither were the row orientation or the clock nets.

Changes
-------

================================ ==========================================================================================
Change                           Reason
================================ ==========================================================================================
Control words                    The control fields of stages 1 to 7 packed into words of their stage, centred on the
                                 columns and stacked in stage order (doc/plan.rst, Floorplan)
FIFO band 8.0 to 5.3 um          96 words need 191 rows at two rows a word; 183 rows leave 8 pairs of narrow words sharing
                                 rows, where 173 rows put seven register-file words without a free row (review finding G1)
Multiplexer padding              One free site each side of OA33x2, OAI22x1 and OA22x2 at every legalisation
                                 (``pad_mux_cells`` in ``flow/setup.tcl``)
Cap over the FIFO rows           Global placement's 50% cap now reaches the core's top, so the multiplexers no longer
                                 gather above the band
Trunk at normal width            The trunk and branches get double spacing at the normal width at global route, and the ECO
                                 routes only the nets that its repair changed
Hold repair keeps 25 ps of setup In trial T1, hold buffers on ``rt_out_ready`` after the tree took setup from +91.3 to
                                 +1.3 ps, and global route then read -27.8 ps before its repair
================================ ==========================================================================================

Trials
------

T1 had the first form of the control words (95 words on 173 rows, the 16 words with the fewest flops without a free row), the padding, the cap over the FIFO rows and the trunk rule.
T2 added the fixes of the review of the control words (doc/design_review.rst, G1 to G6): the stage 6 write-back flags and a stage 7 word, the FIFO band at 5.3 um, the sharing pairs chosen by RTL width, and hold repair with a 25-ps setup margin.
T2 is the code of commit 1808136.

``make density``, lane 0, and the worst of the three lanes' densest windows:

=================================== ========== ========== ========== ==========
Figure                              1.0        T1         T2         Aim
=================================== ========== ========== ========== ==========
Band after placement                54.0%      56.2%      55.1%
Register-file rows after placement  51.6%      54.5%      53.0%
Densest window after placement      78.9%      81.6%      80.4%
Rows above the band after placement 49.2%      26.7%      25.9%
Band after the tree                 59.9%      62.5%      61.1%
Register-file rows after the tree   57.0%      59.9%      58.3%      about 60%
Densest window after the tree       92.5%      92.6%      90.0%      70%
=================================== ========== ========== ========== ==========

Timing at the slow corner, from the flow's notes:

================================= ========== ========== ==========
Stage                             1.0        T1         T2
================================= ========== ========== ==========
Detailed placement                +126.3 ps  +119.5 ps  +129.4 ps
After the tree and hold repair    +20.0 ps   +1.3 ps    +40.6 ps
Global route, before repair       +29.4 ps   -27.8 ps   +22.5 ps
Global route, after repair        +27.8 ps   --         +21.2 ps
Hold at FF after global route     +14.7 ps   --         +15.0 ps
================================= ========== ========== ==========

Global route of T2 had no overflow, and 584,373 um of wire.

The router on T1 ended iteration 0 with 20,046 markers in 1,552 s, against 23,110 in 1,572 s on 1.0, and was stopped in iteration 1 to free its cores for T2.
The machine also ran T2's placement beside it.

Detailed route of T2
--------------------

The router of T2 reached zero markers after iteration 7 and stopped by itself, with no trunk left to route again.
``detailed_route`` took 5,929 s at 8 threads, against 7,219 s on 1.0, and the stage 5,993 s with pin access and the database.
A CI run of the same commit shared the machine for the first 25 minutes of iteration 0.

========= ========== ======= =========== ========
Iteration T2 markers T2 time 1.0 markers 1.0 time
========= ========== ======= =========== ========
0         21,509     1491 s  23,110      1572 s
1         3,700      1761 s  5,336       1702 s
2         3,442      1157 s  4,784       1152 s
3         137        612 s   515         769 s
4         12         90 s    197         263 s
5         3          57 s    156         158 s
6         3          23 s    138         92 s
7         0          103 s   127         84 s
8 to 12   --         --      84          767 s
========= ========== ======= =========== ========

The trunk rule removed the rectangle-only markers (313 after iteration 1 on 1.0, none on T2), and the cap over the FIFO rows took them from 1,104 markers after iteration 1 to 63 (counted above each run's band, west strip excluded).
The markers over the register file's rows fell less, from 2,969 to 2,526 after iteration 1, and the whole block's are still mostly end-of-line keep-out on M2 (1,140) and M4 (414).
They gather over the upper part of the register file, 2,618 of the 3,700 between y 65 and 95 um, and over its lowest columns in each lane, with the densest 10 um tile at x 20 to 30 um, y 70 to 80 um (181 markers).

Iterations 0 to 2 still take 4,409 s, as they did on 1.0 (4,426 s), although they end with fewer markers.
Iteration 0 routes every window, and iterations 1 and 2 route again each window that holds a marker, and the register file's markers still reach most windows over its rows.
That their time follows the spread of the markers rather than their number is a reading of these figures, not a tested cause.
The route is 9 minutes over the 90-minute aim.

ECO and final database of T2
----------------------------

On the extracted parasitics of T2's route, the ECO read +32.8 ps of setup at SS and +8.1 ps of hold at FF, with no slew, capacitance or fanout violator, so its repair at 25 ps and 6 ps added nothing and it kept the routed database as it was (376 s, 47 s of them for extraction).
On 1.0 the ECO took 3,395 s, most of it routing the trunk again.
The final database holds 51,806 placed cells (8,949.3 um2, 61.6%), and its own report reads +32.8 ps and +8.1 ps.
The flow's own drop analysis with the tool's default activity read 9.73% on VDD and 9.83% on VSS, against 7.00% and 7.55% on 1.0; the specification's figure is sign-off's, at the workload's activity.

.. image:: layout.png

The picture (``make picture`` on T2; the closing run's picture is the same file, byte for byte) shows where the density goes.
The register file's words fill columns 0 to 23 only, and its read multiplexers crowd those columns, while the band east of column 23 above the pipeline words holds few cells in every lane.

Sign-off of T2
--------------

``signoff run signoff/neuron_engine.toml -D flow=build/t2`` on T2's build folder, 7 cores, without ``--record``, took 1,797 s and gave SIGNOFF PASS with 29 checks passed:

============================== ================================ ==============================
Figure                         T2                               1.0 (second closing run)
============================== ================================ ==============================
Setup at SS, mode func         +31.7 ps                         +32.9 ps
Hold                           +8.1 ps                          +8.8 ps
Static IR drop, VDD and VSS    1.79% and 1.58%                  1.80% and 1.59%
Clock skew, port registers     58.4 ps, 27.8 ps                 53.7 ps, 24.0 ps
Power                          47.3 mW                          47.6 mW
Wire                           481,318 um                       --
Mutants, all and control       100%, 90%                        100%, 90%
============================== ================================ ==============================

The two surviving control mutants are the ones that runs/trial-placement.rst lists.

``flow/ir_workload.tcl``, the script of ``make ir-drop``, run by hand on T2's final database at SS with sign-off's workload activity (4 threads, 277 s), read 2.15% on VDD and 1.89% on VSS, against 2.16% and 1.90% on 1.0.

The slice check found all 7,632 scripted flops of T2, the 522 control-word flops among them (174 a lane), at 0.000 um from their sites after every stage from ``3_1_slice`` to ``5_1_grt``, and ``make slice-check-def`` found the same on the delivered DEF (``build/t2/views/neuron_engine.def``).
``make views-check`` passed at SS, TT and FF (worst 0.0 ps), and ``make views-driver`` gave the figures in runs/liberty-check.rst (With a driver on the release build).
T2 is a trial in a build folder reused from earlier stages of the same code, not the closing run that release 1.1 needs, which is ``make signoff`` from a clean clone of one commit.

What was not checked
--------------------

The own checks (``make own-checks``) other than the slice check of the delivered DEF were not run on T2.
The router's time was not measured on a quiet machine: CI shared the first 25 minutes of T2's iteration 0.
The cause of the long iterations 0 to 2 over the register file is a reading of the figures, and no change aimed at it has been tried.
The padding's share of the fall in markers, apart from the cap over the FIFO rows, was not separated, since no trial ran one without the other.

A fault found after T2
----------------------

When the ECO changes nothing it copies the routed database, and the copy kept the routed database's date, older than the ECO's stamp.
Make then took ``5_3_eco.odb`` as out of date, and ``make ir-drop`` on T2's folder started the ECO again (stopped, and the copy restored).
In ``make signoff`` the own checks, which run after sign-off in a make of their own, would have run the ECO and the final stage again after sign-off had read the first final database.
``flow/eco.tcl`` now dates the copy when it makes it (commit 20e1208).
On T2's folder, ``make eco`` then ran the ECO once (345 s, again no change), and a second ``make eco`` right after it ran nothing.
The clean clone of e91457f carried the fault.
That run reproduced T2's notes through global route and the router's 21,509 markers after iteration 0 (in 1,618 s, beside T2's sign-off), and was stopped in iteration 1 before landing.

Closing run of release 1.1
--------------------------

``make signoff`` ran from a clean clone of commit ec0185d (the code of 20e1208: 1808136 with the ECO date fix), with an empty build folder and the checkout left untouched, at 8 threads, from 02:33 to 05:57 UTC: 12,238 s (3 h 24 min), against 4 h 42 min for release 1.0's closing run.
Nothing else ran on the machine during the run.
The only file in the checkout that changed was runs/signoff.csv, which sign-off's ``--record`` rewrote.

Every stage repeated T2's notes exactly, from synthesis to the final database: the same cells, slacks, density, markers and ECO result.

======================== ========= ======================================================================
Stage                    Time      Result
======================== ========= ======================================================================
Synthesis                168 s     49,148 cells (sign-off's count)
Floorplan, grid, scan    125 s     11,687 flops swapped to SDFH
Bit-slice placement      62 s      96 words a lane on 183 rows; 7,632 scripted flops at 0.000 um
Global placement         742 s     band caps of 50% on 3 lanes; setup +141.0 ps
Repair, detailed place   256 s     46,769 cells; setup +129.4 ps, hold -0.1 ps before the tree
Scan chains              117 s     8 chains of 1,453 to 1,479 flops
Clock tree               351 s     3,114 hold cells; setup +40.6 ps, hold +7.8 ps
Global route             414 s     no overflow; 14 cells for slew and load, 221 hold cells;
                                   setup +21.2 ps, hold +15.0 ps
Detailed route           6,139 s   ``detailed_route`` 6,058 s; 0 markers after iteration 7
ECO                      317 s     +32.8 ps and +8.1 ps on extracted parasitics; no change
Final database, GDS      421 s     51,806 placed cells, 8,949.3 um2, 61.6% of the core
Views                    about     GDS, LEF, netlist, DEF, sites file, SDCs; Liberty and SPEF at SS,
                         12 min    FF and TT, one corner a session
Sign-off (``--record``)  1,435 s   SIGNOFF PASS, 28 passed
Own checks               about     floorplan, scan flush, four-state reset, routed clock tree,
                         16 min    SLVT share, bit-slice sites: all passed
======================== ========= ======================================================================

The router, on a machine that ran nothing else:

========= ======= ======= ================
Iteration Markers Time    T2's time
========= ======= ======= ================
0         21,509  1538 s  1491 s
1         3,700   1766 s  1761 s
2         3,442   1134 s  1157 s
3         137     628 s   612 s
4         12      113 s   90 s
5         3       64 s    57 s
6         3       25 s    23 s
7         0       122 s   103 s
========= ======= ======= ================

The iterations took 5,390 s, and ``detailed_route`` 6,058 s with pin access and track assignment (T2: 5,929 s), 11 minutes over the 90-minute aim and 21 minutes under release 1.0's 7,304 s.
A quiet machine did not make the router faster than T2, which shared its first 25 minutes with CI, so the machine's load is not what keeps the route over the aim; iterations 0 to 2 over the register file's rows still take 4,438 s.
The ECO changed nothing and took 317 s, against 3,395 s on release 1.0, so no trunk was routed again.

Sign-off
~~~~~~~~

``signoff run signoff/neuron_engine.toml -j 8 --record`` in ``make signoff`` gave SIGNOFF PASS with 28 checks passed (record not applicable, since it wrote the figures), and runs/signoff.csv holds its figures.
Its worst slack, in ps:

======== =============================== ===============================================================
Corner   Setup, func                     Hold
======== =============================== ===============================================================
SS       +31.7 (``rt_out_ready`` to       +24.9 (a synapse beat flop to a register-file flop's SI, lane 1)
         ``response_data[1]``)
TT       +238.1 (same path)              +17.4 (same path)
FF       +325.9 (``ts_start`` to          +8.1 (a thread's ``neuron_q[5]`` to a spike FIFO entry, lane 0)
         ``start_capture_q``)
======== =============================== ===============================================================

Setup in mode shift is over 5.3 ns at every corner.
Both margins are above the ECO's: +31.7 ps against 25 ps of setup, +8.1 ps against 6 ps of hold.
Sign-off's other figures: IR drop 1.79% (12.5 mV) on VDD and 1.58% (11.1 mV) on VSS at TT with the workload, 47.3 mW, worst slew 273.7 ps at SS against 320 ps, worst clock slew 37.3 ps at TT, 481,318 um of wire, coverage 100% of 572 lines and 236 branches, mutants 100% of 30 and 90% of 20 in control (the two survivors of runs/trial-placement.rst).

The own checks in ``make signoff`` passed: the routed tree, extracted, had 320.3, 252.8 and 216.6 ps of insertion at SS, TT and FF, 58.4, 51.5 and 48.9 ps of skew, and port registers within 26.7, 26.8 and 27.8 ps of the mean (293.6, 226.0 and 188.8 ps); SLVT 9.2% (4,776 of 51,806 cells); all 7,632 scripted flops at 0.000 um from their sites; 8 chains of 1,453 to 1,479 flops flushed on the final netlist.
``make density`` ran inside the flow and gave T2's figures (densest window after the tree 90.0%, 89.4% and 89.3% in lanes 0 to 2).

Release run and views
~~~~~~~~~~~~~~~~~~~~~

With runs/signoff.csv as that run recorded it, ``signoff run signoff/neuron_engine.toml -j 8 --release`` in the same clone and on the same build (1,419 s) gave::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS neuron_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Beside it, from the main checkout with the build folder given to each target:

- ``make views-check views-driver`` (4 threads): the late and early models within 0.0 ps of flat timing at SS, TT and FF, and with a BUFx4 on every input within 10 ps (worst 6.2 ps), a report equal to T2's line for line (runs/liberty-check.rst, With a driver on the release build).
- ``make slice-check-def`` on the delivered DEF and sites file: 7,632 flops, largest distance 0.000 um.
- ``make ir-drop`` at SS with the workload: 2.15% on VDD and 1.89% on VSS (runs/ir-drop.rst, On release 1.1's closing run).

Release 1.1 is commit ec0185d, built by this run; signoff/pending stayed empty.
