# Each mode's SDC, copied alone with common.tcl as the hand-off delivers them,
# must read from a folder outside the project on the placed design.
source flow/common.tcl
source scripts/read_delivered_sdc.tcl
load_stage $build_dir/3_place.odb

set folder [exec mktemp -d]
foreach file [glob constraints/*.sdc constraints/common.tcl] {
  file copy $file $folder
}
set failed 0
foreach mode {func shift bist} {
  if {[catch {read_delivered_sdc $folder $mode} message]} {
    puts "delivered $mode SDC: FAIL: $message"
    set failed 1
  } else {
    puts "delivered $mode SDC: read with [llength [all_clocks]] clocks"
  }
}
file delete -force $folder
if {$failed} {
  error "a delivered SDC does not read outside the project"
}
