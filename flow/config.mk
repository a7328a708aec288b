# Neuron engine flow settings

# VERILOG_FILES (design.json's list), SDC_FILE and the build folders come
# from the Makefile, on make's command line
export DESIGN_NAME = neuron_engine
export PLATFORM    = asap7

# Synthesis

# read the SystemVerilog sources with the slang frontend, all files at once
export SYNTH_HDL_FRONTEND = slang
# map against the slow corner; the platform's default corner is the fast one
export CORNER = WC
# LVT first gives LVT flops, clock gates and clock buffers; SLVT is held under the specification's 32%
export ASAP7_USE_VT = LVT RVT SLVT
# no FAx1/HAxp5 adder map: the adders go to ABC with the rest, mapped for delay
export ADDER_MAP_FILE =
# skip the generic ABC pass inside synth, so the flow's own ABC run maps the logic for delay
export SYNTH_ARGS = -noabc
# flat netlist, flops named after their RTL registers (the placement scripts find them by name)
export SYNTH_HIERARCHICAL = 0
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH later;
# override, because the platform sets this list after reading this file
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan

# starting utilization in percent: cell and macro area over core area, from the synthesized netlist
export CORE_UTILIZATION = 54
# core outline in um, fixed at RTL freeze: release 1.1's synthesized netlist
# at the starting utilization, on the row-pair and 0.432-um grids. The engine
# is tiled, so later netlists keep it; the gated netlist of release 1.2 starts
# at 51.3% (runs/hold-power.rst, trial O)
export CORE_WIDTH_UM = 199.152
export CORE_HEIGHT_UM = 99.360
# the pending list, where a starting utilization off 54% must stand as a miss
export FLOORPLAN_PENDING = $(abspath $(dir $(DESIGN_CONFIG))../signoff/pending)
# die margin around the core for the pins, a multiple of the row height, site width and M4/M5 pitch
export CORE_MARGIN = 2.16

# Macros

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Timing corners of the repair stages

# the SRAMs have a typical view only, which serves at both corners (the SDC derates it)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Scan

# chains stitched after placement (flow/scan_stitch.tcl), read again by the
# reorder after the tree (flow/scan_reorder.tcl); the specification asks for 8
export SCAN_CHAINS = 8

# Placement and repair

# global placement's target density, with the scripted flops counted in
export PLACE_DENSITY      = 0.62
# timing-driven global placement; it converges on this design
export GPL_TIMING_DRIVEN  = 1
# setup repair stops at zero slack; hold waits for the clock tree
export SETUP_SLACK_MARGIN = 0
# hold repair after the tree and at global route aims this far (ps) above
# zero: sign-off's +6 ps plus the step from estimated to extracted hold
# slack, which was -3.1 ps at the first percentile on release 1.1
# (runs/hold-power.rst); the ECO repairs the few beyond it at 7 ps
export HOLD_MARGIN_PS = 9
# and leaves setup at least this far (ps) above zero. Without it, hold
# buffers on rt_out_ready took setup after the tree from +91.3 to +1.3 ps
# in a trial with the control words scripted (runs/route-time.rst).
export HOLD_SETUP_MARGIN_PS = 25
# Hold repair alone may use the delay cells, which the list of cells that
# the flow may not use bars with every *xp* cell. One HB4xp67 stands for
# several BUFx2: on release 1.2's first placement, hold cells after the
# tree fell from 1,584 to 1,060 (runs/hold-power.rst, trial B).
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Clock tree

# the tree builder's dummy loads, which balance a branch's load with a cell
# that only draws clock power
export CTS_DUMMY_LOADS = 1
# a clock leaf whose flops and buffer span more than this (um, x plus y) is
# split (flow/cts.tcl). The leaf that broke the clock slew limit in sign-off
# spanned 84 um. On that placement, global route's parasitics gave up to
# 56 ps of clock slew at TT on leaves of 51 to 59 um with a limit of 60 um,
# and at most 42.4 ps with 40 (runs/hold-power.rst, trials S1 to S3).
export CTS_LEAF_MAX_SPAN_UM = 40
# walk each scan chain a clock leaf at a time after the tree (flow/scan_reorder.tcl)
export SCAN_REORDER = 1

# Detailed route

# Caps on the router's iterations (0 stops it after its first), in the
# detailed route and in the post-route ECO. The second pass's route had not
# converged after 22 iterations and 3.5 hours (runs/closure-pass.rst); the
# caps end the run within a session, and sign-off then reports the markers
# that are left.
export ROUTE_END_ITER     = 12
export ECO_ROUTE_END_ITER = 4
