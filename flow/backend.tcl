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
  corner_rc $corners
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

proc is_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

# Every buffer of the clock tree below a net, the tree stage's and the ECO's
# always-running buffers among them.
proc tree_buffers {net} {
  set found {}
  foreach iterm [net_loads $net] {
    if {[is_buffer $iterm]} {
      set inst [$iterm getInst]
      lappend found $inst {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# HELD CELLS
# Placement holds the capture and PWM cells FIRM, marks each with the
# property "held" and records its place (held_at). A repair that resizes one,
# and OpenROAD's antenna repair on the gates of a net that it mends, set it
# PLACED, and the next legalizer may move it: in r14 a capture register of
# imem1 went 280 um from its pin (120 fF on A_DOUT[25]), and on a later clean
# run dmem0's register for A_DOUT[23] went 212 um (89.6 fF at sign-off). Each
# stage lists the held cells at its start, and hold_again puts every one back
# at its place, FIRM, before each legalization. Cells that are FIRM without a
# recorded place (macros, pads, the tree's held gates) get one here.
proc held_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbBoolProperty_find $inst held]
    if {[$inst getPlacementStatus] eq "FIRM" || ($property ne "NULL" && [$property getValue])} {
      if {![llength [held_location $inst]]} {
        record_held $inst
      }
      lappend held $inst
    }
  }
  return $held
}

# Returns the number of cells put back, which then need a legalization.
proc hold_again {held} {
  set restored 0
  set returned 0
  foreach inst $held {
    lassign [held_location $inst] x y orient
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $x $y
      incr returned
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      incr restored
    }
  }
  if {$restored} {
    puts "held cells set FIRM again: $restored, put back at their place: $returned"
  }
  return $returned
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
# again, so they are repaired and routed again, up to five times: the ECO of
# a clean run at 8eb8583 went from 16 nets to 3, 2 and 1 in three rounds.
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
  for {set round 1} {$antennas && $round <= 5} {incr round} {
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
  held_check $name
  log_step "fill"
  return $summary
}

# Decap cells placed by the route stage (place_decap), which every later
# pass keeps.
proc decap_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match decap_* [$inst getName]] && [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Ends an incremental global route and fails on any congestion left, with
# the count of congested regions in the report.
proc end_incremental_route {report} {
  file delete -force $report
  tee -variable ::incremental_log [list global_route -end_incremental -allow_congestion -congestion_report_file $report]
  if {![file exists $report] && ![string match "*finished with congestion*" $::incremental_log]} {
    return
  }
  set regions 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type*" $line]} {
        incr regions
      }
    }
    close $file
  }
  write_db $::build_dir/incremental_route-failed.odb
  error "incremental global route left [expr {max($regions, 1)}] congested regions, see $report"
}

# The router cannot read back its own off-grid joins to the pins of macros
# and I/O cells (DRT-1010), so their nets lose their wires before it runs
# again. Port nets, from the I/O cells to the bond pads, are left alone.
proc drop_macro_wires {} {
  set dropped {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match CORE* [[[$iterm getInst] getMaster] getType]]} {
        odb::dbWire_destroy [$net getWire]
        lappend dropped [$net getName]
        break
      }
    }
  }
  return $dropped
}

# Master and placement of every instance, to find what the repairs touch.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Buffers that repair_timing added since the snapshot in series of three or
# more, each driving only the next.
proc rebuffer_chains {cells_before} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && [string match rebuffer* [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  set chains {}
  dict for {name inst} $added {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $added [[$driver getInst] getName]]
        && [llength [net_loads [[[$driver getInst] findITerm X] getNet]]] == 1} {
      continue
    }
    set chain [list $name]
    set current $inst
    while 1 {
      set loads [net_loads [[$current findITerm X] getNet]]
      if {[llength $loads] != 1 || ![dict exists $added [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set current [[lindex $loads 0] getInst]
      lappend chain [$current getName]
    }
    if {[llength $chain] >= 3} {
      lappend chains $chain
    }
  }
  return $chains
}

# repair_timing strings buffers of one load each on side paths, which the
# estimate of new nets prices too low. In r14 chains of 33, 6 and 3
# sg13g2_buf_1 passed at +0.153 ns and missed by 1.118 ns once rerouted, and
# with sg13g2_buf_1 left out the tree stage's repair strung 32 sg13g2_buf_2
# (3.5 ns) on one path. They come out again in every stage that repairs
# setup, and the setup repair that follows adds no buffers.
proc drop_rebuffer_chains {cells_before margin} {
  set chains [rebuffer_chains $cells_before]
  set names [concat {*}$chains]
  if {![llength $names]} {
    return 0
  }
  puts "rebuffer chains removed: [lmap chain $chains {llength $chain}] buffers"
  remove_buffers {*}$names
  repair_timing -setup -skip_buffering -repair_tns $::env(TNS_END_PERCENT) -setup_margin $margin
  return [llength $names]
}

# UNLOADED BUFFERS
# Buffers that drive nothing, until none is left. The tree stage's balancing
# and the ECO's macro clock step both leave such buffers behind. keep is a
# command prefix that is true for the buffers that may be removed.
proc remove_unloaded_buffers {keep} {
  set block [ord::get_db_block]
  set count 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![{*}$keep $inst] || [is_spare $inst]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ([llength [net_loads $output]] || [llength [$output getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      incr count
    }
  }
  return $count
}

proc is_delay_stage {inst} {
  return [string match clkbuf_delay_* [$inst getName]]
}

proc is_buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# ECO PASSES
# The ECO and each touch-up pass: input and output databases, and the names
# of the summary and of the final reports.
set ::eco_passes {
  1 {input 5_route   output 6_eco      name eco      final final}
  2 {input 6_eco     output 6_touchup  name touchup  final touchup_final}
  3 {input 6_touchup output 6_touchup3 name touchup3 final touchup3_final}
}

proc eco_pass {pass} {
  if {![dict exists $::eco_passes $pass]} {
    error "no ECO pass $pass"
  }
  return [dict get $::eco_passes $pass]
}

# A copy of a SPEF file without the given nets, so that those nets keep the
# estimate that the session made for them while every other net is read
# back from the extraction.
proc spef_without {source target names} {
  set skip {}
  foreach name $names {
    dict set skip [string map {\\ ""} $name] 1
  }
  set input [open $source]
  set output [open $target w]
  set indices {}
  set section ""
  set dropping 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$dropping} {
      if {[string match "\\*END*" $line]} {
        set dropping 0
      }
      continue
    }
    if {[string match "\\*NAME_MAP*" $line]} {
      set section map
    } elseif {$section eq "map" && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      if {[dict exists $skip [string map {\\ ""} $name]]} {
        dict set indices "*$index" 1
      }
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> key]} {
      set section nets
      if {[dict exists $indices $key] || [dict exists $skip [string map {\\ ""} $key]]} {
        set dropping 1
        incr dropped
        continue
      }
    }
    puts $output $line
  }
  close $input
  close $output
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

