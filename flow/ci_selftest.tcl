# Flow checks, each seen to fail

source [file dirname [info script]]/setup.tcl
load_stage $out/3_2_global.odb
set ::env(FLOW_GRID_CHECK) floorplanning
set ::env(SCAN_CHECK_STAGE) placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set here [file dirname [info script]]

# Each case breaks one thing in the database, runs the check that must catch
# it, and puts the database back. A case passes when its check fails.
set passed 0
set failed 0
proc expect_failure { case check } {
  global passed failed here
  # A Tcl error in the check itself is a crash, not a catch
  if { [catch { source $here/$check.tcl } message] && ![regexp {^can't |^invalid command|^no such } $message] } {
    puts "SELFTEST PASS $case: $check failed as it must ($message)"
    incr passed
  } else {
    puts "SELFTEST FAIL $case: $check passed"
    incr failed
  }
}

# The checks pass on the database as it stands
foreach check {check_constraints check_macros check_power slice_check check_floorplan check_scan} {
  if { [catch { source $here/$check.tcl } message] } {
    utl::error FLW 90 "selftest: $check fails on the unbroken database: $message"
  }
}

# Macros. A fixed instance must be unfixed while it moves: moving it as it
# stands ends the session without a message.
proc move_to { inst x y { orient "" } } {
  $inst setPlacementStatus PLACED
  if { $orient != "" } {
    $inst setOrient $orient
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macro [lindex $macros 0]
set other [lindex $macros 1]
lassign [$macro getLocation] x y
set orient [$macro getOrient]

# 2.16 um is a whole number of rows and M4 tracks
set core_top [[$block getCoreArea] yMax]
move_to $macro $x [expr { $y + (($core_top - $y) / 2160) * 2160 }]
expect_failure "macro outside the core" check_macros
move_to $macro $x $y

move_to $macro {*}[$other getLocation]
expect_failure "overlapping macros" check_macros
move_to $macro $x $y

move_to $macro $x $y R90
expect_failure "macro turned R90" check_macros
move_to $macro $x $y $orient

move_to $macro [expr { $x + 27 }] $y
expect_failure "macro off the site grid" check_macros
move_to $macro $x $y

move_to $macro $x [expr { $y + 270 }]
expect_failure "macro pins off the M4 tracks" check_macros
move_to $macro $x $y

$macro setPlacementStatus PLACED
expect_failure "macro not fixed" check_macros
$macro setPlacementStatus FIRM

# Supply: one cell's VDD pin taken off the net
set cell [lindex [get_cells -quiet *] 0]
set cell [$block findInst [get_full_name $cell]]
set vdd [$cell findITerm VDD]
set vdd_net [$vdd getNet]
$vdd disconnect
expect_failure "cell without VDD" check_power
$vdd connect $vdd_net

# Bit-slice placement: one scripted flop moved 3 um east
set sites [open $out/slice_sites.tsv]
gets $sites
lassign [split [gets $sites] \t] name
close $sites
set flop [$block findInst $name]
lassign [$flop getLocation] x y
move_to $flop [expr { $x + 3000 }] $y
expect_failure "scripted flop 3 um off its site" slice_check
move_to $flop $x $y

# Floorplan: the flow's settings off the specification's
set saved_utilization $::env(CORE_UTILIZATION)
set ::env(CORE_UTILIZATION) 60
expect_failure "starting utilization set to 60%" check_floorplan
set ::env(CORE_UTILIZATION) $saved_utilization

set saved_pending $::env(FLOORPLAN_PENDING)
set ::env(FLOORPLAN_PENDING) $out/no_pending_rows
expect_failure "starting utilization miss not listed as pending" check_floorplan
set ::env(FLOORPLAN_PENDING) $saved_pending

set saved_width $::env(CORE_WIDTH_UM)
set ::env(CORE_WIDTH_UM) [expr { $saved_width + 0.432 }]
expect_failure "outline off the frozen one" check_floorplan
set ::env(CORE_WIDTH_UM) $saved_width

set saved_layer $::env(MAX_ROUTING_LAYER)
set ::env(MAX_ROUTING_LAYER) M8
expect_failure "signals allowed on M8" check_floorplan
set ::env(MAX_ROUTING_LAYER) $saved_layer

# Floorplan: a router pin moved to the north edge
set bpin [lindex [[$block findBTerm rt_in_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
set die [$block getDieArea]
set x [expr { [$die xMin] + 40000 }]
odb::dbBox_create $bpin [$tech findLayer M5] $x [expr { [$die yMax] - 96 }] [expr { $x + 24 }] [$die yMax]
expect_failure "router pin on the north edge" check_floorplan
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin $layer {*}$pin_box

# Floorplan: a macro lifted off the south edge by one row
set macro_y [lindex [$macro getLocation] 1]
move_to $macro [lindex [$macro getLocation] 0] [expr { $macro_y + 270 }]
expect_failure "macro off the south edge" check_floorplan
move_to $macro [lindex [$macro getLocation] 0] $macro_y

# Scan: the chain count setting off the specification's
set saved_chains $::env(SCAN_CHAINS)
set ::env(SCAN_CHAINS) 7
expect_failure "SCAN_CHAINS set to 7" check_scan
set ::env(SCAN_CHAINS) $saved_chains

# Scan: scan_out[7] renamed, so the port is missing
set port [$block findBTerm "scan_out\[7\]"]
$port rename scan_spare
expect_failure "scan_out\[7\] missing" check_scan
$port rename "scan_out\[7\]"

# Recreate an instance on another master, in its place, with the nets given
# for each pin that the new master has
proc pin_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

proc replace_master { inst master nets } {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create [ord::get_db_block] $master $name]
  dict for {pin net} $nets {
    set iterm [$new findITerm $pin]
    if { $iterm != "NULL" } {
      $iterm connect $net
    }
  }
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus $status
  return $new
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}

# Scan: one flop swapped back to its non-scan twin
set flop [lindex $scan_flops 0]
set scan_master [$flop getMaster]
regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [$scan_master getName] -> drive vt
set flop_nets [pin_nets $flop]
set flop [replace_master $flop [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $flop_nets]
expect_failure "[plain_name $flop] back on DFFHQNx${drive}_ASAP7_75t_$vt" check_scan
set flop [replace_master $flop $scan_master $flop_nets]
lset scan_flops 0 $flop

# Scan: one flop stitched to another before the stitch
set previous [lindex $scan_flops 1]
set scan_pin [$flop findITerm SI]
set scan_net [$scan_pin getNet]
$scan_pin disconnect
$scan_pin connect [[$previous findITerm QN] getNet]
expect_failure "one SI on another flop's QN at the placed stage" check_scan
$scan_pin disconnect
$scan_pin connect $scan_net

# Scan: one scan enable taken off scan_en
set enable [$flop findITerm SE]
set enable_net [$enable getNet]
$enable disconnect
expect_failure "scan enable off scan_en" check_scan
$enable connect $enable_net

# Scan: the placed database taken for a stitched one
set ::env(SCAN_CHECK_STAGE) stitched
expect_failure "no flop on a chain at the stitched stage" check_scan
set ::env(SCAN_CHECK_STAGE) placed

# Constraints: an output left without an output delay
set output [lindex [lsort [lmap port [all_outputs] { get_full_name $port }]] 0]
unset_output_delay -clock clk [get_ports $output]
expect_failure "output $output unconstrained" check_constraints

# SDC: a constraint on a port that does not exist
set bad_sdc $out/selftest_bad.sdc
set file [open $bad_sdc w]
puts $file "set_false_path -to \[get_ports no_such_port\]"
close $file
set sdc $::env(SDC_FILE)
set ::env(SDC_FILE) $bad_sdc
if { [catch { read_constraints } message] } {
  puts "SELFTEST PASS SDC name matching nothing: read failed as it must ($message)"
  incr passed
} else {
  puts "SELFTEST FAIL SDC name matching nothing: read passed"
  incr failed
}
set ::env(SDC_FILE) $sdc

note "$passed passed, $failed failed"
if { $failed } {
  exit 1
}
