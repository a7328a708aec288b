# Scan chain check, seen to fail

source [file dirname [info script]]/setup.tcl
read_db $::env(SCAN_CHECK_INPUT)
note "reading $::env(SCAN_CHECK_INPUT)"
set block [ord::get_db_block]
set here [file dirname [info script]]
set passed 0
set failed 0

# A broken case passes only when the check reports the problem it was
# built for. Any other error, a crash of the check included, fails it.
proc expect_failure { case pattern } {
  global passed failed here
  if { ![catch { source $here/check_scan.tcl } message] } {
    puts "SELFTEST FAIL $case: the scan check passed"
    incr failed
  } elseif { [string match "scan check: *" $message] && [regexp $pattern $message] } {
    puts "SELFTEST PASS $case: the scan check failed as it must ($message)"
    incr passed
  } else {
    puts "SELFTEST FAIL $case: the scan check failed for another reason ($message)"
    incr failed
  }
}

proc expect_pass { case } {
  global passed failed here
  if { [catch { source $here/check_scan.tcl } message] } {
    puts "SELFTEST FAIL $case: the scan check failed ($message)"
    incr failed
  } else {
    puts "SELFTEST PASS $case: the scan check passed as it must"
    incr passed
  }
}

# Check the database as it stands
if { [catch { source $here/check_scan.tcl } message] } {
  utl::error FLW 171 "scan selftest: the check fails on the unbroken database: $message"
}
set chains $chain_flops
puts "SELFTEST PASS unbroken database: chain lengths [join $scan_lengths { }]"
incr passed

proc pin_of { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] == "SIGNAL" && [$iterm getIoType] == $direction } {
      return $iterm
    }
  }
}

# Put a new cell in front of a load pin, or behind a net's driver. Returns
# what take_out needs to undo it.
set inserted 0
proc insert_cell { master_name pin side } {
  set block [ord::get_db_block]
  set name scan_selftest_[incr ::inserted]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block $name]
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $new_net
  if { $side == "load" } {
    [pin_of $cell INPUT] connect $old_net
    [pin_of $cell OUTPUT] connect $new_net
  } else {
    [pin_of $cell INPUT] connect $new_net
    [pin_of $cell OUTPUT] connect $old_net
  }
  return [list $cell $pin $old_net $new_net]
}

proc take_out { inserted } {
  lassign $inserted cell pin old_net new_net
  odb::dbInst_destroy $cell
  $pin disconnect
  $pin connect $old_net
  odb::dbNet_destroy $new_net
}

proc reconnect { pin net } {
  $pin disconnect
  $pin connect $net
}

proc driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
}

# Insert buffers and delay cells where hold repair and port buffering put
# them, each case to pass
set first [lindex $chains 0 0]
set change [insert_cell BUFx2_ASAP7_75t_R [$first findITerm SI] load]
expect_pass "BUFx2 between scan_in\[0\] and [plain_name $first]"
take_out $change

set flop [lindex $chains 1 10]
set change [insert_cell HB1xp67_ASAP7_75t_R [$flop findITerm SI] load]
expect_pass "HB1xp67 between the QN of [plain_name [lindex $chains 1 9]] and the SI of [plain_name $flop]"
take_out $change

set flop [lindex $chains 2 20]
set inner [insert_cell HB4xp67_ASAP7_75t_R [$flop findITerm SI] load]
set outer [insert_cell BUFx2_ASAP7_75t_R [$flop findITerm SI] load]
expect_pass "BUFx2 and HB4xp67 in series before the SI of [plain_name $flop]"
take_out $outer
take_out $inner

set last [lindex $chains 3 end]
set port_net [[$block findBTerm "scan_out\[3\]"] getNet]
set change [insert_cell HB1xp67_ASAP7_75t_R [driver_pin $port_net] driver]
expect_pass "HB1xp67 before scan_out\[3\]"
take_out $change

# Read the chains file that the flush uses
if { ![info exists ::env(SCAN_CHECK_CHAINS)] || ![file exists $::env(SCAN_CHECK_CHAINS)] } {
  utl::error FLW 172 "scan selftest: no chains file in SCAN_CHECK_CHAINS"
}
set chains_file $::env(SCAN_CHECK_CHAINS)

# Leave the file out, so that the walk alone must catch each broken chain
set ::env(SCAN_CHECK_CHAINS) ""

# Skip a flop on chain 3
set skipped [lindex $chains 3 5]
set flop [lindex $chains 3 6]
set scan_pin [$flop findITerm SI]
set scan_net [$scan_pin getNet]
reconnect $scan_pin [[$skipped findITerm SI] getNet]
expect_failure "SI of [plain_name $flop] skips [plain_name $skipped]" {feeds the SI of 2 flops}
reconnect $scan_pin $scan_net

# Insert an inverter on chain 1
set flop [lindex $chains 1 10]
set change [insert_cell INVx1_ASAP7_75t_R [$flop findITerm SI] load]
expect_failure "INVx1 before the SI of [plain_name $flop]" {INVx1_ASAP7_75t_R}
take_out $change

# Connect an SI to its flop's D net, driven by logic
foreach flop [lindex $chains 2] {
  set source [driver_pin [[$flop findITerm D] getNet]]
  if { $source != "" && ![[[$source getInst] getMaster] isSequential]
       && ![[lindex [get_lib_cells */[[[$source getInst] getMaster] getName]] 0] is_buffer] } {
    break
  }
}
set scan_pin [$flop findITerm SI]
set scan_net [$scan_pin getNet]
reconnect $scan_pin [[$flop findITerm D] getNet]
expect_failure "SI of [plain_name $flop] on its D net" {not from a scan_in port or a scan flop's QN}
reconnect $scan_pin $scan_net

# Cut a flop out of chain 4 and leave it on its own QN
set cut [lindex $chains 4 7]
set flop [lindex $chains 4 8]
set cut_pin [$cut findITerm SI]
set cut_net [$cut_pin getNet]
reconnect $cut_pin [[$cut findITerm QN] getNet]
reconnect [$flop findITerm SI] $cut_net
expect_failure "[plain_name $cut] cut out of chain 4" {1 of [0-9]+ scan flops on no chain}
reconnect [$flop findITerm SI] [[$cut findITerm QN] getNet]
reconnect $cut_pin $cut_net

# Swap the ends of chains 5 and 6
set port5 [$block findBTerm "scan_out\[5\]"]
set port6 [$block findBTerm "scan_out\[6\]"]
set net5 [$port5 getNet]
set net6 [$port6 getNet]
$port5 disconnect
$port6 disconnect
$port5 connect $net6
$port6 connect $net5
expect_failure "chains 5 and 6 at each other's scan_out" {chain 5 ends at}
$port5 disconnect
$port6 disconnect
$port5 connect $net5
$port6 connect $net6

# Close chain 6 on itself, so that scan_in[6] feeds nothing
set first [lindex $chains 6 0]
set scan_pin [$first findITerm SI]
set scan_net [$scan_pin getNet]
reconnect $scan_pin [[[lindex $chains 6 end] findITerm QN] getNet]
expect_failure "chain 6 closed on itself" {scan_in\[6\] feeds no scan input}
reconnect $scan_pin $scan_net

# Check the stitched database as a placed one
set ::env(SCAN_CHECK_STAGE) placed
expect_failure "stitched database checked as placed" {not on their own QN, at the placed stage}
set ::env(SCAN_CHECK_STAGE) stitched

# Set the chain count off the specification's
set saved_chains $::env(SCAN_CHAINS)
set ::env(SCAN_CHAINS) 7
expect_failure "SCAN_CHAINS set to 7" {SCAN_CHAINS is 7}
set ::env(SCAN_CHAINS) $saved_chains

# Check the unbroken database against the chains file
set ::env(SCAN_CHECK_CHAINS) $chains_file
expect_pass "unbroken database against [file tail $chains_file]"

# Swap two flops of chain 0 in a copy of the chains file

set source [open $chains_file]
set rows [split [string trimright [read $source] \n] \n]
close $source
set swapped_file $out/scan_selftest_chains.tsv
set copy [open $swapped_file w]
set first_row ""
foreach row $rows {
  set fields [split $row \t]
  if { [lindex $fields 0] == "0" && [lindex $fields 1] == "3" } {
    set first_row $fields
    continue
  }
  if { [lindex $fields 0] == "0" && [lindex $fields 1] == "4" } {
    puts $copy [join [lreplace $fields 1 1 3] \t]
    puts $copy [join [lreplace $first_row 1 1 4] \t]
    continue
  }
  puts $copy $row
}
close $copy
set ::env(SCAN_CHECK_CHAINS) $swapped_file
expect_failure "[file tail $chains_file] with two flops of chain 0 swapped" {chain 0 differs from}
set ::env(SCAN_CHECK_CHAINS) $chains_file

note "$passed passed, $failed failed"
if { $failed } {
  exit 1
}
