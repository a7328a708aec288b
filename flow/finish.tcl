# Fill and final views

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage $out/5_3_eco.odb
set block [ord::get_db_block]

# Fill the rows with fillers only. Decap cells have first-metal shapes that
# can break spacing to wires placed by the router.
set fillers {}
foreach cell $::env(FILL_CELLS) {
  if { [string match FILLER* $cell] } {
    lappend fillers $cell
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Placed cells (fill and taps aside) and utilization (cells, taps and SRAMs
# over the core)
set cells 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master getType] == "CORE_SPACER" } {
    continue
  }
  set used_area [expr { $used_area + $area }]
  if { ![$master isBlock] && [$master getType] != "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
note [format "placed cells %d, cell area %.1f um2, utilization %.1f%%" \
  $cells $cell_area [expr { 100 * $used_area / $core_area }]]

# Fill and taps carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical_only [$master getName]
    }
  }
}

# The database and the DEF go out before extraction, which drops the
# router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells $physical_only

# Extracted parasitics, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/6_final.spef
}

# Read the constraints again, so that the port budgets take the mean clock
# arrival on extracted wires. Taken at load time, before the parasitics, it
# was 14 ps early, and this stage read +10.0 ps on a port path that sign-off
# read at -3.7 ps.
read_constraints
set_propagated_clock [all_clocks]
report_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slack as sign-off's func mode sees it, with scan_en held low as the SDC
# holds it (the flow leaves it free)
set_case_analysis 0 [get_ports scan_en]
note "with scan_en held low:"
report_slack
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
unset_case_analysis [get_ports scan_en]

# Static drop with the flow's own activity at the slow corner. The
# platform gives M8 and M9 no resistance, which stops the analysis: take
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {net supply} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $supply
  analyze_power_grid -net $net -corner slow -voltage_file $out/reports/ir_$net.csv

  # Find the worst node in the file of node voltages
  set worst ""
  set voltages [open $out/reports/ir_$net.csv]
  gets $voltages
  while { [gets $voltages line] >= 0 } {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr { abs($voltage - $supply) }]
    if { $worst == "" || $drop > [lindex $worst 0] } {
      set worst [list $drop $x $y $inst]
    }
  }
  close $voltages
  lassign $worst drop x y inst
  note [format "%s: worst drop %.1f mV (%.2f%% of 0.63 V) at (%.1f, %.1f) um, %s" \
    $net [expr { 1000 * $drop }] [expr { 100 * $drop / 0.63 }] $x $y $inst]
}

note "wrote 6_final.odb, .def, .v and .spef after [expr { [clock seconds] - $::stage_start }] s"
