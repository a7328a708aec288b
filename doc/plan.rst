Neuron engine plan
==================

The neuron engine is the update stage of one neuron core.
Each of its lanes holds 256 neurons, and in every timestep it runs each neuron's model program once, with that neuron's accumulated synaptic input, and sends the resulting spikes to the core's router.
The engine is hardened flat in ASAP7 at 900 MHz and is built 128 times on the chip.
The ports, packets and flits are specified in the interface document (doc/interface.rst); this document gives the inside of the engine, the microword, the floorplan and the clocking.

Units
-----

==================== ==================================================================================
Module               Function
==================== ==================================================================================
``neuron_engine``    Top level, parameter ``LANES`` (2 to 4), reset registers, scan ports
``synapse_ingress``  North-edge beat registers, ``syn_ready``, steering of each beat to its lane's FIFO
``config_decoder``   Configuration packets: microcode, state and model-table writes, state and status reads
``timestep_control`` ``ts_start`` arbitration against packets, lane start, completion, ``ts_done``, status flags
``spike_egress``     Round-robin arbiter over the lanes' spike FIFOs, read responses, outbound flit register,
                     high-water stall
``lane``             Eight threads: thread control, ``microcode_ram``, decode, ``register_file``,
                     ``multiply_accumulate``, ``arithmetic_unit``, ``write_back``, ``state_ram``, input FIFO
                     with the index check, spike FIFO, refractory counters
``microcode_ram``    Wrapper of one fakeram7_256x32
``state_ram``        Wrapper of one fakeram_256x64
``clock_gate``       Wrapper of one ASAP7 ICG cell, test enable on ``scan_en``
==================== ==================================================================================

Lane pipeline and the thread loop
---------------------------------

Each lane interleaves eight threads.
A 3-bit slot counter selects the issuing thread, so thread t issues in every cycle in which the counter equals t, and one microword issues in every cycle.
A thread's next address must therefore be ready eight cycles after its previous one.
No result is bypassed: a microword's register-file, accumulator and counter writes land before the same thread's next microword reads them.

====== ============ =================================================================================
Stage  Name         Work
====== ============ =================================================================================
0      issue        Slot select, the thread's program counter to the microcode SRAM address
1      fetch        SRAM read, microword captured into the stage-2 register
2      read         Decode, two register-file reads (64 to 1 by thread and index), immediate select
3      multiply     Radix-4 Booth partial products of 24 x 16 and four carry-save levels, accumulator read,
                    state SRAM address and write data from stage-3 registers
4      accumulate   Last carry-save level and the 40-bit add or subtract into the accumulator, 24-bit add,
                    compare, write-back and arithmetic shift, state SRAM read data captured
5      round        Round half up, saturation test, branch condition
6      write        Saturation, register-file write, counter write, spike push, next-address select
7      next         Program counter write, and after an end, the next neuron, its start address and input
====== ============ =================================================================================

A microword issued by thread t in cycle c is fetched in c + 1 and writes its results at the end of c + 6.
Its successor issues in cycle c + 8 and reads the register file in c + 10, so no bypass is needed.

Stall
~~~~~

When any lane's spike FIFO reaches its high-water mark, ``spike_egress`` asserts a registered stall, which reaches the lanes one register later.
A stalled lane holds its slot counter and every stage register.
Every side effect of a frozen microword is enabled by not-stall: register-file write, accumulator update, counter update, spike push, input pop, state store and program counter.
The SRAMs' ``ce_in`` is low while a lane is stalled.
A read issued at the last edge before the stall returns its data in the first stalled cycle, and that data is captured into a register that holds through the stall and feeds the next stage when the stall ends.
The mark leaves room for the spike pushes that are already committed when the stall reaches the lanes.

Microword
---------

A microword is 32 bits.

======== ======== ===========================================================================
Bits     Field    Use
======== ======== ===========================================================================
31:28    op       Operation
27       imm      Operand b is the sign-extended immediate (1) or register rb (0)
26:24    ra       First source register
23:21    rd       Destination register
20:16    fn       Shift amount or mode
23:16    target   Branch target, for branch operations (overlaps rd and fn)
15:0     imm16    Signed 16-bit immediate
2:0      rb       Second source register, when imm is 0, and for a store
======== ======== ===========================================================================

Registers are 24-bit signed.
Operand b is ``sext(imm16)`` when imm is 1, and register rb when imm is 0; for a multiply-accumulate it is the low 16 bits of rb, taken as signed.
``sat24`` clamps to -2^23 .. 2^23 - 1 and ``sat16`` to -2^15 .. 2^15 - 1.
A shift amount above 23 is taken as 23.
The program counter is 8 bits and wraps from 255 to 0.

==== ======== ==========================================================================================
op   Name     Operation
==== ======== ==========================================================================================
0    NOP      None
1    MAC      fn[1:0] = 0: acc = acc + ra x b. 1: acc = acc - ra x b. 2: acc = ra x b. 3: acc = 0.
              The product is exact (40 bits signed), and the 40-bit accumulator wraps modulo 2^40.
2    WB       rd = sat24(round(acc, s)), s = fn. round(x, 0) = x, and for s > 0
              round(x, s) = floor((x + 2^(s-1)) / 2^s), computed without overflow, which is round half up
3    ADD      rd = sat24(ra + b), or sat24(ra - b) when fn[0] is 1, computed exactly before saturation
4    ASR      rd = floor(ra / 2^s), s = fn, an arithmetic shift right without rounding
5    BGE      Threshold compare: if ra >= b, branch to target
6    BLT      Floor compare: if ra < b, branch to target
7    JMP      Branch to target
8    LD       rd = a value selected by fn[2:0]: 0 variable 0, 1 variable 1, 2 the counter (zero-extended,
              and the thread's refractory counter is loaded with it too), 3 the thread's synaptic input,
              4 bits 47:34 of the thread's beat, zero-extended (the program flags in bits 13:3, the end bit in
              bit 2 and the sequence number in bits 1:0), 5 to 7 zero.
              Variables and the counter are read from the neuron's state word.
              A neuron that runs with zero input reads zero with fn = 3 and fn = 4.
9    ST       The neuron's state word = {refractory counter, rb, ra}: ra into variable 0, rb into variable 1
10   CDN      Refractory countdown: if the refractory counter is not zero, subtract one and branch to target
11   SETC     Refractory counter = imm16, unsigned
12   EMIT     Push a spike with the neuron's global index and payload sat16(ra)
13   END      The thread has finished its neuron
14   --       Reserved, acts as NOP
15   --       Reserved, acts as NOP
==== ======== ==========================================================================================

Every operation that does not branch continues at the next address.
Branch operations have no other effect, except CDN, which also counts down.
The register file, the accumulators and the refractory counters are per thread.
A thread's accumulator and registers are not cleared when it takes a new neuron, so a program must write a register or clear the accumulator before reading it.
The refractory counter is cleared when a thread takes a new neuron, and a program that keeps a counter across timesteps loads it with LD fn = 2.
A neuron's program length P counts every microword that it runs, its loads, store and end included.

Neuron models
-------------

The reference model (model/) holds the assembler and the programs of three neuron models and of the workload, and generates the testbench's cases.
The programs keep the per-model programs with start addresses, the per-thread registers, the add, subtract and clear of the multiply-accumulate, the compare and branch, and the load, update and read-out phases of the thesis "Field Programmable Neuron Array Design", section 5.7.

============================ ============================================================================
Program                      Behaviour
============================ ============================================================================
Resonate-and-fire            Two coupled variables rotated by a damped 2 x 2 matrix in Q14, with the input
                             added to the first; a spike with the first variable as payload when it
                             reaches the threshold, and a refractory period
Sigma-delta                  Integrates the input, and emits the change of the quantized value as a graded
                             spike when it moves by at least one step
Adaptive threshold           Leaky integrate-and-fire whose threshold rises after each spike and decays back
Workload                     A 20-microword leaky model with a refractory countdown, run on all 768 neurons
============================ ============================================================================

Floorplan
---------

The block is a 2:1 rectangle with the long side running east to west.
The clock pin is the southmost slot of the west edge, where the router abuts, with the router, timestep and scan pins above it on the west edge and the synapse pins on the north edge above lanes 0 and 1.
A west strip holds the router and timestep port registers, ``config_decoder``, ``spike_egress``, ``timestep_control`` and the reset register.
Lanes 0, 1 and 2 are slabs from west to east, the full height each.
Each lane's two SRAMs sit on the south edge, flush with the core, with their pin edges facing the lane's logic.
The bit-sliced datapath sits above them, and the input FIFO at the top of the slab, under the synapse bus.
The lane's control logic and the SRAM interface sit in the channel between the two SRAMs, which both face it with their pin edges.
In each lane, bit i of every register-file word, accumulator and pipeline register sits in column i, at the pitch of the scan flop SDFHx1 (1.35 um), so that the swap to the scan flop moves nothing.
Words are stacked north to south in stage order, two rows a word, so that a free row lies between most pairs of words for the logic that reads and writes them.
The control fields of the stage registers (valid, thread, neuron, take, target, shift, round, branch, destination and the operation flags of stages 1 to 7) are scripted as words of their stage, as the table below gives.
Each stage's fields are packed, in the order in which the RTL declares them, into as few words of at most 40 bits as hold them, with the widest word as narrow as it can be without splitting a field.
Each control word is centred on the 40 columns.
Its fields drive either a whole datapath word (the multiply-accumulate controls, shift, round and the write enables) or logic spread over the lane (the register-file write decode and the thread control), and from the centre no column is more than 27 um away.
Bit positions follow the RTL, not the netlist, so a field that synthesis merges into an equal register (``s3_load_state``, ``s3_round`` and ``s4_round`` in this netlist) leaves its column free, and the other sites do not move when such a merge changes.

A lane holds 96 words on 183 rows, between the SRAMs' halo and a 5.3-um band at the top of the slab for the input FIFO, 8 rows short of two rows a word.
The 8 pairs of neighbouring words that are narrowest together, counted by their widths in the RTL, sit in neighbouring rows, and a tie goes to the northmost pair.
These are the control words of stages 1, 2, 6 and 7 with their neighbours, the two counters with the operand words above them, and the two stage 4 control words, so no two 24-bit words share a pair of rows.

================ =========================================== ======================================
Stage            Words, north to south                        Control words (bits, columns)
================ =========================================== ======================================
1                stage 1 control                              valid, thread (9, columns 15 to 23)
2                fetched microword, fetch hold, stage 2       valid, thread (9, columns 15 to 23)
                 control
Register file    64 words of 24 bits                          none
3                operands a and b, counter, two control       valid to take (32, 4 to 35); ALU
                 words                                        subtract to finish (26, 7 to 32)
4                multiplier operands, counter, accumulator    valid to ALU subtract (21, 9 to 29);
                 read, partial sum and carry, two control     shift to finish (25, 7 to 31)
                 words
Accumulators     8 words of 40 bits                           none
5                accumulated value, stage 5 control           valid to finish (31, 4 to 34)
6                state hold, shifted value, stage 6 control   valid to finish, then the write-back
                                                              flags (28, 6 to 33)
7                next program counter, stage 7 control        valid, thread, finish (10, 15 to 24)
================ =========================================== ======================================

The thread contexts (pc, neuron, input, flags and counter of each of the eight threads) are not bit-sliced, since their words are read and written one thread at a time by the thread control and the SRAM interface: the placer puts them with that logic.

Cell density
~~~~~~~~~~~~

The band is the densest part of the block, since its flops stand on fixed sites and its logic gathers round them.
The first full pass scripted 127 words a lane, thread contexts included, in 173 rows: its register-file block held 87% of cell area after placement and 97% after the clock tree, its band about 75%, and the router left 40,000 markers over those rows (runs/register-file-room.rst).
The aim is at most 70% of cell area in any 10 x 10 um window of the band after the clock tree, and about 60% over each lane's register-file rows, against 55% over the whole core: the bit-sliced flops and their pins fill M1 and M2, and the rows of the first pass near 75% were where the router failed.
Without the thread contexts and with the control words, the band holds 96 words a lane on 183 rows, and its 2,433 flops fill 32.8% of the box of its 40 columns (54.8 x 49.4 um), against 32.2% for release 1.0's 87 words on 173 rows.
A uniform target density lets the logic gather round fixed flops, so global placement caps each lane's band and the FIFO rows above it at 50% with a partial blockage, which it removes before legalisation.
The logic that the cap moves out goes to the channel between the SRAMs.
With the cap on the band alone, release 1.0 put 725 of the register file's multiplexer cells in the FIFO rows, which held 49% after placement, and the router's markers gathered there.
Those multiplexer cells (OA33x2, OAI22x1 and OA22x2) keep a free site on each side at every legalisation, because their pins conflicted with each other where they stood side by side (runs/route-time.rst).
``make density`` counts cell area without that padding.
``make density`` (``flow/report_density.tcl``) measures each lane's band, its register-file rows, its densest 10 x 10 um window, the channel between its SRAMs and the rows above the band, after placement and after the tree.

With four lanes, four full-height slabs would not fit a 2:1 outline at 54% utilization, so the lanes would go in two rows of two, each lane's SRAMs beside its bit columns.
The sizing below keeps three lanes, so this arrangement is not built.

Sizes and margins
-----------------

The first synthesis (runs/trial-placement.rst) sets the sizes.

========================= ====================================================================================
Item                      Value and derivation
========================= ====================================================================================
``LANES``                 3. A lane is about 15,500 synthesized cells and the shared units about 2,600, so three
                          lanes place about 51,000 cells with the tree, hold buffers and taps, and two about 36,000
Cell area                 7,454 um2 of cells and 3,160 um2 of SRAMs after synthesis
Core                      (7,454 + 3,160) / 0.54 = 19,656 um2, rounded up to whole row pairs and to the 0.432-um
                          grid where sites and M5 tracks meet: 199.152 x 99.360 um
Die                       The core with a 2.16-um margin on every side for the pins: 203.472 x 103.680 um
West strip                15 um, for the port registers and the shared units
Lane slab                 (199.152 - 15) / 3 = 61.384 um, for 40 bit columns at 1.35 um (54 um), the tap
                          columns that the bit columns step over (0.756 um) and routing margin
Bit columns               96 words a lane (register file, accumulators, stage registers and their control
                          fields) on 183 rows, above the SRAMs and below a 5.3-um FIFO band; the 40
                          thread-context words a lane are placed with the control logic
Stage budget              1111 ps less 35 ps of setup uncertainty, about 37 ps of setup and 60 ps of clock-to-Q
                          leaves about 980 ps, or 930 ps of cell and wire delay under the 5% late derate. About
                          875 ps of logic a stage leaves the rest for clock skew and wire.
Port budgets              The neighbouring tile takes 445 ps (synapse), 390 ps (router, scan) or 610 ps
                          (timestep, reset). A router input then has 1111 - 390 - 35 - 37 = 649 ps for the wire to
                          its capture flop, and ``rt_out_ready`` has the same for its logic.
Clock                     Insertion at most 350 ps and skew at most 80 ps at every corner, and the registers on
                          port paths within 5% of the period (55 ps) of the mean arrival
Drop                      3% of the supply on each rail, with 2.5 mW for each SRAM
========================= ====================================================================================

Clocking, scan and power
------------------------

The clock tree runs a trunk from the pin to the middle of the lanes, then balanced branches into each lane, with the SRAM clock pins on the register tree.
The trunk and the branches above the clock gates are routed on M4 to M7 at double spacing and normal width, since double-width wires break the rectangle-only rule of M2 to M6 where they meet a via.
Clock gates are placed per register-file word, per accumulator, per thread context and per pipeline stage, in one level only.
Registers that load rarely have gates of their own in the same level: each entry of the input FIFO and of the spike FIFO, each of the four entries of the model table, which only configuration writes, the configuration read data and the fetch and state hold registers.
Without them these 2,208 flops were clocked every cycle and changed in under 0.4% of cycles at the workload, 2.37 mW of release 1.1's 16.95 mW of logic power (runs/hold-power.rst).
The enable of each gate folds in every term, so that every gated branch sits at the same depth below the tree.
Only the gates of reset flops have the lane reset in their enable: the register-file and accumulator gates stay closed during reset.
Clock buffers and gates are LVT, and every gate's test enable is ``scan_en``.
No clock leaf spans more than 40 um (x plus y) from its buffer to its farthest flop: a wider leaf is cut at the widest gap between its flops, and the far side gets a copy of the leaf buffer at the same depth, since the clock pin slew at TT must stay within 60 ps.

Full scan uses eight chains of about equal length, stitched by location after placement, each starting at its ``scan_in`` pin and ending at its ``scan_out`` pin on the west edge.
Once the tree is built, each chain keeps its flops, its first and its last, and the flops between are ordered one clock leaf net at a time, nearest first, preferring a next leaf whose clock arrives no later.
A shift path between flops on one leaf needs little hold repair, while a hop to a later leaf needs the most.
The final flush reads the order after the tree.
Flops are mapped to DFFHQN and swapped for SDFH by script, and none has an asynchronous reset.

Signals route on M1 to M7.
The grid has M1 and M2 rails and straps on M5, M6, M7, M8 and M9, with the supply pins on M9.
The specification's 3% drop on each rail applies at the workload's activity, the one that sign-off's power check records from the workload bench on the final netlist, with each SRAM at 2.5 mW and the rails fed over the M9 pins.
At that activity and at the slow corner (0.63 V), the grid of the second closing run (commit 63a37be) drops 2.16% on VDD and 1.90% on VSS (``make ir-drop``, runs/ir-drop.rst), which leaves 0.84 points, or 5.3 mV, on the worse rail; the first full pass dropped 2.12% and 1.88%.
The tool's default activity draws about three times the workload's power (101 against 30 mW) and gives 7.3 to 8.0%, so it is not the measure.
The engine is one flat level, so the timing that the sign-off command reports is its flat timing, and no separate flat analysis is needed.

RTL freeze
----------

The RTL was frozen at commit b992cd8 and changed twice since.
Commit d2506f5 adds the gates of the registers that load rarely, with sign-off's power report of release 1.1 as its reason (doc/design_review.rst, C2).
Commit 309f7bf makes a pending ``ts_start`` fire in the first cycle in which no packet or read response is open, as the interface gives it (Neuron engine interface, Where requests meet).
Both keep every name that the limits and the floorplan scripts use.
The outline is fixed with it: core 199.152 x 99.360 um and die 203.472 x 103.680 um (21,096 um2), a 2:1 rectangle with the long side east-west, from 54% starting utilization.
After the freeze, an RTL change needs a reason from a sign-off report, the review table or a failing test, and the commit that makes it gives that reason.
