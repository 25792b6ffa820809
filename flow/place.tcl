source flow/common.tcl
load_stage $build_dir/2_floorplan.odb
read_sdc constraints/func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

proc log_step {step} {
  global started
  puts [format "%-24s %6.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}
set started [clock seconds]

# GLOBAL PLACEMENT
# Ports stay unbuffered: every port is a pad cell's core pin.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
log_step "global placement"

# SCAN CHAINS
# Stitched by location on the global placement, so that repair sees the scan
# wires and loads.
source flow/stitch.tcl
log_step "scan chains"

# TIE CELLS
# Synthesis leaves one cell for each constant, and every flop without a reset
# has its reset pin on the tie-high net. Each load gets a tie cell beside it.
foreach tie [list $::env(TIEHI_CELL) $::env(TIELO_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}
log_step "tie fanout"

# ELECTRICAL REPAIR
# repair_design leaves a net under case analysis alone, and the TAP's mode
# registers drive the test enable of every clock gate and the clock mux. The
# case analysis is lifted while the design is repaired, then set again.
set mode_registers [list [register_output u_core.u_tap.scan_mode] [register_output u_core.u_tap.mbist_mode]]
unset_case_analysis $mode_registers
estimate_parasitics -placement
repair_design
set_case_analysis 0 $mode_registers
log_step "repair_design"
detailed_placement -max_displacement {500 500}
log_step "detailed placement"

# SETUP REPAIR
# Slow corner only, with the SDC's uncertainty and derates. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
log_step "repair_timing"

# Timing repair moves and resizes cells, which leaves a few macro inputs over
# their 0.6 ns slew limit.
unset_case_analysis $mode_registers
estimate_parasitics -placement
repair_design
set_case_analysis 0 $mode_registers
log_step "second repair_design"
detailed_placement -max_displacement {500 500}
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
log_step "legalized"

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/place_setup_func.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold_func.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
check_setup -verbose > $report_dir/place_check_setup.rpt

set area 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr count
  }
}
set summary [open $report_dir/place_summary.txt w]
puts $summary [format "placed cells     %10d" $count]
puts $summary [format "cell area        %10.0f um2" $area]
puts $summary [format "func setup WNS   %10.3f ns" [sta::worst_slack -max]]
puts $summary [format "func setup TNS   %10.3f ns" [sta::total_negative_slack -max]]
close $summary

write_db $build_dir/3_place.odb
