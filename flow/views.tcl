# Hand-off views

# One corner a session: with two loaded, the fast timing model would take
# the slow corner's clock-to-output and hide hold misses at the top.
source [file dirname [info script]]/setup.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 120 "views: load exactly one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $out/6_final.odb
set block [ord::get_db_block]

# Constraints of mode func without the port drivers. The model would
# otherwise count the driving cell into every arc from a port, which the top
# adds again with its own drivers.
set sdc [open $::env(SDC_FILE)]
set text [read $sdc]
close $sdc
set kept {}
foreach line [split $text \n] {
  if { ![string match set_driving_cell* $line] } {
    lappend kept $line
  }
}
if { [llength $kept] != [llength [split $text \n]] - 1 } {
  utl::error FLW 121 "views: expected exactly one set_driving_cell line in $::env(SDC_FILE)"
}
set model_sdc $views/model_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc

# Parasitics: ASAP7 has one set of extraction rules, so the SPEF is the
# same at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Read the SPEF again before the model. The SDC's at_mean_arrival has timed
# the block with the SDC's 5 fF set_load on the outputs, and OpenSTA keeps
# the parasitics it reduced then. write_timing_model sets the loads aside, so
# without a fresh reduction its clock-to-output arcs would carry the 5 fF
# already and the top would add it again, 14 ps at slow.
read_spef $views/$::env(DESIGN_NAME)_$corner.spef
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib
note "$corner: wrote $::env(DESIGN_NAME)_$corner.lib and .spef"

# Abstract, from the slow session
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  note "wrote $::env(DESIGN_NAME).lef"
}
