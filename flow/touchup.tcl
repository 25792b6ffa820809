source flow/common.tcl

# PASS-THROUGH
# No repair is written yet, so the ECO's database, netlist view and
# extraction become the final ones unchanged. A copy that is already there
# is left alone, and a new one takes the time of the copy, so that make does
# not run the stage again while sign-off reads the files.
foreach suffix {.odb .def .spef _slow.spef _fast.spef} {
  set source $build_dir/6_eco$suffix
  set target $build_dir/6_final$suffix
  if {![file exists $source]} {
    error "no 6_eco$suffix from the ECO"
  }
  if {[file exists $target] && [file size $target] == [file size $source] && [file mtime $target] >= [file mtime $source]} {
    continue
  }
  file copy -force $source $target
  file mtime $target [clock seconds]
}
set file [open $report_dir/touchup_summary.txt w]
puts $file "touch-up: no repair, the ECO's database passed through"
close $file
