Second pass: room in the bit-slice band
=======================================

The first full pass routed a placement whose bit-slice band held 74% of cell area after placement and 81% after the clock tree, with the register-file rows at 76% and 83% and a densest 10 x 10 um window of 94% and 100% (lane 0).
Its router left 40,766 markers after one iteration over those rows, and did not converge when it ran on (runs/register-file-room.rst).
This pass changes the placement at that cause and routes without the one-iteration limit.
Each run below started from an empty build folder on the flow as committed on main at 97c9cc1, with the changes named, unless stated.

Cause and changes
-----------------

The band scripted 127 words a lane in 173 rows: the register file, the accumulators, the stage registers and the 40 thread-context words.
The thread contexts are read and written one thread at a time by the thread control and the SRAM interface, so their bits gain nothing from columns.
Global placement counted the fixed flops at its uniform target, and the logic round them then filled the band to 74%, while the channel between each lane's SRAMs held 20 to 37% and the rows above the band 25 to 49%.

================================ ==========================================================================================
Change                           Reason
================================ ==========================================================================================
Thread contexts not scripted     87 words a lane on the same 173 rows, about two rows a word; the flops fill 30.6% of the
                                 band's column box against 38.5%
Band capped at 50% in global     A partial blockage over each band during global placement only; the band's logic moves to
placement                        the channel and the rows above the band
No path from ``scan_en`` timed   Both sign-off modes hold ``scan_en`` constant, so the flow's repair spent buffers on paths
                                 that sign-off never times; slew, load and fanout repair still size that net
Global-route capacity per layer  0.50 on M2, 0.40 on M3, 0.25 on M4, 0.20 on M5, 0.15 on M6 and M7, against 0.25 on all:
                                 the first pass's markers were end-of-line, spacing and shorts on M2 and M3
Repair at global route           Slew and load with a 20% margin, setup, then hold (15 ps), only the changed nets routed
                                 again; trial A had reached -34.5 ps of hold there without a hold step
Router to convergence            ``-droute_end_iter 0`` removed; the markers after each iteration go to the notes
================================ ==========================================================================================

A first run (X1) also spread each register-file word's bits over the 40 columns, as trial E did.
The floorplan review withdrew that before the run went far (doc/design_review.rst, F1): the requirements put bit i of each word in one column, and bit i of the read and multiplier registers stays in column i.
X1 then ran without the spread and without the band cap, and X2 added the cap and the untimed ``scan_en`` paths.
X1 took 8 threads, X2 4 threads to global route and 8 for the router.

Density
-------

``make density`` (``flow/report_density.tcl``), lane 0; the other lanes are within 2 points, but for lane 2 of the first pass, whose band held 61% after placement.

================================ ============= ============= =============
After placement                  First pass    X1            X2
================================ ============= ============= =============
band                             73.9%         69.7%         54.0%
register-file rows               75.5%         68.3%         51.6%
densest 10 x 10 um window        93.7%         84.2%         77.9%
channel between the SRAMs        28.7%         32.8%         43.5%
rows above the band              49.4%         42.2%         49.2%
================================ ============= ============= =============

================================ ============= ============= =============
After the clock tree             First pass    X1            X2
================================ ============= ============= =============
band                             80.8%         77.5%         59.9%
register-file rows               82.9%         76.4%         57.0%
densest 10 x 10 um window        100.0%        96.7%         92.5%
channel between the SRAMs        29.4%         34.1%         45.7%
rows above the band              55.6%         46.6%         54.1%
================================ ============= ============= =============

Without the cap, freeing the contexts took only 4 to 7 points off the band: the placer put their logic and more into the rows that they left.
The cap took the band to 54% after placement and 60% after the tree, within the plan's aim of about 60% over the register-file rows.
The densest window after the tree is still 89 to 93% in each lane, in the west half of the register-file rows, against the plan's aim of at most 70%; what fills it was not read.

Timing and global route
-----------------------

================================ ==================== ==================== ====================
Figure                           First pass           X1                   X2
================================ ==================== ==================== ====================
setup after the tree, SS         +49.8 ps             -10.6 ps (3 paths)   +20.0 ps
hold after the tree, FF          +11.0 ps             +11.3 ps             +11.9 ps
hold buffers after the tree      2,371                3,354                3,407
cells after the tree             53,175               54,285               54,545
global route wirelength          567,389 um           550,154 um           575,807 um
global route                     no overflow after 10 no overflow after 2  no overflow after 2
                                 extra iterations     extra iterations     extra iterations
setup at global route, SS        +11.5 ps             +8.5 ps              +31.1 ps
hold at global route, FF         +6.9 ps              +15.0 ps             +15.0 ps
cells added at global route      none                 209                  185
================================ ==================== ==================== ====================

Setup is with ``scan_en`` held low, as in mode func. X1's setup after the tree was repaired at global route.
The hold repair after the tree added 3,400 buffers against 2,400 in the first pass; in X1, 1,772 of them drive a scan input directly and 243 a scan enable (before the paths from ``scan_en`` were left untimed).
The free thread contexts raised the chains' changes of clock gate from 593 to 1,263; that each change adds skew to a scan hop is a likely reading, not checked.
Global route used 31.7% of the resources in X2 and kept M2 and M3 at 80 to 99% of their lowered capacity over the register-file rows.

Detailed route
--------------

X2's global route went to the router without the iteration limit, at 8 threads, on main's ``flow/detail_route.tcl`` (before it kept a report after every iteration).
The machine also ran CI and other work during it, at a load of 10 to 20.

===================== =========================== =========================== ===========================
Router                First pass                  X1                          X2
===================== =========================== =========================== ===========================
30% of iteration 0    10,252                      5,858                       5,185 (at 50%)
60% of iteration 0    23,000                      11,723                      11,747
end of iteration 0    42,408                      stopped                     25,211 (27 min)
end of iteration 1                                                            6,446 (36 min)
end of iteration 2                                                            5,484 (21 min)
end of iteration 3                                                            742 (16 min)
end of iteration 4                                                            303 (6 min)
end of iteration 5                                                            240 (5 min)
end of iterations     15,350 in iteration 3,                                  194, 173, 143, 134, 125, 122
6 to 11               2 h 25 min after the start                              (3 to 4 min each)
end of iterations                                                             122, 119, 113, 106, 105, 234
12 to 17
end of iterations                                                             118, 102, 102, 99; 96 at 60%
18 to 21                                                                      of iteration 22, when the
                                                                              session's end stopped it
===================== =========================== =========================== ===========================

The router's pin access and track assignment took 18 minutes before iteration 0, and iterations 0 to 11 took 2 hours 10 minutes, so X2 misses the 90-minute aim by far even before its tail ends.
The markers fell by a factor of 34 in the first four iterations and then by 5 to 15% an iteration from the fifth to the sixteenth, rose again to 234 in the seventeenth, and stood at 99 after the twenty-first, 3 hours 30 minutes after the router started.
The session's end stopped the run in iteration 22, so the end of the tail, the markers' places and a routed database are not known.
X2's router never wrote a report of its markers before its end, so where the last hundred lie was not read; the flow now keeps one after every iteration.

Trial G1: less of M2 and M3 at global route
--------------------------------------------

X2's global route kept M2 and M3 at 80 to 99% of their lowered capacity over the register-file rows, while M4 and M5 stood at 30 to 80% there and the first pass's markers were mostly on M2 and M3.
G1 ran ``flow/global_route.tcl`` on X2's ``4_cts.odb`` at 4 threads with adjustments of 0.65 on M2, 0.55 on M3 and 0.15 on M4 to M7, in place of 0.50, 0.40, 0.25, 0.20, 0.15 and 0.15.
From the router's final congestion report (GRT-0096):

====== ================== ==================
Layer  X2 demand          G1 demand
====== ================== ==================
M2     148,213 (52.1%)    102,947 (56.0%)
M3     239,952 (51.0%)    199,879 (56.5%)
M4     170,101 (35.8%)    211,020 (39.9%)
M5     115,665 (23.8%)    151,149 (28.1%)
M6     85,650 (21.9%)     93,182 (23.8%)
M7     42,137 (10.1%)     47,789 (11.4%)
====== ================== ==================

G1 moved 31% of M2's demand and 17% of M3's up to M4 and M5, with 579,104 um of wire against 575,807 um, and no overflow after 3 extra iterations.
Before repair, setup at SS was +29.4 ps (X2 +34.3 ps) and hold at FF -9.7 ps (X2 -1.5 ps); after repair, +27.8 ps and +14.7 ps with 31 cells for slew and load and 155 hold buffers.
Main takes these adjustments from commit b1614a1 on.

Closing run: the tail and the ECO
----------------------------------

``make signoff`` ran from a clean clone of main at b1614a1 (G1's adjustments, router capped at ``ROUTE_END_ITER`` = 12) with an empty build folder, at 8 threads.
Its checkout was moved to 1c8166c and then to 1f02fba while the router ran, before the ECO stage began; those commits change ``flow/eco.tcl`` only, and make redoes a stage whose inputs' content changed, so the run is that of 1f02fba.
Up to the tree it equalled X2 with G1's global route (54,545 cells after the tree, the same global-route demand on every layer): leaving the paths from ``scan_en`` untimed and holding ``scan_en`` low gave the same placement.
Pin access took about 20 minutes, and the router 2 hours 23 minutes in all:

============ ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Iteration    0        1        2        3        4        5        6        7        8        9        10       11       12
============ ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Markers      23,110   5,336    4,784    515      197      156      138      127      124      112      97       84       84
============ ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

The reports after each iteration located the tail.
After iteration 3, 199 of the 515 markers were rectangle-only markers, 172 of them on clock nets; after iteration 10, 93 of 97; at the end, 81 of 84, on M4 (51), M5 (24), M2 (3) and M6 (3), with 3 spacing markers on M4.
Every one lay on the 25 trunk nets that ``flow/global_route.tcl`` gives double width and spacing (``clock_trunk``), for example::

  violation type: Rect Only
        srcs: net:delaynet_22_clk
  net4853 sig CLOCK ndr clock_trunk pins 3 driver wire4854 BUFx12f_ASAP7_75t_L

A double-width wire and the via that lands on it make a shape that is not a rectangle, which M2 to M6 forbid, so the router could not clear them in any iteration.
The ECO (``flow/eco.tcl``) therefore gives those 25 nets a rule of double spacing at normal width and routes them again, with the 5 cells that its repair added and the nets of their neighbours:

============================================ ===================================
ECO step                                     Result
============================================ ===================================
extracted, before repair                     no slew, load or fanout violator;
                                             setup +51.7 ps (SS), hold -2.4 ps (FF)
repair                                       2 cells for slew and load, 3 hold
                                             buffers at a 2 ps margin
nets routed                                  45 unrouted (25 of the trunk, 20 that
                                             the new cells or their neighbours
                                             reach) and 5 new
router, iteration 0                          444 markers
router, iteration 1                          0 markers
stage                                        54 minutes, 20 of them pin access
============================================ ===================================

The finish stage then read setup +10.0 ps at SS and hold +3.9 ps at FF on extracted wires (``6_final`` notes).

Sign-off of the closing run gave SIGNOFF FAIL on its first pass over the build, and failed routing, drc, lvs and electrical only because signoff/pending still listed them (``nothing fails under the pending row ...: remove the row``).
Its one real miss is setup in mode func at SS::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.003719 ns (at least 0), rt_out_ready to u_spike_egress.rt_out_data[18]$_DFFE_PP_/D; 2 of 23983 endpoints miss, by 0.006853 ns in all

The path leaves ``rt_out_ready`` 390 ps after the reference clock arrival (321.3 ps in sign-off's report), passes three hold buffers (about 35 ps each) and a buffer that drives 24 loads, and ends at a port register of the egress.
The flow's final report read +10.0 ps at SS, so the ECO, which repairs only what it sees, left the path alone.
The ECO and the finish stage read the constraints when they load the database, before the extracted parasitics, so the port budgets' mean clock arrival was taken without the tree's wires.
A one-off OpenROAD script on the final database (the flow's ``load_stage``, 4 threads, not committed) read the path at +9.99 ps that way and at -3.95 ps after reading the constraints again once the parasitics were in, with the input's reference arrival at 321.5 ps::

  PROBE constraints read again after the parasitics:
  u_spike_egress.rt_out_data[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1326.79 1330.74   -3.95 (VIOLATED)

Both stages now read the constraints again after ``read_spef``; that change has not had a full run.
With the four stale rows dropped and the miss listed (commit e4527bb), sign-off ran again on the same build, and ``make own-checks`` passed every own check.

Sign-off's worst slack on the closing run, in ps, both modes alike except setup in shift (over 5 ns):

======== ================================ ================================================================
Corner   Setup, func                      Hold
======== ================================ ================================================================
SS       -3.7 (``rt_out_ready`` to egress  +29.5 (``slot_q[1]`` to a thread's ``neuron_q[3]``/SI, lane 1)
         ``rt_out_data[18]``)
TT       +214.3 (same path)               +18.2 (same path)
FF       +335.2 (same path)               +3.9 (spike entry in lane 2 to ``entry_q[1]``/SI in lane 0)
======== ================================ ================================================================

The global route's M2-M3 map of the closing run (``reports/congestion_map.txt``, usage over the adjusted capacity), the same as G1's::

  M2-M3: usage over capacity in tenths (X for full), tiles of 5.7 um, north up
   102.6 444444444444444444444444444444444444
    96.9 788887778887788877778888888777788886
    91.2 899889998888898899998988988999888886
    85.5 899899999888888899998788889999988776
    79.8 899999999978889999999787899999988886
    74.1 898999999978889999999787899999988886
    68.4 898999999978889999998787899999988896
    62.7 899888989887778899898788888888878886
    57.0 899988888887788888888888888888888886
    51.3 899989999988889998999988889999989886
    45.6 899889999988888999998888789999998886
    39.9 898.8888988....8888888..8.888888...6
    34.2 898..889988....8899988..9.899998...6
    28.5 898..799988....8899988..9.789998...6
    22.8 798..788888....8899988..9.788897...6
    17.1 798..788887....7899978..9.789997...6
    11.4 798..788887....7899978..9.799997...6
     5.7 788..788887....7889978..9.799997...6
     0.0 677.8788887..8.7888878..8.7877668..6

Trial G2 ran ``flow/global_route.tcl`` with the trunk rule at double spacing and normal width from the start, on the closing run's tree at 4 threads: setup +23.7 ps and hold +14.9 ps after repair (201 hold buffers), with the same demand on every layer as G1 to within 0.1%.
Its router had 22,710 markers after iteration 0 (23,110 with double width) and was stopped in iteration 1 to free the cores for CI, so whether the route converges without the ECO was not seen.

ECO trial on the closing run's routed database
----------------------------------------------

Before a second closing run, a one-off OpenROAD script (the flow's ``load_stage``, 4 threads, not committed) read the closing run's final database with its SPEF at every corner and the constraints read again after the parasitics.
At SS in mode func, 10 endpoints had less than 30 ps of setup slack, all of them ``u_spike_egress.rt_out_data`` bits behind ``rt_out_ready`` (-3.95 ps to +15.6 ps); at FF with ``scan_en`` free, 5 endpoints had less than 10 ps of hold slack (+3.94 ps to +9.86 ps).
So the ECO now repairs setup to 25 ps and hold to 6 ps above zero (commit d42a459): 25 ps is the first pass's sign-off margin (+24.8 ps) that the closure issue keeps, and 6 ps allows for a block's hold reading 4 to 6 ps worse in flat timing of a top than alone (``signoff help closing``, ASAP7 at 20,000 cells and more).

``flow/eco.tcl`` of d42a459 then ran on a copy of the closing run's ``5_2_route.odb`` in a folder of its own, at 4 threads, beside the second closing run:

============================================ ===================================
ECO step                                     Result
============================================ ===================================
extracted, before repair, constraints read   no slew, load or fanout violator;
again after the parasitics                   setup +36.6 ps (SS), hold +1.3 ps (FF)
hold repair at 6 ps, setup margin 0          21 hold buffers; setup +0.2 ps,
                                             hold +6.4 ps (trial stopped there)
hold repair at 6 ps, setup margin 25 ps      22 hold buffers; setup +36.9 ps,
(commit 19aa3ca)                             hold +6.1 ps
nets routed                                  100 unrouted (25 of the trunk) and 24 new
router, iterations 0 to 2                    554, 18 and 0 markers
router                                       5,523 s at 4 threads
============================================ ===================================

Before repair, the hold-critical endpoints at FF were the write-data pins of lane 0's state SRAM (``wd_in[5]`` at +1.3 ps) and port registers of the egress (``rt_out_valid`` at +5.5 ps), and the setup-critical ones the ``rt_out_data`` bits (+36.6 ps).
``repair_timing -hold`` checks each buffer against the hold deficit rather than its delay at SS, and backs it out only when the worst setup slack falls below ``-setup_margin``, 0 by default.
Without that margin, the first try took setup from +36.6 ps to +0.2 ps: the path from ``rt_out_ready`` to the egress takes a hold buffer of about 35 ps at SS for a few ps at FF, as in the closing run, whose three such buffers made its -3.7 ps miss.
With ``-setup_margin 25`` on the hold repair (commit 19aa3ca) the same step kept setup at +36.9 ps and reached +6.1 ps of hold.
The stage then stopped at its own bit-slice check (``FLW-0070 slice check: .../slice_sites.tsv is missing``), because the trial's folder had no copy of the sites file, so it wrote no database and its timing on extracted wires after the reroute was not seen.
The ECO's timing report after the reroute, on global-route estimates (hold -25.4 ps on the closing run against +3.9 ps extracted), is gone (commit 2aa9311); the finish stage's extracted figures are the stage's measure.

Second closing run: sign-off passes
-----------------------------------

``make signoff`` ran from a clean clone of main at 9cfc17e with an empty build folder, at 8 threads, in 16,938 s (4 h 42 min).
Its checkout was moved to 2aa9311 before the clock tree stage, to 19aa3ca before the ECO stage, and to 63a37be before the sign-off run; those commits change ``flow/eco.tcl``, signoff/pending and the run records only, each before the stage that reads it, and make redoes a stage whose inputs' content changed, so the run is that of 63a37be.
Every stage up to the detailed route repeated the closing run exactly: synthesis 150 s, global placement 875 s, 54,545 cells after the tree, setup +27.8 ps and hold +14.7 ps after global route, 54,731 cells, and the router's markers 23,110, 5,336, 4,784, 515, 197, 156, 138, 127, 124, 112, 97, 84 and 84 over iterations 0 to 12 (7,304 s with pin access).
The ECO equalled its trial on the closing run's routed database up to the reroute, and then wrote its database:

============================================ ===================================
ECO step                                     Result
============================================ ===================================
extracted, before repair                     no slew, load or fanout violator;
                                             setup +36.6 ps (SS), hold +1.3 ps (FF)
repair                                       2 cells for slew and load; 22 hold
                                             buffers at a 6 ps margin with the
                                             25 ps setup margin; setup +36.9 ps,
                                             hold +6.1 ps
nets routed                                  100 unrouted (25 of the trunk) and 24 new
router, iterations 0 to 2                    554, 18 and 0 markers (3,024 s)
stage                                        3,395 s
============================================ ===================================

The finish stage read setup +29.9 ps at SS and hold +8.8 ps at FF on extracted wires, with 52,064 placed cells (8,971.3 um2, 61.7% of the core).
``signoff run signoff/neuron_engine.toml --record`` then gave::

  PASS  slack        36 of 36 items passed, 507 s
  SIGNOFF PASS neuron_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With runs/signoff.csv from that run, ``signoff run signoff/neuron_engine.toml --release`` on the same build (8 threads, 1,217 s) gave::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS neuron_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's worst slack, in ps, both modes alike except setup in shift (over 5 ns):

======== ================================ ================================================================
Corner   Setup, func                      Hold
======== ================================ ================================================================
SS       +32.9 (``rt_out_ready`` to        +29.4 (``slot_q[1]`` to a thread's ``neuron_q[3]``/SI, lane 1)
         ``rt_out_data[18]``)
TT       +235.5 (same path)               +18.2 (same path)
FF       +336.3 (``rst_n`` to ``rst_n_q``) +8.8 (``cfg_wdata[37]`` to lane 0's state SRAM ``wd_in[37]``)
======== ================================ ================================================================

Both margins are above the first pass's (+24.8 ps setup, +4.7 ps hold).
Every own check passed (``make own-checks``): the routed tree at SS, TT and FF had 319.3, 251.5 and 215.7 ps of insertion, 53.7, 48.2 and 46.7 ps of skew and port registers within 24.0, 25.4 and 27.2 ps of the mean; SLVT 9.2% (4,769 of 52,064 cells); 7,110 bit-sliced flops at 0.000 um from their sites; 8 chains of 1,440 to 1,481 flops flushed on the final netlist.
Sign-off's other figures: IR drop 1.80% on VDD (12.6 mV) and 1.59% on VSS, 47.6 mW at TT with the workload, worst slew 306.6 ps at SS against 320 ps, clock slew 46.2 ps, coverage 100% of 572 lines and 236 branches, mutants 100% of 30 and 90% of 20 in control (runs/signoff.csv).

Conclusions
-----------

Room in the band is the cause that moves the router: at 54% after placement the first iterations clear 97% of what the first pass left, against none of the trials A to E.
The tail was the clock trunk's double-width rule, and the ECO's reroute at normal width cleared it; routing, DRC, LVS and the electrical limits pass in sign-off on the closing run.
The setup miss came from the ECO's port budgets, taken before the extracted parasitics, and from hold buffers on the path from ``rt_out_ready``; with the constraints read again after the parasitics and the setup margin kept during hold repair, the second closing run signs off with +32.9 ps of setup and +8.8 ps of hold.
The router still takes about 2 hours (7,304 s with pin access on the second closing run, 2 hours 23 minutes on the first, which shared the machine), against the 90-minute aim, and most of it goes to iterations 0 to 3 over the register-file rows; the ECO's reroute adds 50 minutes more.
Open: the trunk's normal-width rule at global route (G2, not routed to its end), which would let the router end without the ECO's trunk reroute, and a route within the 90-minute aim.

The clock check on X2's tree (``flow/clock_check.tcl``, one corner a session, placement parasitics) passed at both corners it ran:

======== ====================== ====================== ===================================
Corner   Insertion              Skew                   Port registers from the mean
======== ====================== ====================== ===================================
SS       332.5 ps (333.4 ps)    52.8 ps (62.7 ps)      20.6 ps (15.9 ps)
FF       216.5 ps               38.5 ps                19.4 ps
======== ====================== ====================== ===================================

The first pass's figures after the tree are in parentheses.
On the closing run's final database, extracted, the own clock check read 319.3, 251.5 and 215.8 ps of insertion, 53.7, 48.2 and 46.8 ps of skew and port registers within 24.0, 25.4 and 27.2 ps of the mean at SS, TT and FF.

Not run: sign-off on any X1 or X2 database, the ECO on X2, the clock check on X1, G2's route to its end, and a closing run from one commit without moves of its checkout during the run.
The ECO's check of its own result after the reroute used global-route parasitics, on which it read hold -25.4 ps against the finish stage's +3.9 ps extracted; it was dropped in commit 2aa9311.
