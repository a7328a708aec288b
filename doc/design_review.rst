Design review
=============

The architecture plan was reviewed before any design work, from the requirements and the plan alone, by working concrete cases through it.
A second reading of the plan added cases S1 to S6.
Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (``signoff help function``), and the other checks are described in the plan.

================ =============================================== ========= ================================================== ==============================================
Finding          Failing case                                    Severity  Fix                                                Covered by
================ =============================================== ========= ================================================== ==============================================
R1               ``rt_out_ready`` in a capture flop: the router  high      ``rt_out_ready`` drives the outbound register's    Bench run ``test=backpressure``: ready random
                 drops ready for one edge, and the egress                  load enable and the FIFO pop directly              and toggling every cycle, every spike counted
                 advances on the stale copy, losing or                                                                        once against the model
                 doubling a flit
R2               A stall freezes the stages but not the SRAM     high      Read data captured in the cycle after the read     Bench run ``test=stalls``: stalls of 1, 2 and
                 capture, so a fetched microword is lost, a                into a register that holds through the stall;      5 cycles over loads, stores, MACs, countdowns
                 frozen MAC adds once per stall cycle and a                ``ce_in`` low while stalled; every side effect     and emits, bit-exact against the model
                 frozen emit pushes every cycle                            enabled by not-stall
R3               A leaky neuron cannot add its synaptic input    high      LD fn = 3 writes the thread's input into a         Every model program and the workload
                                                                           register in the load's own write-back slot
R4               ``ts_start`` during a state read shares the     high      ``ts_start`` during a packet or response is held   Bench run ``test=start``
                 single-port state SRAM; during a state write              until its last flit; during a timestep it is
                 held flits overwrite the update; a second                 dropped and sets ``start_dropped``
                 ``ts_start`` has no outcome
R5               One missing beat under round-robin shifts       medium    Beats steered by their index, with the index       Bench runs ``test=beats`` and ``test=reset``
                 every later beat and hangs the last lane; a               check of the interface document; status reads
                 reset in mid-packet makes a data flit a header            during a timestep; the router port is reset with
                                                                           the engine
R6               A stall holds the stage clock gates closed      medium    The lane reset is in the enable of every gate of   Bench run ``test=reset`` (reset during a
                 while a one-cycle ``rst_n`` passes                        a reset flop; the minimum ``rst_n`` width is two   stall, one-cycle pulses); the four-state
                                                                           cycles, and one cycle still resets every control   reset simulation (``make reset-x``, in CI)
                                                                           register
R7               40 bit columns at the scan flop's width need    high      Lane slabs about 57 um wide, sites at the SDFHx1   The slice check after every stage
                 54 um, wider than a 52-um slab                            pitch
R8               The first outline gives 63% utilization with    high      Outline sized from the first synthesis at 54%      Floorplan run and the floorplan check
                 the true flop count
R9               M6 and M8 both run horizontally, so nothing     high      Vertical M7 straps, M6 to M7 and M7 to M8          Grid check of the floorplan stage; grid and
                 joins the M9 pins to the rails                            connects at the deck's cut pitches, layer          drop checks of the first full pass
                                                                           resistance on M8 and M9
R10              A lane-idle gate above the other gates puts     medium    One level of clock gates, lane-idle folded into    ``make clock-check`` after the tree
                 port registers 130 to 175 ps early                        each enable, LVT clock cells                       (runs/clock-tree-global-route.rst)
C1               The stage budget is about 875 ps, not 950,      high      The Booth compression is split between stages 3    Placed timing at SS (runs/)
                 and the multiplier needs about 755 ps                     and 4, in carry-save form between them
C2               A read with an unknown address and ``ce_in``    high      ``ce_in`` is low during reset and stalls, and the  Gate-level runs from random starts (first
                 high wipes the whole SRAM model                           address is never unknown while it is high          full pass); every bench run uses the kit's
                                                                                                                              model
S1               A missing or extra last beat hangs the engine   high      Each beat carries a timestep sequence number and   Bench run ``test=beats``
                 or shifts every later timestep                            each lane gets an end beat; stale beats are
                                                                           dropped, missing neurons run with zero input
S2               ``ts_start`` and a header at one edge: both     high      The header goes first and the start is held        Bench run ``test=start``
                 are carried out and collide on the microcode              until the packet ends; ``timestep_control``
                 SRAM, or each waits for the other                         decides for both units
S3               After an engine reset in mid-timestep, a        medium    The synapse partition is reset with the engine     Bench run ``test=reset``
                 synapse partition that is not reset keeps                 and restarts at sequence 0, index 0; the
                 every later timestep one step late                        sequence number shows a stale stream as
                                                                           dropped beats
S4               The saved refractory counter has no path back   high      LD fn = 2 also loads the thread's refractory       Workload and model runs, and ``test=arith``
                 to the thread's counter, so a new neuron                  counter, which is cleared when a thread takes a
                 inherits the last one's countdown                         new neuron
S5               Four lanes do not fit the single-row            medium    Sizing decides ``LANES``; four lanes would need    The sizing record in runs/
                 floorplan                                                 two rows of two lanes, checked before choosing
S6               Reset opens the register-file and accumulator   high      Only gates of reset flops have the reset in their  Bench run ``test=reset``
                 gates, which load the write bus                           enable
================ =============================================== ========= ================================================== ==============================================

Review of the second lane floorplan
-----------------------------------

Before the second pass's first full run, the requirements and the changed floorplan section of the plan were read against the flow scripts and the first pass's clean rebuild, hunting failing cases (runs/closure-pass.rst).
The change it read spread each register-file word's bits over the 40 columns, left the thread contexts to the placer, and planned less capacity on M2 and M3 at global route.

======== =============================================== ========= ================================================== ==============================================
Finding  Failing case                                    Severity  Fix or reason for none                             Covered by
======== =============================================== ========= ================================================== ==============================================
F1       Register-file bit i in column floor(40 i / 24)  high      Withdrawn: register-file bit i stays in column i   The slice check after every stage
         is up to 20.9 um from column i, where bit i of
         the read and multiplier registers sits, and the
         slice check, which compares each flop with its
         own site only, cannot see it
F2       Control pipeline registers (thread one-hot,     medium    Scripted as control words of their stage, packed   Trial T2 and the closing run of release 1.1
         target, neuron, shift and take of each stage,             and centred on the columns, with 10 rows taken     (runs/route-time.rst): the slice check after
         171 flops in lane 0) have no scripted site                from the FIFO band (review of the control words,   every stage and ``make slice-check-def`` on
                                                                   below)                                             the delivered DEF, 7,632 flops at 0.000 um
F3       Nothing holds the thread contexts in the        medium    ``make density`` also measures the channel and     ``make density`` after placement and after the
         channel, so the placer may put them back in               the rows above the band; global placement caps     tree, in ``make signoff``
         the band                                                  the band at 50%
F4       Insertion was 333.4 ps at SS after the tree     medium    None in the floorplan; the tree and clock check    The clock check at each corner after the tree
         against 350 ps, and free-placed contexts may              are unchanged                                      and on the extracted route
         spread their gates' sinks
F5       Lower M2 and M3 capacity at global route may    medium    None in advance: judged at global route            Global route overflow, congestion map
         overflow where the first pass used 80 to 90%
F6       The scan_en paths are timed in neither mode     low       Comments corrected; the flow now leaves every      Slew check on extracted wires (electrical)
         (func holds it at 0, shift at 1), so only                 path from scan_en untimed, as sign-off does, and
         slew and load repair size that net                        repairs its slew, load and fanout at every stage
F7       The taller register-file block lengthens the    low       None: +155.8 ps on the worst read path after the   Setup at SS after the tree and on the route
         read path                                                 tree in the first pass
F8       Port registers move with the mean arrival       low       None: 19.8 ps against 55 ps, and no port path      The clock check's port-register figure
                                                                   reaches the moved flops
F9       Scripted sites must stay legal and tap-free     low       None: the columns are unchanged                    The slice check, ``check_placement``
F10      The channel takes more logic beside the SRAM    low       None: the SRAM pins are on M4, above the cells     Congestion map over the channels
         pins
F11      Free contexts add clock-gate changes to the     low       None: chains are stitched by location and          The scan flush of every chain
         chains                                                    flushed on the final netlist
F12      The plan's flop-fill figures did not reproduce  low       Corrected to 30.6% and 38.5% of the column box     Not a run
======== =============================================== ========= ================================================== ==============================================

Review of the control words
---------------------------

Before the first full run with the control fields of the stage registers on scripted sites, the requirements and the changed floorplan section of the plan were read against ``flow/slice_place.tcl``, the release 1.0 build and a trial build of the change through global route (runs/route-time.rst, trial T1), hunting failing cases.
The change it read packed each stage's control fields into words centred on the 40 columns, put 16 narrow words in the row right below the word above, padded the register file's multiplexer cells and extended the band's density cap over the FIFO rows.

======== =============================================== ========= ================================================== ==============================================
Finding  Failing case                                    Severity  Fix or reason for none                             Covered by
======== =============================================== ========= ================================================== ==============================================
G1       After the tree the densest 10 x 10 um window    high      The FIFO band gives up 10 rows (8.0 to 5.3 um),    ``make density`` after placement and after the
         was 92.6, 91.4 and 89.9% in lanes 0 to 2,                 so the band has 183 rows for 96 words and only     tree
         against 92.5, 89.0 and 88.5% on 1.0, and seven            8 pairs of narrow words share rows
         register-file words had lost their free row
G2       Six of the 16 words without a free row fell     medium    Covered by the fix of G1: pairs are chosen by      ``make density``
         between stages 3 and 4, where one window held             their joint width, and no two 24-bit words share
         22 word rows against 18 (flops alone 58.4%)
G3       With the cap extended over the FIFO rows,       medium    The cap stays, since without it 725 multiplexer    ``make density``, router markers by region
         these rows fell from 49% to 22 to 27% after               cells filled those rows on 1.0 and the router's
         placement                                                 markers gathered there; the band gives up 10 of
                                                                   the emptied rows
G4       Three write-back flags of stage 6 and the       medium    Added to the stage 6 word and a stage 7 word       FLW-0156 (any stage register that is neither
         valid, thread and finish of stage 7 (13 flops             (10 bits); the guard now takes a stage register    a datapath word nor a listed field), the slice
         a lane) had no site, and the guard against                of any submodule and stage                         check
         unlisted fields missed them
G5       The row-sharing rule in the plan did not match  medium    Words that share rows are now the pairs narrowest  The notes of ``3_1_slice`` list the pairs
         the script: 8 of 16 sharing words had 24                  together by RTL width, ties to the northmost,
         flops, chosen by a tie-break the plan did not             and the plan states the rule
         state
G6       Sharing was ranked by the netlist's flop        low       Ranked by RTL width, so a changed merge moves no   Not a run
         counts, so a changed merge moved other words              other word
G7       Control flops far from their loads              low       None: the worst setup slack through a control      Setup at SS after route and ECO
                                                                   flop was 287.4 ps after placement, and the write
                                                                   decode path 622.7 ps
G8       Setup after the tree fell to +1.3 ps (1.0:      medium    Hold repair after the tree and at global route     Setup after the tree, at global route and
         +20.0 ps) and to -27.8 ps at global route                 keeps 25 ps of setup (``HOLD_SETUP_MARGIN_PS``).   sign-off
         before repair; the worst path was                         The worst path went through two hold buffers on
         ``rt_out_ready`` to the outbound flit                     the input
         register
G9       Stage clock gates' sinks spread                 low       None: the stage 2 to 6 gates' sink boxes shrank    The clock check after the tree and on the route
                                                                   from 68.3 to 136.0 um to 42.8 to 56.4 um
                                                                   (half-perimeter)
G10      Scan chains cross the moved flops               low       None: 988 clock-gate changes against 1,207, and    The scan flush of every chain
                                                                   22,133 um of chain wire against 22,571 um
G11      The padding applies to all 7,411 OA33x2,        low       None in the flow; ``make density`` counts cell     Router markers by cell type
         OAI22x1 and OA22x2 cells, not only the                    area without the padding, which the plan says
         register file's 4,396
G12      Plan and script text stale or wrong (87 words,  low       Corrected                                          Not a run
         row count, the reason for centring, "equal
         size" words)
G13      A global placement left running from an         low       Runs are stopped by process group before a build   Not a run
         earlier trial wrote into the trial's folder               folder is reused
======== =============================================== ========= ================================================== ==============================================

Review of the clock gates and scan order
----------------------------------------

While release 1.2's first full build ran, the requirements and the changed plan alone were read, hunting failing cases in its clocking, scan and RTL freeze sections.
The change it read gave the registers that load rarely their own clock gates in the one level of gates, and ordered each scan chain by clock leaf after the tree.

======== =============================================== ========= ================================================== ==============================================
Finding  Failing case                                    Severity  Fix or reason for none                             Covered by
======== =============================================== ========= ================================================== ==============================================
C1       The "thread table" is not defined, and the      medium    Named as the model table's four entries, which     Not a run
         thread contexts already have gates: a second              only configuration writes. Its flops had no gate
         gate below them would make a second level                 (0.190 mW, no change at the workload)
C2       The freeze accepts a reason from a sign-off     medium    The reason is sign-off's per-instance power of     Bench, coverage and mutants on the changed RTL
         report, the review table or a failing test,               release 1.1 (2,208 flops held in over 99.6% of     (runs/hold-power.rst)
         and the change cited neither                              cycles, 2.37 mW), entered here and in the plan
C3       Which clock "arrives no later" can swap         low       None in the order: it is a preference only, and    Hold at SS and FF in sign-off
         between SS and FF, so a hop chosen as early               hold repair after the reorder runs at both
         at one corner is late at the other                        corners
C4       An ECO that adds or removes a scan flop leaves  low       None: the flush then fails on the stale order,     The scan flush of the final netlist and its
         the order written after the tree stale                    and such an ECO must write the order again         selftest (a chain that skips a flop fails)
C5       The plan's cell estimate (51,000 for three      low       Open: the estimate is not restated; placed cells   Placed cells in the README's table
         lanes) is from the first synthesis and the                of each release stand in the README's table
         overhead does not scale with lanes
======== =============================================== ========= ================================================== ==============================================
