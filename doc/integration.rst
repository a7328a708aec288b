Neuron engine integration notes
===============================

These notes are for placing the neuron engine 128 times in the core mesh.
The engine is one flat hard block in ASAP7, 203.472 x 103.680 um, with one clock, one supply pair and no analog content.
Ports, packets and the outcome of every request are in the interface document (Neuron engine interface); the floorplan and clocking are in the plan (Neuron engine plan, sections Floorplan and Clocking, scan and power).

The figures below come from the closing run of commit 86b9fb7, ``make signoff`` on a clean clone of it (runs/held-start.rst, Closing run of 86b9fb7), which sign-off passes: setup +50.9 ps at SS and hold +7.0 ps at FF, routing, DRC, LVS, electrical and IR drop clean.
Build the views from that commit. Releases 1.0 (63a37be) and 1.1 (ec0185d) have the same outline, pins, budgets and kinds of views.
The floorplan takes the outline fixed at RTL freeze (``CORE_WIDTH_UM`` and ``CORE_HEIGHT_UM`` in flow/config.mk), and the floorplan check fails any other, so every build has the outline and pin map given here.

Outline and pins
----------------

=============== ========================================================================================
Item            Value
=============== ========================================================================================
Die             203.472 x 103.680 um (21,096 um2), the long side east-west
Core            199.152 x 99.360 um, 2.16 um inside the die on every side
Routing         Signals on M1 to M7; M8 and M9 carry only the supply
West edge       89 pins on M4 at 1.104 um pitch, south to north: ``clk`` (the southmost slot), ``scan_en``,
                ``scan_in[7:0]``, ``scan_out[7:0]``, ``rst_n``, ``ts_start``, ``ts_done``, the inbound and
                the outbound router port
North edge      50 pins on M5 at 2.448 um pitch over lanes 0 and 1: ``syn_valid``, ``syn_ready``,
                ``syn_data[47:0]``
East and south  No pins; the south edge holds the six SRAMs, flush with the core
Supply          ``VDD`` and ``VSS`` as M9 straps 1.6 um wide at a 21.6 um pitch over the full height
=============== ========================================================================================

The router tile abuts the west edge and the synapse partition the north edge.
The pin pitches are whole multiples of the M4 and M5 track pitch (0.048 um).

Clock
-----

``clk`` enters at the southwest corner and drives one tree with a trunk to the middle of the lanes and balanced branches into each lane, the SRAMs' clock pins included.
Insertion and skew of the routed tree, extracted, from the clock check of the closing run of 86b9fb7 (``make final-clock``):

======== ================ ============ ================================
Corner   Insertion, worst Skew         Port registers from the mean
======== ================ ============ ================================
SS       326.2 ps         68.3 ps      31.2 ps
TT       260.1 ps         62.4 ps      30.6 ps
FF       224.6 ps         60.7 ps      31.2 ps
======== ================ ============ ================================

The port budgets count from the mean arrival at the engine's registers (285.3 ps at SS, 222.6 ps at TT, 188.2 ps at FF), so the router and synapse tiles balance their own launch and capture clocks to that mean.
The Liberty views carry the port timing that follows from it at each corner.

Port budgets
------------

============================== ============ ===============================================================
Ports                          Mode         The neighbouring tile's share of the cycle
============================== ============ ===============================================================
``syn_*``                      ``func``     445 ps of 1111 ps
``rt_*``, ``scan_*``           ``func``     390 ps of 1111 ps
``ts_start``, ``ts_done``,     ``func``     610 ps of 1111 ps
``rst_n``
every port                     ``shift``    40% of 10 ns
============================== ============ ===============================================================

Each input is driven by a BUFx4_ASAP7_75t_R and each output loaded with 5 fF in the block's constraints.
``rt_out_ready`` has no capture flop: it drives the outbound register's load enable and the spike FIFOs' pop inside its budget.

Reset and scan
--------------

``rst_n`` is synchronous and active low, at least two cycles wide, and must reach every copy with the router and synapse partitions that face it (Neuron engine interface, Reset).
No flop has an asynchronous reset.

Full scan uses eight chains, each from its ``scan_in`` to its ``scan_out`` pin on the west edge, 1,453 to 1,471 flops long in the closing run of 86b9fb7.
``scan_en`` selects the scan inputs and opens every clock gate; hold it low in ``func`` and high in ``shift``, where the clock runs at 100 MHz.
No path from ``scan_en`` is timed in either mode, so it must settle before the first shift or capture edge after it changes.
The scan flops are SDFHx1 with only a QN output, so every chain inverts between flops; ``make scan-flush`` flushes each chain of the final netlist with that inversion.

Power
-----

With the workload's activity at the slow corner and each SRAM at 2.5 mW, the block's own grid drops 2.12% on ``VDD`` and 1.86% on ``VSS`` with the rails fed over the M9 pins, on the database of 86b9fb7's closing run (``make ir-drop``).
That leaves 0.88 points (5.5 mV) of the specification's 3% for the chip's grid and bumps above the block.
Sign-off reads 43.0 mW at the typical corner with the workload, where each SRAM draws its model's power plus 2.5 mW, and a drop of 1.77% on ``VDD`` and 1.55% on ``VSS`` (the closing run of 86b9fb7).

Views
-----

``make views`` writes each view from the final database, each timing view in a session with one corner loaded:

================================================== ============================================================
File in build/flow/views                           Content
================================================== ============================================================
``neuron_engine.gds``                              Layout with fill, on the platform's layer map
``neuron_engine.lef``                              Abstract: the die, every pin on its edge and layer, the M9
                                                   supply pins, obstructions over the used layers
``neuron_engine.v``                                Netlist with the scan chains and the clock tree
``neuron_engine.def``                              Placed and routed DEF, for the bit-slice check after your ECOs
``neuron_engine_slice_sites.tsv``                  The scripted site of every bit-sliced flop
``neuron_engine_{slow,typical,fast}.lib``          Late timing model at SS, TT and FF: setup and hold of every
                                                   input, the latest clock-to-output of every output
``neuron_engine_{slow,typical,fast}_early.lib``    Early timing model: the same setup and hold, the earliest
                                                   clock-to-output
``neuron_engine_{slow,typical,fast}.spef``         Extracted parasitics (one set of extraction rules serves
                                                   every corner)
``neuron_engine_func.sdc``,                        The constraints of each mode
``neuron_engine_shift.sdc``
================================================== ============================================================

The SRAMs have a typical view only, which the constraints derate by 10% at every corner: every figure whose path passes through an SRAM is an estimate.

Timing models at the top
------------------------

Read both models of a corner into that corner of your analysis, the late one for max delays and the early one for min delays::

    read_liberty -corner slow -max build/flow/views/neuron_engine_slow.lib
    read_liberty -corner slow -min build/flow/views/neuron_engine_slow_early.lib

The fast and typical corners are read the same way.
The models already carry the engine's own derates (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs), so the top must not derate the engine's arcs again.
Set the cell derates of every engine instance to 1.0, and keep your own derates for the nets and cells between the tiles::

    set engines [get_cells -hierarchical -filter "ref_name == neuron_engine"]
    set_timing_derate -cell_delay -early 1.0 $engines
    set_timing_derate -cell_delay -late 1.0 $engines

Read this way, the models give the flat block's port timing at each corner, within 0.05 ps at the SDC's loads (5 fF on each output, no driver on the inputs).
The clock-to-output tables follow the flat block between 5 and 20 fF on an output, and were within 1.8 ps of it at 40 fF at SS.
The models hold single values for an ideal edge at ``clk`` and at each input, so a slow edge from your clock tree or drivers is not seen.
``make views-driver`` measures that error with a BUFx4 driving ``clk`` and every input at SS, on both sides.
On the release 1.0 build the models were up to 4.9 ps optimistic for setup at the inputs and 5.8 ps early at every output, within 1.4 ps for hold at the inputs, and 3.5 ps early (pessimistic for hold) at every output.
On release 1.1's build they were up to 6.2 ps optimistic for setup at the inputs, 5.7 ps early at every output, and up to 2.6 ps optimistic for hold at the inputs.
On the build of 86b9fb7 (its closing run) they were up to 5.0 ps optimistic for setup at the inputs, 5.7 ps early at every output, and up to 2.8 ps optimistic for hold at the inputs, and ``make views-check`` found both models within 0.0 ps of flat timing at SS, TT and FF.
Keep 7 ps of setup margin and 3 ps of hold margin at the engine's ports until the models carry the slew; both cover these figures.
The run record Liberty models against the flat block gives these figures in full.

Bit-slice check after your ECOs
-------------------------------

Every bit-sliced flop must stay within 2 um of its scripted site.
After an ECO on the delivered DEF, run::

    make slice-check-def SLICE_DEF=your.def SLICE_SITES=build/flow/views/neuron_engine_slice_sites.tsv

It reads the platform's LEFs and your DEF and fails with FLW-0072 when any listed flop is missing or more than 2 um from its site.
``make slice-check-def-selftest`` shows it failing on a copy of the delivered DEF with one flop moved 3 um east.

Open items
----------

Commit 86b9fb7 is signed off, and these notes give its figures.
Against release 1.1 it gates the registers that load rarely and fires a held ``ts_start`` once no packet is open (Neuron engine plan, RTL freeze); the outline, pins, budgets, the bit-slice sites and the kinds of views are unchanged.
Open for integration: the SRAMs have a typical view only, and the models carry no input slew, which the 7 ps and 3 ps margins above cover.
The README's Status lists every open item.
