# Detailed route

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage $out/5_1_grt.odb
if { ![grt::have_routes] } {
  utl::error FLW 110 "detailed route: 5_1_grt.odb holds no global route"
}

# The global route's layers: signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Route, and keep the router's markers after each iteration, so that a run
# stopped for want of convergence still shows where they lie. ROUTE_END_ITER
# (config.mk) caps the iterations, so that a route that does not converge
# still ends within a session; its markers then stay in the report.
set route_args {}
if { [info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) != "" } {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
  note "router capped at iteration $::env(ROUTE_END_ITER)"
}
set start [clock seconds]
utl::teeStringBegin
detailed_route {*}$route_args \
  -output_drc $out/reports/5_route_drc.rpt \
  -output_maze $out/reports/5_route_maze.log \
  -drc_report_iter_step 1 \
  -verbose 1
set log [utl::teeStringEnd]
note "detailed_route took [expr { [clock seconds] - $start }] s"
# Markers and time of each iteration: the router's run time line follows
# each count of violations
set iteration 0
set count ""
foreach line [split $log \n] {
  if { [regexp {Number of violations = (\d+)} $line -> count] } {
    continue
  }
  if { $count != "" && [regexp {DRT-0267\].*elapsed time = (\d+):(\d+):(\d+)} $line -> hours minutes seconds] } {
    scan "$hours $minutes $seconds" "%d %d %d" hours minutes seconds
    note "router markers after iteration $iteration: $count, in [expr { 3600 * $hours + 60 * $minutes + $seconds }] s"
    incr iteration
    set count ""
  }
}

# Count the router's remaining markers
set violations 0
if { [file exists $out/reports/5_route_drc.rpt] } {
  set report [open $out/reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
note "router violations: $violations"

check_antennas -report_file $out/reports/drt_antennas.rpt
if { ![design_is_routed] } {
  utl::error FLW 111 "detailed route: some nets are not routed"
}

note "cells: [sta::network_leaf_instance_count]"
write_stage 5_2_route
