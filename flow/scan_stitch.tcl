# Scan chain stitching

source [file dirname [info script]]/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
load_stage $::env(SCAN_INPUT)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Centre of an instance or a port's pin in microns
proc centre { object } {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# The instance pin that drives a net, or "" for a port
proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell != "" && [$cell is_buffer] }]
}

proc is_tie { inst } {
  return [expr { [[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW} }]
}

proc input_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 62 "no port $name"
  }
  return [$bterm getNet]
}

# Sort the flops from the clock gates
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    continue
  }
  if { [$inst findITerm GCLK] != "NULL" } {
    lappend gates $inst
  } elseif { [$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL"
             && [$inst findITerm QN] != "NULL" } {
    lappend flops $inst
  } else {
    utl::error FLW 60 "[plain_name $inst] is a [$master getName], which is not a scan flop"
  }
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 61 "only $flop_count scan flops found"
}

# Record every placement, to compare at the end
proc placements { } {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [list [$inst getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $places]
}
set places_before [placements]

# Every scan enable must come from scan_en, straight or through the buffer
# tree that repair built for its 12,000 loads. Connect any other to the port.
proc from_scan_en { net scan_en } {
  while { $net != $scan_en } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 1
}
set scan_en [port_net scan_en]
set enables_moved 0
foreach inst [concat $flops $gates] {
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if { $net == "NULL" || ![from_scan_en $net $scan_en] } {
    $pin disconnect
    $pin connect $scan_en
    incr enables_moved
  }
}
note "scan enables: $flop_count flops and [llength $gates] clock gates from scan_en,\
  $enables_moved connected to it here"

# Group the flops into units: the flops of one clock gate in one row, or a
# single flop on the ungated clock. A unit is kept whole on its chain and
# walked west to east or back, so that gated flops follow each other.
set flop_index 0
foreach flop $flops {
  lassign [centre $flop] x y
  set source [driver [[$flop findITerm CLK] getNet]]
  set gate ""
  if { $source != "" && [[$source getMTerm] getName] == "GCLK" } {
    set gate [[$source getInst] getName]
  }
  set flop_inst($flop_index) $flop
  set flop_x($flop_index) $x
  set flop_y($flop_index) $y
  set flop_gate($flop_index) $gate
  if { $gate == "" } {
    set members([list "" $flop_index]) [list $flop_index]
  } else {
    lappend members([list $gate $y]) $flop_index
  }
  incr flop_index
}

proc make_unit { flop_list gate } {
  global unit_count unit_members unit_gate unit_y unit_west unit_east flop_x flop_y
  set id [incr unit_count]
  set unit_members($id) $flop_list
  set unit_gate($id) $gate
  set unit_y($id) $flop_y([lindex $flop_list 0])
  set unit_west($id) $flop_x([lindex $flop_list 0])
  set unit_east($id) $flop_x([lindex $flop_list end])
  return $id
}

set unit_count 0
set by_place {}
foreach key [array names members] {
  set sorted {}
  foreach member $members($key) {
    lappend sorted [list $member $flop_x($member)]
  }
  set flop_list {}
  foreach pair [lsort -real -index 1 $sorted] {
    lappend flop_list [lindex $pair 0]
  }
  set id [make_unit $flop_list [lindex $key 0]]
  lappend by_place [list $id $unit_y($id) $unit_west($id)]
}
set by_place [lsort -real -index 1 [lsort -real -index 2 $by_place]]
note "units: $unit_count for $flop_count flops"

# Cut the units, south to north and west to east within a row, into eight
# bands of equal flop count. A cut moves to the nearest unit edge if that
# costs at most 1% of a chain, and splits the unit otherwise.
set tolerance [expr { max(1, $flop_count / $chain_count / 100) }]
set chain 0
set taken 0
set bands [lrepeat $chain_count {}]
set pending {}
set place 0
while { $pending != "" || $place < [llength $by_place] } {
  if { $pending != "" } {
    set id $pending
    set pending {}
  } else {
    set id [lindex $by_place $place 0]
    incr place
  }
  set size [llength $unit_members($id)]
  set target [expr { ($flop_count * ($chain + 1) + $chain_count / 2) / $chain_count }]
  if { $chain == $chain_count - 1 || $taken + $size < $target } {
    lset bands $chain [concat [lindex $bands $chain] $id]
    incr taken $size
    continue
  }
  set before [expr { $target - $taken }]
  set after [expr { $taken + $size - $target }]
  if { $before > 0 && $before <= $tolerance && $before <= $after } {
    incr chain
    set pending $id
  } elseif { $after <= $tolerance } {
    lset bands $chain [concat [lindex $bands $chain] $id]
    incr taken $size
    incr chain
  } else {
    set west [make_unit [lrange $unit_members($id) 0 [expr { $before - 1 }]] $unit_gate($id)]
    set pending [make_unit [lrange $unit_members($id) $before end] $unit_gate($id)]
    lset bands $chain [concat [lindex $bands $chain] $west]
    incr taken $before
    incr chain
  }
}

# Ends of a unit in the order in which it is walked
proc unit_ends { id forward } {
  global unit_members flop_x flop_y
  set first [lindex $unit_members($id) 0]
  set last [lindex $unit_members($id) end]
  set west [list $flop_x($first) $flop_y($first)]
  set east [list $flop_x($last) $flop_y($last)]
  if { $forward } {
    return [list $west $east]
  }
  return [list $east $west]
}

# Walk a band in an even number of tracks about 6 um high, east along the
# first and west along the next, so that the chain starts and ends on the
# west side. Within a track, the next unit is the nearest, with a cost for
# each micron that it lies ahead of the rearmost unit left (which keeps the
# walk from leaving stragglers behind) and a bonus for staying on one gate.
set track_height 6.0
set lead_cost 1.0
set gate_bonus 5.0
proc walk_band { units start } {
  global unit_y unit_west unit_east unit_gate unit_members track_height lead_cost gate_bonus
  set y_min [tcl::mathfunc::min {*}[lmap id $units { set unit_y($id) }]]
  set y_max [tcl::mathfunc::max {*}[lmap id $units { set unit_y($id) }]]
  set tracks [expr { max(2, 2 * round(($y_max - $y_min) / (2 * $track_height))) }]
  set height [expr { max(($y_max - $y_min) / $tracks, 0.001) }]
  set lists [lrepeat $tracks {}]
  foreach id $units {
    set track [expr { min($tracks - 1, int(($unit_y($id) - $y_min) / $height)) }]
    lset lists $track [concat [lindex $lists $track] $id]
  }

  set position $start
  set last_gate ""
  set order {}
  for { set track 0 } { $track < $tracks } { incr track } {
    set eastward [expr { $track % 2 == 0 }]
    set left [lindex $lists $track]
    while { [llength $left] } {
      set rear Inf
      foreach id $left {
        set lead [expr { $eastward ? $unit_west($id) : -$unit_east($id) }]
        set rear [expr { min($rear, $lead) }]
      }
      set best_cost Inf
      lassign $position x y
      set slot 0
      foreach id $left {
        set to_west [expr { abs($x - $unit_west($id)) + abs($y - $unit_y($id)) }]
        set to_east [expr { abs($x - $unit_east($id)) + abs($y - $unit_y($id)) }]
        set lead [expr { $eastward ? $unit_west($id) : -$unit_east($id) }]
        set cost [expr { min($to_west, $to_east) + $lead_cost * ($lead - $rear) }]
        if { $unit_gate($id) != "" && $unit_gate($id) == $last_gate } {
          set cost [expr { $cost - $gate_bonus }]
        }
        if { $cost < $best_cost } {
          set best_cost $cost
          set best $slot
          set forward [expr { $to_west <= $to_east }]
        }
        incr slot
      }
      set id [lindex $left $best]
      set left [lreplace $left $best $best]
      set flop_list $unit_members($id)
      if { !$forward } {
        set flop_list [lreverse $flop_list]
      }
      lappend order {*}$flop_list
      set position [lindex [unit_ends $id $forward] 1]
      set last_gate $unit_gate($id)
    }
  }
  return $order
}

set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set start [centre [lindex [[port_net scan_in\[$chain\]] getBTerms] 0]]
  lappend chains [walk_band [lindex $bands $chain] $start]
}

# The net that feeds a chain: scan_in itself, or its port buffer's output
proc chain_head { name } {
  set net [port_net $name]
  set loads [$net getITerms]
  if { ![llength $loads] } {
    return $net
  }
  set inst [[lindex $loads 0] getInst]
  if { [llength $loads] == 1 && [is_buffer $inst] } {
    set net [[output_pin $inst] getNet]
    if { [llength [$net getITerms]] == 1 } {
      return $net
    }
  }
  utl::error FLW 63 "$name already drives [llength $loads] pins, first [plain_name $inst]"
}

# The tie cell that holds scan_out low, and the pin that the chain's last
# flop must drive in its place: the port buffer's input, or the port itself
proc chain_tail { name } {
  set net [port_net $name]
  set source [driver $net]
  if { $source == "" } {
    utl::error FLW 64 "$name has no driver"
  }
  set inst [$source getInst]
  if { [is_tie $inst] } {
    return [list $inst [lindex [$net getBTerms] 0] [centre [lindex [$net getBTerms] 0]]]
  }
  if { [is_buffer $inst] } {
    set tie_source [driver [[input_pin $inst] getNet]]
    if { $tie_source != "" && [is_tie [$tie_source getInst]] } {
      return [list [$tie_source getInst] [input_pin $inst] [centre $inst]]
    }
  }
  utl::error FLW 65 "$name is driven by [plain_name $inst], not by a tie cell or its port buffer"
}

# Report each chain's length and hops, from the scan_in pin to the scan_out
# pin or its buffer
set longest_hop 0
set total_wire 0
set gate_changes 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set points [list [centre [lindex [[port_net scan_in\[$chain\]] getBTerms] 0]]]
  foreach index $order {
    lappend points [list $flop_x($index) $flop_y($index)]
  }
  lappend points [lindex [chain_tail scan_out\[$chain\]] 2]
  set hops {}
  for { set hop 1 } { $hop < [llength $points] } { incr hop } {
    lappend hops [distance [lindex $points [expr { $hop - 1 }]] [lindex $points $hop]]
  }
  set changes 0
  for { set position 1 } { $position < [llength $order] } { incr position } {
    if { $flop_gate([lindex $order $position]) != $flop_gate([lindex $order [expr { $position - 1 }]]) } {
      incr changes
    }
  }
  set wire [tcl::mathop::+ {*}$hops]
  set inner [tcl::mathfunc::max {*}[lrange $hops 1 end-1]]
  note [format "chain %d: %d flops, %.0f um, scan_in hop %.1f um, scan_out hop %.1f um,\
    longest hop between flops %.1f um, %d changes of clock gate, last flop %s" \
    $chain [llength $order] $wire [lindex $hops 0] [lindex $hops end] $inner $changes \
    [plain_name $flop_inst([lindex $order end])]]
  set longest_hop [expr { max($longest_hop, $inner) }]
  set total_wire [expr { $total_wire + $wire }]
  incr gate_changes $changes
}

# Connect each chain: scan_in to the first SI, each QN to the next SI, the
# last QN to scan_out in place of its tie cell
set ties_removed 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [chain_head scan_in\[$chain\]]
  foreach index [lindex $chains $chain] {
    set flop $flop_inst($index)
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set net [[$flop findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block scan_[$flop getName]]
      [$flop findITerm QN] connect $net
    }
  }
  lassign [chain_tail scan_out\[$chain\]] tie pin
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $net
  if { [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]] } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
    incr ties_removed
  }
}
note "tie cells removed: $ties_removed"

# Trace each chain through the netlist: one SI load on every net, the
# flops in the planned order, and scan_out at the end
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc reaches_port { net name } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == $name } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_buffer $inst] } {
      foreach bterm [[[output_pin $inst] getNet] getBTerms] {
        if { [$bterm getName] == $name } {
          return 1
        }
      }
    }
  }
  return 0
}

set traced 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [port_net scan_in\[$chain\]]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set net [[output_pin [[lindex $loads 0] getInst]] getNet]
  }
  set position 0
  while { [llength [set loads [scan_loads $net]]] } {
    if { [llength $loads] > 1 } {
      utl::error FLW 66 "chain $chain: [$net getName] drives [llength $loads] scan inputs"
    }
    set flop [lindex $loads 0]
    if { $flop != $flop_inst([lindex $chains $chain $position]) } {
      utl::error FLW 67 "chain $chain: position $position holds [plain_name $flop], not the planned flop"
    }
    set net [[$flop findITerm QN] getNet]
    incr position
    incr traced
  }
  if { $position != [llength [lindex $chains $chain]] } {
    utl::error FLW 68 "chain $chain ends after $position of [llength [lindex $chains $chain]] flops"
  }
  if { ![reaches_port $net scan_out\[$chain\]] } {
    utl::error FLW 69 "chain $chain: its last flop does not drive scan_out\[$chain\]"
  }
}
if { $traced != $flop_count } {
  utl::error FLW 70 "$traced flops traced on the chains, of $flop_count"
}

# Only connections may change: every other cell keeps its place
set places_after [placements]
set kept {}
foreach place $places_before {
  if { [$block findInst [lindex $place 0]] != "NULL" } {
    lappend kept $place
  }
}
if { $kept != $places_after } {
  utl::error FLW 71 "placement changed while stitching"
}
check_placement -verbose
note "placement unchanged and legal"

note [format "%d chains, %d to %d flops, %.0f um in all, longest hop between flops %.1f um,\
  %d changes of clock gate" $chain_count \
  [tcl::mathfunc::min {*}[lmap order $chains { llength $order }]] \
  [tcl::mathfunc::max {*}[lmap order $chains { llength $order }]] \
  $total_wire $longest_hop $gate_changes]

# Write the chain order for the flush test
set table [open $out/chains.tsv w]
puts $table "# scan chains of [file tail $::env(SCAN_INPUT)], written by flow/scan_stitch.tcl"
puts $table "chain\tposition\tinstance\tx_um\ty_um\tclock_gate"
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set position 0
  foreach index [lindex $chains $chain] {
    puts $table [format "%d\t%d\t%s\t%.3f\t%.3f\t%s" $chain $position [plain_name $flop_inst($index)] \
      $flop_x($index) $flop_y($index) [string map {\\ {}} $flop_gate($index)]]
    incr position
  }
}
close $table

write_verilog -remove_cells [find_physical_only_masters] $out/3_scan.v
write_stage 3_scan
