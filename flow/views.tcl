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

# Pick the point of a path at a pin
proc point_at { path_end pin_name } {
  foreach point [get_property $path_end points] {
    if { [get_full_name [get_property $point pin]] == $pin_name } {
      return $point
    }
  }
  return ""
}

# Time one edge at a port: the latest arrival at an input that meets setup,
# the earliest that meets hold, or an output's latest and earliest arrival.
# Answers "" where no path is timed.
proc port_time { port kind rf } {
  switch $kind {
    setup { set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay max] }
    hold  { set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay min] }
    late  { set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay max] }
    early { set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay min] }
  }
  if { ![llength $ends] } {
    return ""
  }
  set end [lindex $ends 0]
  set point [point_at $end $port]
  if { $point == "" } {
    return ""
  }
  set arrival [get_property $point arrival]
  switch $kind {
    setup { return [expr { $arrival + [get_property $end slack] }] }
    hold  { return [expr { $arrival - [get_property $end slack] }] }
    default { return $arrival }
  }
}

# Time every port at both edges
proc port_times { } {
  set found {}
  foreach port [get_ports [all_inputs -no_clocks]] {
    foreach kind {setup hold} {
      foreach rf {rise fall} {
        dict set found [get_full_name $port] $kind $rf [port_time [get_full_name $port] $kind $rf]
      }
    }
  }
  foreach port [get_ports [all_outputs]] {
    foreach kind {late early} {
      foreach rf {rise fall} {
        dict set found [get_full_name $port] $kind $rf [port_time [get_full_name $port] $kind $rf]
      }
    }
  }
  return $found
}

# Total load of an output's net in fF, the SDC's set_load included
proc port_load { port } {
  utl::teeStringBegin
  report_net -digits 4 $port
  set text [utl::teeStringEnd]
  if { ![regexp {Total capacitance: ([0-9.]+)} $text -> load] } {
    utl::error FLW 122 "views: no load found for output $port"
  }
  return $load
}

# Time the ports with the SDC's derates, then without. write_timing_model
# sets the derates aside, so flow/views_liberty.py moves each arc of the model
# by the difference.
note "$corner: timing the ports with derates"
set derated [port_times]
unset_timing_derate
note "$corner: timing the ports without derates"
set bare [port_times]

# Time the outputs again without derates at 20 fF, from a fresh reduction of
# the SPEF. OpenSTA builds each clock-to-output table from the driver's own
# table, which grows more slowly with the load than the routed net does (up
# to 4.7 ps short at 20 fF at slow), so flow/views_liberty.py corrects the
# slope of each table with this second point.
set loads {}
foreach port [get_ports [all_outputs]] {
  dict set loads [get_full_name $port] [port_load [get_full_name $port]]
}
set_load 20 [all_outputs]
read_spef $views/$::env(DESIGN_NAME)_$corner.spef
note "$corner: timing the outputs without derates at 20 fF"
set heavy {}
set heavy_loads {}
foreach port [get_ports [all_outputs]] {
  set name [get_full_name $port]
  dict set heavy_loads $name [port_load $name]
  foreach kind {late early} {
    foreach rf {rise fall} {
      dict set heavy $name $kind $rf [port_time $name $kind $rf]
    }
  }
}

# Write the figures
set table [open $views/model_$corner.tsv w]
puts $table "# port\tkind\tedge\tderated\tbare\tload\theavy_bare\theavy_load"
dict for {port kinds} $derated {
  dict for {kind edges} $kinds {
    dict for {rf value} $edges {
      if { $value == "" } {
        continue
      }
      set line "$port\t$kind\t$rf\t$value\t[dict get $bare $port $kind $rf]"
      if { $kind in {late early} } {
        append line "\t[dict get $loads $port]\t[dict get $heavy $port $kind $rf]\t[dict get $heavy_loads $port]"
      } else {
        append line "\t-\t-\t-"
      }
      puts $table $line
    }
  }
}
close $table

# Read the SPEF again before the model. The block has been timed with loads
# on the outputs (by the SDC's at_mean_arrival, too), and OpenSTA keeps the
# parasitics it reduced then. write_timing_model sets the loads aside, so
# without a fresh reduction its clock-to-output arcs would carry the last
# load already and the top would add its own, 14 ps over at slow with the
# SDC's 5 fF.
read_spef $views/$::env(DESIGN_NAME)_$corner.spef
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $views/model_$corner.lib
note "$corner: wrote model_$corner.lib, model_$corner.tsv and $::env(DESIGN_NAME)_$corner.spef"

# Abstract, from the slow session
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  note "wrote $::env(DESIGN_NAME).lef"
}
