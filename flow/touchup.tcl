source flow/common.tcl

# SECOND AND THIRD ECO PASSES
# The ECO's repairs price the nets that they make on the placement estimate,
# and its final extraction then reads worse (r19: +0.150 ns repaired, -0.283 ns
# extracted). The touch-up runs the same ECO once more on the ECO's database
# and extraction, where those nets are routed, and writes 6_touchup. Each pass
# took the miss down by 0.3 to 0.8 ns and lost part of its repair in the
# reroute: r20 went from -0.405 to +0.028 ns of setup, r21 from -0.211 to
# +0.080 ns and r22 from -0.955 to -0.136 ns. Where the second pass's own
# extraction, which reads the same timing as sign-off, still misses setup or
# hold in any scene, make runs this script again with TOUCHUP_PASS = 3 on the
# second pass's result. Should a pass stop on an error, its input database
# passes through unchanged and the summary says so in its first line.
set pass [expr {[info exists ::env(TOUCHUP_PASS)] ? $::env(TOUCHUP_PASS) : 2}]
if {$pass == 2} {
  set ::eco_input 6_eco
  set ::eco_output 6_touchup
  set ::eco_name touchup
  set ::final_name touchup_final
} elseif {$pass == 3} {
  set ::eco_input 6_touchup
  set ::eco_output 6_touchup3
  set ::eco_name touchup3
  set ::final_name touchup3_final
} else {
  error "TOUCHUP_PASS must be 2 or 3, not $pass"
}
if {[catch {source flow/eco.tcl} message]} {
  puts "touch-up pass $pass failed: $message"
  set source_name $::eco_input
  set first_line "touch-up pass $pass: FAILED ([lindex [split $message "\n"] 0]); $::eco_input passed through"
} else {
  set source_name $::eco_output
  set first_line "touch-up pass $pass: ECO pass on $::eco_input"
}

# The pass's (or its input's) database, netlist view and extraction become
# the final ones. A copy that is already there is left alone, and a new one
# takes the time of the copy, so that make does not run the stage again while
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
if {$source_name eq $::eco_output && [file exists $report_dir/${::eco_name}_summary.txt]} {
  set file [open $report_dir/${::eco_name}_summary.txt]
  lappend lines {*}[split [string trimright [read $file]] "\n"]
  close $file
}
set file [open $report_dir/${::eco_name}_summary.txt w]
puts $file [join $lines "\n"]
close $file
