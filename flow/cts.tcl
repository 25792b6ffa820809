source flow/common.tcl
source flow/backend.tcl
load_corners $build_dir/3_place.odb
read_sdc constraints/func.sdc
flow_exceptions
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use "$::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)"
set block [ord::get_db_block]
set ::held [held_cells]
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

# TRUNK SPLIT
# Every clock gate hangs on the clock root: the unit, macro and free-running
# gates of the RTL (wg_clock_gate) and the enable gates that synthesis folded
# up beside them. They get a net of their own from the pad, so that their
# subtrees start at the top of the tree instead of at its leaves. Any other
# core clock sink gets another, and the test clock mux a third. The buffers
# sit at the pad and drive the long wires into the core.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_net [$pad_pin getNet]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set root_gates {}
set scan_sinks {}
set free_sinks {}
foreach iterm [net_loads $pad_net] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq $::env(CLOCK_GATE_CELL)} {
    lappend root_gates $iterm
  } elseif {[string match sg13g2_mux2_* $master]} {
    lappend scan_sinks $iterm
  } else {
    lappend free_sinks $iterm
  }
}
set root_net [[[insert_stage $pad_net $root_gates sg13g2_buf_16 clkbuf_root $pad_x [expr {$pad_y + [dbu 20]}]] findITerm X] getNet]
set scan_net [[[insert_stage $pad_net $scan_sinks sg13g2_buf_8 clkbuf_scan $pad_x [expr {$pad_y + [dbu 40]}]] findITerm X] getNet]
set trunk_nets [list $root_net $scan_net]
if {[llength $free_sinks]} {
  set free_net [[[insert_stage $pad_net $free_sinks sg13g2_buf_16 clkbuf_free $pad_x [expr {$pad_y + [dbu 30]}]] findITerm X] getNet]
  lappend trunk_nets $free_net
}
puts "root-level gates: [llength $root_gates], test clock mux inputs: [llength $scan_sinks], other core clock sinks: [llength $free_sinks]"

# LATE GATES
# Synthesis folds some enables from deep logic into root-level gates (the
# motor registers that the CPU writes, decoded from the execute stage's
# address adder), and a root-level gate takes its clock about 1.45 ns before
# the flops that launch those enables. Gates whose enable has less than
# LATE_GATE_SLACK of setup slack on ideal clocks get a trunk of their own,
# which is delayed once the tree is built by as much as their subtrees can
# give up, so that the balancing puts that delay ahead of the gates instead
# of behind them.
estimate_parasitics -placement
set late_gates {}
foreach iterm $root_gates {
  set slack [get_property [sta::find_pin [[$iterm getInst] getName]/GATE] slack_max]
  if {$slack ne "INF" && $slack < $::env(LATE_GATE_SLACK)} {
    lappend late_gates $iterm
  }
}
puts "late gates: [llength $late_gates] with less than $::env(LATE_GATE_SLACK) ns on their enables"

# Every net of the clock network that drives sinks, below the given nets.
proc clock_nets {nets} {
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::env(CLOCK_GATE_CELL)} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_mux2_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [by_name $found]
}

# GATE TRUNK
# The gates' arrivals need not match, since every branch is delayed behind its
# gate anyway, so the trunk is a plain cluster tree and not the tree builder's
# H-tree, which took 65 sg13g2_buf_16 to reach the 147 gates. Groups of up to
# eight loads are split by location, each with a buffer at its centre, level by
# level up to one buffer, which the pad buffer drives across the core. Only
# the buffers next to the gates drive clock pins, so only their groups are
# held within TRUNK_LEAF_SPAN (width and height).
#
# The free-running gate's flops span the core, so its tree is the deepest.
# Its gate takes the clock straight from the pad buffer, ahead of the trunk.
set free_gate [$block findInst u_core.u_cg_free.u_cell]
set trunk_count 0
proc cluster_trunk {net loads} {
  global trunk_count
  set span [dbu $::env(TRUNK_LEAF_SPAN)]
  while {[llength $loads] > 1} {
    set items [lmap iterm $loads {concat [list $iterm] [[$iterm getInst] getLocation]}]
    set loads {}
    foreach group [split_loads $items 8 $span] {
      if {[llength $group] == 1 && [is_buffer [lindex $group 0 0]]} {
        lappend loads [lindex $group 0 0]
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set buffer [insert_stage $net [lmap item $group {lindex $item 0}] sg13g2_buf_8 clkbuf_trunk_[incr trunk_count] $x $y]
      lappend loads [$buffer findITerm A]
    }
    set span [dbu 1e6]
  }
  return [lindex $loads 0]
}
set early_gates {}
foreach iterm $root_gates {
  if {$iterm ne [$free_gate findITerm CLK] && $iterm ni $late_gates} {
    lappend early_gates $iterm
  }
}
set loads [list [cluster_trunk $root_net $early_gates]]
set late_top ""
if {[llength $late_gates]} {
  set late_top [cluster_trunk $root_net $late_gates]
}

# Pad buffer to the top of the trunk and to the free-running gate, with a
# repeater every TRUNK_REPEAT on the way, and a buffer beside that gate, so
# that its clock pin sees a sharp edge.
proc repeat_wire {net load name_prefix} {
  global trunk_count
  lassign [[[$net getFirstOutput] getInst] getLocation] from_x from_y
  lassign [[$load getInst] getLocation] to_x to_y
  set stages [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / [dbu $::env(TRUNK_REPEAT)]}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set buffer [insert_stage $net [list $load] sg13g2_buf_8 ${name_prefix}[incr trunk_count] \
      [expr {int($from_x + ($to_x - $from_x) * $fraction)}] [expr {int($from_y + ($to_y - $from_y) * $fraction)}]]
    set load [$buffer findITerm A]
  }
}

set core [$block getCoreArea]
[$block findInst clkbuf_root] setLocation [expr {max($pad_x, [$core xMin])}] [expr {max($pad_y, [$core yMin])}]
repeat_wire $root_net [lindex $loads 0] clkbuf_trunk_
if {$late_top ne ""} {
  repeat_wire $root_net $late_top clkbuf_trunk_
}
lassign [$free_gate getLocation] x y
set buffer [insert_stage $root_net [list [$free_gate findITerm CLK]] sg13g2_buf_8 clkbuf_trunk_[incr trunk_count] $x $y]
repeat_wire $root_net [$buffer findITerm A] clkbuf_trunk_
hold_again $::held
detailed_placement -max_displacement {500 500}
puts "gate trunk: $trunk_count buffers"

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters are
# eight sinks at most and long branches get a buffer every CTS_BUF_DISTANCE.
# A register's flops are spread along the datapath, so clusters may span
# 150 um; at 60 um the tree had about 300 more buffers for the same skew.
# The tree builder is given each gate's output and the test clock mux's nets,
# and builds one tree for each. The balancing below delays the short branches.
set tck_net [[[$block findInst u_pad_tck] findITerm p2c] getNet]
set gate_nets [lmap iterm $root_gates {[[$iterm getInst] findITerm GCLK] getNet}]
set tree_nets [clock_nets [concat [lsearch -all -inline -not -exact $trunk_nets $root_net] $gate_nets [list $tck_net]]]
puts "clock nets given to the tree builder: [llength $tree_nets]"

# The tree builder moves each net's driver to the middle of its sinks. The
# gates are held where placement put them, beside their enables and the trunk.
foreach iterm $root_gates {
  [$iterm getInst] setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 150 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load -no_insertion_delay
log_step "clock tree"
foreach iterm $root_gates {
  [$iterm getInst] setPlacementStatus PLACED
}

# GATE TREE ROOTS
# Each tree's root buffer is at the middle of its sinks. A gate far from its
# flops would drive that wire itself, which cost the macro gates 1 ns of
# insertion, so the root buffer is moved beside the gate.
set moved 0
foreach iterm $root_gates {
  set gate [$iterm getInst]
  set loads [net_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$buffer getLocation] x y
  if {abs($x - $gate_x) + abs($y - $gate_y) > [dbu 50]} {
    $buffer setLocation $gate_x $gate_y
    incr moved
  }
}
hold_again $::held
detailed_placement -max_displacement {500 500}
puts "tree roots moved beside their gates: $moved"

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside the leaf buffer nearest its clock
# pin, preferring one whose input net has room under the fanout limit, fed
# from that net, so it sees the leaf level's arrival.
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
  foreach room {1 0} {
    foreach leaf [by_name [leaf_buffers $net]] {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set loads [llength [net_loads [[$leaf findITerm A] getNet]]]
      if {$distance < $best && (!$room || $loads < 8)} {
        set best $distance
        set nearest $leaf
      }
    }
    if {$nearest ne ""} {
      break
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
hold_again $::held
detailed_placement -max_displacement {500 500}
log_step "macro clock buffers"

# FANOUT
# Where the tree builder, the macro buffers or the trimming left a clock net
# over the fanout limit, its loads are shared out over new buffers of eight
# loads each, so that every load of the net gains the same stage. It is done
# once before balancing too, because a root buffer beside its gate was slow
# under 32 loads, and the split left its flops 0.4 ns early.
proc split_fanout {} {
  global split_count
  set block [ord::get_db_block]
  set before $split_count
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} [net_loads $net]]
    if {[llength $loads] <= 8} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set size [expr {int(ceil(double([llength $loads]) / ceil([llength $loads] / 8.0)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      insert_stage $net [lrange $loads $first [expr {$first + $size - 1}]] sg13g2_buf_8 clkbuf_split_[incr split_count] $x $y
    }
  }
  if {$split_count > $before} {
    hold_again $::held
    detailed_placement -max_displacement {500 500}
    estimate_parasitics -placement
  }
}

set split_count 0
split_fanout
puts "clock nets split for fanout: $split_count buffers"

# PROPAGATED CLOCKS
# The port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
flow_exceptions
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ALWAYS-RUNNING BUFFERS
# The trunk and the tree of the free-running gate switch in idle, so their
# buffers are cut to the smallest size that keeps the slew at their loads
# within ALWAYS_SLEW at the slow corner. Balancing then sees the new arrivals.

# The tree builder's repeaters every CTS_BUF_DISTANCE are taken out of the
# free tree where a buffer drives a single buffer, and the resizing below
# makes up the drive.
set free_clock [[$free_gate findITerm GCLK] getNet]
set repeaters 0
foreach inst [tree_buffers $free_clock] {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [net_loads $output]
  if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]] || $input eq $free_clock} {
    continue
  }
  set load [lindex $loads 0]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr repeaters
}
puts "free tree repeaters removed: $repeaters"

set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized [concat [tree_buffers $root_net] [tree_buffers $free_clock]]
foreach inst $resized {
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes 0]]
}
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set upsized 0
  foreach inst $resized {
    set slew 0
    foreach iterm [net_loads [[$inst findITerm X] getNet]] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$slew > $::env(ALWAYS_SLEW) && $size < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [incr size]]]
      incr upsized
    }
  }
  if {!$upsized} {
    break
  }
}
set counts {}
foreach inst $resized {
  dict incr counts [[$inst getMaster] getName]
}
puts "always-running buffers: $counts"
estimate_parasitics -placement
lappend summary {*}[slack_lines "tree"]
report_clock_skew -setup -digits 3 > $report_dir/cts_skew_before_repair.rpt

# CLOCK BALANCING
# Every flop is one gate below the root, but a gate with few flops has a
# shallower tree than one with hundreds. The short branches are delayed by
# buffer chains behind their gates until their latest flop meets the latest
# in the design.
proc late_arrival {pin {clock clk}} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock \[v^\] \\(clock prop\\)" [$path tag]]} {
      set time [$path arrival]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc latest_sink {iterm {clock clk}} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match sg13g2_*df* $name]} {
    set arrival [late_arrival [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] $clock]
    return [expr {$arrival eq "" ? -1.0 : $arrival}]
  }

  # The test clock mux passes clk only in shift, so its SPI flops are found
  # through the spi_sck input: their delay behind the mux is added to the
  # arrival at its clk input.
  if {[string match sg13g2_mux2_* $name] && $clock eq "clk"} {
    set clock_input [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set other [expr {[[$iterm getMTerm] getName] eq "A1" ? "A0" : "A1"}]
    set spi_input [sta::find_pin [$inst getName]/$other]
    set here [late_arrival $clock_input clk]
    set there [late_arrival $spi_input spi_sck]
    set behind [latest_on_net [[$inst findITerm X] getNet] spi_sck]
    if {$here eq "" || $there eq "" || $behind < 0} {
      return -1.0
    }
    return [expr {$here + $behind - $there}]
  }
  if {[string match sg13g2_buf_* $name]} {
    set output [$inst findITerm X]
  } elseif {$name eq $::env(CLOCK_GATE_CELL)} {
    set output [$inst findITerm GCLK]
  } else {
    return -1.0
  }
  return [latest_on_net [$output getNet] $clock]
}

proc latest_on_net {net {clock clk}} {
  set latest -1.0
  foreach iterm [net_loads $net] {
    set latest [expr {max($latest, [latest_sink $iterm $clock])}]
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

# Buffers needed in front of each sink below each leaf net of root's tree, as
# a list of leaf nets, each with its sinks and their stage counts. A clock gate
# needs none. Its branch is delayed behind it instead, where the chain stops
# with the gate, because a chain in front of a gate runs in idle.
proc leaf_needs {root target stage_delay {clock clk}} {
  set leaves {}
  foreach leaf [tree_leaves $root] {
    lassign $leaf net sinks
    set needs {}
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        lappend needs [list $iterm 0]
        continue
      }
      set latest [latest_sink $iterm $clock]
      if {$latest >= 0} {
        lappend needs [list $iterm [expr {max(0, int(($target - $latest) / $stage_delay + 0.5))}]]
      }
    }
    lappend leaves [list $net $needs]
  }
  return $leaves
}

# A chain of buffers at the root of each tree below roots, as long as the
# least that any of its sinks needs, then a tapped chain on each leaf net for
# the rest, measured again. Every early sink hangs on the stage that brings
# its latest flop nearest target. The shared root chains keep the number of
# always-running delay buffers small.
proc balance {roots target stage_delay {clock clk}} {
  global chain_count
  sta::worst_slack_cmd max
  set gates {}
  set root_chains 0
  foreach root $roots {
    set least ""
    foreach leaf [leaf_needs $root $target $stage_delay $clock] {
      lassign $leaf net needs
      foreach need $needs {
        set stages [lindex $need 1]
        set least [expr {$least eq "" ? $stages : min($least, $stages)}]
      }
    }
    foreach leaf [tree_leaves $root] {
      foreach iterm [lindex $leaf 1] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
          lappend gates [[[$iterm getInst] findITerm GCLK] getNet]
        }
      }
    }
    if {$least eq "" || $least == 0} {
      continue
    }
    set x 0
    set y 0
    set loads [net_loads $root]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set top $root
    for {set stage 1} {$stage <= $least} {incr stage} {
      set buffer [insert_stage $top [net_loads $top] sg13g2_buf_4 clkbuf_delay_[incr chain_count] $x $y]
      set top [[$buffer findITerm X] getNet]
    }
    incr root_chains
  }
  if {$root_chains} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }

  set chains {}
  foreach root $roots {
    set band [expr {$root in $::always_roots ? $::env(ALWAYS_BAND_STAGES) : 0}]
    foreach leaf [leaf_needs $root $target $stage_delay $clock] {
      lassign $leaf net needs
      set rest {}
      foreach need $needs {
        lassign $need iterm stages
        if {$stages > $band} {
          lappend rest [list $iterm [expr {$stages - $band}]]
        }
      }
      if {[llength $rest]} {
        lappend chains [list $net $rest]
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
  hold_again $::held
  detailed_placement -max_displacement {500 500}
  estimate_parasitics -placement
  puts [format "balanced %d trees: %d root chains, %d leaf chains, %d buffers in all" \
    [llength $roots] $root_chains [llength $chains] $chain_count]
  return [by_name $gates]
}

# A sink that a tapped chain left later than target by over half a stage
# moves one stage up its chain, where that stage has room under the fanout
# limit.
proc trim {target stage_delay} {
  sta::worst_slack_cmd max
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set pins [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]]
    } elseif {[string match sg13g2_*df* $name] || $name eq $::env(CLOCK_GATE_CELL)} {
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {![string match clkbuf_delay_* [$driver getName]]} {
        continue
      }
      set upper [[$driver findITerm A] getNet]
      if {[llength [net_loads $upper]] < 8 && [latest_sink $iterm] > $target + $stage_delay / 2} {
        $iterm disconnect
        $iterm connect $upper
        incr moved
      }
    }
  }

  # Chain ends left without a load
  remove_unloaded_buffers is_delay_stage
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return $moved
}

# LATE GATE DELAY
# Stages of sg13g2_buf_4 ahead of the late gates' trunk, one fewer than the
# least room between any late gate's latest flop and the latest flop of the
# design, and at most LATE_GATE_STAGES, since each one runs in idle.
set late_stages 0
if {$late_top ne ""} {
  set stage_delay 0.12e-9
  sta::worst_slack_cmd max
  set latest_flop [latest_on_net $pad_net]
  set room 1.0
  foreach iterm $late_gates {
    set latest [latest_on_net [[[$iterm getInst] findITerm GCLK] getNet]]
    if {$latest >= 0} {
      set room [expr {min($room, $latest_flop - $latest)}]
    }
  }
  set late_stages [expr {max(0, min($::env(LATE_GATE_STAGES), int($room / $stage_delay) - 1))}]
  set load $late_top
  lassign [[$load getInst] getLocation] x y
  for {set stage 1} {$stage <= $late_stages} {incr stage} {
    set buffer [insert_stage [$load getNet] [list $load] sg13g2_buf_4 clkbuf_late_$stage $x $y]
    set load [$buffer findITerm A]
  }
  hold_again $::held
  detailed_placement -max_displacement {500 500}
  estimate_parasitics -placement
  puts [format "late gates: %d, room %.3f ns, %d delay stages ahead of their trunk" \
    [llength $late_gates] [expr {$room * 1e9}] $late_stages]
}
lappend summary [format "late gates %d, delay stages ahead of them %d" [llength $late_gates] $late_stages]

# The SPI tree is balanced first within itself, for shift, where its flops
# take clk through the test clock mux. Then the trees below the split, then
# the trees below each level of gates, and then every tree once more for what
# the legalizer moved.
#
# The free-running gate's tree switches in idle, where its tapped chains drew
# 0.53 mW of r18's 2.74 mW at the tree stage (84 buffers). Its sinks are only
# brought to within ALWAYS_BAND_STAGES stages of target, which spends that
# much of the skew limit instead.
set chain_count 0
set stage_delay 0.12e-9
set always_roots [list [[$free_gate findITerm GCLK] getNet]]
sta::worst_slack_cmd max
set spi_net [[[$block findInst u_core.u_spi_clock_mux.u_cell] findITerm X] getNet]
set spi_target [latest_on_net $spi_net spi_sck]
set roots [list $spi_net]
while {[llength $roots]} {
  set roots [balance $roots $spi_target $stage_delay spi_sck]
}

sta::worst_slack_cmd max
set target [latest_on_net $pad_net]
puts [format "latest flop %.3f ns" [expr {$target * 1e9}]]
set roots $trunk_nets
set all_roots {}
while {[llength $roots]} {
  lappend all_roots {*}$roots
  set roots [balance $roots $target $stage_delay]
}
balance $all_roots $target $stage_delay
for {set round 1} {$round <= 5} {incr round} {
  set moved [trim $target $stage_delay]
  puts "round $round: $moved sinks moved up their chains"
  if {!$moved} {
    break
  }
}
set delay_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_delay_* [$inst getName]]} {
    incr delay_buffers
  }
}
puts "balancing buffers: $delay_buffers"

# FANOUT AFTER TRIM
split_fanout
puts "clock nets split for fanout: $split_count buffers in all"
lappend summary {*}[slack_lines "balanced"]
log_step "clock balancing"

# ADC CHIP SELECT
# adc_cs_n changes on the clk edge on which the forwarded adc_sclk falls, and
# the clock's flop and pad are the slower ones, so the select would change
# inside the ADC's hold window. Two delay cells in front of its pad add about
# a nanosecond at the slow corner, against eight clk cycles of setup.
set pad_input [[$block findInst u_pad_adc_cs_n] findITerm c2p]
set net [$pad_input getNet]
lassign [[[$net getFirstOutput] getInst] getLocation] x y
foreach stage {1 2} {
  set cell [insert_stage $net [list $pad_input] sg13g2_dlygate4sd3_1 adc_cs_delay_$stage $x $y SIGNAL]
  set net [[$cell findITerm X] getNet]
}
hold_again $::held
detailed_placement -max_displacement {500 500}
estimate_parasitics -placement

# TIMING REPAIR
set cells_before [snapshot]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
drop_rebuffer_chains $cells_before $::env(SETUP_SLACK_MARGIN)
log_step "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
log_step "hold repair"
rejoin_pin_diodes

hold_again $::held
detailed_placement -max_displacement {500 500}
optimize_mirroring
global_connect
check_placement -verbose
held_check cts
check_spares cts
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
