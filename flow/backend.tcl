# A stage's database with the slow and fast corners loaded, the slow one first
# because the tree builder characterizes its wires at the first corner.
proc load_corners {odb {corners {slow fast}}} {
  read_db $odb
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  kit_rc
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# HELD CELLS
# Placement holds the capture and PWM cells FIRM and marks each with the
# property "held". A repair that resizes one sets it PLACED, and in r14 the
# route stage's legalizer then took a capture register of imem1 280 um from
# its macro pin (120 fF on A_DOUT[25]); in r18 dmem1's register for
# A_DOUT[22] was PLACED after the tree stage's repair and moved 204 um in the
# route stage. Each later stage lists them by the property, so that a cell
# released by an earlier stage is held again before legalizing.
proc held_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbBoolProperty_find $inst held]
    if {[$inst getPlacementStatus] eq "FIRM" || ($property ne "NULL" && [$property getValue])} {
      lappend held $inst
    }
  }
  return $held
}

proc hold_again {held} {
  set restored 0
  foreach inst $held {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      incr restored
    }
  }
  if {$restored} {
    puts "held cells set FIRM again: $restored"
  }
}

proc log_step {step} {
  global started
  puts [format "%-24s %6.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

# Worst setup and hold slack at each corner, one line each.
proc slack_lines {title} {
  set lines {}
  foreach name $::corners {
    set scene [sta::find_scene $name]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    lappend lines [format "%-10s %-5s setup %8.3f ns  hold %8.3f ns" $title $name \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
  return $lines
}

# The forwarded adc_sclk's latency mixes the corners in a session with both
# loaded, which shows adc_cs_n missing hold at fast by about 5 ns. Its hold is
# left out of repair here. Sign-off reads one corner at a time.
proc flow_exceptions {} {
  set_false_path -hold -to [get_ports adc_cs_n]
}

# Detailed route, antenna repair, a count of the router's violations and the
# fill cells. Long nets that the router detoured can break the antenna rule
# again, so they are repaired and routed again, up to three times.
proc route_and_fill {name} {
  global report_dir build_dir
  set summary {}
  set_thread_count $::env(ROUTE_THREADS)
  set route_args [list -output_drc $report_dir/${name}_drc.rpt -output_maze $build_dir/${name}_maze.log \
    -drc_report_iter_step 5 -verbose 1]
  # An incremental route can stop with DRT-1231 on a pin without an access
  # point on a net that kept its wires. That net's wires are then removed and
  # the route is run once more.
  if {[catch {detailed_route {*}$route_args} message]} {
    set dropped 0
    foreach {match inst_name term_name} [regexp -all -inline {(\S+)/([^/\s()]+) \(} $message] {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    if {![string match *DRT-1231* $message] || !$dropped} {
      error $message
    }
    puts "rerouting $dropped nets without access points"
    detailed_route {*}$route_args
  }
  log_step "detailed route"

  set antennas [check_antennas -report_file $report_dir/${name}_antennas_drt.rpt]
  for {set round 1} {$antennas && $round <= 3} {incr round} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 10
    hold_again $::held
    drop_macro_wires
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $report_dir/${name}_antennas_final.rpt]
    log_step "antenna reroute $round"
  }
  lappend summary [format "antenna nets after detailed route %d" $antennas]

  set violations 0
  if {[file exists $report_dir/${name}_drc.rpt]} {
    set file [open $report_dir/${name}_drc.rpt]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type*" $line]} {
        incr violations
      }
    }
    close $file
  }
  lappend summary [format "router violations %d" $violations]

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  log_step "fill"
  return $summary
}

# Ends an incremental global route and fails on any congestion left, with
# the count of congested regions in the report.
proc end_incremental_route {report} {
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if {![file exists $report]} {
    return
  }
  set regions 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" $line]} {
      incr regions
    }
  }
  close $file
  write_db $::build_dir/incremental_route-failed.odb
  error "incremental global route left [expr {max($regions, 1)}] congested regions, see $report"
}

# The router cannot read back its own off-grid joins to the pins of macros
# and I/O cells (DRT-1010), so their nets lose their wires before it runs
# again. Port nets, from the I/O cells to the bond pads, are left alone.
proc drop_macro_wires {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match CORE* [[[$iterm getInst] getMaster] getType]]} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
        break
      }
    }
  }
  return $dropped
}

# EXTRACTION
# The extraction is nominal. Sign-off scales its capacitance by the kit's RC
# spread at the slow and fast corners, so each corner gets a copy with the
# same scale; the nominal SPEF serves the power and PWM checks.
proc scale_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    error "no C_UNIT in $source"
  }
}

proc write_extraction {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build_dir/$name.spef
  foreach corner {slow fast} {
    scale_spef $::build_dir/$name.spef $::build_dir/${name}_$corner.spef $::env([string toupper $corner]_C_FACTOR)
  }
}

