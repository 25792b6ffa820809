source flow/common.tcl

# SECOND ECO PASS
# The ECO's repairs price the nets that they make on the placement estimate,
# and its final extraction then reads worse (r19: +0.150 ns repaired, -0.283 ns
# extracted). The touch-up runs the same ECO once more on the ECO's database
# and extraction, where those nets are routed, and writes 6_touchup. Should
# the pass stop on an error, the ECO's database passes through unchanged and
# the summary says so in its first line.
set ::eco_input 6_eco
set ::eco_output 6_touchup
set ::eco_name touchup
set ::final_name touchup_final
if {[catch {source flow/eco.tcl} message]} {
  puts "touch-up pass failed: $message"
  set source_name 6_eco
  set first_line "touch-up: FAILED ([lindex [split $message "\n"] 0]); the ECO's database passed through"
} else {
  set source_name 6_touchup
  set first_line "touch-up: second ECO pass on the ECO's database"
}

# The pass's (or the ECO's) database, netlist view and extraction become the
# final ones. A copy that is already there is left alone, and a new one takes
# the time of the copy, so that make does not run the stage again while
# sign-off reads the files.
foreach suffix {.odb .def .spef _slow.spef _fast.spef} {
  set source $build_dir/$source_name$suffix
  set target $build_dir/6_final$suffix
  if {![file exists $source]} {
    error "no $source_name$suffix"
  }
  if {[file exists $target] && [file size $target] == [file size $source] && [file mtime $target] >= [file mtime $source]} {
    continue
  }
  file copy -force $source $target
  file mtime $target [clock seconds]
}
set lines [list $first_line]
if {$source_name eq "6_touchup" && [file exists $report_dir/touchup_summary.txt]} {
  set file [open $report_dir/touchup_summary.txt]
  lappend lines {*}[split [string trimright [read $file]] "\n"]
  close $file
}
set file [open $report_dir/touchup_summary.txt w]
puts $file [join $lines "\n"]
close $file
