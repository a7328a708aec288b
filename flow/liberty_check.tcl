# Liberty model check

# Two sessions a corner, one corner a session. LIBERTY_CHECK_STEP=flat times
# the routed block flat and writes each port's figures to a table;
# LIBERTY_CHECK_STEP=model times the late and early models of the block in a
# wrapper, reads that table and compares. All times are in ps from the
# clock's rising edge at the clk port.
source [file dirname [info script]]/setup.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 150 "liberty check: load exactly one corner (CORNERS=slow, fast or typical), not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set step $::env(LIBERTY_CHECK_STEP)
set views $::env(LIBERTY_CHECK_VIEWS)
set model_sdc $views/model_$corner.sdc
set figures $::env(LIBERTY_CHECK_FIGURES)

# Drive every input, clk included, from LIBERTY_CHECK_DRIVER when it is set.
# The models hold single values for an ideal edge at each input, so this
# measures their error under a real driver's slew.
proc drive_inputs { } {
  if { [info exists ::env(LIBERTY_CHECK_DRIVER)] && $::env(LIBERTY_CHECK_DRIVER) != "" } {
    set_driving_cell -lib_cell $::env(LIBERTY_CHECK_DRIVER) [all_inputs]
    note "$::corner: every input, clk included, driven by $::env(LIBERTY_CHECK_DRIVER)"
  }
}

# Name every port but the clock, inputs apart from outputs
proc list_ports { } {
  set ::inputs [lmap port [get_ports [all_inputs -no_clocks]] { get_full_name $port }]
  set ::outputs [lmap port [get_ports [all_outputs]] { get_full_name $port }]
}

# Pick the point of a path at a pin
proc point_at { path_end pin_name } {
  foreach point [get_property $path_end points] {
    if { [get_full_name [get_property $point pin]] == $pin_name } {
      return $point
    }
  }
  return ""
}

# Check a path for an SRAM on the way
proc through_sram { path_end } {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match fakeram* $cell] } {
      return 1
    }
  }
  return 0
}

# Measure one figure for one edge at the port: the latest arrival at an
# input that meets setup, the earliest that meets hold, or an output's latest
# and earliest arrival. Answers {value sram}, or {} where no path is timed.
proc measure { port kind rf } {
  switch $kind {
    setup  { set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay max] }
    hold   { set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay min] }
    late   { set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay max] }
    early  { set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay min] }
  }
  if { ![llength $ends] } {
    return {}
  }
  set end [lindex $ends 0]
  set point [point_at $end $port]
  if { $point == "" } {
    return {}
  }
  set arrival [get_property $point arrival]
  set slack [get_property $end slack]
  switch $kind {
    setup { set value [expr { $arrival + $slack }] }
    hold  { set value [expr { $arrival - $slack }] }
    default { set value $arrival }
  }
  return [list $value [through_sram $end]]
}

# Measure every port of the check
proc measure_ports { } {
  set found {}
  foreach port $::inputs {
    foreach kind {setup hold} {
      foreach rf {rise fall} {
        dict set found $port $kind $rf [measure $port $kind $rf]
      }
    }
  }
  foreach port $::outputs {
    foreach kind {late early} {
      foreach rf {rise fall} {
        dict set found $port $kind $rf [measure $port $kind $rf]
      }
    }
  }
  return $found
}

if { $step == "flat" } {
  # Load the routed block as views.tcl did
  note "$corner: reading $::env(LIBERTY_CHECK_ODB)"
  read_db $::env(LIBERTY_CHECK_ODB)
  set spef $views/$::env(DESIGN_NAME)_$corner.spef
  note "$corner: reading [file tail $spef]"
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  drive_inputs
  list_ports

  # Measure with the SDC's derates
  note "$corner: timing the flat block at [llength $inputs] inputs and [llength $outputs] outputs"
  set derated [measure_ports]

  # Write the figures
  set table [open $figures.part w]
  puts $table "# port\tkind\tedge\tflat\tsram"
  dict for {port kinds} $derated {
    dict for {kind edges} $kinds {
      dict for {rf found} $edges {
        lassign $found value sram
        if { $value == "" } {
          set value - ; set sram 0
        }
        puts $table "$port\t$kind\t$rf\t$value\t$sram"
      }
    }
  }
  close $table
  file rename -force $figures.part $figures
  note "$corner: wrote [file tail $figures]"
  exit 0
}

# Tolerance in ps
set tolerance [expr { [info exists ::env(LIBERTY_CHECK_TOLERANCE)] ? $::env(LIBERTY_CHECK_TOLERANCE) : 2.0 }]
set lib $::env(LIBERTY_CHECK_LIB)
set early_lib $::env(LIBERTY_CHECK_EARLY_LIB)
set report $::env(LIBERTY_CHECK_REPORT)
file delete -force $report

# Read the flat figures
if { ![file exists $figures] } {
  utl::error FLW 151 "liberty check: no flat figures at $figures; run LIBERTY_CHECK_STEP=flat first"
}
set flat {}
set table [open $figures]
foreach line [split [read $table] \n] {
  if { $line == "" || [string match #* $line] } {
    continue
  }
  lassign [split $line \t] port kind rf value sram
  dict set flat $port $kind $rf [list $value $sram]
}
close $table

# Read the models as the top does: the late one for max delays, the early
# one for min delays
note "$corner: reading [file tail $lib] and [file tail $early_lib]"
read_liberty -corner $corner -max $lib
read_liberty -corner $corner -min $early_lib
read_lef $::env(TECH_LEF)
read_lef $views/$::env(DESIGN_NAME).lef

# List the model's ports from the Liberty text: buses with their bits, then
# single pins, each with its direction
set text [read [set file [open $lib]]]
close $file
set ports {}
set bus ""
foreach line [split $text \n] {
  if { [regexp {^\s*bus\("([^"]+)"\)} $line -> name] } {
    set bus $name
    dict set ports $bus [dict create bits {} direction ""]
  } elseif { [regexp {^\s*pin\("([^"\[]+)\[(\d+)\]"\)} $line -> name bit] } {
    dict with ports $name { lappend bits $bit }
  } elseif { [regexp {^\s*pin\("([^"\[]+)"\)} $line -> name] } {
    set bus ""
    dict set ports $name [dict create bits {} direction ""]
    set last $name
  } elseif { [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] } {
    if { $bus != "" && [dict get $ports $bus direction] == "" } {
      dict set ports $bus direction $direction
    } elseif { $bus == "" && [dict get $ports $last direction] == "" } {
      dict set ports $last direction $direction
    }
  }
}

# Write the wrapper: the model under ports of the same names
set wrapper $::env(FLOW_OUT)/liberty_check_$corner.v
set names {}
set declarations {}
set connections {}
dict for {name port} $ports {
  if { $name in {VDD VSS} } {
    continue
  }
  lappend names $name
  set bits [dict get $port bits]
  set range ""
  if { [llength $bits] } {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $port direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
set file [open $wrapper w]
puts $file "module liberty_check_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $::env(DESIGN_NAME) block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
note "$corner: wrote [file tail $wrapper] with [llength $connections] ports"

# Link the wrapper and read the same constraints
read_verilog $wrapper
link_design liberty_check_top
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
drive_inputs

# Keep the SDC's derates off the block, whose models carry them already
set_timing_derate -cell_delay -early 1.0 [get_cells block]
set_timing_derate -cell_delay -late 1.0 [get_cells block]

# Check the ports: every port of the wrapper is in the flat table, every
# port timed flat is in the wrapper, and each has an arc from clk in the
# model (a check arc to an input, a clock-to-output arc to an output)
list_ports
set missing {}
dict for {port kinds} $flat {
  set timed 0
  dict for {kind edges} $kinds {
    dict for {rf found} $edges {
      if { [lindex $found 0] != "-" } {
        set timed 1
      }
    }
  }
  if { !$timed } {
    continue
  }
  if { $port ni [concat $inputs $outputs] } {
    lappend missing $port
  } elseif { ![llength [get_timing_edges -from [get_pins block/clk] -to [get_pins block/$port]]] } {
    lappend missing $port
  }
}
foreach port [concat $inputs $outputs] {
  if { ![dict exists $flat $port] } {
    utl::error FLW 154 "liberty check: $port of the model is not in $figures"
  }
}

# Measure the model
note "$corner: timing the model"
set model [measure_ports]

# Compare port by port and edge by edge
set lines {}
lappend lines [format "%-16s %-6s %-5s %9s %9s %9s  %s" port figure edge flat model difference note]
set worst 0.0
set failures {}
foreach port [concat $inputs $outputs] {
  foreach kind [expr { $port in $inputs ? {setup hold} : {late early} }] {
    foreach rf {rise fall} {
      lassign [dict get $flat $port $kind $rf] value sram
      lassign [dict get $model $port $kind $rf] model_value
      set label [dict get {setup "setup" hold "hold" late "max" early "min"} $kind]
      if { $value == "-" || $model_value == "" } {
        lappend lines [format "%-16s %-6s %-5s %9s %9s %9s  %s" $port $label $rf $value \
          [expr { $model_value == "" ? "-" : [format %.1f $model_value] }] - "no path"]
        if { $value != "-" || $model_value != "" } {
          lappend failures "$port $label $rf timed on one side only"
        }
        continue
      }
      set difference [expr { $model_value - $value }]
      set note [expr { $sram ? "through an SRAM: estimate" : "" }]
      lappend lines [format "%-16s %-6s %-5s %9.1f %9.1f %9.1f  %s" $port $label $rf $value $model_value \
        $difference $note]
      set worst [expr { max($worst, abs($difference)) }]
      if { abs($difference) > $tolerance } {
        lappend failures [format "%s %s %s off by %.1f ps" $port $label $rf $difference]
      }
    }
  }
}
lappend lines "" "setup: latest arrival that meets setup; hold: earliest arrival that meets hold;"
lappend lines "max, min: latest and earliest arrival at the output; edge: at the port;"
lappend lines "difference: model - flat"
lappend lines [format "worst difference %.1f ps, tolerance %.1f ps" $worst $tolerance]
puts "liberty check at $corner ([file tail $lib], [file tail $early_lib]):"
puts [join $lines \n]

# Judge
if { [llength $missing] } {
  utl::error FLW 152 "liberty check: no arc in the model from clk to [join $missing {, }]"
}
if { [llength $failures] } {
  utl::error FLW 153 "liberty check at $corner: [llength $failures] figure(s) beyond $tolerance ps:\
    [join $failures {; }]"
}
set file [open $report w]
puts $file "liberty check at $corner: [file tail $lib] and [file tail $early_lib] against the flat block"
puts $file [join $lines \n]
close $file
note [format "%s: model within %.1f ps of the flat block (worst %.1f ps)" $corner $tolerance $worst]
