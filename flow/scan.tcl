source flow/common.tcl
load_stage $build_dir/2_1_floorplan.odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# KEPT OFF THE CHAINS
# The TAP's flops, both stages of every reset synchronizer, both stages of the
# scan-out select and the output stage of every chain stay plain. A reset
# synchronizer is found by its first stage, whose D is tied high. The select
# is found from its output net, and a select that shifted would switch the PWM
# pins away from the chains.
set kept {}
foreach cell [all_registers -clock tck -cells] {
  dict set kept [[sta::sta_to_db_inst $cell] getName] tap
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
  foreach load [[[$inst findITerm L_HI] getNet] getITerms] {
    if {[[$load getMTerm] getName] ne "D"} continue
    set first [$load getInst]
    dict set kept [$first getName] reset
    foreach next [[[$first findITerm Q] getNet] getITerms] {
      if {[[$next getMTerm] getName] eq "D"} {
        dict set kept [[$next getInst] getName] reset
      }
    }
  }
}

# SCAN-OUT SELECT
proc driver {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    error "no driver on [$net getName]"
  }
  return [$output getInst]
}

set select_net [$block findNet u_core.scan_select]
if {$select_net eq "NULL"} {
  error "no net u_core.scan_select"
}
set select_last [driver $select_net]
set select_first [driver [[$select_last findITerm D] getNet]]
foreach stage [list $select_last $select_first] {
  if {![string match sg13g2_df* [[$stage getMaster] getName]]} {
    error "scan-out select stage [$stage getName] is no flop"
  }
  dict set kept [$stage getName] select
}

# RESET BYPASS STAGES
# SCAN_MODE's two later stages on clk steer both resets, so a shifted value
# would reset the core in the middle of a test.
foreach name {u_core.u_scan_bypass u_core.u_scan_request} {
  set stage [$block findInst $name]
  if {$stage eq "NULL"} {
    error "no reset bypass stage $name"
  }
  dict set kept $name bypass
}

# FRAME STRUCK FLOPS
# The SPI target's two flops with set and reset, which the core reset and
# spi_cs_n set and clear, hold their state by D = Q and are no scan flops of
# the flow.
foreach name {u_core.u_spi_target.u_up_pending u_core.u_spi_target.u_frame_struck} {
  set stage [$block findInst $name]
  if {$stage eq "NULL"} {
    error "no frame struck flop $name"
  }
  dict set kept $name struck
}

# SCAN-OUT STAGES
# A scan-out stage that became a scan flop would be stitched into some chain,
# away from its pin. Each one is found by name, and a missing one is an error.
for {set chain 0} {$chain < 8} {incr chain} {
  set name [format {u_core.g_scan_out\[%d\].u_stage} $chain]
  set stage [$block findInst $name]
  if {$stage eq "NULL"} {
    error "no scan-out stage $name"
  }
  if {![string match sg13g2_df* [[$stage getMaster] getName]]} {
    error "scan-out stage $name is no flop"
  }
  dict set kept $name output
}
puts "kept off the chains: [dict size $kept]"

# SCAN FLOPS
# scan_replace would crash once the power grid is built, so it runs here.
# The kept cells are marked in the database, because get_cells takes a
# name with escaped brackets (a generate block's) as a pattern and misses it,
# and carry the property scan_kept, which the stitching reads: a kept cell
# that is a scan flop of the kit (the SPI target's flop with set and reset)
# keeps its scan pins as the RTL ties them.
set kept_cells {}
set kept_masters {}
foreach name [dict keys $kept] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to keep off the chains"
  }
  $inst setDoNotTouch 1
  odb::dbStringProperty_create $inst scan_kept [dict get $kept $name]
  dict set kept_masters $name [[$inst getMaster] getName]
  lappend kept_cells $inst
}
scan_replace
foreach inst $kept_cells {
  $inst setDoNotTouch 0
  if {[[$inst getMaster] getName] ne [dict get $kept_masters [$inst getName]]} {
    error "[$inst getName] was kept off the chains but replaced"
  }
}

# SCAN ENABLE AND DATA
# The enable is the core side of the scan_en pad, or the net named in
# SCAN_ENABLE_NET. Until the chains are stitched, each flop's scan input is
# its own output, so no pin floats.
if {[info exists ::env(SCAN_ENABLE_NET)] && $::env(SCAN_ENABLE_NET) ne ""} {
  set enable [$block findNet $::env(SCAN_ENABLE_NET)]
} else {
  set enable "NULL"
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set enable [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
}
if {$enable eq "NULL"} {
  error "no scan enable net"
}
set scan_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && [odb::dbStringProperty_find $inst scan_kept] eq "NULL"} {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan_count
  }
  if {[string match sg13g2_df* $master] || [string match sg13g2_sdf* $master]} {
    incr flop_count
  }
}

# INFERRED CLOCK GATES
# Synthesis's enable gates open on the scan enable, so that they pass every
# edge in shift and follow their enables in capture and in SCAN_MODE with
# scan_en low, as the RTL's enable registers do. The RTL's own root gates
# keep SCAN_MODE as their test enable.
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) && ![string match *.u_cell [$inst getName]]} {
    set test_input [$inst findITerm SCE]
    $test_input disconnect
    $test_input connect $enable
    incr gate_count
  }
}

set summary [open $report_dir/scan.txt w]
puts $summary "flops        $flop_count"
puts $summary "scan flops   $scan_count"
puts $summary "kept plain   [llength $kept_cells]"
puts $summary "scan enable  [$enable getName]"
puts $summary "gates on it  $gate_count"
close $summary

write_db $build_dir/2_2_scan.odb
