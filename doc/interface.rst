Neuron engine interface
=======================

The neuron engine has one clock, ``clk``, and every port is synchronous to its rising edge.
The router's flit clock is the same clock.
Every input is captured by a flop with no logic in front of it, and every output comes straight from a flop, with one exception: ``rt_out_ready`` drives the load enable of the outbound flit register and the pop of the spike FIFOs directly.
All valid/ready ports follow the usual rule: a transfer happens at a rising edge where valid and ready are both high, and a sender holds its data and valid until that edge.
While idle, ``rt_in_ready`` is high at every second edge, so a header waits at most one cycle, and the data flits of a write are taken at every edge.

Ports
-----

============== ===== ===== ======= ========== =====================================================
Port           Dir   Width Edge    Budget     Function
============== ===== ===== ======= ========== =====================================================
clk            in    1     west               Core clock, 900 MHz in ``func``, 100 MHz in ``shift``
rst_n          in    1     west    610 ps     Synchronous reset, active low, from the core controller
ts_start       in    1     west    610 ps     One-cycle pulse that starts a timestep
ts_done        out   1     west    610 ps     One-cycle pulse at the end of a timestep
rt_in_valid    in    1     west    390 ps     Inbound flit valid (configuration packets)
rt_in_ready    out   1     west    390 ps     Inbound flit ready
rt_in_data     in    32    west    390 ps     Inbound flit
rt_out_valid   out   1     west    390 ps     Outbound flit valid (spikes and read responses)
rt_out_ready   in    1     west    390 ps     Outbound flit ready, used without a capture flop
rt_out_data    out   32    west    390 ps     Outbound flit
syn_valid      in    1     north   445 ps     Synapse beat valid
syn_ready      out   1     north   445 ps     Synapse beat ready
syn_data       in    48    north   445 ps     Synapse beat
scan_en        in    1     west    390 ps     Scan shift enable, held low in ``func`` and high in ``shift``
scan_in        in    8     west    390 ps     Scan chain inputs, one per chain
scan_out       out   8     west    390 ps     Scan chain outputs, one per chain
============== ===== ===== ======= ========== =====================================================

A budget is the time that the neighbouring tile takes of the cycle, counted from the mean clock arrival at the engine's registers.
In ``shift`` every port has 40% of the 10 ns period.
Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF in the constraints.
Until the flow stitches the scan chains, ``scan_out`` is tied low and ``scan_in`` drives nothing.

The engine has ``LANES`` lanes (3 in this build), each with 256 neurons.
A neuron's global index is ten bits: the lane in bits 9:8 and the local index in bits 7:0.

Synapse stream
--------------

The synapse partition sends one beat per neuron and timestep.

============= ==========================================================================
Bits          Field
============= ==========================================================================
23:0          Synaptic input, signed 24 bits
31:24         Local neuron index
33:32         Lane
35:34         Timestep sequence number, modulo 4
36            End beat
47:37         Program flags, passed to the neuron's program unchanged
============= ==========================================================================

Beats of one timestep come in update order: local index 0 for lanes 0, 1 and 2, then local index 1, and so on.
After the last beat of a timestep, the partition sends one end beat to each lane, with the end bit set, the lane in bits 33:32, the timestep's sequence number, and the other fields zero.
The first timestep after reset has sequence number 0, and each later one adds one, modulo 4.
The partition must never send a lane a beat of a later timestep before all of that lane's beats of the current one, nor a beat from two or more timesteps back.
Either waits at the head of the FIFO, which then fills and stops the port for every lane.
Beats can arrive before ``ts_start``, and wait in the lane's input FIFO.
``syn_ready`` can fall in any cycle, for example while a lane's FIFO is full.
A beat whose lane field names an absent lane is taken and dropped, and sets ``beat_lane``.

Each lane keeps the next local index that it expects, e, and the sequence number s of the timestep that it runs or will run next.
When a thread is free to take neuron e, the lane looks at the beat at the head of its FIFO:

=============================================== ==============================================================
Head beat                                       Outcome
=============================================== ==============================================================
sequence s, not an end beat, index e            Neuron e takes the beat's input and flags, and the beat is removed
sequence s, not an end beat, index above e      Neuron e runs with zero input and zero flags, and ``skipped`` is set.
                                                The beat stays at the head.
sequence s, not an end beat, index below e      The beat is removed and ``dropped`` is set.
                                                This covers a duplicate beat.
sequence s, end beat                            Neuron e runs with zero input and flags, ``skipped`` is set, and the beat stays
sequence s + 1                                  Neuron e runs with zero input and flags, ``skipped`` is set, and the beat stays
sequence s - 1 or s + 2, not an end beat        The beat is removed and ``dropped`` is set
sequence s - 1 or s + 2, end beat               The beat is removed with no flag
FIFO empty                                      The thread waits, and the lane looks again on its next turn
=============================================== ==============================================================

The lane removes stale and behind beats at one a cycle, whether or not a thread is free, and a thread never takes a beat in the cycle in which that beat is removed.
Between timesteps, a beat with sequence s or s + 1 waits, and the other cases of the table apply.
When a lane has given out neuron 255, it adds one to s, so that the end beat of the finished timestep becomes stale and is removed without a flag.
One missing or extra beat therefore never shifts later neurons or timesteps, and a missing last beat is covered by the end beat.
Without end beats, a missing last beat holds its lane until the first beat of the next timestep arrives.

Timestep operation
------------------

Normal operation is a load phase, an update phase and a read-out phase, as in the neuron model calculator of the thesis "Field Programmable Neuron Array Design", section 5.7, with integer arithmetic in place of half precision.
Between timesteps, the router writes microcode, neuron state and the model table with configuration packets on ``rt_in``, and can read state and status back on ``rt_out``.
A ``ts_start`` pulse starts every lane.
Each lane then gives its 256 neurons, in index order, to its eight threads as they become free, and each thread runs the program of its neuron's model once.
Spikes leave on ``rt_out`` while the lanes run.
``ts_done`` pulses for one cycle when every lane has given out all 256 neurons, every thread has finished, the pipelines are empty, every spike FIFO is empty and the router has accepted the last spike flit.
When the last spike flit is accepted after the lanes have finished, ``ts_done`` is sampled high at the second edge after the one that accepts it.
A status flit or read response waiting in the outbound register does not hold ``ts_done`` back.

A P-microword model takes 256 x P + 21 cycles in this build, with beats supplied ahead of need.
The synapse port takes one beat a cycle, so a program shorter than ``LANES`` microwords takes at least 256 x ``LANES`` cycles.
With a 20-microword model on all lanes, the specification's limit is 5,200 cycles from the edge that samples ``ts_start`` to the edge that samples ``ts_done`` high at the router side, with ``rt_out_ready`` held high and beats supplied ahead of need.

The spike flits of one neuron leave in the order in which its program emits them.
Flits of different neurons can leave in any order, and a test must not depend on it.

Configuration packets
---------------------

A packet is a header flit followed by its data flits.

============= ==========================================================================
Header bits   Field
============= ==========================================================================
31:29         Opcode
28            Broadcast: a write goes to every lane, and the lane field is ignored
27:26         Lane
25:16         Reserved, ignored
15:8          Start address
7:0           Count minus one (1 to 256 words)
============= ==========================================================================

====== ================== =============================================== ==============================
Opcode Packet             Data flits                                      Response
====== ================== =============================================== ==============================
001    Microcode write    One microword a flit, at address, address + 1,  none
                          and so on, modulo 256
010    State write        Two flits a neuron, bits 31:0 then bits 63:32   none
                          of the state word
011    Model-table write  One entry a flit: first neuron in bits 15:8,    none
                          start address in bits 7:0. Entries are numbered
                          from the header's address, modulo 4
100    State read         none                                            Read response
101    Status read        none                                            Status flit
other  Reserved           none                                            none, ``bad_packet`` is set
====== ================== =============================================== ==============================

A packet that names an absent lane, or a broadcast state read, sets ``bad_packet``.
Its data flits are taken and discarded, and a read sends no response, a status read included.
A status read ignores its broadcast, address and count fields, and a write with the broadcast bit ignores its lane field.
Addresses of every packet wrap from 255 to 0, and model-table entries from 3 to 0.

The state word of a neuron holds variable 0 in bits 23:0, variable 1 in bits 47:24 and the 16-bit counter in bits 63:48.
The model table has four entries in each lane.
A neuron n runs the program at the start address of the highest-numbered entry whose first neuron is at most n, and at entry 0's start address if there is none.
Reset clears the table to zero.

Outbound flits
--------------

=========== ======================================================================================
Bits 31:30  Flit
=========== ======================================================================================
01          Spike: global neuron index in bits 25:16, signed 16-bit payload in bits 15:0, bits 29:26 zero
10          Read response header: lane in bits 27:26, address in 15:8, count minus one in 7:0,
            other bits zero. It is followed by two flits a neuron, bits 31:0 then bits 63:32 of its
            state word, which carry no type field.
11          Status: the status word in bits 29:0
=========== ======================================================================================

No spike flit is sent between a read response header and its last data flit.
When a status flit and a spike flit are both waiting to enter the outbound register, the status flit goes first.
A spike flit that is already in the outbound register leaves before it.

The lanes take turns at the outbound register.
Once a spike waits at the head of a lane's spike FIFO, at most one spike flit of each other lane enters the register ahead of it.
Read responses never meet spikes, because a state read is carried out only between timesteps and a ``ts_start`` waits for its last flit.
The flits that can leave ahead of a waiting spike are therefore these:

=============================================== =================================================================
Flit ahead of the waiting spike                 Number
=============================================== =================================================================
The flit already in the outbound register       At most 1
Spike flits of the other lanes                  At most ``LANES`` - 1, one from each (2 in this build)
Status flits                                    One for each status read answered while the spike waits
=============================================== =================================================================

Counted in edges at which ``rt_out_ready`` is high, the spike leaves by edge ``LANES`` + 1, the fourth in this build, and each status flit ahead of it adds one edge.
The engine takes the next header only after a status flit has entered the outbound register, so a status flit enters it at most once in four cycles.
With ``rt_out_ready`` held high, a waiting spike therefore leaves at the fifth edge at the latest, behind at most four flits.

The number of status flits has no bound of its own.
If the router keeps a status read waiting in the engine at all times and raises ``rt_out_ready`` at only one edge in four, in step with the status flits, every flit that it takes is a status flit and the spikes wait for as long as this goes on.
To keep the bound, send the next status read only after the flit of the last one has arrived.
Every status flit then lets a spike flit into the register at the edge where it leaves, and a waiting spike leaves behind at most 2 x ``LANES`` flits, six in this build.

Status word
-----------

======= ================ ===========================================================================
Bits    Name             Meaning
======= ================ ===========================================================================
0       running          A timestep runs
1       start_pending    A ``ts_start`` is held until the open packet or response ends
2       start_dropped    Sticky: a ``ts_start`` came during a timestep or while another was held
3       bad_packet       Sticky: a reserved opcode, an absent lane or a broadcast read
4       beat_lane        Sticky: a beat named an absent lane
7:5     reserved         Zero
11:8    skipped          Sticky, one bit a lane: a neuron ran with zero input
15:12   dropped          Sticky, one bit a lane: a beat was removed as behind, duplicate or stale
19:16   lanes            The number of lanes
29:20   reserved         Zero
======= ================ ===========================================================================

A status read returns the flags and clears the sticky ones.
A flag that is set in the cycle in which the read clears it stays set.

Where requests meet
-------------------

================================================ ==================================================================
Case                                             Outcome
================================================ ==================================================================
``ts_start`` while no timestep, packet or        The timestep starts
response is open
``ts_start`` during a packet or read response    Held, and ``start_pending`` is set, until the packet's last flit is
                                                 taken or the response's last flit is accepted. Then the timestep
                                                 starts. A header taken after that last flit is held as during a
                                                 timestep.
``ts_start`` and a header at the same edge       The header goes first and ``ts_start`` is held until that packet
                                                 ends, as above. The timestep control makes this choice for both.
``ts_start`` during a timestep, or while         Dropped, and ``start_dropped`` is set
another is held
``ts_start`` at the end of a timestep            A ``ts_start`` sampled at the edge before the one that samples
                                                 ``ts_done`` high, or later, starts the next timestep; one sampled
                                                 earlier is dropped.
``ts_start`` during reset                        Ignored, with no flag
Status read during a timestep                    Carried out at once. Its flit goes ahead of waiting spike flits.
                                                 A status read that names an absent lane is carried out at once
                                                 too: it sets ``bad_packet`` and sends no flit.
Any other packet during a timestep               The header is taken, then ``rt_in_ready`` stays low until
                                                 ``ts_done``. The packet is then carried out, and a ``ts_start``
                                                 that comes meanwhile is held. A reserved or bad packet is held
                                                 the same way, and sets ``bad_packet`` when carried out.
Status read and ``ts_start`` at the same edge    A status flit is not a read response. The start is taken at once,
                                                 and the flit reports the state before it.
A new header while a read response is sent       ``rt_in_ready`` stays low until the response's last flit is accepted
Beat ahead of, behind, or a duplicate of the     As in the table of the synapse stream
expected neuron
Spike FIFO at its high-water mark                Every lane stalls. A stalled microword has no side effect, and the
                                                 stall changes no result and no spike, only when it appears.
================================================ ==================================================================

Reset
-----

``rst_n`` is sampled at each rising edge, captured in one flop at the west edge, and registered once more in each lane.
Call E0 the first edge that samples ``rst_n`` low, and Er the first edge after it that samples ``rst_n`` high, where reset ends.
The minimum width of ``rst_n`` is two clock cycles, so that E0 + 1 also samples it low.

From E0 + 1 until Er + 2, ``syn_ready``, ``rt_in_ready``, ``rt_out_valid`` and ``ts_done`` are low, so that no port takes a transfer while the logic behind it is in reset.
The router's port and the synapse partition are reset by the same ``rst_n`` and offer nothing while it is low.
``syn_ready`` and ``rt_in_ready`` can rise from Er + 2, so the first transfer can happen at Er + 3.
A transfer offered in the first cycle after reset ends is held by its sender until ready rises, so nothing is lost.
A ``ts_start`` sampled at E0 or later while reset lasts is ignored, and one sampled at Er or later is carried out.
A single cycle of ``rst_n`` low still resets every control register, but a sender whose port left reset in the same cycle could then lose a transfer at E0 + 1.

Reset clears the control registers: the slot counters, the thread states and program counters, the valid bits of the pipelines, the FIFO pointers, the allocation counters and sequence numbers, the stall, the packet and response state, the model table, the status flags and the output registers.
The register files, the accumulators, the thread context data and both SRAMs keep their contents, and the pipeline data registers are not cleared.
Reset holds the clock gates of the register files and accumulators closed, so that their contents do not change.

============================== ==================================================================================
Reset during                   Outcome
============================== ==================================================================================
A timestep                     The timestep is abandoned without ``ts_done``. Waiting spikes are discarded. Each
                               neuron's state word holds whatever its last completed store wrote.
A packet                       Its words whose last flit was taken before E0 are written, and the rest of the
                               packet is lost. The router's port is reset together with the engine, so the first
                               flit after reset is a header.
A read response                The response is cut, and its remaining flits are never sent.
A stall                        The stall is cleared, and the spike FIFOs are emptied.
The synapse stream             The input FIFOs are emptied and every lane expects sequence 0 and index 0. The
                               synapse partition must be reset together with the engine and start again at
                               local index 0 of sequence 0.
============================== ==================================================================================
