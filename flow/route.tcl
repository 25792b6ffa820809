source flow/common.tcl
source flow/backend.tcl
load_corners $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
flow_exceptions
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use "$::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)"
set block [ord::get_db_block]
set ::held [held_cells]
set started [clock seconds]
set summary {}

# GLOBAL ROUTE
# Crowding Metal2 slows the detailed router most, so its capacity is cut
# hardest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
proc route_globally {name} {
  global report_dir build_dir
  tee -variable ::grt_log [list global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $report_dir/$name.rpt -verbose]

  # The last line of the usage table carries the total overflow.
  set overflow 0
  foreach line [split $::grt_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    } elseif {([string match "*finished with overflow*" $line] || [string match "*finished with congestion*" $line]) && !$overflow} {
      set overflow 1
    }
  }
  if {$overflow > 0} {
    write_db $build_dir/5_1_grt-failed.odb
    error "global route left $overflow overflow, see $report_dir/$name.rpt"
  }
  return $overflow
}
set overflow [route_globally route_congestion]
log_step "global route"
lappend summary [format "global route overflow %d" $overflow]

estimate_parasitics -global_routing
lappend summary {*}[slack_lines "grt"]

# GLOBAL ROUTE REPAIR
# Routed wires are longer than placement's estimate, and a few long ones (the
# program macros' enables, the reset tree) break the slew limit. They are
# buffered first, because timing repair is slow on them. Case analysis is
# lifted around repair_design, as in placement.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  set mode_registers [mode_registers]
  unset_case_analysis $mode_registers
  repair_design
  set_case_analysis 0 $mode_registers
  log_step "global route repair_design"
  set cells_before [snapshot]
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
  drop_rebuffer_chains $cells_before $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
  rejoin_pin_diodes
  hold_again $::held
  detailed_placement
  # The repair's incremental route can end congested (215 new buffers in a
  # preview of this flow), which the detailed router refuses (DRT-0352). All
  # nets are then routed again, as at the start of the stage.
  if {[catch {end_incremental_route $report_dir/route_congestion_repair.rpt} message]} {
    puts "after the repair: $message; every net routed again"
    lappend summary [format "global route again after the repair, overflow %d" [route_globally route_congestion_again]]
  }
  estimate_parasitics -global_routing
  lappend summary {*}[slack_lines "grt fixed"]
  held_check route_repair
  log_step "global route repair"
}

# ANTENNAS
# repair_antennas sets the gates of each net that it mends PLACED after its
# own legalization, so its next iteration could move a held cell. Here it runs
# one iteration, and the held cells are held again after it. A second call
# needs a new global route (GRT-0045, and GRT-0183 on r24's tree database),
# so the nets that it leaves are mended in the detailed route's antenna
# rounds, one iteration each with the held cells held again after it.
set antennas [check_antennas -report_file $report_dir/route_antennas_grt.rpt]
lappend summary [format "antenna nets after global route %d" $antennas]
if {$antennas} {
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 10
  hold_again $::held
  check_placement
  set antennas [check_antennas -report_file $report_dir/route_antennas_repaired.rpt]
  lappend summary [format "antenna nets after repair %d" $antennas]
}
held_check route_antennas
log_step "antenna repair"

# DECOUPLING
source flow/decap.tcl
lassign [place_decap] decap_counts decap_pf decap_levels
check_placement -verbose
set by_region {}
foreach {level region} {1 "clock tree" 2 "macro edges" 3 datapath} {
  lappend by_region [format "%s %.1f pF" $region \
    [expr {[dict exists $decap_levels $level] ? [dict get $decap_levels $level] / 1000.0 : 0.0}]]
}
lappend summary [format "decap cells %d (%s), %.1f pF: %s" [decap_count] $decap_counts $decap_pf [join $by_region ", "]]
log_step "decap"
write_db $build_dir/5_1_grt.odb

# DETAILED ROUTE
lappend summary {*}[route_and_fill route]

check_spares route
write_db $build_dir/5_route.odb
write_extraction 5_route
log_step "extraction"

set file [open $report_dir/route_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
