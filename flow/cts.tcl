# Clock tree

source [file dirname [info script]]/setup.tcl
load_stage $::env(CTS_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
note "input $::env(CTS_INPUT)"

# Take the SRAMs off the clock for now. The tree builder would put them on a
# tree of their own, clocked well before the flops; they are hung on the
# register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# Clock buffers are LVT only
set other_vt [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL INV*_ASAP7_75t_R INV*_ASAP7_75t_SL}]
set_dont_use $other_vt

# Clock wires are routed on M4 and up. The platform's clock estimate (51
# ohm/um) is far above M5's 19, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# The gates are the tree builder's macro sinks. An ICG's clock pin is small,
# so one buffer can take sixteen of them within 40 um, which saves a level
# over the default of four. Root nets get no rule here, since repair then
# stops on ODB-0445; the global route stage gives them one.
set start [clock seconds]
set dummy_loads {}
if { !$::env(CTS_DUMMY_LOADS) } {
  set dummy_loads -dont_use_dummy_load
}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -macro_clustering_size 16 \
  -macro_clustering_max_diameter 40 \
  -apply_ndr none \
  -repair_clock_nets \
  {*}$dummy_loads
note "clock_tree_synthesis took [expr { [clock seconds] - $start }] s"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock sinks
proc clock_sinks { } {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  return $sinks
}

# Flops, SRAMs and gates below a net, through buffers and gates
proc sinks_below { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name "[plain_name $inst]/[[$iterm getMTerm] getName]"
      if { [dict exists $::sinks $name] } {
        lappend found $name
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc late_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Drive the trunk from a buffer beside the pin. The port's driver, as the
# SDC gives it, would otherwise drive the long wire to the tree's root and
# add some 30 ps to every arrival.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr { [ord::dbu_to_microns [$pin_box xMax]] + 1.0 }]
set y [ord::dbu_to_microns [$pin_box yMin]]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk -location [list $x $y] \
  -buffer_name clkbuf_pin -net_name clk_trunk

# Hang each SRAM on the register tree: a buffer of its own beside its clock
# pin, fed from the input of the nearest leaf buffer that drives flops
# without a gate, so the SRAM sits at the flops' depth.
set leaves {}
set nets [list [$block findNet clk]]
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output == "NULL" } {
      continue
    }
    set drives_flops 0
    foreach load [$output getITerms] {
      if { [$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]] } {
        set drives_flops 1
      }
    }
    if { $drives_flops } {
      lappend leaves $inst
    } else {
      lappend nets $output
    }
  }
}
set count 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y) }]
    if { $distance < $nearest_distance } {
      set nearest_distance $distance
      set nearest $leaf
    }
  }
  set net [[$nearest findITerm A] getNet]
  set sram [plain_name [$iterm getInst]]
  $iterm connect $net
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$net getName] -load_pins [list $sram/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram_$count -net_name clknet_sram_$count
  note [format "%s clock from %s (%.1f um away)" $sram [$net getName] [ord::dbu_to_microns $nearest_distance]]
  incr count
}
estimate_parasitics -placement
set sinks [clock_sinks]

# Trim the tree builder's padding. It delays the register tree and the
# gates to match its own estimate of the gated branches, and overshoots by
# up to 90 ps. Remove delay buffers on the latest sink's path, nearest the
# sink first, as long as no sink below falls before the earliest arrival.
proc arrival_range { } {
  set late ""
  set early ""
  dict for {pin _} $::sinks {
    set arrival [late_arrival $pin]
    if { $late == "" || $arrival > [lindex $late 1] } {
      set late [list $pin $arrival]
    }
    if { $early == "" || $arrival < $early } {
      set early $arrival
    }
  }
  return [list {*}$late $early]
}

lassign [arrival_range] latest_pin latest floor
note [format "tree built: late arrivals at slow %.1f to %.1f ps" $floor $latest]
set removed 0
while { 1 } {
  # Delay buffers from the latest sink up to the root, nearest first
  set candidates {}
  set net [[sta::sta_to_db_pin [get_pins $latest_pin]] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match delaybuf* [$inst getName]] } {
      lappend candidates $inst
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }

  set chosen ""
  foreach inst $candidates {
    set name [plain_name $inst]
    set delay [expr { [late_arrival $name/Y] - [late_arrival $name/A] }]
    set earliest 1e9
    foreach pin [sinks_below [[$inst findITerm Y] getNet]] {
      set earliest [expr { min($earliest, [late_arrival $pin]) }]
    }
    if { $earliest - $delay >= $floor } {
      set chosen $name
      break
    }
  }
  if { $chosen == "" } {
    break
  }
  remove_buffers [list $chosen]
  estimate_parasitics -placement
  incr removed
  lassign [arrival_range] latest_pin latest
}
note [format "removed %d delay buffers: late arrivals at slow %.1f to %.1f ps" $removed $floor $latest]

# Split the long leaves. The tree builder's clusters behind a clock gate
# can spread as wide as the gate's flops: on release 1.2's first placement
# a leaf behind a lane's configuration read gate spanned 84 um, and sign-off
# read 60.045 ps of clock slew at typical at its far flops, over the limit
# of 60 (runs/hold-power.rst). Where a leaf's flops and its buffer span more
# than CTS_LEAF_MAX_SPAN_UM (x plus y), the leaf is cut at the widest gap
# between its flops along the longer axis, and the flops on one side go to
# a copy of the leaf buffer, fed from the same net, so that they keep their
# depth in the tree: the side farther from the buffer, with the copy at its
# centre, while the buffer moves to the centre of the side it keeps. Up to
# three passes. This comes after the padding is trimmed,
# which stops at the first sink whose path holds no delay buffer.
proc leaf_nets { } {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL"
         || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { ![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    dict lappend leaves [$net getName] $iterm
  }
  return $leaves
}

proc centre { items } {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign [[lindex $item 1] getAvgXY] ok x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { int($sum_x / [llength $items]) }] [expr { int($sum_y / [llength $items]) }]]
}

set split 0
set max_span [ord::microns_to_dbu $::env(CTS_LEAF_MAX_SPAN_UM)]
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set split_in_pass 0
  dict for {name loads} [leaf_nets] {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $width + $height <= $max_span || [llength $loads] < 2 } {
      continue
    }
    # Order the flops along the longer axis and cut at the widest gap
    set axis [expr { $width >= $height ? 0 : 1 }]
    set keyed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend keyed [list [expr { $axis ? $y : $x }] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set cut 1
    set widest -1
    for { set i 1 } { $i < [llength $keyed] } { incr i } {
      set gap [expr { [lindex $keyed $i 0] - [lindex $keyed [expr { $i - 1 }] 0] }]
      if { $gap > $widest } {
        set widest $gap
        set cut $i
      }
    }
    set low [lrange $keyed 0 [expr { $cut - 1 }]]
    set high [lrange $keyed $cut end]

    # The group nearer the buffer stays on it, and the buffer moves to that
    # group's centre; a copy takes the other group from its centre
    set driver_key [expr { $axis ? $driver_y : $driver_x }]
    set low_key [lindex [centre $low] $axis]
    set high_key [lindex [centre $high] $axis]
    if { abs($driver_key - $low_key) <= abs($driver_key - $high_key) } {
      set near $low
      set far $high
    } else {
      set near $high
      set far $low
    }
    $driver setLocation {*}[centre $near]
    set parent [[$driver findITerm A] getNet]
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split]
    set copy_net [odb::dbNet_create $block clknet_split_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    foreach item $far {
      set iterm [lindex $item 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[centre $far]
    $copy setPlacementStatus PLACED
    note [format "split leaf %s (pass %d): %.1f um across, %d of %d flops to %s" $name $pass \
      [ord::dbu_to_microns [expr { $width + $height }]] [llength $far] [llength $loads] [$copy getName]]
    incr split
    incr split_in_pass
  }
  if { !$split_in_pass } {
    break
  }
}
note "split $split clock leaves over $::env(CTS_LEAF_MAX_SPAN_UM) um"
estimate_parasitics -placement

unset_dont_use $other_vt

# Place the new buffers
detailed_placement
estimate_parasitics -placement
report_clock_latency

# Order the chains by clock leaf, then repair hold on the new order
source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

# Port budgets count from the built tree: read the SDC again
set ::clock_tree_built 1
read_constraints
report_slack

# Setup, then hold, at both corners. The hold margin (HOLD_MARGIN_PS in
# flow/config.mk) covers the step from estimated to extracted parasitics.
# Setup is repaired with scan_en held low, as mode func holds it. Neither
# sign-off mode times a path from scan_en (shift holds it at 1). Hold is
# repaired with scan_en free, so that the shift paths are repaired too.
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

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack

# Slack as sign-off's func mode sees it, with scan_en held low as the SDC
# holds it (the flow leaves it free)
set_case_analysis 0 [get_ports scan_en]
note "with scan_en held low:"
report_slack
unset_case_analysis [get_ports scan_en]
note "cells: [sta::network_leaf_instance_count]"
source [file dirname [info script]]/slice_check.tcl
write_stage 4_cts
