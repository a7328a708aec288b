# Global route

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage $out/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Signals on M2 to M7, clocks on M4 to M7; M1 holds the cells' pins, and
# M8 and M9 carry the supply
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_adjustments

# The clock network: every net from the clock pin through buffers and gates
# to the sinks. Nets that the tree step added are marked as clock nets too.
# Above the gates, nets that drive only buffers are the trunk and branches.
set clock_nets {}
set trunk_nets {}
set nets [list [list [$block findNet clk] 0]]
while { [llength $nets] } {
  set nets [lassign $nets item]
  lassign $item net gated
  lappend clock_nets $net
  set branch 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] } {
      set branch 0
    }
    if { [regexp {^(BUF|ICG)} $master] } {
      set below [expr { $gated || [string match ICG* $master] }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [list [$output getNet] $below]
        }
      }
    }
  }
  if { $branch && !$gated } {
    lappend trunk_nets $net
  }
}
foreach net $clock_nets {
  $net setSigType CLOCK
}

# Double spacing on the trunk and branches, at the normal width. Each joint
# of a double-width wire with a via breaks the rectangle-only rule of M2 to
# M5, and those joints left 81 of the router's last 84 markers on 1.0.
create_ndr -name clock_trunk -spacing { *2 }
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}
note "[llength $clock_nets] clock nets, trunk rule on [llength $trunk_nets]"

global_route -congestion_report_file $out/reports/congestion.rpt -verbose

# Congestion maps: routing usage over capacity, in tiles of 10 x 10
# gcells, north side up, for M2-M3 (pins and local wires), M4-M5 and
# M6-M7. The fullest gcell of each layer is noted too.
proc congestion_map { file } {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set tile 10
  set columns [expr { ([llength $grid_x] + $tile - 1) / $tile }]
  set rows [expr { ([llength $grid_y] + $tile - 1) / $tile }]
  set tile_um [ord::dbu_to_microns [expr { [lindex $grid_x $tile] - [lindex $grid_x 0] }]]
  # Tiles mostly over an SRAM count its obstructions as used: shown as "."
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    for { set i 0 } { $i < $columns } { incr i } {
      for { set j 0 } { $j < $rows } { incr j } {
        set x0 [lindex $grid_x [expr { $i * $tile }]]
        set y0 [lindex $grid_y [expr { $j * $tile }]]
        set x1 [expr { $x0 + ([lindex $grid_x 1] - [lindex $grid_x 0]) * $tile }]
        set y1 [expr { $y0 + ([lindex $grid_y 1] - [lindex $grid_y 0]) * $tile }]
        set width [expr { min($x1, [$box xMax]) - max($x0, [$box xMin]) }]
        set height [expr { min($y1, [$box yMax]) - max($y0, [$box yMin]) }]
        if { $width > 0 && $height > 0 && 2 * $width * $height > ($x1 - $x0) * ($y1 - $y0) } {
          set over_sram($i,$j) 1
        }
      }
    }
  }

  set map [open $file w]
  foreach pair {{M2 M3} {M4 M5} {M6 M7}} {
    array unset usage
    array unset capacity
    for { set i 0 } { $i < $columns } { incr i } {
      for { set j 0 } { $j < $rows } { incr j } {
        set usage($i,$j) 0.0
        set capacity($i,$j) 0.0
      }
    }
    foreach name $pair {
      set layer [[ord::get_db_tech] findLayer $name]
      set fullest 0.0
      set fullest_at ""
      for { set i 0 } { $i < [llength $grid_x] } { incr i } {
        for { set j 0 } { $j < [llength $grid_y] } { incr j } {
          set cell_capacity [$grid getCapacity $layer $i $j]
          set cell_usage [$grid getUsage $layer $i $j]
          set key "[expr { $i / $tile }],[expr { $j / $tile }]"
          set usage($key) [expr { $usage($key) + $cell_usage }]
          set capacity($key) [expr { $capacity($key) + $cell_capacity }]
          if { $cell_capacity > 0 && $cell_usage / double($cell_capacity) > $fullest } {
            set fullest [expr { $cell_usage / double($cell_capacity) }]
            set fullest_at [format "(%.1f, %.1f)" [ord::dbu_to_microns [lindex $grid_x $i]] \
              [ord::dbu_to_microns [lindex $grid_y $j]]]
          }
        }
      }
      note [format "%s: fullest gcell %.0f%% at %s um" $name [expr { 100 * $fullest }] $fullest_at]
    }
    puts $map "[join $pair -]: usage over capacity in tenths (X for full), tiles of $tile_um um, north up"
    for { set j [expr { $rows - 1 }] } { $j >= 0 } { incr j -1 } {
      set line [format "%6.1f " [expr { $j * $tile_um }]]
      for { set i 0 } { $i < $columns } { incr i } {
        if { [info exists over_sram($i,$j)] } {
          append line "."
          continue
        }
        set level [expr { int(10.0 * $usage($i,$j) / $capacity($i,$j)) }]
        append line [expr { $level >= 10 ? "X" : $level }]
      }
      puts $map $line
    }
    puts $map ""
  }
  close $map
  puts [exec cat $file]
}
congestion_map $out/reports/congestion_map.txt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
note "before repair:"
report_slack

# Repair on the global route's parasitics: slew, capacitance and fanout with
# a margin for the step to extracted wires, then setup with scan_en held low
# as mode func holds it, then hold at both corners with scan_en free, so
# that the shift paths keep their hold repair. Only the changed nets are
# routed again.
set before [sta::network_leaf_instance_count]
repair_design -slew_margin 20 -cap_margin 20 -verbose
note "repair_design: [expr { [sta::network_leaf_instance_count] - $before }] cells added"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

set_case_analysis 0 [get_ports scan_en]
set before [sta::network_leaf_instance_count]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
note "setup repair: [expr { [sta::network_leaf_instance_count] - $before }] cells added"
unset_case_analysis [get_ports scan_en]
# Free the delay cells for hold repair only
set hold_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $hold_cells
set before [sta::network_leaf_instance_count]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) -verbose
note "hold repair: [expr { [sta::network_leaf_instance_count] - $before }] cells added"
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_timing.rpt
global_connect
estimate_parasitics -global_routing
report_slack

# Slack as sign-off's func mode sees it, with scan_en held low as the SDC
# holds it (the flow leaves it free)
set_case_analysis 0 [get_ports scan_en]
note "with scan_en held low:"
report_slack
unset_case_analysis [get_ports scan_en]

# Antennas
if { [check_antennas -report_file $out/reports/grt_antennas.rpt] } {
  repair_antennas -iterations 5 -ratio_margin 30
  if { [check_antennas -report_file $out/reports/grt_antennas.rpt] } {
    utl::error FLW 112 "global route: antenna violations remain after repair"
  }
}

note "cells: [sta::network_leaf_instance_count]"
source [file dirname [info script]]/slice_check.tcl
write_stage 5_1_grt
