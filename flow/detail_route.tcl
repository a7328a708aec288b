# Detailed route

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage $out/5_1_grt.odb
if { ![grt::have_routes] } {
  utl::error FLW 110 "detailed route: 5_1_grt.odb holds no global route"
}

# The global route's layers: signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# First full pass: the router's first iteration only, so that the whole
# sign-off runs on a routed block within a session. On this placement the
# router took 30 to 45 minutes an iteration and had 15,000 markers left in
# its fourth, and the markers of this pass show where the placement must change.
set start [clock seconds]
detailed_route \
  -droute_end_iter 0 \
  -output_drc $out/reports/5_route_drc.rpt \
  -output_maze $out/reports/5_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
note "detailed_route took [expr { [clock seconds] - $start }] s"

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
