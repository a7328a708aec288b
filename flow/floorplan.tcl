# Floorplan: outline, rows, tracks, pins, macros, taps

source [file dirname [info script]]/setup.tcl
load_stage $out/1_synth.v
set block [ord::get_db_block]

# Measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}

# The core is the outline fixed at RTL freeze (CORE_WIDTH_UM x
# CORE_HEIGHT_UM), not sized again from this netlist
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)

# Keep a margin between die and core for the pins, on every grid
set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
source $::env(MAKE_TRACKS)

note [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cell_count $cell_area $macro_area]
note [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
for { set lane 0 } { $lane < [lane_count] } { incr lane } {
  lassign [lane_slab $lane] west east
  note [format "lane %d slab x %.3f to %.3f (%.3f um wide)" $lane $west $east [expr { $east - $west }]]
}

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/macros.tcl

# Insert taps and end caps by the platform's rule; rows within its halo
# (MACRO_ROWS_HALO_X/Y) of a macro are cut away
source $::env(TAPCELL_TCL)

source [file dirname [info script]]/check_macros.tcl
write_stage 2_floorplan
