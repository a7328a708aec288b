# Scan chain check

source [file dirname [info script]]/setup.tcl
read_db $::env(SCAN_CHECK_INPUT)
note "reading $::env(SCAN_CHECK_INPUT)"
source [file dirname [info script]]/check_scan.tcl

# Write the lengths only once the walk has passed
set report [open $::env(SCAN_CHECK_REPORT) w]
puts $report "# scan chains of [file tail $::env(SCAN_CHECK_INPUT)], walked by flow/check_scan.tcl"
puts $report "chain\tflops\tfirst\tlast"
for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
  set order [lindex $chain_flops $chain]
  puts $report "$chain\t[llength $order]\t[plain_name [lindex $order 0]]\t[plain_name [lindex $order end]]"
}
close $report
note "scan check: passed, lengths in [file tail $::env(SCAN_CHECK_REPORT)]"
