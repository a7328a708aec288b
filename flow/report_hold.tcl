# Hold cells by class, and hold slack at every register input
#
# A measurement, not a check. It reads a database (HOLD_REPORT_INPUT), with
# its extracted parasitics (HOLD_REPORT_SPEF) or else placement estimates,
# at the one corner in CORNERS, and writes two tables:
#   HOLD_REPORT.cells.tsv  one row a hold cell (the repair's "hold" names):
#     cell, class, cause, sink pin, driver pin, chain length, chain delay
#     (ps), sink hold slack (ps) and that slack less the chain's delay
#   HOLD_REPORT.pins.tsv   hold slack (ps) at every D and SI pin of a flop
#     and every SRAM input pin, for comparing one stage with another
#
# Classes, from the pins that the chain of hold cells ends on: "sram" (an
# SRAM pin), "output" (a port), "scan" (a flop's SI), "input" (a flop's D
# or gate's enable fed from an input port) and "functional" (the rest).
# A scan cell's cause compares the clock nets of the launching and the
# capturing flop: "same leaf" (one net), "same gate" (different nets under
# one clock gate) or "different gate" (under different gates, or one under
# a gate and one not). A functional cell's cause is the same, from its
# driver flop.

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage $::env(HOLD_REPORT_INPUT)
set block [ord::get_db_block]
if { [info exists ::env(HOLD_REPORT_SPEF)] && $::env(HOLD_REPORT_SPEF) != "" } {
  read_spef $::env(HOLD_REPORT_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# Read the constraints again, so that the port budgets take the mean clock
# arrival on these parasitics
read_constraints
set_propagated_clock [all_clocks]
note "parasitics: $parasitics, corner $::env(CORNERS)"

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

proc pin_name { object } {
  if { [string match *dbBTerm* $object] } {
    return [$object getName]
  }
  return "[plain_name [$object getInst]]/[[$object getMTerm] getName]"
}

# The same name as STA finds it, with odb's escapes kept
proc sta_name { object } {
  if { [string match *dbBTerm* $object] } {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Hold slack (ps) at a pin, the smaller of rise and fall
proc hold_slack { name } {
  set pin [get_pins $name]
  return [get_property $pin slack_min]
}

proc early_arrival { name } {
  set object [get_pins $name]
  return [expr { min([get_property $object arrival_min_rise], [get_property $object arrival_min_fall]) }]
}

# The clock gate above a flop's clock pin, through buffers, or "root"
proc gate_of { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return "none"
  }
  set net [$iterm getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "" || [string match *dbBTerm* $driver] } {
      return "root"
    }
    set up [$driver getInst]
    if { [[$driver getMTerm] getName] == "GCLK" } {
      return [plain_name $up]
    }
    set input [$up findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return "root"
    }
    set net [$input getNet]
  }
}

proc clock_net_of { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return ""
  }
  return [[$iterm getNet] getName]
}

proc clock_cause { launch capture } {
  if { [clock_net_of $launch] == [clock_net_of $capture] } {
    return "same leaf"
  }
  if { [gate_of $launch] == [gate_of $capture] } {
    return "same gate"
  }
  return "different gate"
}

# Hold cells, and the chains they form from one driver net
set hold_cells {}
foreach inst [$block getInsts] {
  if { [is_hold $inst] } {
    lappend hold_cells $inst
  }
}
note "hold cells: [llength $hold_cells]"

set out_cells [open $::env(HOLD_REPORT).cells.tsv w]
puts $out_cells "# Written by flow/report_hold.tcl from [file tail $::env(HOLD_REPORT_INPUT)],\
  parasitics $parasitics, corner $::env(CORNERS)"
puts $out_cells "cell\tclass\tcause\tsink\tdriver\tchain\tchain_delay_ps\tslack_ps\tslack_without_ps"
set unread 0
foreach inst $hold_cells {
  # back to the driver of the first hold cell of the chain
  set chain_in [$inst findITerm A]
  set length 1
  while { 1 } {
    set driver [net_driver [$chain_in getNet]]
    if { $driver != "" && ![string match *dbBTerm* $driver] && [is_hold [$driver getInst]] } {
      set chain_in [[$driver getInst] findITerm A]
      incr length
      continue
    }
    break
  }
  # forward to the sinks below this cell
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  set below 0
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_hold [$iterm getInst]] } {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
        incr below
        continue
      }
      lappend sinks $iterm
    }
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
  }
  set class "functional"
  set cause ""
  set sink_name ""
  set sink_inst ""
  set sink_pin ""
  foreach sink $sinks {
    if { [string match *dbBTerm* $sink] } {
      set class "output"
      set sink_name [$sink getName]
      break
    }
    set master [[$sink getInst] getMaster]
    if { [$master isBlock] } {
      set class "sram"
      set sink_name [pin_name $sink]
      set sink_pin $sink
      break
    }
    if { [[$sink getMTerm] getName] == "SI" } {
      set class "scan"
      set sink_name [pin_name $sink]
      set sink_pin $sink
      set sink_inst [$sink getInst]
    } elseif { $sink_name == "" } {
      set sink_name [pin_name $sink]
      set sink_pin $sink
      set sink_inst [$sink getInst]
    }
  }
  set driver_name [expr { $driver == "" ? "" : [pin_name $driver] }]
  if { $class == "functional" && [string match *dbBTerm* $driver] } {
    set class "input"
  }
  if { $class in {scan functional} && $driver != "" && ![string match *dbBTerm* $driver]
       && $sink_inst != "" && [[$sink_inst getMaster] isSequential]
       && [[[$driver getInst] getMaster] isSequential] } {
    set cause [clock_cause [$driver getInst] $sink_inst]
  } elseif { $class in {scan functional} } {
    set cause "through logic"
  }
  # slack at the sink, and the chain's delay from its driver to the sink
  set slack ""
  set without ""
  set delay ""
  if { $sink_pin != "" } {
    if { [catch {
      set slack [hold_slack [sta_name $sink_pin]]
      set delay [expr { [early_arrival [sta_name $sink_pin]] - [early_arrival [sta_name $chain_in]] }]
      set without [expr { $slack - $delay }]
    } message] } {
      if { $unread < 5 } {
        puts "no slack at $sink_name from $driver_name: $message"
      }
      incr unread
    }
  }
  puts $out_cells [join [list [plain_name $inst] $class $cause $sink_name $driver_name \
    [expr { $length + $below }] \
    [expr { $delay == "" ? "" : [format %.2f $delay] }] \
    [expr { $slack == "" ? "" : [format %.2f $slack] }] \
    [expr { $without == "" ? "" : [format %.2f $without] }]] \t]
}
close $out_cells
if { $unread } {
  utl::error FLW 90 "$unread hold cells without a slack or a chain delay"
}

# Hold slack at every register data pin and SRAM input
set out_pins [open $::env(HOLD_REPORT).pins.tsv w]
puts $out_pins "# Written by flow/report_hold.tcl from [file tail $::env(HOLD_REPORT_INPUT)],\
  parasitics $parasitics, corner $::env(CORNERS)"
puts $out_pins "pin\tslack_ps"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set names {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "clk" } {
        lappend names [sta_name $iterm]
      }
    }
  } elseif { [$master isSequential] && [$inst findITerm SI] != "NULL" } {
    set names [list "[$inst getName]/D" "[$inst getName]/SI"]
  } else {
    continue
  }
  foreach name $names {
    set slack [get_property [get_pins $name] slack_min]
    if { $slack == "" || abs($slack) > 1e20 } {
      continue
    }
    puts $out_pins "[string map {\\ {}} $name]\t[format %.2f $slack]"
    incr count
  }
}
close $out_pins
note "pins with a hold slack: $count"
