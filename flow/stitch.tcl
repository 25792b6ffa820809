# STANDALONE RUN
# Sourced by place.tcl on the open block. Run on its own, it stitches the
# database named in STITCH_ODB and writes it to STITCH_OUT.
set stitch_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$stitch_alone} {
  source flow/common.tcl
  load_stage $::env(STITCH_ODB)
  read_sdc constraints/func.sdc
}
set block [ord::get_db_block]

# PORTS
# Chain k enters on scan_in[k] and leaves through the buffer
# u_core.g_scan_out[k].u_scan_out, which drives scan_out[k] in SCAN_MODE.
set scan_in_ports {enc0_a enc0_b enc1_a enc1_b enc2_a enc2_b enc3_a enc3_b}
set scan_out_ports {pwm0_uh pwm0_vh pwm1_uh pwm1_vh pwm2_uh pwm2_vh pwm3_uh pwm3_vh}
set chain_count [llength $scan_in_ports]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set scan_in_nets {}
set scan_in_xy {}
foreach port $scan_in_ports {
  set pad_pin "NULL"
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_pin [[$iterm getInst] findITerm p2c]
    }
  }
  if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
    error "scan_in port $port has no pad with a p2c net"
  }
  lappend scan_in_nets [$pad_pin getNet]
  lappend scan_in_xy [pin_xy $pad_pin]
}

set hooks {}
set hook_xy {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set hook [$block findInst [format {u_core.g_scan_out\[%d\].u_scan_out} $chain]]
  if {$hook eq "NULL"} {
    error "no scan_out buffer for chain $chain"
  }
  lappend hooks $hook
  lappend hook_xy [pin_xy [$hook findITerm A]]
}

# SCAN FLOPS
set falling {}
foreach cell [all_registers -fall_clock [all_clocks] -cells] {
  dict set falling [get_name $cell] 1
}
set flops {}
set falling_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[odb::dbStringProperty_find $inst scan_kept] ne "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [dict exists $falling [$inst getName]]
  incr falling_count $edge
  lappend flops [list $inst $x $y $edge]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}

# REGIONS
# Four columns of equal flop count, each cut in two by y, give eight regions
# whose sizes differ by at most one flop.
set columns 4
set rows [expr {$chain_count / $columns}]
set regions {}
set by_x [lsort -integer -index 1 $flops]
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * $flop_count / $columns}]
  set last [expr {($column + 1) * $flop_count / $columns - 1}]
  set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
  set size [llength $by_y]
  for {set row 0} {$row < $rows} {incr row} {
    lappend regions [lrange $by_y [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]]
  }
}

# SERPENTINE ORDER
# Each region is walked in horizontal bands of about two flop pitches. Of the
# four corners it can start from, each chain takes the one that keeps the
# wires to its pad and its scan_out buffer shortest.
proc serpentine {region from_top from_right} {
  set xs [lmap flop $region {lindex $flop 1}]
  set ys [lmap flop $region {lindex $flop 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x_high - $x_low) * ($y_high - $y_low))}]
  set band [expr {max(1.0, 2.0 * sqrt($area / [llength $region]))}]
  set keyed {}
  foreach flop $region {
    lassign $flop inst x y
    set height [expr {$from_top ? $y_high - $y : $y - $y_low}]
    set index [expr {int($height / $band)}]
    set key [expr {($index + $from_right) % 2 ? -$x : $x}]
    lappend keyed [list $index $key $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set orders {}
for {set region 0} {$region < $chain_count} {incr region} {
  foreach corner {{0 0} {0 1} {1 0} {1 1}} {
    dict set orders $region $corner [serpentine [lindex $regions $region] {*}$corner]
  }
}

set cost {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  for {set region 0} {$region < $chain_count} {incr region} {
    set best {}
    dict for {corner order} [dict get $orders $region] {
      set head [lrange [lindex $order 0] 1 2]
      set tail [lrange [lindex $order end] 1 2]
      set length [expr {[distance [lindex $scan_in_xy $chain] $head] + [distance $tail [lindex $hook_xy $chain]]}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $corner]
      }
    }
    dict set cost $chain $region $best
  }
}

# REGION PER CHAIN
# Exhaustive over the 8! assignments, pruned by the best total so far.
proc assign_regions {cost chain taken total best_name} {
  upvar $best_name best
  if {$best ne "" && $total >= [lindex $best 0]} return
  if {$chain == [dict size $cost]} {
    set best [list $total $taken]
    return
  }
  dict for {region entry} [dict get $cost $chain] {
    if {$region in $taken} continue
    assign_regions $cost [expr {$chain + 1}] [linsert $taken end $region] [expr {$total + [lindex $entry 0]}] best
  }
}
set best {}
assign_regions $cost 0 {} 0 best
set chain_regions [lindex $best 1]

# CHAIN ORDER
# A synchronizer's second stage follows its first, so the first stage's
# output feeds nothing but that flop. A falling-edge flop goes to the end of
# its chain, where it needs no lockup latch. The last flop must not be a
# synchronizer's first stage, which would then drive the scan_out path, nor
# drive a macro pin, whose 0.6 ns slew limit the long wire to the scan_out
# buffer would break.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set region [lindex $chain_regions $chain]
  set corner [lindex [dict get $cost $chain $region] 1]
  set order [lmap flop [dict get $orders $region $corner] {lindex $flop 0}]
  set edges {}
  foreach flop [lindex $regions $region] {
    dict set edges [lindex $flop 0] [lindex $flop 3]
  }

  foreach inst $order {
    if {![string match *sync_meta* [$inst getName]]} continue
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      set second [$load getInst]
      set from [lsearch -exact $order $second]
      if {$from < 0} continue
      set order [lreplace $order $from $from]
      set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    }
  }

  set rising {}
  set late {}
  foreach inst $order {
    if {[dict get $edges $inst]} {
      lappend late $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat $rising $late]

  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    set inst [lindex $order $last]
    if {[string match *sync_meta* [$inst getName]]} continue
    set drives_macro 0
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
    if {!$drives_macro} break
  }
  if {$last == 0} {
    error "chain $chain has no flop that can end it"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chains $order
}

# CONNECT
set wires {}
set end_wires {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [lindex $scan_in_nets $chain]
  set previous_xy [lindex $scan_in_xy $chain]
  set wire 0
  foreach inst [lindex $chains $chain] {
    set pin [$inst findITerm SCD]
    $pin connect $previous
    set step [distance $previous_xy [pin_xy $pin]]
    if {$inst eq [lindex $chains $chain 0]} {
      set end_wire $step
    }
    incr wire $step
    set output [$inst findITerm Q]
    set previous [$output getNet]
    set previous_xy [pin_xy $output]
  }

  # The tie cell that held the hook low goes once nothing else uses it.
  set hook_pin [[lindex $hooks $chain] findITerm A]
  set tie_net [$hook_pin getNet]
  $hook_pin disconnect
  $hook_pin connect $previous
  set step [distance $previous_xy [pin_xy $hook_pin]]
  lappend wires [expr {$wire + $step}]
  lappend end_wires [expr {$end_wire + $step}]
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set users [$tie_net getITerms]
    if {[llength $users] == 1 && [[[[lindex $users 0] getInst] getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy [[lindex $users 0] getInst]
      odb::dbNet_destroy $tie_net
    } elseif {[llength $users] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
}

# CHECK
# Walk each chain from its pad through the SCD pins, independent of the
# lists above, and count every scan flop that the walks reach.
set reached {}
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [lindex $scan_in_nets $chain]
  set hook [lindex $hooks $chain]
  set walked {}
  while {1} {
    set next {}
    set ended 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $hook && [[$iterm getMTerm] getName] eq "A"} {
        set ended 1
      } elseif {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {$ended && [llength $next] == 0} break
    if {$ended || [llength $next] != 1 || [dict exists $reached [lindex $next 0]]} {
      error "chain $chain breaks after [llength $walked] flops at net [$net getName]"
    }
    set inst [lindex $next 0]
    dict set reached $inst $chain
    lappend walked $inst
    set net [[$inst findITerm Q] getNet]
  }
  lappend report_lines [format "%-5d %6d %7.0f %7.0f  %-8s %-8s  %s  %s" $chain [llength $walked] \
    [microns [lindex $wires $chain]] [microns [lindex $end_wires $chain]] \
    [lindex $scan_in_ports $chain] [lindex $scan_out_ports $chain] \
    [[lindex $walked 0] getName] [[lindex $walked end] getName]]
}

set unstitched {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![dict exists $reached $inst]} {
    lappend unstitched [$inst getName]
  }
}

# REPORT
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "scan flops         %d" $flop_count]
puts $report [format "falling-edge flops %d" $falling_count]
puts $report [format "unstitched         %d" [llength $unstitched]]
puts $report ""
puts $report "Wire is the Manhattan length from pin to pin in um, and ends is the part"
puts $report "from the scan_in pad to the first flop and from the last flop to scan_out."
puts $report ""
puts $report [format "%-5s %6s %7s %7s  %-8s %-8s  %s  %s" chain length wire ends scan_in scan_out first last]
foreach line $report_lines {
  puts $report $line
}
foreach name $unstitched {
  puts $report "unstitched $name"
}
close $report
puts "scan chains: [lmap chain $chains {llength $chain}] flops"

if {[llength $unstitched] > 0} {
  error "[llength $unstitched] scan flops are on no chain, first [lindex $unstitched 0]"
}

if {$stitch_alone} {
  write_db $::env(STITCH_OUT)
}
