# Flow checks on the globally placed database

source [file dirname [info script]]/setup.tcl
# Loading reads the SDC, which stops on any warning
load_stage $out/3_2_global.odb
set ::env(FLOW_GRID_CHECK) floorplanning
set ::env(SCAN_CHECK_STAGE) placed

# Run every check, and fail if any one fails
set passed 0
set failed 0
foreach check {check_constraints check_macros check_power slice_check check_floorplan check_scan} {
  if { [catch { source [file dirname [info script]]/$check.tcl } message] } {
    puts "CHECK FAIL $check: $message"
    incr failed
  } else {
    puts "CHECK PASS $check"
    incr passed
  }
}
note "$passed passed, $failed failed"
if { $failed } {
  exit 1
}
