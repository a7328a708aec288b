# Global placement

source [file dirname [info script]]/setup.tcl
load_stage $out/3_1_slice.odb
set_dont_use $::env(DONT_USE_CELLS)

# Routing layers and capacity for the placer's routability mode
source $::env(FASTROUTE_TCL)

# Give every port its own buffer beside its pin
buffer_ports

set options [list -density $::env(PLACE_DENSITY) -routability_driven]
if { $::env(GPL_TIMING_DRIVEN) } {
  lappend options -timing_driven
}
# Cap the density of each lane's bit-slice band and of the FIFO rows above
# it. The band's flops stand on fixed sites and fill about 30% of it, and a
# uniform target lets the logic round them fill it to 70%, where the router
# fails. With the cap on the band alone, 1.0 put 725 register-file
# multiplexer cells in the FIFO rows, which held 56% against 44% in the
# register file's logic rows. The caps go again before legalisation, since
# the detailed placer takes any blockage as hard.
set band_cap 50
array set bands {}
set sites [open $out/slice_sites.tsv]
while { [gets $sites line] >= 0 } {
  lassign [split $line \t] name x y lane
  if { [string match #* $line] || ![string is integer -strict $lane] } {
    continue
  }
  if { ![info exists bands($lane)] } {
    set bands($lane) [list $x $y $x $y]
  }
  lassign $bands($lane) x0 y0 x1 y1
  set bands($lane) [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] [expr { max($y1, $y) }]]
}
close $sites
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set caps {}
foreach lane [lsort [array names bands]] {
  lassign $bands($lane) x0 y0 x1 y1
  set cap [odb::dbBlockage_create $block $x0 $y0 [expr { $x1 + 25 * [$site getWidth] }] [[$block getCoreArea] yMax]]
  $cap setSoft
  $cap setMaxDensity $band_cap
  lappend caps $cap
}
note "band density caps of $band_cap% on [llength $caps] lanes"

# Timing-driven weights follow mode func, with scan_en held low. Neither
# sign-off mode times a path from scan_en: func holds it at 0, shift at 1.
set_case_analysis 0 [get_ports scan_en]
global_placement {*}$options
unset_case_analysis [get_ports scan_en]
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

# Tie the new buffers' supplies
global_connect

estimate_parasitics -placement
report_slack
source [file dirname [info script]]/slice_check.tcl
write_stage 3_2_global
