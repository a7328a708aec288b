Static drop at the workload's activity
======================================

The flow's own drop analysis, at the end of ``flow/finish.tcl``, read 7.47% on VDD and 7.99% on VSS at the slow corner, while sign-off's ir check read 1.76% on the same routed block (First full pass, section Whole sign-off run; the same figures in Make signoff from a clean checkout).
The specification allows 3% on each rail, with 2.5 mW for each SRAM (Neuron engine plan, section Sizes and margins).

Cause
-----

Both analyses feed each rail over the same nine M9 pins, 1.6-um straps over the full core height.
The project gives sign-off no ``power.sources``, so sign-off takes the block pins on their highest layer (``signoff help layout``, ir), and the source boxes in its ir script are those of the pins in the DEF.
The difference is the power.
The flow's analysis uses the tool's default activity, which puts 101 mW into the block at the slow corner, 61 mW of it in combinational logic.
The workload bench toggles far less: with its activity the block draws 30.0 mW at the slow corner and 32.3 mW at the typical one.
Sign-off's power check wrote that activity, one line a pin, while it ran the workload on the final netlist; ``flow/ir_workload.tcl`` reads the file and sets each pin with ``set_power_activity``.
At the typical corner it gives sign-off's groups within 0.1 mW (sequential 6.23, combinational 4.35, clock 6.45 mW), so the activity reaches every pin as sign-off set it.

Power by group, from ``report_power`` before the SRAMs are set (the macro figures rest on the typical-only SRAM models and are estimates):

============== =========================== ========================== ==========================
Group          Slow, default activity (mW) Slow, workload (mW)        Typical, workload (mW)
============== =========================== ========================== ==========================
Sequential     18.6                        5.35                       6.23
Combinational  60.9                        4.05                       4.35
Clock          6.74                        5.33                       6.45
Macro          15.4 (estimate)             15.3 (estimate)            15.3 (estimate)
Total          102                         30.0                       32.3
============== =========================== ========================== ==========================

Fix
---

``make ir-drop`` (``flow/ir.mk``, 4 threads) runs ``flow/ir_workload.tcl`` on the routed database and its SPEF at one corner.
It sets the workload's activity, sets each SRAM to 2.5 mW with ``set_pdnsim_inst_power``, gives M8 and M9 the extraction rules' resistance as the flow's analysis does, and reports the worst drop on each rail.
It stops with FLW-0143 when the activity file is missing.
The runs below took the database, SPEF and activity of Make signoff from a clean checkout (commit aa2babd): ``IR_INPUT`` and ``IR_SPEF`` its ``6_final.odb`` and ``6_final.spef``, ``IR_ACTIVITY`` its sign-off folder's ``activity/activity.tcl``.

At the slow corner with the workload's activity and 2.5 mW for each SRAM:

::

  Net              : VDD
  Corner           : slow
  Total power      : 2.97e-02 W
  Supply voltage   : 6.30e-01 V
  Worstcase IR drop: 1.33e-02 V
  Percentage drop  : 2.12 %
  NOTE ir_workload_slow: VDD: worst drop 13.3 mV (2.12% of 0.63 V) at (192.4, 23.3) um, g_lane\[2\].u_lane.u_state.u_macro
  NOTE ir_workload_slow: VSS: worst drop 11.8 mV (1.88% of 0.63 V) at (144.6, 22.9) um, g_lane\[2\].u_lane.u_microcode.u_macro

The worst nodes are the supply pins of the SRAMs at the east end of lane 2, on the south edge; with the default activity they were in the logic.

========================================== ======= ========== ======= ================ ================
Analysis                                   Corner  Activity   SRAM    Power in the     Worst drop,
                                                              each    drop analysis    VDD / VSS
========================================== ======= ========== ======= ================ ================
Flow's own, ``flow/finish.tcl``            SS      default    2.57 mW 104 mW           7.47% / 7.99%
                                                              (est.)
``make ir-drop IR_ACTIVITY=default``       SS      default    2.5 mW  101 mW           7.33% / 7.89%
``make ir-drop``                           SS      workload   2.5 mW  29.7 mW          2.12% / 1.88%
``make ir-drop IR_CORNER=typical``         TT      workload   2.5 mW  32.0 mW          1.72% / 1.53%
``IR_CORNER=typical IR_SRAM_MW=5.06``      TT      workload   5.06 mW 47.4 mW          2.56% / 2.27%
Sign-off's ir check                        TT      workload   5.05 mW 47.4 mW          1.76% / 1.57%
                                                              (est.)
========================================== ======= ========== ======= ================ ================

Percentages are of the corner's supply: 0.63 V at SS, 0.70 V at TT.
The first two rows show that the SRAMs' power does not explain the flow's figure, and the third that the activity does: at the same corner and supply the drop falls from 7.33% to 2.12% on VDD.

Other differences
-----------------

Sign-off adds ``macro_mw`` to each SRAM's own Liberty power, as ``signoff help layout`` (power) says, so its SRAMs draw 2.55 mW from the model plus 2.5 mW, 5.05 mW each and 30.3 mW in all, about two thirds of its 47.4 mW.
The specification's line reads 2.5 mW for each SRAM; the two readings differ by 15 mW.

Sign-off judges at the typical corner and 0.70 V, the flow at the slow corner and 0.63 V.
At the workload's activity the slow corner draws less power but has the lower supply, and its drop is the larger by 0.4 points.

Resistances agree on M1 to M7 and the vias.
On M8 and M9 the flow takes 0.336 and 0.356 ohm a square (8.4e-3 and 8.9e-3 kohm/um at the layers' 0.04-um width), sign-off 0.401.

At equal power (47.4 mW, SRAMs at 5.06 mW, typical corner) the flow's analysis reads 17.9 mV at the same worst node where sign-off reads 12.3 mV.
Node by node, the two agree within 4% above y = 60 um, and the flow's drop is 30 to 36% larger below y = 40 um, where the SRAMs are.
A separate session set the same activity at the typical corner and wrote each instance's power: every instance came within 0.1 uW of sign-off's own table, the SRAMs' added 2.5 mW aside, so the currents are the same and the difference lies in the grid's resistance by the SRAMs.
Lower resistance on M8 and M9 would lower the flow's figure, not raise it, so this is not yet explained.
The flow's analysis is the stricter of the two at this power.

Not run
-------

No run with bump or pad sources: both analyses feed the rails over whole M9 straps, which is optimistic against bumps (``signoff help closing``, Power, puts a 50-um bump grid at 2.7% on a similar ASAP7 mesh).
No run at the fast corner, no current-density check, and sign-off's ir check was not rerun.
The cause of the higher drop by the SRAMs at equal power was not found.
The slow-corner SRAM figures come from their typical view.

On the second closing run
-------------------------

``flow/ir_workload.tcl`` ran, as ``make ir-drop`` runs it (slow corner, 4 threads), on the second closing run's ``6_final.odb`` and ``6_final.spef`` (commit 63a37be, runs/closure-pass.rst), with the activity that its sign-off run wrote::

  NOTE ir_workload_slow: activity set on 208539 of 208539 pins and inputs
  NOTE ir_workload_slow: 6 SRAMs at 2.50 mW each in the drop analysis
  NOTE ir_workload_slow: VDD: worst drop 13.6 mV (2.16% of 0.63 V) at (192.4, 23.3) um, g_lane\[2\].u_lane.u_state.u_macro
  NOTE ir_workload_slow: VSS: worst drop 12.0 mV (1.90% of 0.63 V) at (144.6, 22.9) um, g_lane\[2\].u_lane.u_microcode.u_macro

The block drew 30.2 mW at the slow corner before the SRAMs were set (sequential 5.33, combinational 4.14, clock 5.45, macro 15.3 mW, the last an estimate on the typical-only SRAM models).
That leaves 0.84 points of the specification's 3%, or 5.3 mV, on the worse rail.
Sign-off's ir check on the same database read 1.80% on VDD (12.6 mV) and 1.59% on VSS at the typical corner.
The flow's own analysis in ``flow/finish.tcl``, with the default activity, read 7.00% and 7.55%.


On release 1.1's closing run
----------------------------

``make ir-drop`` (4 threads) ran on the closing run's ``6_final.odb`` and ``6_final.spef`` (commit ec0185d, runs/route-time.rst, Closing run of release 1.1), with the activity that its sign-off run wrote, the build folder given as an absolute path (``BACKEND``, ``IR_INPUT``, ``IR_SPEF`` and ``IR_ACTIVITY``), in 233 s::

  NOTE ir_workload_slow: activity set on 208023 of 208023 pins and inputs
  NOTE ir_workload_slow: 6 SRAMs at 2.50 mW each in the drop analysis
  NOTE ir_workload_slow: VDD: worst drop 13.5 mV (2.15% of 0.63 V) at (192.4, 23.3) um, g_lane\[2\].u_lane.u_state.u_macro
  NOTE ir_workload_slow: VSS: worst drop 11.9 mV (1.89% of 0.63 V) at (144.6, 22.9) um, g_lane\[2\].u_lane.u_microcode.u_macro

The analysis's total power was 29.7 mW on each rail.
That leaves 0.85 points of the specification's 3%, or 5.4 mV, on the worse rail.
Sign-off's ir check on the same database read 1.79% on VDD (12.5 mV) and 1.58% on VSS at the typical corner.
The power breakdown by group was not printed on this run.

A first try of the same command wrote its report, logs and notes under the checkout, in a folder named after the absolute path: the makefiles joined the working folder to each build folder (``$(CURDIR)/$(BACKEND)``), which holds only for a relative one.
Those files were removed, and ``Makefile``, ``flow/backend.mk``, ``flow/scan.mk`` and ``flow/ir.mk`` now take ``$(abspath ...)`` of each folder and target.
``make -n -B`` of ``signoff``, ``own-checks``, ``views-check views-driver`` and ``scan-flush``, and ``make -n`` of ``ir-drop``, printed the same commands before and after the change for the repository's relative folders, and the second try above, with absolute folders, wrote nothing under the checkout.
