# Checks of the final database

# FINAL_CHECK picks one: slvt (SLVT share of the cells) or slice (bit-slice
# sites)
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $out/6_final.odb
set block [ord::get_db_block]

switch $::env(FINAL_CHECK) {
  slvt {
    # Count logic cells by Vt; fill, taps and SRAMs carry no Vt of their own
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
        continue
      }
      if { ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] } {
        utl::error FLW 130 "final check: no Vt in the name of [$master getName]"
      }
      dict incr counts $vt
      incr total
    }
    set share [expr { 100.0 * [dict get $counts SL] / $total }]
    note [format "final cells by Vt: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT) of %d" \
      [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $total]
    if { $share > 32.0 } {
      utl::error FLW 131 [format "final check: SLVT share %.1f%%, above the specification's 32%%" $share]
    }
  }
  slice {
    source [file dirname [info script]]/slice_check.tcl
  }
  default {
    utl::error FLW 132 "final check: unknown FINAL_CHECK $::env(FINAL_CHECK)"
  }
}
