# Boxes of a placed or routed block, for flow/picture.py

source [file dirname [info script]]/setup.tcl
set stage [expr { [info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place" }]
read_db $out/$stage.odb
set block [ord::get_db_block]

# One line for each outline, placed instance and signal pin: kind and box in
# dbu. Flops on scripted sites are "slice", other flops "flop".
set scripted [dict create]
set sites [open $out/slice_sites.tsv]
while { [gets $sites line] >= 0 } {
  if { ![string match #* $line] } {
    dict set scripted [lindex [split $line \t] 0] 1
  }
}
close $sites

set boxes [open $out/$stage.boxes w]
puts $boxes "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $boxes "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    set kind macro
  } elseif { [dict exists $scripted [$inst getName]] } {
    set kind slice
  } elseif { [string match SDF* $master] || [string match DFF* $master] } {
    set kind flop
  } elseif { [string match TAPCELL* $master] } {
    set kind tap
  } elseif { [string match ICG* $master] } {
    set kind gate
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $boxes
