set corner $::env(CORNER)
set mode $::env(MODE)
set design $::env(DESIGN_NAME)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set readback_dir $handoff_dir/readback

# NETLIST AND PARASITICS
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_verilog $handoff_dir/$design.v
link_design $design
read_spef $handoff_dir/${design}_$corner.spef

# The bond pad nets, between each port and its pad cell, are not extracted,
# nor is a net whose driver has no load, which has no wire. Any other driver
# without parasitics means that SPEF and netlist disagree.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
  error "no summary from report_parasitic_annotation"
}
set stray {}
set unloaded {}
foreach driver $listed {
  if {[llength [get_ports -quiet $driver]] || [string match */pad $driver]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $driver]]
  if {![llength $net] || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] && ![llength [get_ports -quiet -of_objects $net]])} {
    lappend unloaded $driver
  } else {
    lappend stray $driver
  }
}
puts "unannotated drivers: $count, on pad nets [expr {$count - [llength $stray] - [llength $unloaded]}], without a load [llength $unloaded] ([lrange $unloaded 0 4]); partially annotated: $partial"
if {[llength $stray] || $partial} {
  error "drivers without parasitics in ${design}_$corner.spef: [lrange $stray 0 9]"
}

# CONSTRAINTS
# The SDC is read as an integrator would, from a folder outside the project,
# and any file that it sources must be one of the delivered ones. For the
# comparison with a timing view, the board driver and the OCV derates are
# left out, as write_timing_model leaves them out of the view.
set compare [expr {[info exists ::env(COMPARE)] && $::env(COMPARE)}]
if {$compare} {
  proc set_driving_cell {args} {}
}
source [file join [file dirname [info script]] read_delivered_sdc.tcl]
read_delivered_sdc $handoff_dir/constraints $mode
set_propagated_clock [all_clocks]
if {$compare} {
  unset_timing_derate
}
if {[sta::endpoint_count] == 0} {
  error "no timing endpoints in $mode at $corner"
}

# PORT ARRIVALS
# The latest arrival at each output that clk launches.
if {$compare} {
  set file [open $readback_dir/ports_$corner.txt w]
  foreach port [get_ports {pwm?_* drv_en fault_n irq}] {
    set path [find_timing_paths -to $port -path_delay max]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $file "[get_full_name $port] $arrival"
  }
  close $file
}
puts [format "%s %s%s: %d endpoints, %d setup and %d hold violations, worst setup slack %.3f ns" \
  $mode $corner [expr {$compare ? " without board driver and derates" : ""}] [sta::endpoint_count] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
