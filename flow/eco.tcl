source flow/common.tcl
source flow/backend.tcl

# PASSES
# The ECO runs on the route stage's database, and the touch-up stage runs it
# once more on the ECO's own result, where every net that the first pass made
# is routed and extracted. In r19 the first pass repaired to +0.150 ns and its
# final extraction read -0.283 ns: it prices new and changed nets on the
# placement estimate (the worst path ran through a macro input buffer driving
# 138 fF). Each pass takes its input and output databases and its report
# names from the pass table.
if {![info exists ::eco_pass]} {
  set ::eco_pass 1
}
set names [eco_pass $::eco_pass]
set ::eco_input [dict get $names input]
set ::eco_output [dict get $names output]
set ::eco_name [dict get $names name]
set ::final_name [dict get $names final]

# MODES AND CORNERS
# Every mode is loaded with its own SDC, and each mode and corner is a scene,
# so that the repairs see func, shift and bist at once.
read_db $build_dir/$::eco_input.odb
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}

# Constraint commands apply to the mode whose SDC was read last (set_mode
# does not change that here), so each mode's clock and exception settings
# follow its own read_sdc, and func is read last for the case analysis below.
set ::clock_tree_built 1
set modes {shift bist func}
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  if {$mode ne "shift"} {
    flow_exceptions
  }
}
set ::corners {}
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
    lappend ::corners ${mode}_$corner
  }
}
kit_rc
corner_rc $::corners

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use "$::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE) $::env(ECO_DONT_USE)"
set block [ord::get_db_block]
set ::held [held_cells]
set started [clock seconds]
set summary {}

proc read_extraction {name} {
  foreach corner {slow fast} {
    foreach mode $::modes {
      read_spef -corner ${mode}_$corner $::build_dir/${name}_$corner.spef
    }
  }
}

proc extract {name} {
  write_extraction $name
  read_extraction $name
}

# Macro inputs at the end of a long wire kept their slew misses through
# repair_design in r10 (A_REN of imem0, 283 um from its driver, 0.80 ns at
# slow), and the reroute added up to 0.01 ns in r12. Every macro input above
# ECO_MACRO_SLEW gets a buffer beside the macro, one for each net.
# The step runs after each repair, since a repair's buffer can land on a
# macro input after it: in r22 the setup repair put a sg13g2_buf_1 on imem0's
# A_ADDR[8] at 0.88 ns of slew.
set ::macro_input_count 0
proc buffer_macro_inputs {} {
  set target $::env(ECO_MACRO_SLEW)
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || [get_property $pin slew_max] <= $target} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match macro_input_* [[$driver getInst] getName]]} {
        continue
      }
      dict lappend groups [list [$net getName] [$inst getName]] $iterm
    }
  }

  set report [open $::report_dir/${::eco_name}_macro_slew.rpt a]
  set count 0
  dict for {key iterms} $groups {
    set inst [[lindex $iterms 0] getInst]
    set box [$inst getBBox]
    set pins {}
    set x 0
    set y 0
    foreach iterm $iterms {
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      puts $report [format "%-50s %6.3f ns" $name [get_property $pin slew_max]]
      lappend pins $pin
      lassign [$iterm getAvgXY] located pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set offset [dbu 4]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $offset : [$box yMax] + $offset}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name macro_input_[incr ::macro_input_count]
    incr count
  }
  close $report
  puts "macro input nets buffered for slew: $count"
  return $count
}

# Pins on paths from an input port to an output port in any mode, and the
# nets and hold cells on them. The pins are read from a report, because path
# ends from find_timing_paths went stale between queries here.
proc port_path_pins {} {
  set report $::report_dir/${::eco_name}_port_paths.rpt
  report_checks -from [all_inputs] -to [all_outputs] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint > $report
  set file [open $report]
  set names {}
  while {[gets $file line] >= 0} {
    if {[regexp {\s[v^]\s(\S+/\S+)\s\(} $line -> name]} {
      dict set names $name 1
    }
  }
  close $file
  set pins {}
  foreach name [dict keys $names] {
    lappend pins {*}[get_pins -quiet $name]
  }
  return $pins
}

proc port_path_nets {} {
  set nets {}
  foreach pin [port_path_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![llength [get_ports -quiet -of_objects $net]]} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

proc port_path_hold_cells {} {
  set cells {}
  foreach pin [port_path_pins] {
    if {![get_property $pin is_port]} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $name]} {
        dict set cells $name 1
      }
    }
  }
  return [dict keys $cells]
}

# The connected p2c pins of the input pads, in name order.
proc input_pad_outputs {} {
  set iterms {}
  foreach inst [by_name [[ord::get_db_block] getInsts]] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm p2c]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Nets from the p2c pins of input pads, as STA nets.
proc pad_input_nets {} {
  return [lmap iterm [input_pad_outputs] {sta::find_net [[$iterm getNet] getName]}]
}

# A sg13g2_buf_8 at the core's edge nearest its pad for every input pad net
# that is not on a port path, carries no clock (the pad's port is no clock's
# source), has no entry buffer yet, and has a load with hold slack under
# margin in any scene. The buffer takes every load of the net, diodes too.
# Returns the count of buffers.
proc pad_entry_buffers {protected margin} {
  set block [ord::get_db_block]
  set skip {}
  foreach net $protected {
    dict set skip [get_full_name $net] 1
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set count 0
  foreach iterm [input_pad_outputs] {
    set inst [$iterm getInst]
    set clock_pad 0
    foreach pad_iterm [$inst getITerms] {
      if {[$pad_iterm getNet] ne "NULL"} {
        foreach bterm [[$pad_iterm getNet] getBTerms] {
          if {[dict exists $clock_ports [$bterm getName]]} {
            set clock_pad 1
          }
        }
      }
    }
    if {$clock_pad} {
      continue
    }
    set net [$iterm getNet]
    set name pad_entry_[$inst getName]
    set buffered 0
    foreach load [$net getITerms] {
      if {[string match pad_entry_* [[$load getInst] getName]]} {
        set buffered 1
      }
    }
    if {[dict exists $skip [$net getName]] || $buffered} {
      continue
    }
    set loads [get_pins -quiet -of_objects [sta::find_net [$net getName]] -filter "direction == input"]
    set worst 1e9
    foreach load $loads {
      set slack [get_property $load slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    if {$worst >= $margin || ![llength $loads]} {
      continue
    }
    lassign [entry_point $iterm] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "entry buffer %s on %s: %d loads, worst hold %.3f ns" $name [$net getName] [llength $loads] $worst]
    incr count
  }
  return $count
}

# Hold cells on a port path, and those added since the snapshot that sit on a
# net which also feeds a path with negative setup slack.
proc misplaced_hold_cells {cells_before} {
  set found {}
  foreach name [port_path_hold_cells] {
    lappend found [list $name [get_full_name [get_nets -of_objects [get_pins $name/A]]] port]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] || ![string match hold* $name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name/A]]
    set worst 1e9
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {min($worst, [get_property $load slack_max])}]
    }
    if {$worst < 0} {
      lappend found [list $name [get_full_name $net] $worst]
    }
  }
  return $found
}

# Endpoints that still miss hold get delay cells on their own input pin.
proc delay_endpoints {margin rounds args} {
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Path ends go stale at the next timing query, so the pins are taken first.
    set pins {}
    foreach path [find_timing_paths {*}$args -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
    set added 0
    foreach pin [dict values $pins] {
      if {[get_property $pin is_port] || [get_property $pin slack_max] < 1.0} {
        continue
      }
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name hold_branch_[incr count]
      incr added
    }
    if {!$added} {
      break
    }
  }
  return $count
}

# Late clock arrival at the macro's A_CLK against the mean of the flops below
# the same gate, in ns, for every macro.
proc macro_clock_offsets {} {
  sta::worst_slack_cmd max
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set gate [[[$inst findITerm A_CLK] getNet] getFirstOutput]
    while {[string match sg13g2_buf_* [[[$gate getInst] getMaster] getName]]} {
      set gate [[[[$gate getInst] findITerm A] getNet] getFirstOutput]
    }
    set nets [list [$gate getNet]]
    set total 0.0
    set flops 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend nets [[$load findITerm X] getNet]
        } elseif {[string match sg13g2_*df* $master]} {
          set total [expr {$total + [late_clock [$load getName]/CLK]}]
          incr flops
        }
      }
    }
    if {$flops} {
      set offset [expr {([late_clock [$inst getName]/A_CLK] - $total / $flops) * 1e9}]
      lappend offsets [list [$inst getName] $offset $flops]
    }
  }
  return $offsets
}

proc late_clock {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [[sta::find_pin $pin] vertices] 0] max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin"
  }
  return [$path arrival]
}

# The pins of every net, to find the nets whose connections the repairs change.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [pin_names $net]
    }
  }
  return $pins
}

proc pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}


# EXTRACTED TIMING
# The route stage's extraction is read rather than made again here. An
# extraction in the session that later runs the detailed router spoils the
# router's reading of the wires that stay: a trial on r14's database began
# with 541,389 violations, and 1,577 with the SPEF read instead.
read_extraction $::eco_input
lappend summary {*}[slack_lines "routed"]

# A touch-up pass on a database that already meets setup, or hold, in every
# scene repairs only what fails. On r22's route a second pass repairing
# towards the ECO's margins from +0.068 ns of setup ended at -0.408 ns.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$::eco_pass > 1} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach name $::corners {
    set scene [sta::find_scene $name]
    set worst_setup [expr {min($worst_setup, [sta::worst_slack_scene $scene max])}]
    set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene $scene min])}]
  }
  if {$worst_setup >= 0} {
    set setup_margin 0.0
  }
  if {$worst_hold >= 0} {
    set hold_margin 0.0
  }
}
lappend summary [format "setup margin %.2f ns, hold margin %.2f ns" $setup_margin $hold_margin]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${::eco_name}_electrical_before.rpt
log_step "extraction"

# REPAIR
# Electrical limits first, with the test-mode registers free in func as in
# placement, then setup and hold in every scene: the shift scenes bring the
# scan inputs and the SPI select against the tree's latency.
set decap_in [decap_count]
remove_fillers
if {[decap_count] != $decap_in} {
  error "remove_fillers took [expr {$decap_in - [decap_count]}] of $decap_in decap cells"
}
set cells_before [snapshot]
set pins_before [net_pins]

# Hold cells that earlier stages put on a port path come out first, because
# removing a buffer during the incremental global route stops it (GRT-0703).
set old_cells [port_path_hold_cells]
if {[llength $old_cells]} {
  remove_buffers {*}$old_cells
}
global_route -start_incremental

# ALWAYS-RUNNING CLOCK BUFFERS
# The trunk to the root-level gates and the free-running gate's tree switch
# in idle. The tree stage sizes them for ALWAYS_SLEW on the placement
# estimate, which on r51's route left buf_16 stages at 0.07 to 0.10 ns at
# their loads: their own internal power is most of the difference between
# sizes (about 13.5 uW for sg13g2_buf_16, 6.8 uW for sg13g2_buf_8 and 3.5 uW
# for sg13g2_buf_4 in idle, at slow). Each is taken down a size at a time,
# down to sg13g2_buf_4, as long as every load stays within ECO_ALWAYS_SLEW at
# slow on the routed extraction, below the clock-pin limits of the step
# after. The later repairs see the new arrivals. On r51's final database this
# took 15 size steps and idle from 2.795 to 2.713 mW (slow extraction, the
# idle run's activity).
# A smaller buffer makes every register below it later. In r53 the trunk
# stages above the pipeline's gate took the latest registers from 2.96 to
# 3.35 ns while the free-running gate's flops stayed near 2.5 ns, a register
# skew of 0.842 ns. A step is therefore kept only where no register below
# the buffer becomes later than the latest register arrival before the step.
# On r53's route this took 9 of those 16 steps and refused 7 trunk stages.
proc load_slew {inst} {
  set slew 0
  foreach iterm [net_loads [[$inst findITerm X] getNet]] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && $pin ne ""} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

# Flop and macro clock pins below a clock net, through buffers and gates
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[is_buffer $iterm]} {
      lappend pins {*}[register_clock_pins [[$inst findITerm X] getNet]]
    } elseif {$name eq $::env(CLOCK_GATE_CELL)} {
      lappend pins {*}[register_clock_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[$master isBlock] || [string match sg13g2_*df* $name]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Latest arrival of the clk rising edge at the pins, in any scene. Other
# tags (the shift mode's slower clk, its falling edge) are left out. The
# arrivals are stale after a resize until the timing is updated.
proc latest_clock {pins} {
  set latest 0.0
  foreach pin $pins {
    set paths [[lindex [[sta::find_pin $pin] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
        set latest [expr {max($latest, [$path arrival])}]
      }
    }
    $paths finish
  }
  return $latest
}

set always_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set always_roots [list [[[$block findInst clkbuf_root] findITerm X] getNet] \
  [[[$block findInst u_core.u_cg_free.u_cell] findITerm GCLK] getNet]]
sta::find_timing_cmd 0
set always_latest [latest_clock [register_clock_pins [lindex $always_roots 0]]]
set always_down 0
set always_kept 0
foreach inst [by_name [concat {*}[lmap net $always_roots {tree_buffers $net}]]] {
  set below [register_clock_pins [[$inst findITerm X] getNet]]
  while {[set size [lsearch $always_sizes [[$inst getMaster] getName]]] > 0} {
    set before [load_slew $inst]
    set master [lindex $always_sizes [expr {$size - 1}]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    set after [load_slew $inst]
    if {$after > $::env(ECO_ALWAYS_SLEW)} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $always_sizes $size]]
      break
    }
    sta::find_timing_cmd 0
    set latest [latest_clock $below]
    if {$latest > $always_latest} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $always_sizes $size]]
      puts [format "always-running %s kept at %s: a register below at %.3f ns, latest %.3f ns" \
        [$inst getName] [lindex $always_sizes $size] [expr {$latest * 1e9}] [expr {$always_latest * 1e9}]]
      incr always_kept
      break
    }
    puts [format "always-running %s now %s, loads %.3f to %.3f ns at slow, latest register below %.3f ns" \
      [$inst getName] $master $before $after [expr {$latest * 1e9}]]
    incr always_down
  }
}
lappend summary [format "always-running clock buffers, size steps down within %.2f ns at slow and the latest register arrival (%.3f ns): %d, %d kept by the arrival" \
  $::env(ECO_ALWAYS_SLEW) [expr {$always_latest * 1e9}] $always_down $always_kept]

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 150 ps at typical, and no stage after the
# tree looks at clock slew. Every clock net with a clock pin (a load that is
# neither a tree buffer nor an antenna diode) over its limit at slow on the
# routed extraction is mended, with all slews read before the first change.
# Trunk nets, which drive only buffers, are left to the tree stage.
# - A pin within ECO_CLOCK_REACH of its driver and over ECO_CLOCK_SLEW has its
#   driver one size up. Near the driver the slew comes from the buffer, about
#   1.54 times slower at slow than at typical (sg13g2_buf_8's transition
#   table); on r18's routed tree one such leaf reached 151.78 ps at typical.
# - A register or gate pin farther away and over ECO_CLOCK_FAR_SLEW has its
#   driver made the kit's largest buffer. The wire's resistance differs less
#   between the corners than the cells do, so such a slew is only about 1.29
#   times less at typical (r48, pwm_function[1] 800 um from its leaf), and the
#   driver still sets much of it: on r51's route a far pin behind
#   sg13g2_buf_4 read 0.214 ns at typical, 0.118 ns with sg13g2_buf_16.
# - Only behind the largest buffer does a far pin get a buffer of its own
#   beside it (a macro's clock is set by the next step). That buffer makes
#   the pin late by a whole stage: on r51, where both far pins got one, a
#   bank capture register came 0.37 ns after its leaf and the register skew
#   reached 0.927 ns.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock nets with a pin over its limit: driver, net, worst near slew, far pins
proc slow_clock_nets {} {
  set block [ord::get_db_block]
  set reach [dbu $::env(ECO_CLOCK_REACH)]
  set slow_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set near_slew 0
    set far_pins {}
    foreach iterm [net_loads $net] {
      set load_master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $load_master] || [string match sg13g2_dlygate* $load_master] ||
          [string match sg13g2_antenna* $load_master]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set pin_slew [get_property $pin slew_max]
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach && ![[[$iterm getInst] getMaster] isBlock]} {
        if {$pin_slew > $::env(ECO_CLOCK_FAR_SLEW)} {
          lappend far_pins [list $iterm $name $x $y $pin_slew $distance]
        }
      } elseif {$pin_slew > $::env(ECO_CLOCK_SLEW)} {
        set near_slew [expr {max($near_slew, $pin_slew)}]
      }
    }
    if {$near_slew > 0 || [llength $far_pins]} {
      lappend slow_nets [list [$driver getInst] [$net getName] $near_slew $far_pins]
    }
  }
  return $slow_nets
}

set slow_leaves [slow_clock_nets]
set clock_upsized 0
set clock_split 0
set largest [lindex $buffer_sizes end]
foreach item $slow_leaves {
  lassign $item inst net_name near_slew far_pins
  set size [lsearch $buffer_sizes [[$inst getMaster] getName]]
  if {[llength $far_pins] && $size >= 0 && $size < [llength $buffer_sizes] - 1} {
    $inst swapMaster [[ord::get_db] findMaster $largest]
    incr clock_upsized
    foreach far $far_pins {
      lassign $far iterm name x y pin_slew distance
      puts [format "clock net %s: %s at %.3f ns at slow, %.0f um from its driver, %s now %s" \
        $net_name $name $pin_slew [microns $distance] [$inst getName] $largest]
    }
    continue
  }
  foreach far $far_pins {
    lassign $far iterm name x y pin_slew distance
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin $name]] \
      -location [list [microns $x] [microns $y]] -buffer_name clkbuf_slew_${::eco_name}_[incr clock_split] \
      -net_name clkbuf_slew_${::eco_name}_${clock_split}_net
    set new_net [$iterm getNet]
    $new_net setSigType CLOCK
    puts [format "clock net %s: %s at %.3f ns at slow, %.0f um from its driver, now behind %s" \
      $net_name $name $pin_slew [microns $distance] [[[$new_net getFirstOutput] getInst] getName]]
  }
  if {$near_slew == 0} {
    continue
  }
  if {$size >= 0 && $size < [llength $buffer_sizes] - 1} {
    set master [lindex $buffer_sizes [expr {$size + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr clock_upsized
    puts [format "clock net %s: %.3f ns at slow, %s now %s" $net_name $near_slew [$inst getName] $master]
  } else {
    puts [format "clock net %s: %.3f ns at slow, driver %s (%s) not resized" \
      $net_name $near_slew [$inst getName] [[$inst getMaster] getName]]
  }
}
lappend summary [format "clock nets over %.2f ns (near) or %.2f ns (far) at slow %d, drivers upsized %d, far pins buffered %d" \
  $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_FAR_SLEW) [llength $slow_leaves] $clock_upsized $clock_split]

# MACRO CLOCKS
# The tree stage hangs each macro's clock pins on a buffer beside a leaf of
# its gate's tree, balanced on estimated wires. On r13's routed tree imem0's
# pins arrived 0.144 ns before the mean of its capture flops, against the
# 0.1 ns that the clock tree report allows, so an early macro gets a buffer
# stage (sg13g2_buf_4, 0.12 ns in the tree stage's balancing) for each
# 0.12 ns early, beside its pins. Placed at the macro buffer instead, 330 um
# away, the stage drove that wire itself and came 0.151 ns late in r14.
#
# A macro that comes late and has delay stages from an earlier pass loses
# one stage for each 0.12 ns late. In r20 the touch-up pass fed imem1's stage
# from one level up instead: the new wire to the upper net was priced on the
# placement estimate at -0.077 ns from the flops and came out +0.119 ns once
# routed, which also took 0.11 ns from the hold cells at imem1's address. In
# the first pass only, a late macro without stages has its buffer fed one
# level up the tree, from the input net of the leaf buffer that fed it, so
# that it gains that buffer's delay and the stages below take up the rest.
# The later passes leave such a macro as it is: in r22 the touch-up fed
# sintab's buffer a level up at +0.061 ns and added a stage, and the clock
# report read +0.105 ns after it, against +0.069 ns on the first pass's
# database. The gains are read before any net changes, since each change
# leaves the timing stale.
set macro_stage 0.12
set macro_late 0.06
set macro_plan {}
foreach item [macro_clock_offsets] {
  lassign $item name offset
  lappend summary [format "macro clock %-34s %+.3f ns from its flops before the step" $name $offset]
  set raised ""
  set dropped {}
  set stage_driver [[[[$block findInst $name] findITerm A_CLK] getNet] getFirstOutput]
  while {$stage_driver ne "NULL" && [string match clkbuf_macro_delay_* [[$stage_driver getInst] getName]]} {
    lappend dropped [$stage_driver getInst]
    set stage_driver [[[[$stage_driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set count [expr {min([llength $dropped], int($offset / $macro_stage + 0.5))}]
  if {$offset <= $macro_late} {
    # on time or early
  } elseif {$count > 0} {
    set raised [list drop [lrange $dropped 0 [expr {$count - 1}]]]
  } elseif {$::eco_pass > 1} {
    puts [format "%s: clock %+.3f ns from its flops, no delay stage to remove, left as it is" $name $offset]
  } else {
    set buffer [[[[[$block findInst $name] findITerm A_CLK] getNet] getFirstOutput] getInst]
    set leaf [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set upper [[$leaf findITerm A] getNet]
    if {[string match sg13g2_buf_* [[$leaf getMaster] getName]] && [llength [net_loads $upper]] < 8} {
      set gain [expr {([late_clock [$leaf getName]/X] - [late_clock [$leaf getName]/A]) * 1e9}]
      set raised [list feed $buffer $upper $gain]
    } else {
      puts [format "%s: clock %+.3f ns from its flops, no buffer above its leaf with room" $name $offset]
    }
  }
  lappend macro_plan [list $name $offset $raised]
}

set macro_delays 0
foreach item $macro_plan {
  lassign $item name offset raised
  if {[lindex $raised 0] eq "drop"} {
    foreach stage [lindex $raised 1] {
      set input [[$stage findITerm A] getNet]
      set output [[$stage findITerm X] getNet]
      foreach iterm [net_loads $output] {
        $iterm disconnect
        $iterm connect $input
      }
      puts [format "%s: clock %+.3f ns from its flops, delay stage %s removed" $name $offset [$stage getName]]
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      set offset [expr {$offset - $macro_stage}]
    }
  } elseif {[llength $raised]} {
    lassign $raised kind buffer upper gain
    set pin [sta::find_pin [$buffer getName]/A]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [sta::find_net [$upper getName]] $pin
    puts [format "%s: clock %+.3f ns from its flops, %s fed from %s, %.3f ns earlier" \
      $name $offset [$buffer getName] [$upper getName] $gain]
    set offset [expr {$offset - $gain}]
  }
  set stages [expr {int(-$offset / $macro_stage + 0.5)}]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - [dbu 4] : [$box yMax] + [dbu 4]}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer clkbuf_macro_delay_[incr macro_delays]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin $name/A_CLK] [sta::find_pin $name/A_BIST_CLK]] \
      -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net
    [[$inst findITerm A_CLK] getNet] setSigType CLOCK
  }
  if {$stages} {
    puts [format "%s: clock %+.3f ns from its flops, %d delay stages" $name $offset $stages]
  }
}

# A buffer that feeds a late macro's clock may be a balancing stage of the
# tree or an earlier pass's delay stage; fed from one level up, it leaves the
# buffer that fed it without a load (r20: 10 such buffers, all still
# clocked). Buffers and delay cells that drive nothing are removed, until none
# is left.
set unloaded [remove_unloaded_buffers is_buffer_cell]
lappend summary "buffers without a load removed $unloaded"

# Nets that the repairs make or change are estimated from placement, while
# every other net keeps its extraction. Without an estimate the repairs take
# new nets as bare pins and sized a long MBIST address net's new buffer at
# buf_1 in r10.
detach_pin_diodes
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $build_dir/${::eco_input}_$corner.spef
  }
}

foreach item [macro_clock_offsets] {
  lassign $item name offset flops
  lappend summary [format "macro clock %-34s %+.3f ns from its %d flops" $name $offset $flops]
}

# Delay cells count as buffers to the resizer, and repair_design took them
# for fanout buffers. In r61 such a sg13g2_dlygate4sd2_1 on a CPU operand net
# drove 0.219 pF once the touch-up pass routed the net again (1.397 ns), and
# setup fell from +0.226 to +0.022 ns. They are left to hold repair alone.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
set_dont_use $delay_cells

file delete $report_dir/${::eco_name}_macro_slew.rpt
set mode_registers [mode_registers]
unset_case_analysis $mode_registers
repair_design
set_case_analysis 0 $mode_registers
set macro_buffers [buffer_macro_inputs]
log_step "repair_design"

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $setup_margin
set chain_buffers [drop_rebuffer_chains $cells_before $setup_margin]
incr macro_buffers [buffer_macro_inputs]
log_step "setup repair"

# HOLD REPAIR
# Delay cells on a shared input net also slow every port path behind it. In
# r12 three of them on spi_cs_n, ahead of the inverter that drives the MISO
# pad's enable, missed output setup by 0.32 ns in func, because the shift
# mode that asked for them does not time that path. Port-path nets are
# therefore dont_touch during hold repair, and endpoints behind them get
# their cells on their own branch.
set protected [port_path_nets]

# INPUT ENTRY BUFFERS
# An input pad's p2c pin lies about 110 um outside the core, so each net from
# an input pad crosses that gap on one wire. In r31 and r32 the first delay
# cell that hold repair put on enc2_a's net (sg13g2_dlygate4sd3_1, gate area
# 0.109 um2) took 124 um of Metal2 from the gap, a Metal2 ratio of 240
# against 200. Its diodes were legalized 11 to 45 um away, in the crowded
# rows at the core's edge, and routed to it through Metal4, so five antenna
# rounds did not clear it. An input pad net with a load that misses the hold
# margin of paths from inputs therefore gets a sg13g2_buf_8 (gate area 0.725
# um2, room for about 700 um of Metal2 on its own) at the core's edge nearest
# the pad, which takes every load and diode of the net. Pad nets are then
# dont_touch during hold repair, so delay cells go behind the buffer. Pad nets
# on a port path are left alone, as hold repair leaves them alone.
# The placement's entry rooms are freed for the entry buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set port_hold_margin 0.25
set entry_buffers [pad_entry_buffers $protected $port_hold_margin]
lappend summary [format "input pad nets given an entry buffer %d" $entry_buffers]
set port_path_count [llength $protected]
set pad_nets [pad_input_nets]
lappend protected {*}$pad_nets
set_dont_touch $protected
set hold_before [snapshot]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -repair_tns $::env(TNS_END_PERCENT)
unset_dont_touch $protected
set branch_cells [delay_endpoints $hold_margin 1]
set_dont_touch $protected
repair_timing -hold -hold_margin $hold_margin -repair_tns $::env(TNS_END_PERCENT)
unset_dont_touch $protected
incr branch_cells [delay_endpoints $hold_margin 2]

# Paths from an input port have no clock latency at their start, so their
# delay cells face the whole insertion delay. In r14 two such cells behind
# enc2_a passed at +0.051 ns on estimated nets and missed by 0.195 ns in
# shift at fast once routed. Those endpoints get a margin of their own.
incr branch_cells [delay_endpoints $port_hold_margin 3 -from [all_inputs -no_clocks]]

# Misplaced cells are taken out again, and their endpoints get delay cells
# on their own pins instead.
set misplaced [misplaced_hold_cells $hold_before]
if {[llength $misplaced]} {
  puts "hold cells on setup-critical or port-path nets, replaced by branch cells:"
  set names {}
  foreach item $misplaced {
    puts "  $item"
    lappend names [lindex $item 0]
  }
  remove_buffers {*}$names
  incr branch_cells [delay_endpoints $hold_margin 3]
  set misplaced [misplaced_hold_cells $hold_before]
}
lappend summary [format "hold cells taken off port paths %d, port-path nets kept from hold repair %d, input pad nets kept from hold repair %d, branch delay cells %d, misplaced hold cells %d" \
  [llength $old_cells] $port_path_count [llength $pad_nets] $branch_cells [llength $misplaced]]
if {[llength $misplaced]} {
  error "hold cells still on setup-critical or port-path nets: $misplaced"
}
incr macro_buffers [buffer_macro_inputs]
set_dont_use $delay_cells
log_step "hold repair"

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $setup_margin
incr chain_buffers [drop_rebuffer_chains $cells_before $setup_margin]
incr macro_buffers [buffer_macro_inputs]
lappend summary [format "buffers in rebuffer chains removed %d, macro input buffers %d" $chain_buffers $macro_buffers]
lappend summary {*}[slack_lines "repaired"]
log_step "timing repair"

rejoin_pin_diodes

# LEGALIZE
# Cells that the repairs left alone are locked, so that only new and resized
# cells move. A cell that touches a resized one stays free: a held register
# that the repair upsizes, and which stays where it is, grows into the room
# that placement kept for its widest size, where an earlier stage may have
# legalized a hold cell (r19: three MBIST registers against locked hold
# cells, DPL-0033).
set grown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    dict lappend grown [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc beside_grown {inst} {
  set box [$inst getBBox]
  if {![dict exists $::grown [$box yMin]]} {
    return 0
  }
  foreach span [dict get $::grown [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMin] <= $x1 && $x0 <= [$box xMax]} {
      return 1
    }
  }
  return 0
}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    if {[$inst getPlacementStatus] eq "PLACED" && ![beside_grown $inst]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
hold_again $::held
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
held_check ${::eco_name}_legalized

# Only the nets whose cells changed or moved, or whose connections changed,
# lose their wires, with the nets to macro and I/O cell pins, which the
# router cannot read back (DRT-1010). The port nets, from the I/O cells to
# the bond pads, keep theirs. On r17's routed database this rerouted 1,403
# nets, whose detailed route took 14 minutes against 40 for every net; the
# stage as a whole took 90 minutes against 102, because the antenna rounds
# still read every net, and it ended at -0.423 ns of setup in func against
# -0.520 ns, -0.058 ns of hold in shift against -0.048 ns, and with 3 antenna
# nets left against 1.
set cells_after [snapshot]
set changed 0
set touched {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $net]} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![llength [$net getBTerms]]} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
set macro_nets [drop_macro_wires]
incr rewired [llength $macro_nets]
lappend summary [format "cells changed %d, nets rerouted %d" $changed $rewired]

# GAP BEFORE ROUTING
# The repaired figures price changed nets before the pin diodes are joined
# again and before legalization. Nets whose pins changed, and the nets of new
# or moved cells, are priced again here on the placement estimate, while
# every other net keeps its extraction (a resized cell keeps its wires), so
# that the summary shows how much of the pass's repair the route then loses.
set priced {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 1 end] ne [lrange $cell 1 end]} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set priced [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $net]} {
    dict set priced $name 1
  }
}
foreach corner {slow fast} {
  set dropped [spef_without $build_dir/${::eco_input}_$corner.spef $build_dir/${::eco_name}_kept_$corner.spef [dict keys $priced]]
}
puts "nets priced on the placement estimate: $dropped"
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $build_dir/${::eco_name}_kept_$corner.spef
  }
  file delete $build_dir/${::eco_name}_kept_$corner.spef
}
lappend summary {*}[slack_lines "legalized"]
end_incremental_route $report_dir/${::eco_name}_congestion.rpt
log_step "legalized"

# DETAILED ROUTE
lappend summary {*}[route_and_fill $::eco_name]

set decap_out [decap_count]
lappend summary [format "decap cells at the start %d, at the end %d" $decap_in $decap_out]
if {$decap_out != $decap_in} {
  error "decap cells: $decap_out at the end against $decap_in at the start"
}
check_spares $::eco_name
check_entry_buffers $::eco_name

write_def $build_dir/$::eco_output.def
write_db $build_dir/$::eco_output.odb

# REPORTS
extract $::eco_output
lappend summary {*}[slack_lines "final"]
foreach item [macro_clock_offsets] {
  lassign $item name offset flops
  lappend summary [format "final macro clock %-34s %+.3f ns from its %d flops" $name $offset $flops]
}
foreach corner $::corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/${::final_name}_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 > $report_dir/${::final_name}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${::final_name}_electrical.rpt

# Slew and capacitance misses left by the route, leaving out the pads, which
# face the board and which sign-off does not hold to these limits. A pass
# whose route left dmem1's A_BIST_ADDR[2] at 0.649 ns (at most 0.595) met
# setup and hold, so make reads this line too.
set file [open $report_dir/${::final_name}_electrical.rpt]
set section ""
set misses {slew 0 capacitance 0}
foreach line [split [read $file] "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
    set section $kind
  } elseif {[dict exists $misses $section] && [string match "*VIOLATED*" $line] && ![string match u_pad_* $line]} {
    dict incr misses $section
  }
}
close $file
lappend summary [format "final electrical slew misses %d, capacitance misses %d" \
  [dict get $misses slew] [dict get $misses capacitance]]

# Clock pins over the step's limits on the final extraction. The route of a
# changed clock net can undo the step: on r51 a leaf that had one far pin
# over its limit reached 0.326 ns at slow on all four pins once rerouted.
# make reads this line too, and a touch-up pass mends such a net.
set clock_misses 0
foreach item [slow_clock_nets] {
  lassign $item inst net_name near_slew far_pins
  puts [format "final clock net %s: near %.3f ns, far pins %d" $net_name $near_slew [llength $far_pins]]
  incr clock_misses
}
lappend summary [format "final clock nets over %.2f ns (near) or %.2f ns (far) at slow, misses %d" \
  $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_FAR_SLEW) $clock_misses]
log_step "extraction"

set file [open $report_dir/${::eco_name}_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
