# Scan order by clock leaf
#
# Sourced by flow/cts.tcl once the tree is built, before hold repair. Each
# chain keeps its flops, its first and its last. The flops between are
# walked one leaf net at a time, so that a flop's scan input comes from a
# flop on the same clock net wherever it can. From one leaf to the next the
# walk prefers a leaf whose clock arrives no later than the one it leaves,
# since a capture clock later than the launch clock is what costs hold
# cells on the shift path. With SCAN_REORDER at 0 the chains keep their
# order. Writes $out/4_cts_chains.tsv for the flush either way.

set reorder_chain_count $::env(SCAN_CHAINS)

# cost of a hop to a later leaf, in um per ps of lateness
set late_leaf_cost 4.0

proc reorder_centre { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc reorder_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc reorder_scan_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] > 1 } {
    utl::error FLW 150 "scan reorder: [$net getName] drives [llength $loads] scan inputs"
  }
  return [lindex $loads 0]
}

# Early clock arrival at a flop, at the fast corner
proc reorder_arrival { inst } {
  set pin [get_pins "[$inst getName]/CLK"]
  return [expr { min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) }]
}

# Read each chain from scan_in through the SI connections
proc reorder_read_chain { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] != "SI" } {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  set head $net
  set flops {}
  while { [set flop [reorder_scan_load $net]] != "" } {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if { [llength $flops] > 100000 } {
      utl::error FLW 151 "scan reorder: chain $chain does not end"
    }
  }
  if { [llength $flops] < 3 } {
    utl::error FLW 152 "scan reorder: chain $chain holds [llength $flops] flops"
  }
  return [list $head $flops]
}

# Walk the middle flops of one chain, a leaf at a time
proc reorder_walk { first middle } {
  global late_leaf_cost
  set groups [dict create]
  foreach flop $middle {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  foreach flop $middle {
    set place($flop) [reorder_centre $flop]
  }
  set leaf_arrival [dict create]
  dict for {leaf members} $groups {
    dict set leaf_arrival $leaf [reorder_arrival [lindex $members 0]]
  }

  set order {}
  set position [reorder_centre $first]
  set arrival [reorder_arrival $first]
  while { [dict size $groups] } {
    # next leaf: the nearest member, plus a cost for a later clock
    set best_cost Inf
    dict for {leaf members} $groups {
      set nearest Inf
      foreach flop $members {
        set nearest [expr { min($nearest, [reorder_distance $position $place($flop)]) }]
      }
      set late [expr { max(0.0, [dict get $leaf_arrival $leaf] - $arrival) }]
      set cost [expr { $nearest + $late_leaf_cost * $late }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $leaf
      }
    }

    # its flops, nearest first
    set left [dict get $groups $best]
    dict unset groups $best
    while { [llength $left] } {
      set nearest Inf
      set slot 0
      foreach flop $left {
        set distance [reorder_distance $position $place($flop)]
        if { $distance < $nearest } {
          set nearest $distance
          set chosen $slot
        }
        incr slot
      }
      set flop [lindex $left $chosen]
      set left [lreplace $left $chosen $chosen]
      lappend order $flop
      set position $place($flop)
    }
    set arrival [dict get $leaf_arrival $best]
  }
  return $order
}

# Leaf changes and hops to a later leaf along a chain
proc reorder_measure { flops } {
  set changes 0
  set later 0
  set wire 0.0
  set previous ""
  foreach flop $flops {
    if { $previous != "" } {
      set wire [expr { $wire + [reorder_distance [reorder_centre $previous] [reorder_centre $flop]] }]
      set from [[[$previous findITerm CLK] getNet] getName]
      set to [[[$flop findITerm CLK] getNet] getName]
      if { $from != $to } {
        incr changes
        if { [reorder_arrival $flop] > [reorder_arrival $previous] } {
          incr later
        }
      }
    }
    set previous $flop
  }
  return [list $changes $later $wire]
}

set reorder_before [list 0 0 0.0]
set reorder_after [list 0 0 0.0]
set reorder_table [open $out/4_cts_chains.tsv w]
puts $reorder_table "# scan chains of 4_cts.odb, written by flow/scan_reorder.tcl"
puts $reorder_table "chain\tposition\tinstance\tx_um\ty_um\tclock_net"
for { set chain 0 } { $chain < $reorder_chain_count } { incr chain } {
  lassign [reorder_read_chain $chain] head flops
  set first [lindex $flops 0]
  set last [lindex $flops end]
  if { $::env(SCAN_REORDER) } {
    set order [list $first {*}[reorder_walk $first [lrange $flops 1 end-1]] $last]
  } else {
    set order $flops
  }
  if { [llength $order] != [llength $flops] || [lsort $order] != [lsort $flops] } {
    utl::error FLW 153 "scan reorder: chain $chain lost flops in the walk"
  }
  set reorder_before [lmap total $reorder_before part [reorder_measure $flops] { expr { $total + $part } }]

  # connect each SI to its new predecessor's output
  set net $head
  foreach flop $order {
    set pin [$flop findITerm SI]
    if { [$pin getNet] != $net } {
      $pin disconnect
      $pin connect $net
    }
    set net [[$flop findITerm QN] getNet]
  }

  # trace the chain again
  lassign [reorder_read_chain $chain] head traced
  if { $traced != $order } {
    utl::error FLW 154 "scan reorder: chain $chain does not trace in its new order"
  }
  set reorder_after [lmap total $reorder_after part [reorder_measure $order] { expr { $total + $part } }]
  set position 0
  foreach flop $order {
    lassign [reorder_centre $flop] x y
    puts $reorder_table [format "%d\t%d\t%s\t%.3f\t%.3f\t%s" $chain $position [plain_name $flop] $x $y \
      [[[$flop findITerm CLK] getNet] getName]]
    incr position
  }
}
close $reorder_table
note [format "scan order: leaf changes %d to %d, of them to a later clock %d to %d, chain wire %.0f to %.0f um" \
  [lindex $reorder_before 0] [lindex $reorder_after 0] [lindex $reorder_before 1] [lindex $reorder_after 1] \
  [lindex $reorder_before 2] [lindex $reorder_after 2]]
