source flow/common.tcl
source flow/backend.tcl
load_corners $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set started [clock seconds]
set summary {}

# GLOBAL ROUTE
# Crowding Metal2 slows the detailed router most, so its capacity is cut
# hardest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
tee -variable grt_log {global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose}
log_step "global route"

# The last line of the usage table carries the total overflow.
set overflow 0
foreach line [split $grt_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow $total
  } elseif {[string match "*finished with overflow*" $line] && !$overflow} {
    set overflow 1
  }
}
lappend summary [format "global route overflow %d" $overflow]
if {$overflow > 0} {
  write_db $build_dir/5_1_grt-failed.odb
  error "global route left $overflow overflow, see $report_dir/route_congestion.rpt"
}

estimate_parasitics -global_routing
lappend summary {*}[slack_lines "grt"]

# GLOBAL ROUTE REPAIR
# Routed wires are longer than placement's estimate, and a few long ones (the
# program macros' enables, the reset tree) break the slew limit. They are
# buffered first, because timing repair is slow on them. Case analysis is
# lifted around repair_design, as in placement.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  set mode_registers [list [register_output u_core.u_tap.scan_mode] [register_output u_core.u_tap.mbist_mode]]
  unset_case_analysis $mode_registers
  repair_design
  set_case_analysis 0 $mode_registers
  log_step "global route repair_design"
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  lappend summary {*}[slack_lines "grt fixed"]
  log_step "global route repair"
}

# ANTENNAS
set antennas [check_antennas -report_file $report_dir/route_antennas_grt.rpt]
lappend summary [format "antenna nets after global route %d" $antennas]
if {$antennas} {
  repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 10
  check_placement
  set antennas [check_antennas -report_file $report_dir/route_antennas_repaired.rpt]
  lappend summary [format "antenna nets after repair %d" $antennas]
}
log_step "antenna repair"
write_db $build_dir/5_1_grt.odb

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
set route_args [list -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
log_step "detailed route"

# Long nets that the router detoured can break the antenna rule again.
set antennas [check_antennas -report_file $report_dir/route_antennas_drt.rpt]
if {$antennas} {
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file $report_dir/route_antennas_final.rpt]
  log_step "antenna reroute"
}
lappend summary [format "antenna nets after detailed route %d" $antennas]

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $file
}
lappend summary [format "router violations %d" $violations]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
log_step "fill"

write_db $build_dir/5_route.odb
write_def $build_dir/6_final.def
write_db $build_dir/6_final.odb

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/6_final.spef
foreach corner $::corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
lappend summary {*}[slack_lines "extracted"]
foreach corner $::corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > $report_dir/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
log_step "extraction"

set file [open $report_dir/route_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
