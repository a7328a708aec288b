Liberty models against the flat block
=====================================

The engine goes to the top with two timing models at each corner, ``neuron_engine_<corner>.lib`` (late) and ``neuron_engine_<corner>_early.lib`` (early).
``make views`` writes both in one OpenROAD session a corner.
flow/views.tcl times every port of the routed block flat at both edges, with the SDC's derates and without, times the outputs once more with 20 fF on each, and writes those figures to ``model_<corner>.tsv``.
It then reads the SPEF again and writes OpenSTA's model with ``write_timing_model`` as ``model_<corner>.lib``.
flow/views_liberty.py moves each arc of that model onto the derated figures.
Each setup and hold margin moves by what the derates add at the port.
Each clock-to-output table is made to pass through the derated latest (late model) or earliest (early model) arrival at the port's own load, its slope is corrected to the flat block's between that load and 20 fF, and its load term is scaled by the path's derate.
The top reads the late model with ``read_liberty -max`` and the early one with ``-min``, and sets the engine's cell derates to 1.0 (Neuron engine integration notes, Timing models at the top).

How the check runs
------------------

``make views-check`` compares the models with flat timing of the database they were written from, at SS, TT and FF, one corner a session.
A first session (flow/liberty_check.tcl, ``LIBERTY_CHECK_STEP=flat``) loads the database and the SPEF of the views, reads the model SDC with propagated clocks as views.tcl does, and measures every port but ``clk`` at its rising and its falling edge.
For an input it takes the latest arrival at the port that still meets setup (arrival plus slack of the worst path from the port) and the earliest that meets hold (arrival minus hold slack).
For an output it takes the latest and earliest arrival at the port.
All times are in ps from the rising edge at the ``clk`` port, with the SDC's clock uncertainty and derates included.
A second session reads the late model with ``-max`` and the early one with ``-min``, instantiates them in a wrapper netlist under ports of the same names, reads the same SDC, sets the wrapper's instance to a cell derate of 1.0 and measures the same figures.
It fails with FLW-0152 when a port timed flat has no arc from ``clk`` in the model, with FLW-0154 when the wrapper has a port that the flat table lacks, and with FLW-0153 when any figure differs by more than 2 ps.

The runs used the first full pass's routed database as rebuilt by ``make signoff`` on commit aa2babd (make signoff from a clean checkout): its ``6_final.odb`` and ``6_final.spef``, reached through symlinks in the build folder of branch libcheck.
The views were written again from it, with the code of commit cb73d95, by the rule of ``make views`` for each corner, whose commands were printed with ``make -n -o build/flow/6_final.odb BACKEND=build/flow build/flow/views/neuron_engine_<corner>_early.lib`` and run with ``NUM_CORES=2`` in place of the Makefile's 8, because other runs shared the machine.
Each corner took 5 to 7 minutes at 2 threads (411 s at SS), most of it in timing the 138 ports.
The checks then ran as::

    make -k -f Makefile views-check VIEWS_CHECK_THREADS=2
    make -f Makefile views-check-selftest VIEWS_CHECK_THREADS=2

The check took about 3 minutes a corner for its two sessions, and the selftest about 3 minutes.

Before
------

The first run of the check, on the same database with the views as ``make signoff`` had written them and one model a corner read at the top with the SDC's derates, failed at SS and FF: every figure differed by more than 2 ps.
Each figure is the worse of the two edges, and the difference is model minus flat.
A positive setup or max row and a negative hold row are optimistic, and a positive min row hides hold at the top.

================== ====== ======= ======== ======= ======= ======== =======
Port               Figure SS flat SS model SS diff FF flat FF model FF diff
================== ====== ======= ======== ======= ======= ======== =======
``rt_in_data[0]``  setup  1146.4  1168.0   21.6    1158.6  1171.2   12.6
``rt_in_data[0]``  hold   170.4   149.1    -21.3   144.4   131.2    -13.2
``syn_data[0]``    setup  1183.9  1203.6   19.7    1171.1  1182.6   11.5
``syn_data[0]``    hold   198.2   178.7    -19.5   153.1   141.1    -12.0
``syn_valid``      setup  1173.3  1193.4   20.1    1164.9  1176.7   11.7
``syn_valid``      hold   187.8   167.9    -20.0   147.5   135.3    -12.2
``ts_start``       setup  1149.3  1170.9   21.6    1160.5  1173.1   12.6
``ts_start``       hold   173.7   152.4    -21.3   146.4   133.2    -13.2
``rst_n``          setup  1176.6  1196.3   19.7    1168.1  1179.7   11.6
``rst_n``          hold   191.2   171.7    -19.5   150.7   138.6    -12.1
``rt_out_data[0]`` max    439.1   453.7    14.6    269.5   276.2    6.7
``rt_out_data[0]`` min    373.8   407.3    33.5    230.1   249.7    19.6
``rt_in_ready``    max    473.5   487.6    14.1    288.0   294.5    6.5
``rt_in_ready``    min    404.2   438.5    34.2    246.4   266.0    19.6
``syn_ready``      max    492.9   505.5    12.6    289.8   296.7    6.9
``syn_ready``      min    419.7   453.0    33.3    250.2   268.0    17.8
``ts_done``        max    441.1   455.2    14.0    271.3   277.6    6.3
``ts_done``        min    375.1   406.1    31.0    232.7   251.0    18.3
================== ====== ======= ======== ======= ======= ======== =======

TT was not checked then.
The old check, run afterwards on the old typical model (from the same ``make signoff`` views) with the same database, failed the same way:

================== ====== ======= ======== =======
Port               Figure TT flat TT model TT diff
================== ====== ======= ======== =======
``rt_in_data[0]``  setup  1156.2  1172.1   15.9
``rt_in_data[0]``  hold   151.5   135.1    -16.4
``syn_data[0]``    setup  1177.8  1192.3   14.5
``syn_data[0]``    hold   169.2   154.2    -15.0
``syn_valid``      setup  1170.3  1185.0   14.8
``syn_valid``      hold   161.8   146.6    -15.2
``ts_start``       setup  1158.4  1174.3   15.9
``ts_start``       hold   154.3   137.9    -16.4
``rst_n``          setup  1173.2  1187.7   14.5
``rst_n``          hold   164.1   149.1    -15.0
``rt_out_data[0]`` max    330.0   339.5    9.5
``rt_out_data[0]`` min    281.7   306.2    24.6
``rt_in_ready``    max    354.8   364.0    9.2
``rt_in_ready``    min    303.2   327.8    24.6
``syn_ready``      max    363.2   372.0    8.8
``syn_ready``      min    312.4   336.1    23.7
``ts_done``        max    331.9   341.1    9.2
``ts_done``        min    283.9   306.7    22.7
================== ====== ======= ======== =======

Causes and fixes
----------------

``write_timing_model`` sets the SDC's derates aside while it builds the model (OpenSTA's ``MakeTimingModel::saveSdc``), so the input margins matched flat timing without derates to within 0.05 ps and missed the derated flat block by about 20 ps at SS.
A top cannot restore them by derating the model, since a setup margin is a late data delay less an early clock delay.
views.tcl now records every port's figures with and without the derates, and flow/views_liberty.py moves each margin by the difference, edge by edge.

``write_timing_model`` also keeps one clock-to-output arc per output, from the latest path, so the top read its min delay from that arc under the early derate, 31 to 34 ps later than the flat block at SS.
The early model now holds the derated earliest arrival, and the top reads it with ``read_liberty -min``.

The max clock-to-output was 11 to 14 ps over flat timing without derates at SS (edge by edge, from the tables).
The SDC's ``at_mean_arrival`` times the block with the 5 fF ``set_load`` on the outputs, and OpenSTA keeps the parasitics it reduced then.
``write_timing_model`` sets the port loads aside but reused those reductions, so each table carried the 5 fF at the port's bare load (about 2.1 fF, the model pin's capacitance) and the top added the 5 fF again.
The same staleness misled the earlier diagnostic run: in one session ``set_load 0`` and ``set_load 5`` on ``rt_in_ready`` gave the same arrival, 450.9 ps without derates, while a fresh session with 0 fF gave 436.4 ps.
views.tcl now reads the SPEF again just before ``write_timing_model``.
OpenSTA's tables then meet flat timing without derates at the SDC's load to within 0.3 to 1.4 ps at SS, the rest being the lumped load term of the driver's table against the SPEF's network:

================== ==== ========= ========== ==========
Output             Edge Flat bare Old model  New model
================== ==== ========= ========== ==========
``rt_out_data[0]`` rise 418.2     432.1      417.9
``rt_in_ready``    rise 450.9     464.4      449.8
``syn_ready``      rise 462.9     476.9      462.5
``ts_done``        rise 420.1     433.5      418.7
================== ==== ========= ========== ==========

views_liberty.py takes up that rest, since it passes each table through the derated flat arrival at the port's own load (5 fF plus the wire).

After
-----

The check passed at all three corners with a worst difference of 0.0 ps (under 0.05 ps), over 548 figures a corner: 93 inputs and 44 outputs, two figures each at two edges.
``scan_en`` is held by case analysis in mode func and is timed on neither side.
No worst path of any figure passes through an SRAM.
The same ports as before, the worse edge of each:

================== ====== ======= ======== ======= ======= ======== ======= ======= ======== =======
Port               Figure SS flat SS model SS diff TT flat TT model TT diff FF flat FF model FF diff
================== ====== ======= ======== ======= ======= ======== ======= ======= ======== =======
``rt_in_data[0]``  setup  1146.4  1146.4   0.0     1156.2  1156.2   0.0     1158.6  1158.6   0.0
``rt_in_data[0]``  hold   170.4   170.4    0.0     151.5   151.5    0.0     144.4   144.4    0.0
``syn_data[0]``    setup  1183.9  1183.9   0.0     1177.8  1177.8   0.0     1171.1  1171.1   0.0
``syn_data[0]``    hold   198.2   198.2    0.0     169.2   169.2    0.0     153.1   153.1    0.0
``syn_valid``      setup  1173.3  1173.3   0.0     1170.3  1170.3   0.0     1164.9  1164.9   0.0
``syn_valid``      hold   187.8   187.8    0.0     161.8   161.8    0.0     147.5   147.5    0.0
``ts_start``       setup  1149.3  1149.3   0.0     1158.4  1158.4   0.0     1160.5  1160.5   0.0
``ts_start``       hold   173.7   173.7    0.0     154.3   154.3    0.0     146.4   146.4    0.0
``rst_n``          setup  1176.6  1176.6   0.0     1173.2  1173.2   0.0     1168.1  1168.1   0.0
``rst_n``          hold   191.2   191.2    0.0     164.1   164.1    0.0     150.7   150.7    0.0
``rt_out_data[0]`` max    439.1   439.1    0.0     330.0   330.0    0.0     269.5   269.5    0.0
``rt_out_data[0]`` min    373.8   373.8    0.0     281.7   281.7    0.0     230.1   230.1    0.0
``rt_in_ready``    max    473.5   473.5    0.0     354.8   354.8    0.0     288.0   288.0    0.0
``rt_in_ready``    min    404.2   404.2    0.0     303.2   303.2    0.0     246.4   246.4    0.0
``syn_ready``      max    492.9   492.9    0.0     363.2   363.2    0.0     289.8   289.8    0.0
``syn_ready``      min    419.7   419.7    0.0     312.4   312.4    0.0     250.2   250.2    0.0
``ts_done``        max    441.1   441.1    0.0     331.9   331.9    0.0     271.3   271.3    0.0
``ts_done``        min    375.1   375.1    0.0     283.9   283.9    0.0     232.7   232.7    0.0
================== ====== ======= ======== ======= ======= ======== ======= ======= ======== =======

From the log of the slow corner's second session::

  ts_done          max    rise      441.1     441.1       0.0
  ts_done          min    fall      375.1     375.1       0.0
  worst difference 0.0 ps, tolerance 2.0 ps
  NOTE liberty_check_slow: slow: model within 2.0 ps of the flat block (worst 0.0 ps)

Failure on a bad input
----------------------

``make views-check-selftest`` copies both slow models into the build folder with ``ts_done``'s clock-to-output tables scaled by 1.05, and runs the second session at the check's own 2 ps on the models as written and on the copies.

The models as written passed (worst 0.0 ps) and the copies failed on ``ts_done``'s max and min at both edges, as they must::

  ts_done          max    rise      441.1     463.2      22.1
  ts_done          min    fall      375.1     393.8      18.8
  [ERROR FLW-0153] liberty check at slow: 4 figure(s) beyond 2.0 ps: ts_done max rise off by 22.1 ps; ...
  liberty check selftest: the models as written passed, and failed on ts_done's max and min when scaled by 1.05, as they must

Load and driver
---------------

The check measures at the SDC's loads and without input drivers, where the models meet flat timing by construction, so further runs at SS, outside ``make views-check``, tested them off that point.
Each ran both sessions of the check by hand on a copy of ``model_slow.sdc`` in a scratch folder, with the views linked in.

With ``set_load 20`` on every output in place of 5, models whose tables held only OpenSTA's load term (the first models of this branch) were short of flat timing by up to 4.7 ps (``rt_out_data[30]`` max, rise), at 28 of 176 output figures beyond 2 ps.
The table holds the driver's own delay against a lumped load, while the flat block drives the load through the routed net.
The nets with the largest misses are the long ones (``rt_out_data[30]`` has 11.0 fF at the SDC's 5 fF, against 7.1 fF at ``rt_in_ready``).
views.tcl therefore times the outputs once more at 20 fF, and views_liberty.py corrects each table's slope to pass through that point too.

With the corrected models, the run at 20 fF met flat timing within 0.05 ps, as it must by construction.
A run at 40 fF, beyond both points, passed within 1.8 ps: the worst figure is ``rt_out_data[2]`` max, fall (524.4 ps flat, 522.6 ps model), and ``rt_out_data[30]`` is 1.3 ps short at the rising edge.

With the SDC's ``set_driving_cell`` (BUFx4 on every input, ``clk`` included) on both sides, the models missed flat timing by up to 6.1 ps, at 276 of 548 figures beyond 2 ps:

====== ============================== ===================
Figure Model - flat                   Figures beyond 2 ps
====== ============================== ===================
setup  1.8 to 6.1 ps                  98 of 186
hold   under 2 ps but 2.1 and 2.6 ps  2 of 186
max    -5.8 ps at every output        88 of 88
min    -3.5 ps at every output        88 of 88
====== ============================== ===================

This run used the first models of this branch, whose tables are the same as the corrected ones at the SDC's 5 fF.
The even shift of every output points at the clock pin.
The model's arcs are single values taken with an ideal edge at ``clk``, and a real driver's slew changes the delay of the block's clock tree, which a table without a slew axis cannot carry.
The models are therefore optimistic by up to 6 ps at SS for setup at the top when the clock arrives with a BUFx4's slew, and pessimistic by 3.5 ps for hold at the outputs.

On the closing run's database
-----------------------------

``make views`` then ``make views-check`` ran whole in the closing run's build folder (runs/closure-pass.rst, commit 1f02fba's database, views rules of commit e4527bb), one corner a session, 8 threads for the views and 4 for the check.
The check passed at all three corners::

  liberty check at slow (neuron_engine_slow.lib, neuron_engine_slow_early.lib):
  worst difference 0.0 ps, tolerance 2.0 ps
  liberty check at fast (neuron_engine_fast.lib, neuron_engine_fast_early.lib):
  worst difference 0.0 ps, tolerance 2.0 ps
  liberty check at typical (neuron_engine_typical.lib, neuron_engine_typical_early.lib):
  worst difference 0.0 ps, tolerance 2.0 ps

At SS, for example, ``rt_in_data[0]`` needs 1138.5 ps (rise) for setup and 155.3 ps for hold, and ``rt_out_data[0]`` arrives at 458.1 ps at the latest and 393.1 ps at the earliest, in the model as in flat timing.
The selftest, the driver run and the 40 fF run were not repeated on this database.

What was not checked
--------------------

The agreement at the SDC's loads is exact by construction: views.tcl and the check's flat session time the same database and SPEF in the same way.
The check shows that the Liberty carries those figures into a top that reads the models with ``-max`` and ``-min`` and sets the engine's cell derates to 1.0, and it cannot find a fault in OpenSTA's flat figures themselves.

The slew at the inputs and at ``clk`` is not modelled, and ``make views-check`` does not measure it (the driver run above gives its size at SS only).
The output load is corrected between the SDC's 5 fF and 20 fF, and was tried at 40 fF at SS only.
The transition tables and the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs are as OpenSTA wrote them, without derates, and were not checked.
The models are for mode func, and the shift mode has none.
Only OpenROAD's OpenSTA read the models, and how another timer applies ``-min`` and ``-max`` libraries and instance derates was not tried.
``make views`` was not run as a whole: its Liberty, SPEF and LEF rules ran as described above, and the GDS, netlist and SDC files in the build folder are links to the views of the ``make signoff`` run.

On the release build
--------------------

``make views-check slice-check-def`` ran on the second closing run's build (commit 63a37be, runs/closure-pass.rst) after its release run, in 361 s::

  NOTE liberty_check_slow: slow: model within 2.0 ps of the flat block (worst 0.0 ps)
  NOTE liberty_check_fast: fast: model within 2.0 ps of the flat block (worst 0.0 ps)
  NOTE liberty_check_typical: typical: model within 2.0 ps of the flat block (worst 0.0 ps)
  NOTE slice_check_def: slice check: 7110 flops, largest distance 0.000 um ()

The slew at ``clk`` and at the inputs was not measured again on this build.


With a driver on the release build
----------------------------------

The driver run above was made by hand on the first pass.
``make views-driver`` now scripts it: both sessions of the check at SS with ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R`` on every input, ``clk`` included, and a tolerance of 10 ps.
On the release build (commit 63a37be, ``VIEWS_CHECK_BUILD`` set to that build folder, 4 threads) it passed with a worst difference of 5.8 ps::

  NOTE liberty_driver_slow: slow: model within 10.0 ps of the flat block (worst 5.8 ps)

====== ============================== ===================
Figure Model - flat                   Figures beyond 2 ps
====== ============================== ===================
setup  1.8 to 4.9 ps                  73 of 186
hold   -1.4 to 1.4 ps                 0 of 186
max    -5.8 ps at every output        88 of 88
min    -3.5 ps at every output        88 of 88
====== ============================== ===================

The models are optimistic by up to 4.9 ps for setup at the inputs and give every output 5.8 ps early.
On trial T2 of release 1.1's code (runs/route-time.rst), ``make views-driver`` with ``VIEWS_CHECK_BUILD`` at T2's folder gave up to 6.2 ps for setup at the inputs, 5.7 ps at every output (max), -3.5 ps (min), and -1.4 to 2.6 ps for hold, so the integration notes keep 7 ps of setup margin and 3 ps of hold margin at the ports.
``make views-check`` on T2 passed at SS, TT and FF with a worst difference of 0.0 ps.
The same run with ``VIEWS_DRIVER_TOLERANCE=2.0`` failed as it must, with FLW-0153 on 249 figures (73 setup, 88 max and 88 min).

On release 1.1's build (the closing run of commit ec0185d, runs/route-time.rst), ``make views-check views-driver`` with ``VIEWS_CHECK_BUILD`` at that build folder (4 threads, beside the ``--release`` run) passed: the models were within 0.0 ps of flat timing at SS, TT and FF, and with the driver within 10 ps (worst 6.2 ps)::

  NOTE liberty_driver_slow: slow: model within 10.0 ps of the flat block (worst 6.2 ps)

Its report equals T2's line for line: up to 6.2 ps for setup at the inputs, -1.4 to 2.6 ps for hold, 5.7 ps early at every output (max) and 3.5 ps (min).
The integration notes' margins of 7 ps for setup and 3 ps for hold rest on these figures.
