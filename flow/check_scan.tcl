# Scan settings and chains

set block [ord::get_db_block]
set scan_problems {}
set scan_chain_count 8

# Take the expected stage from SCAN_CHECK_STAGE, never from the connections,
# since a half-stitched database would then pass as one stage or the other
if { ![info exists ::env(SCAN_CHECK_STAGE)] || $::env(SCAN_CHECK_STAGE) ni {placed stitched} } {
  utl::error FLW 170 "scan check: SCAN_CHECK_STAGE must be placed or stitched"
}
set scan_stage $::env(SCAN_CHECK_STAGE)
note "scan check: $scan_stage database"

# Check the chain count setting
if { ![info exists ::env(SCAN_CHAINS)] } {
  lappend scan_problems "no SCAN_CHAINS setting"
} elseif { $::env(SCAN_CHAINS) != $scan_chain_count } {
  lappend scan_problems "SCAN_CHAINS is $::env(SCAN_CHAINS), not the specification's $scan_chain_count"
}

# Check the scan ports
foreach {bus direction} {scan_in INPUT scan_out OUTPUT} {
  set indices {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${bus}\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
      lappend indices $index
      if { [$bterm getIoType] != $direction } {
        lappend scan_problems "[$bterm getName] is [$bterm getIoType], not $direction"
      }
    }
  }
  set expected {}
  for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
    lappend expected $chain
  }
  if { [lsort -integer $indices] != $expected } {
    lappend scan_problems "$bus ports are \[[join [lsort -integer $indices] ,]\], not \[0..[expr { $scan_chain_count - 1 }]\]"
  }
}
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" || [$scan_en_port getIoType] != "INPUT" || [$scan_en_port getNet] == "NULL" } {
  lappend scan_problems "no connected scan_en input"
}

# Tell single-input, non-inverting cells, once per master
proc scan_is_buffer { inst } {
  global scan_buffer_masters
  set name [[$inst getMaster] getName]
  if { ![info exists scan_buffer_masters($name)] } {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
        incr inputs
      }
    }
    set scan_buffer_masters($name) [expr { $cell != "" && [$cell is_buffer] && $inputs == 1 }]
  }
  return $scan_buffer_masters($name)
}

proc scan_buffer_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
}

# Trace a net back through buffers and delay cells to the port or cell pin
# that drives it. Keep each net's trace, since the scan_en net alone has
# some 12,000 loads to search for its driver.
unset -nocomplain ::scan_traces
proc scan_trace { net } {
  global scan_traces
  if { ![info exists scan_traces($net)] } {
    set scan_traces($net) [scan_trace_net $net]
  }
  return $scan_traces($net)
}

proc scan_trace_net { net } {
  set buffers {}
  while { [llength $buffers] < 1000 } {
    if { $net == "NULL" } {
      return [list none "" $buffers]
    }
    set drivers {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend drivers [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [list pin $iterm]
      }
    }
    if { [llength $drivers] != 1 } {
      return [list drivers [llength $drivers] $buffers]
    }
    lassign [lindex $drivers 0] kind object
    if { $kind == "port" || ![scan_is_buffer [$object getInst]] } {
      return [list $kind $object $buffers]
    }
    set inst [$object getInst]
    lappend buffers $inst
    set net [[scan_buffer_input $inst] getNet]
  }
  return [list loop "" $buffers]
}

# Name a trace's end for the messages
proc scan_source_name { kind object } {
  switch $kind {
    port { return "port [$object getName]" }
    pin { return "[[$object getMTerm] getName] of [plain_name [$object getInst]] ([[[$object getInst] getMaster] getName])" }
    none { return "no net" }
    drivers { return "a net with $object drivers" }
    default { return "a loop of buffers" }
  }
}

# Sort the scan flops from the clock gates. Any other cell with a clock
# pin is a flop that the swap missed.
set scan_flops {}
set scan_gates {}
set non_scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [$inst findITerm GCLK] != "NULL" } {
    lappend scan_gates $inst
  } elseif { [string match SDFH* [$master getName]] } {
    lappend scan_flops $inst
  } elseif { [$master isSequential] || [$inst findITerm CLK] != "NULL" } {
    lappend non_scan "[plain_name $inst] ([$master getName])"
  }
}
if { [llength $non_scan] } {
  lappend scan_problems "[llength $non_scan] flops are not scan flops, first [lindex $non_scan 0]"
}
if { [llength $scan_flops] < $scan_chain_count } {
  lappend scan_problems "only [llength $scan_flops] scan flops"
}

# Trace every scan enable to scan_en. The stitch connects the clock
# gates' enables too, so check those from then on.
set enable_cells $scan_flops
if { $scan_stage == "stitched" } {
  set enable_cells [concat $scan_flops $scan_gates]
}
set off_enable {}
foreach inst $enable_cells {
  set pin [$inst findITerm SE]
  if { $pin == "NULL" } {
    lappend off_enable "[plain_name $inst] without an SE pin"
    continue
  }
  lassign [scan_trace [$pin getNet]] kind object
  if { $kind != "port" || [$object getName] != "scan_en" } {
    lappend off_enable "[plain_name $inst] from [scan_source_name $kind $object]"
  }
}
if { [llength $off_enable] } {
  lappend scan_problems "[llength $off_enable] scan enables not from scan_en, first [lindex $off_enable 0]"
}

# Find the source of each flop's SI. Placement's buffers on a QN net may
# stand between a flop's QN and its own SI before the stitch.
set own_output 0
set other_sources {}
set successors [dict create]
foreach flop $scan_flops {
  lassign [scan_trace [[$flop findITerm SI] getNet]] kind object
  if { $kind == "port" && [regexp {^scan_in\[\d+\]$} [$object getName]] } {
    dict lappend successors [$object getName] $flop
  } elseif { $kind == "pin" && [[$object getMTerm] getName] == "QN" && [$object getInst] == $flop } {
    incr own_output
  } elseif { $kind == "pin" && [[$object getMTerm] getName] == "QN" && [string match SDFH* [[[$object getInst] getMaster] getName]] } {
    dict lappend successors [$object getInst] $flop
  } else {
    lappend other_sources "SI of [plain_name $flop] from [scan_source_name $kind $object]"
  }
}
if { [llength $other_sources] } {
  lappend scan_problems "[llength $other_sources] scan inputs not from a scan_in port or a scan flop's QN, first [lindex $other_sources 0]"
}

# Require every SI on its own QN before the stitch
if { $scan_stage == "placed" } {
  set stitched [expr { [llength $scan_flops] - $own_output }]
  if { $stitched } {
    lappend scan_problems "$stitched of [llength $scan_flops] scan inputs are not on their own QN, at the placed stage"
  } else {
    note "scan check: [llength $scan_flops] scan flops, each SI on its own QN until the stitch"
  }
}

# Walk each chain from scan_in[k] to scan_out[k]
if { $scan_stage == "stitched" } {
  if { $own_output } {
    lappend scan_problems "$own_output scan inputs still on their own QN"
  }
  dict for {source loads} $successors {
    if { [llength $loads] > 1 } {
      set name [expr { [string match scan_in* $source] ? $source : "QN of [plain_name $source]" }]
      lappend scan_problems "$name feeds the SI of [llength $loads] flops,\
        [join [lmap load [lrange $loads 0 2] { plain_name $load }] {, }]"
    }
  }
  set chain_flops {}
  set on_chain [dict create]
  for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
    set order {}
    set flop ""
    if { [dict exists $successors "scan_in\[$chain\]"] } {
      set flop [lindex [dict get $successors "scan_in\[$chain\]"] 0]
    } else {
      lappend scan_problems "scan_in\[$chain\] feeds no scan input"
    }
    while { $flop != "" } {
      if { [dict exists $on_chain $flop] } {
        lappend scan_problems "chain $chain meets [plain_name $flop] again, already on chain [dict get $on_chain $flop]"
        break
      }
      dict set on_chain $flop $chain
      lappend order $flop
      set flop [expr { [dict exists $successors $flop] ? [lindex [dict get $successors $flop] 0] : "" }]
    }

    # match the last flop with the driver of scan_out[k]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if { $out_port == "NULL" } {
      lappend chain_flops $order
      continue
    }
    lassign [scan_trace [$out_port getNet]] kind object
    if { $kind != "pin" || [[$object getMTerm] getName] != "QN" || ![string match SDFH* [[[$object getInst] getMaster] getName]] } {
      lappend scan_problems "scan_out\[$chain\] is driven from [scan_source_name $kind $object], not a scan flop's QN"
    } elseif { ![llength $order] || [$object getInst] != [lindex $order end] } {
      set last [expr { [llength $order] ? [plain_name [lindex $order end]] : "scan_in\[$chain\]" }]
      lappend scan_problems "chain $chain ends at $last after [llength $order] flops,\
        but scan_out\[$chain\] is driven by [plain_name [$object getInst]]"
    }
    lappend chain_flops $order
  }
  set scan_lengths [lmap order $chain_flops { llength $order }]
  note "scan check: chain lengths [join $scan_lengths { }], [dict size $on_chain] of [llength $scan_flops] scan flops"
  set off_chain [expr { [llength $scan_flops] - [dict size $on_chain] }]
  if { $off_chain } {
    lappend scan_problems "$off_chain of [llength $scan_flops] scan flops on no chain"
  }

  # Compare the order with the chains file that the flush shifts through
  if { [info exists ::env(SCAN_CHECK_CHAINS)] && $::env(SCAN_CHECK_CHAINS) != "" } {
    set listed [lrepeat $scan_chain_count {}]
    set table [open $::env(SCAN_CHECK_CHAINS)]
    set rows 0
    while { [gets $table line] >= 0 } {
      if { [string match #* $line] || [string match chain\t* $line] } {
        continue
      }
      set fields [split $line \t]
      lassign $fields chain position name
      if { [llength $fields] < 3 || ![string is integer -strict $chain] || $chain < 0 || $chain >= $scan_chain_count
           || ![string is integer -strict $position] || $position != [llength [lindex $listed $chain]] } {
        close $table
        error "scan check: unreadable row in $::env(SCAN_CHECK_CHAINS): $line"
      }
      lset listed $chain [concat [lindex $listed $chain] [list $name]]
      incr rows
    }
    close $table
    for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
      set walked [lmap flop [lindex $chain_flops $chain] { plain_name $flop }]
      if { $walked != [lindex $listed $chain] } {
        set position 0
        while { [lindex $walked $position] eq [lindex $listed $chain $position] } {
          incr position
        }
        lappend scan_problems "chain $chain differs from [file tail $::env(SCAN_CHECK_CHAINS)] at position $position:\
          [lindex $walked $position] in the netlist, [lindex $listed $chain $position] in the file"
      }
    }
    note "scan check: $rows flops of [file tail $::env(SCAN_CHECK_CHAINS)] compared with the walk"
  }
}

if { [llength $scan_problems] } {
  error "scan check: [llength $scan_problems] problem(s): [join [lrange $scan_problems 0 5] {; }]"
}
