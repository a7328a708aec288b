# Floorplan targets

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set problems {}

# outline: 2:1, long side east to west
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set ratio [expr { $core_width / $core_height }]
if { abs($ratio - 2.0) > 0.02 } {
  lappend problems [format "core %.3f x %.3f um is %.3f:1, not 2:1" $core_width $core_height $ratio]
}
if { abs($core_width - $::env(CORE_WIDTH_UM)) > 0.001 || abs($core_height - $::env(CORE_HEIGHT_UM)) > 0.001 } {
  lappend problems [format "core %.3f x %.3f um, not the frozen outline %.3f x %.3f um" \
    $core_width $core_height $::env(CORE_WIDTH_UM) $::env(CORE_HEIGHT_UM)]
}
set die [$block getDieArea]
if { [$core xMin] <= [$die xMin] || [$core yMin] <= [$die yMin]
     || [$core xMax] >= [$die xMax] || [$core yMax] >= [$die yMax] } {
  lappend problems "core does not lie inside the die"
}

# starting utilization from the flow's setting and from the cells
if { $::env(CORE_UTILIZATION) != 54 } {
  lappend problems "CORE_UTILIZATION is $::env(CORE_UTILIZATION), not the specification's 54"
}

# The starting cell area is the synthesized netlist's, before the flow swaps,
# adds or removes cells, so take it from that netlist's instances
set netlist [open $::out/1_synth.v]
set text [read $netlist]
close $netlist
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
  dict incr counts $master
}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    continue
  }
  set area [expr { $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $cell_area == 0.0 || $macro_area == 0.0 } {
  lappend problems "no cells or no macros read from $::out/1_synth.v"
}
set core_area [expr { $core_width * $core_height }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
# A starting utilization off 54% is a miss. It stays open, not failing, only
# while signoff/pending lists it under floorplan_utilization.
if { abs($utilization - 54.0) > 1.0 } {
  set pending_rows ""
  if { [file exists $::env(FLOORPLAN_PENDING)] } {
    set pending_file [open $::env(FLOORPLAN_PENDING)]
    set pending_rows [read $pending_file]
    close $pending_file
  }
  if { [regexp -line {^floorplan_utilization\s} $pending_rows] } {
    note [format "floorplan: OPEN, starting utilization %.1f%%, not 54%%, listed in %s" \
      $utilization $::env(FLOORPLAN_PENDING)]
  } else {
    lappend problems [format "starting utilization %.1f%%, not 54%%" $utilization]
  }
}

# keep-outs: macros on the south edge, flush with the core, with soft
# blockages beside their pin edges
set soft 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    incr soft
  }
}
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  if { [[$inst getBBox] yMin] != [$core yMin] } {
    lappend problems "[plain_name $inst] is not flush with the core's south edge"
  }
}
if { $soft < $macros } {
  lappend problems "$soft soft blockages for $macros macros"
}

# pin sides: the clock southmost on the west edge, router, timestep and scan
# on the west with scan south of the router, synapse on the north above lanes 0 and 1
set lane0 [lane_slab 0]
set lane1 [lane_slab 1]
set west_edge [$die xMin]
set north_edge [$die yMax]
set lowest_router ""
set highest_scan ""
set lowest_west ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { ![llength $bpins] } {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [string match syn_* $name] } {
    if { $layer != "M5" || [$box yMax] != $north_edge } {
      lappend problems "$name is not an M5 pin on the north edge"
    }
    set x_um [ord::dbu_to_microns $x]
    if { $x_um < [lindex $lane0 0] || $x_um > [lindex $lane1 1] } {
      lappend problems "$name is not above lanes 0 and 1"
    }
    continue
  }
  if { $layer != "M4" || [$box xMin] != $west_edge } {
    lappend problems "$name is not an M4 pin on the west edge"
  }
  if { $lowest_west == "" || $y < [lindex $lowest_west 1] } {
    set lowest_west [list $name $y]
  }
  if { [string match rt_* $name] && ($lowest_router == "" || $y < $lowest_router) } {
    set lowest_router $y
  }
  if { [string match scan_* $name] && ($highest_scan == "" || $y > $highest_scan) } {
    set highest_scan $y
  }
}
if { [lindex $lowest_west 0] != "clk" } {
  lappend problems "the southmost west pin is [lindex $lowest_west 0], not clk"
}
if { $highest_scan == "" || $lowest_router == "" || $highest_scan >= $lowest_router } {
  lappend problems "scan pins are not all south of the router pins"
}

# routing layers: signals on M2 to M7, supply pins on M9
if { $::env(MIN_ROUTING_LAYER) != "M2" || $::env(MAX_ROUTING_LAYER) != "M7" } {
  lappend problems "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    lappend problems "no $net_name net"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if { ![llength $pin_layers] || [lsort -unique $pin_layers] != "M9" } {
    lappend problems "$net_name pins on [lsort -unique $pin_layers], not M9"
  }
}

note [format "floorplan: core %.3f x %.3f um, starting utilization %.1f%%, %d macros, %d soft blockages" \
  $core_width $core_height $utilization $macros $soft]
if { [llength $problems] } {
  error "[llength $problems] problem(s): [join [lrange $problems 0 4] {; }]"
}
