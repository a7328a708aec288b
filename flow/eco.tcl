# Post-route ECO

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage $out/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
if { ![design_is_routed] } {
  utl::error FLW 140 "eco: 5_2_route.odb is not fully routed"
}

# Extract the routed wires in a session of its own. Extraction rewrites
# the wires in memory and drops the router's patches, which this session
# must keep for the reroute and the database that it writes.
set input $out/5_2_route.odb
set spef $out/5_2_route.spef
set extract_script $out/5_3_eco_extract.tcl
file delete $spef
set script [open $extract_script w]
puts $script "read_db $input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef"
close $script
set start [clock seconds]
if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit $extract_script >@ stdout 2>@ stderr } message] } {
  utl::error FLW 141 "eco: extraction failed: $message"
}
if { ![file exists $spef] || [file size $spef] == 0 } {
  utl::error FLW 142 "eco: extraction wrote no parasitics to $spef"
}
note "extraction took [expr { [clock seconds] - $start }] s"

# Read the parasitics once for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read the constraints again, so that the port budgets take the mean clock
# arrival on extracted wires. Taken at load time, before the parasitics, it
# was 14 ps early, and this stage read +10.0 ps on a port path that sign-off
# read at -3.7 ps.
read_constraints
set_propagated_clock [all_clocks]

# Note the slew, load and fanout violators, counted from their report.
# sta::max_fanout_violation_count crashes here (signal 11 in
# sta::CheckFanouts::check).
proc report_violators { when } {
  set file $::out/reports/5_3_eco_violators_$when.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set check ""
  set report [open $file]
  while { [gets $report line] >= 0 } {
    if { [regexp {^max (slew|capacitance|fanout)} $line - check] } {
      continue
    }
    if { $check != "" && [string match "*(VIOLATED)" $line] } {
      dict incr counts $check
    }
  }
  close $report
  note [format "%s: slew violators %d, capacitance violators %d, fanout violators %d" $when \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

# Note the slack with scan_en free, then held low as func mode holds it
proc report_both_modes { } {
  report_slack
  set_case_analysis 0 [get_ports scan_en]
  note "with scan_en held low:"
  report_slack
  unset_case_analysis [get_ports scan_en]
}

# Report before repair
note "before repair, on extracted parasitics:"
report_violators before
report_both_modes

# Master, location and orientation of a cell
proc cell_place { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Sorted pins of a net
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record cells and nets before repair
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [cell_place $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set count_before [sta::network_leaf_instance_count]

# Use the layers of the global and detailed route stages
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_adjustments

# Let the global router follow the changes from here on
global_route -start_incremental

# Repair slew, capacitance and fanout. Nets left alone keep their
# extracted parasitics, and changed ones get placement estimates.
# Estimates from the global route stopped repair_design with RSZ-0074 (a
# tree from the database's guides that misses a pin); repair_timing
# switches to them itself while every net is routed, so it can stop the
# same way when repair_design has added nothing.
est::set_parasitics_src placement
set before [sta::network_leaf_instance_count]
repair_design -verbose
note "repair_design: [expr { [sta::network_leaf_instance_count] - $before }] cells added"

# Repair setup in func mode, to 25 ps above zero: the margin that the
# first pass had at sign-off (+24.8 ps), which the closure issue keeps. On
# the closing run's final database, with the constraints read after the
# parasitics, 10 endpoints at SS were under 30 ps, all of them
# u_spike_egress.rt_out_data bits behind rt_out_ready (worst -3.95 ps),
# so this margin touches those paths only.
set setup_margin 25
set_case_analysis 0 [get_ports scan_en]
set before [sta::network_leaf_instance_count]
repair_timing -setup -setup_margin $setup_margin -verbose
note "setup repair at a margin of $setup_margin ps: [expr { [sta::network_leaf_instance_count] - $before }] cells added"
unset_case_analysis [get_ports scan_en]

# Repair hold with scan_en free, to 7 ps above zero. On extracted wires the
# flow's hold slack equals sign-off's, so the margin of the earlier stages
# for the step from estimates (HOLD_MARGIN_PS, 9 ps) is not needed here.
# Sign-off aims at +6 ps, since a block's hold reads 4 to 6 ps worse in flat
# timing of a top than alone (signoff help closing, ASAP7 at 20,000 cells
# and more). Repair aims 1 ps higher because the reroute and the final
# extraction take part of what repair leaves: 0.8 ps on attempt 3's closing
# run and 2.4 ps on the closing run of 893ecd1 (runs/hold-power.rst).
# Hold repair backs out a buffer that takes the worst setup slack below
# its setup margin, which is 0 unless given. A trial of this stage on the
# closing run's routed database, without the setup margin here, took the
# worst setup slack at SS from +36.6 ps to +0.2 ps with 21 hold buffers.
set hold_margin 7
# Free the delay cells for hold repair only
set hold_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $hold_cells
set before [sta::network_leaf_instance_count]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
note "hold repair at a margin of $hold_margin ps: [expr { [sta::network_leaf_instance_count] - $before }] cells added"
set_dont_use $hold_cells

# Report after repair, as repair saw it
note "after repair, before placement:"
report_violators repaired
report_both_modes

# Sort the cells into unchanged, resized, added and removed
set unchanged {}
set resized 0
set added 0
set remaining [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places_before $name] } {
    incr added
    continue
  }
  dict set remaining $name 1
  if { [lindex [dict get $places_before $name] 0] == [[$inst getMaster] getName] } {
    lappend unchanged $inst
  } else {
    incr resized
  }
}
set removed [expr { [dict size $places_before] - [dict size $remaining] }]
note "repair: $added cells added, $resized resized, $removed removed"

# Copy the input when repair changed nothing
if { !$added && !$resized && !$removed } {
  file copy -force $input $out/5_3_eco.odb
  # Date the copy now: it keeps the input's date, which is older than this
  # stage's stamp, and make would then run the stage again every time
  file mtime $out/5_3_eco.odb [clock seconds]
  note "repair changed nothing: 5_3_eco.odb is a copy of 5_2_route.odb"
  note "wrote 5_3_eco.odb after [expr { [clock seconds] - $::stage_start }] s"
  exit
}

# Place new and resized cells only. Lock every unchanged cell, then give
# each its own status back, so that the bit-slice flops stay FIRM.
set statuses {}
foreach inst $unchanged {
  lappend statuses [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged status $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# Find the cells that abut a new, resized or moved cell in its row. A new
# neighbour can take a pin's last access point, and the router then stops
# with DRT-1231 on a net that was not touched, so those nets are routed
# again as well.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set margin [ord::microns_to_dbu 0.2]
set neighbours [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places_before $name] && [dict get $places_before $name] == [cell_place $inst] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $rows [$box yMin]] } {
    continue
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if { $x1 >= [$box xMin] - $margin && $x0 <= [$box xMax] + $margin && $other != $inst } {
      dict set neighbours [$other getName] $other
    }
  }
}

# Unroute each net whose pins changed, whose cells moved or were resized,
# or which reaches a neighbour of such a cell (clock nets excepted)
set touched [dict create]
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK" } {
      dict set touched [$net getName] 1
    }
  }
}
note "cells next to a changed cell: [dict size $neighbours], their nets: [dict size $touched]"
set unrouted 0
set new_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    incr new_nets
    continue
  }
  set name [$net getName]
  set changed [expr { [dict exists $touched $name] || ![dict exists $pins_before $name] \
    || [dict get $pins_before $name] != [net_pins $net] }]
  foreach iterm [$net getITerms] {
    if { $changed } {
      break
    }
    set inst [$iterm getInst]
    set changed [expr { [dict get $places_before [$inst getName]] != [cell_place $inst] }]
  }
  if { $changed } {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
note "nets to route: $unrouted unrouted, $new_nets new"

# Route the changed nets globally
global_route -end_incremental

# Route the changed nets in detail. ECO_ROUTE_END_ITER (config.mk) caps the
# router's iterations, as ROUTE_END_ITER does for the detailed route: 0
# stops it after its first.
set route_args {}
if { [info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) != "" } {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITER)
  note "router capped at iteration $::env(ECO_ROUTE_END_ITER)"
}
set drc_report $out/reports/5_3_eco_drc.rpt
file delete $drc_report

# Route, and route again after DRT-1231. The router can stop on a pin
# without an access point on a net that was not touched (here, pins of
# abutted bit-slice flops): unroute such nets too. Each try repeats the
# router's pin access, 26 minutes on 4 threads. A pin on a net that is
# unrouted already stops the stage, since another try would meet it again.
set rerouted [expr { $unrouted + $new_nets }]
set start [clock seconds]
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route {*}$route_args \
      -output_drc $drc_report \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  set unrouted_again 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unrouted_again
      incr rerouted
      note "DRT-1231 on $pin: unrouted [$net getName]"
    }
  }
  if { $attempt >= 4 || !$unrouted_again } {
    utl::error FLW 143 "eco: detailed_route failed ([llength $pins] pins without an\
      access point on nets being routed, first [lindex $pins 0]): $message"
  }
  note "routing again after unrouting $unrouted_again more nets"
}
note "detailed_route took [expr { [clock seconds] - $start }] s"

# Count the router's remaining markers
set markers 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
note "router markers: $markers"

check_antennas -report_file $out/reports/5_3_eco_antennas.rpt
if { ![design_is_routed -verbose] } {
  utl::error FLW 144 "eco: some nets are not routed after the reroute"
}

# No timing after the reroute here: on global route estimates the closing
# run read hold at -25.4 ps, where the finish stage read +3.9 ps on the
# extracted wires. The finish stage extracts and reports.
note "cells: [sta::network_leaf_instance_count], [expr { [sta::network_leaf_instance_count] - $count_before }] added;\
  nets rerouted: $rerouted; router markers: $markers"
source [file dirname [info script]]/slice_check.tcl
write_stage 5_3_eco
