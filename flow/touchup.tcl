source flow/common.tcl

# PASS-THROUGH
# No repair is written yet, so the ECO's database, netlist view and
# extraction become the final ones unchanged.
foreach suffix {.odb .def .spef _slow.spef _fast.spef} {
  if {![file exists $build_dir/6_eco$suffix]} {
    error "no 6_eco$suffix from the ECO"
  }
  file copy -force $build_dir/6_eco$suffix $build_dir/6_final$suffix
}
set file [open $report_dir/touchup_summary.txt w]
puts $file "touch-up: no repair, the ECO's database passed through"
close $file
