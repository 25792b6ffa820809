source flow/common.tcl
source flow/backend.tcl
load_corners $build_dir/3_place.odb
read_sdc constraints/func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set started [clock seconds]
set summary {}

# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, balanced apart
# from the flops. Each macro's A_CLK and A_BIST_CLK are taken off the wrapper's
# gated net here and hung on that net's register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    dict lappend macro_pins [[$iterm getNet] getName] $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters are
# eight sinks at most and long branches get a buffer every CTS_BUF_DISTANCE.
# Gates are clustered as plain sinks, and the balancing below delays the short
# branches.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load -no_insertion_delay
log_step "clock tree"

# A buffer between net and the given loads of it, at the given location.
proc insert_stage {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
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

# TRUNK
# The pad cannot drive the long wire to the tree's root, so a large buffer
# takes it over at the pad.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
lassign [$pad_pin getAvgXY] found x y
insert_stage [$pad_pin getNet] [net_loads [$pad_pin getNet]] sg13g2_buf_16 clkbuf_pad $x [expr {$y + [dbu 20]}]

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside the leaf buffer nearest its clock
# pin, fed from the same net, so it sees the leaf level's arrival.
proc leaf_buffers {net} {
  set leaves {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set below [leaf_buffers [[$inst findITerm X] getNet]]
      if {[llength $below]} {
        lappend leaves {*}$below
      } else {
        lappend leaves $inst
      }
    } else {
      set driven 1
    }
  }
  if {$driven} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [list [$driver getInst]]
    }
  }
  return $leaves
}

dict for {net_name iterms} $macro_pins {
  set net [$block findNet $net_name]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf [lsort -unique [leaf_buffers $net]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set macro_name [[[lindex $iterms 0] getInst] getName]
  if {$nearest eq ""} {
    error "no register tree below $net_name for $macro_name"
  }
  set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $macro_name _]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $buffer_name]
  set output [odb::dbNet_create $block ${buffer_name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "$macro_name: clock from [[[$nearest findITerm A] getNet] getName] beside [$nearest getName], [format %.0f [microns $best]] um from its pin"
}
detailed_placement -max_displacement {500 500}
log_step "macro clock buffers"

# PROPAGATED CLOCKS
# The port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lappend summary {*}[slack_lines "tree"]
report_clock_skew -setup -digits 3 > $report_dir/cts_skew_before_repair.rpt

# CLOCK BALANCING
# Every sink of a tree arrives together, so ungated flops and the small gates
# at the root lead the flops behind two levels of gating (the register file)
# by about 2 ns. The short branches are delayed by buffer chains until their
# latest flop meets the latest in the design.
proc late_arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk [v^] \(clock prop\)} [$path tag]]} {
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc latest_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_*df* $name]} {
    set arrival [late_arrival [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
    return [expr {$arrival eq "" ? -1.0 : $arrival}]
  }
  if {[string match sg13g2_buf_* $name]} {
    set output [$inst findITerm X]
  } elseif {$name eq $::env(CLOCK_GATE_CELL)} {
    set output [$inst findITerm GCLK]
  } else {
    return -1.0
  }
  return [latest_on_net [$output getNet]]
}

proc is_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

proc latest_on_net {net} {
  set latest -1.0
  foreach iterm [net_loads $net] {
    set latest [expr {max($latest, [latest_sink $iterm])}]
  }
  return $latest
}

# Nets of the tree below net that drive sinks (gates, flops or macros), with
# those sinks.
proc tree_leaves {net} {
  set leaves {}
  set sinks {}
  foreach iterm [net_loads $net] {
    if {[is_buffer $iterm]} {
      lappend leaves {*}[tree_leaves [[[$iterm getInst] findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list $net $sinks]
  }
  return $leaves
}

# A tapped chain of buffers on each leaf net of the trees below roots. Every
# early sink hangs on the stage that brings its latest flop nearest target.
proc balance {roots target stage_delay} {
  global chain_count
  sta::worst_slack_cmd max
  set gates {}
  set chains {}
  foreach root $roots {
    foreach leaf [tree_leaves $root] {
      lassign $leaf net sinks
      set needs {}
      foreach iterm $sinks {
        set latest [latest_sink $iterm]
        if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
          lappend gates [[[$iterm getInst] findITerm GCLK] getNet]
        }
        set stages [expr {$latest < 0 ? 0 : int(($target - $latest) / $stage_delay + 0.5)}]
        if {$stages > 0} {
          lappend needs [list $iterm $stages]
        }
      }
      if {[llength $needs]} {
        lappend chains [list $net $needs]
      }
    }
  }
  foreach chain $chains {
    lassign $chain net needs
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set deepest [tcl::mathfunc::max {*}[lmap need $needs {lindex $need 1}]]
    for {set stage 1} {$stage <= $deepest} {incr stage} {
      set loads {}
      foreach need $needs {
        lassign $need iterm stages
        if {$stages >= $stage} {
          lappend loads $iterm
        }
      }
      set buffer [insert_stage $net $loads sg13g2_buf_4 clkbuf_delay_[incr chain_count] $x $y]
      set net [[$buffer findITerm X] getNet]
    }
  }
  detailed_placement -max_displacement {500 500}
  estimate_parasitics -placement
  puts [format "balanced %d trees: %d chains, %d buffers in all" [llength $roots] [llength $chains] $chain_count]
  return $gates
}

# The trunk's tree is balanced first, then the trees below each level of
# gates, and then every tree once more for what the legalizer moved.
set chain_count 0
set stage_delay 0.12e-9
set trunk [[[$block findInst clkbuf_pad] findITerm X] getNet]
sta::worst_slack_cmd max
set target [latest_on_net $trunk]
puts [format "latest flop %.3f ns" [expr {$target * 1e9}]]
set roots [list $trunk]
set all_roots {}
while {[llength $roots]} {
  lappend all_roots {*}$roots
  set roots [balance $roots $target $stage_delay]
}
balance $all_roots $target $stage_delay
puts "balancing buffers: $chain_count"
lappend summary {*}[slack_lines "balanced"]
log_step "clock balancing"

# TIMING REPAIR
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
log_step "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
log_step "hold repair"

detailed_placement -max_displacement {500 500}
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
log_step "legalized"

# REPORTS
lappend summary {*}[slack_lines "repaired"]
foreach corner $::corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $report_dir/cts_hold_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 3 > $report_dir/cts_skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  } elseif {[string match sg13g2_dlygate* $master] || [string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
lappend summary [format "clock buffers %6d" $clock_buffers]
lappend summary [format "hold cells    %6d" $hold_buffers]
set file [open $report_dir/cts_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

write_db $build_dir/4_cts.odb
