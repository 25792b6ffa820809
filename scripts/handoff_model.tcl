set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set readback_dir $handoff_dir/readback

# WRAPPER
# The view is placed as the only cell of a top whose ports match the
# netlist, so its arcs are timed like any other cell.
read_liberty $handoff_dir/${design}_$corner.lib
puts "[llength [get_lib_pins ${design}_$corner/$design/*]] pins in ${design}_$corner/$design"

set netlist [open $handoff_dir/$design.v]
set names {}
set declarations {}
set connections {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9:]+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  } elseif {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
    break
  }
}
close $netlist
set wrapper [open $readback_dir/${design}_model_$corner.v w]
puts $wrapper "module ${design}_model ([join $names {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  $design chip ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $readback_dir/${design}_model_$corner.v
link_design ${design}_model

# CLOCK AND BOARD LOAD
# The view gives the clock tree's insertion as an arc of its own on clk,
# which counts only for a propagated clock.
source $handoff_dir/constraints/common.tcl
create_clock -name clk -period 8.695 [get_ports clk]
set_propagated_clock [all_clocks]
set_load $board_load_pf [all_outputs]

# COMPARISON
set tolerance $::env(MODEL_TOLERANCE)
set file [open $readback_dir/ports_$corner.txt]
set failures 0
set compared 0
puts [format "%-10s %9s %9s %8s" port netlist view change]
while {[gets $file line] >= 0} {
  lassign $line name flat
  set path [find_timing_paths -to [get_ports $name] -path_delay max -unconstrained]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set change [expr {$arrival - $flat}]
  puts [format "%-10s %9.3f %9.3f %+8.3f" $name $flat $arrival $change]
  if {abs($change) > $tolerance} {
    incr failures
  }
  incr compared
}
close $file
if {$compared == 0} {
  error "no port arrivals from the netlist at $corner"
}
if {$failures} {
  error "$failures of $compared output arcs in ${design}_$corner.lib differ from the netlist by more than $tolerance ns"
}
puts "$compared output arcs within $tolerance ns of the netlist"
