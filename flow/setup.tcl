# Common set-up of the physical stages

# The Makefile runs each stage through the ORFS Makefile's "run" target, so
# the platform's and flow/config.mk's settings arrive as environment
# variables. FLOW_OUT is the build folder.
set out $::env(FLOW_OUT)
set stage_start [clock seconds]

source $::env(PLATFORM_TCL)

# Liberty at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Read the netlist or the previous stage's database, then the constraints
proc load_stage { input } {
  if { [file extension $input] == ".v" } {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $input
  }
  read_constraints
  source $::env(SET_RC_TCL)
  pad_mux_cells
}

# Keep a free site on each side of the register file's multiplexer cells.
# Their input pins stand 0.054 um apart under few M2 tracks, and where the
# placer packed them side by side over the register-file rows of 1.0, pin
# conflicts inside these cells made half of the router's markers after its
# second iteration (runs/route-time.rst).
proc pad_mux_cells { } {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(OA33x2|OAI22x1|OA22x2)_ASAP7} [$master getName]] } {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
}

# Read the SDC and stop on any warning it raises, such as a name that
# matches nothing (STA-0366 and kin): such a constraint is silently lost.
proc read_constraints { } {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if { [llength $warnings] } {
    utl::error FLW 1 "SDC $::env(SDC_FILE) raised [llength $warnings]\
      warning(s), first: [lindex $warnings 0]"
  }

  # Leave scan_en free in the flow, so that repair buffers its 12,000 loads
  # and timing repair sees the shift paths and the functional paths at once.
  # Sign-off's modes hold scan_en constant by case analysis (0 in func, 1 in
  # shift), so no path from it is timed there, and the flow leaves those
  # paths untimed too rather than spend buffers on them.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Capacity that global route may plan on each layer, at global route and in
# the ECO. The first full pass, at the platform's 0.25 on every layer,
# filled 80 to 90% of M2 to M5 over the register-file rows without overflow,
# and the router then left most of its markers there on M2 and M3, where the
# cells' pins take the tracks. Global route plans less on M2 and M3 and more
# on M5 to M7, which it used at 3 to 20%. On the second pass's tree
# (runs/closure-pass.rst, trial G1), 0.65 and 0.55 on M2 and M3 and 0.15
# above, in place of 0.50, 0.40, 0.25 and 0.20, moved 31% of M2's demand
# and 17% of M3's to M4 and M5 (M4-M5 still at 36 to 40% of their
# resource), for 0.6% more wire and no overflow.
proc set_layer_adjustments { } {
  foreach {layer adjustment} { M2 0.65 M3 0.55 M4 0.15 M5 0.15 M6 0.15 M7 0.15 } {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Append a line to the run notes and print it
proc note { text } {
  set line "$::env(FLOW_STAGE): $text"
  puts "NOTE $line"
  set notes [open $::env(FLOW_OUT)/notes.txt a]
  puts $notes $line
  close $notes
}

# Instance name without the Verilog escapes that odb keeps ("u\[0\]")
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# Lane geometry: the west strip, then one slab a lane, west to east.
# The lane count is the number of microcode SRAMs.
set west_strip 15.0
proc lane_count { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
      incr count
    }
  }
  return $count
}

proc lane_slab { lane } {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set width [expr { ($x1 - $x0 - $::west_strip) / [lane_count] }]
  set west [expr { $x0 + $::west_strip + $lane * $width }]
  return [list $west [expr { $west + $width }]]
}

# Note the worst and total negative setup slack at the slow corner and the
# worst hold slack at the fast corner (OpenSTA answers in seconds)
proc report_slack { } {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  note [format "setup at slow: worst %.1f ps, total %.1f ps, %d endpoints failing; hold at fast: worst %.1f ps" \
    [expr { [sta::worst_slack_scene $slow max] * 1e12 }] \
    [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e12 }] \
    [sta::endpoint_violation_count max] \
    [expr { [sta::worst_slack_scene $fast min] * 1e12 }]]
}

proc write_stage { name } {
  write_db $::env(FLOW_OUT)/$name.odb
  note "wrote $name.odb after [expr { [clock seconds] - $::stage_start }] s"
}
