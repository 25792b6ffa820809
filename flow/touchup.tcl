source flow/common.tcl
source flow/backend.tcl

# SECOND AND THIRD ECO PASSES
# The ECO's repairs price the nets that they make on estimates, and its final
# extraction then reads worse (r19: +0.150 ns repaired, -0.283 ns extracted).
# The touch-up runs the same ECO once more on the ECO's database and
# extraction, where those nets are routed. Where the second pass's own
# extraction still misses setup or hold in any scene, make runs this script
# again with TOUCHUP_PASS = 3 on the second pass's result. A pass that stops
# on an error fails the stage, and nothing becomes the final database.
set ::eco_pass [expr {[info exists ::env(TOUCHUP_PASS)] ? $::env(TOUCHUP_PASS) : 2}]
if {$::eco_pass < 2} {
  error "TOUCHUP_PASS must be 2 or more, not $::eco_pass"
}
source flow/eco.tcl

# The pass's database, netlist view and extraction become the final ones. A
# copy that is already there is left alone, and a new one takes the time of
# the copy, so that make does not run the stage again while sign-off reads
# the files.
foreach suffix {.odb .def .spef _slow.spef _fast.spef} {
  set source $build_dir/$::eco_output$suffix
  set target $build_dir/6_final$suffix
  if {![file exists $source]} {
    error "no $::eco_output$suffix"
  }
  if {[file exists $target] && [file size $target] == [file size $source] && [file mtime $target] >= [file mtime $source]} {
    continue
  }
  file copy -force $source $target
  file mtime $target [clock seconds]
}
