source flow/common.tcl
source flow/backend.tcl
load_stage $build_dir/2_floorplan.odb
read_sdc constraints/func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use "$::env(DONT_USE_CELLS) $::env(REPAIR_DONT_USE)"

set started [clock seconds]

# HELD REGISTERS
# Cells placed here are FIRM, which the global and detailed placers keep, and
# carry the property "held", by which later stages find them again.
# Their locations are checked again once the design is legalized.
set block [ord::get_db_block]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set held {}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

proc hold_at {inst x y orient} {
  global held
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  if {[odb::dbBoolProperty_find $inst held] eq "NULL"} {
    odb::dbBoolProperty_create $inst held 1
  }
  dict set held [$inst getName] [list [dbu $x] [dbu $y]]
}

# Later repairs may upsize a held register in place, so each one is given the
# width of the widest drive strength of its cell.
set widest {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set stem [regsub {_[0-9]+$} [$master getName] ""]
    set width [microns [$master getWidth]]
    if {![dict exists $widest $stem] || [dict get $widest $stem] < $width} {
      dict set widest $stem $width
    }
  }
}
set fixed_size {}
proc room_of {inst} {
  global widest fixed_size
  if {[dict exists $fixed_size [$inst getName]]} {
    return [microns [[$inst getMaster] getWidth]]
  }
  return [dict get $widest [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]]
}

proc overlaps_held {x0 y0 x1 y1} {
  global held block
  dict for {name location} $held {
    set box [[$block findInst $name] getBBox]
    if {$x0 < [microns [$box xMax]] && [microns [$box xMin]] < $x1 && $y0 < [microns [$box yMax]] && [microns [$box yMin]] < $y1} {
      return 1
    }
  }
  return 0
}

# SRAM CAPTURE REGISTERS
# Each A_DOUT pin drives its capture register, which is placed under the pin in
# one of the two rows nearest the pin edge, alternately in pin order. A pin
# that drives anything else gets a buffer there instead.
set capture_buffer [[ord::get_db] findMaster $::env(CAPTURE_BUFFER_CELL)]
set capture {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [microns $x] [microns $y] $iterm]
  }
  if {![llength $pins]} continue
  set pins [lsort -real -index 0 $pins]
  set pin_y [lindex $pins 0 1]
  set below [expr {abs($pin_y - [microns [$box yMin]]) < abs($pin_y - [microns [$box yMax]])}]

  set levels {}
  set span_left [lindex $pins 0 0]
  set span_right [lindex $pins end 0]
  foreach row [$block getRows] {
    if {[string match DIODE_ROW_* [$row getName]]} continue
    set row_box [$row getBBox]
    set y0 [microns [$row_box yMin]]
    set y1 [microns [$row_box yMax]]
    if {$below ? $y1 > [microns [$box yMin]] : $y0 < [microns [$box yMax]]} continue
    set x0 [microns [$row_box xMin]]
    set x1 [microns [$row_box xMax]]
    if {$x0 > $span_left || $x1 < $span_right} continue
    dict set levels [expr {abs($y0 - $pin_y)}] [list $x0 $x1 $y0 [$row getOrient]]
  }
  set nearest [lsort -real [dict keys $levels]]
  if {[llength $nearest] < 2} {
    error "no two rows across the pins of [$macro getName]"
  }
  set rows [list [dict get $levels [lindex $nearest 0]] [dict get $levels [lindex $nearest 1]]]

  set slots {}
  set index 0
  foreach pin $pins {
    lassign $pin x y iterm
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && [dict exists $registers [[[lindex $loads 0] getInst] getName]]} {
      set cell [[lindex $loads 0] getInst]
    } else {
      set name [$net getName]_capture
      set cell [odb::dbInst_create $block $capture_buffer $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $output
      puts "buffer $name on [$macro getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend slots [expr {$index % 2}] [list $x $cell $iterm]
    incr index
  }

  # Left to right from each pin, then back from the row's end if the last
  # cells run over it.
  dict for {level members} $slots {
    lassign [lindex $rows $level] x0 x1 y orient
    set placed {}
    set next $x0
    foreach member $members {
      lassign $member x cell iterm
      set width [room_of $cell]
      set left [expr {max($next, $x - $width / 2.0)}]
      set left [expr {$x0 + ceil(($left - $x0) / $site_width - 1e-6) * $site_width}]
      lappend placed [list $left $width $cell $iterm]
      set next [expr {$left + $width}]
    }
    set limit $x1
    foreach member [lreverse $placed] {
      lassign $member left width cell iterm
      set left [expr {min($left, $limit - $width)}]
      set left [expr {$x0 + floor(($left - $x0) / $site_width + 1e-6) * $site_width}]
      if {$left < $x0} {
        error "the capture cells of [$macro getName] do not fit in their row"
      }
      hold_at $cell $left $y $orient
      lappend capture [list [$macro getName] [[$iterm getMTerm] getName] [$cell getName]]
      set limit $left
    }
  }
}
puts "capture cells held: [llength $capture]"

# PIN DIODES
# Each macro input pin whose net is driven by logic, not a tie cell, gets a
# diode in the rows that the floorplan left beside the macro's pin edge, as
# near under its pin as the rows allow, held like the capture cells (but not
# dont_touch, which stops the resizer from buffering the pin's net). The
# router then joins pin and diode below Metal3, so no wire that it runs on
# Metal3 or above can break the antenna ratio at the pin.
set diode_master [[ord::get_db] findMaster $::env(PIN_DIODE_CELL)]
set diode_width [microns [$diode_master getWidth]]
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set tag [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [microns $x] [microns $y] $iterm]
  }
  if {![llength $pins]} continue
  set pin_y [lindex $pins 0 1]
  set rows {}
  foreach row [$block getRows] {
    if {![string match DIODE_ROW_${tag}_* [$row getName]]} continue
    set row_box [$row getBBox]
    set y0 [microns [$row_box yMin]]
    lappend rows [list [expr {abs($y0 - $pin_y)}] [microns [$row_box xMin]] [microns [$row_box xMax]] $y0 [$row getOrient]]
  }
  if {![llength $rows]} {
    error "no diode rows beside [$macro getName]"
  }
  set rows [lsort -real -index 0 $rows]
  set next [lmap row $rows {lindex $row 1}]
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin x y iterm
    set best -1
    for {set level 0} {$level < [llength $rows]} {incr level} {
      lassign [lindex $rows $level] distance x0 x1 row_y orient
      set left [expr {max([lindex $next $level], $x - $diode_width / 2.0)}]
      set left [expr {$x0 + ceil(($left - $x0) / $site_width - 1e-6) * $site_width}]
      if {$left + $diode_width > $x1 + 1e-6} continue
      set cost [expr {abs($left + $diode_width / 2.0 - $x) + $distance}]
      if {$best < 0 || $cost < $best_cost} {
        set best $level
        set best_cost $cost
        set best_left $left
      }
    }
    set pin_name [[$iterm getMTerm] getName]
    if {$best < 0} {
      error "no room beside [$macro getName] for the diode of $pin_name"
    }
    lassign [lindex $rows $best] distance x0 x1 row_y orient
    set diode [odb::dbInst_create $block $diode_master pin_diode_${tag}_[regsub -all {[^A-Za-z0-9]+} $pin_name _]]
    [$diode findITerm A] connect [$iterm getNet]
    odb::dbStringProperty_create $diode pin_of [list [$macro getName] $pin_name]
    hold_at $diode $best_left $row_y $orient
    lset next $best [expr {$best_left + $diode_width}]
    incr diodes
  }
}
puts "pin diodes held: $diodes"

# Rows inside a halo are cut back to the capture cells and diodes on them.
# Cells less than 1 um apart share one row, so that filler closes the gap:
# r20's rows, cut to each diode, left gaps of one site that broke the NWell
# notch rule (NW.b, 0.62 um) at four places.
set trimmed 0
foreach row [$block getRows] {
  if {![string match CAPTURE_ROW_* [$row getName]] && ![string match DIODE_ROW_* [$row getName]]} continue
  set row_box [$row getBBox]
  set site [$row getSite]
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] != [$row_box yMin] || [$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} continue
    if {![[$inst getMaster] isCore]} continue
    lappend spans [list [$box xMin] [expr {[$box xMin] + round([room_of $inst] / $site_width) * [$site getWidth]}]]
  }
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $runs] && $x0 - [lindex $runs end 1] < [dbu 1.0]} {
      lset runs end 1 [expr {max($x1, [lindex $runs end 1])}]
    } else {
      lappend runs [list $x0 $x1]
    }
  }
  foreach run $runs {
    lassign $run x0 x1
    odb::dbRow_create $block [$row getName]_[incr trimmed] $site $x0 [$row_box yMin] [$row getOrient] \
      HORIZONTAL [expr {($x1 - $x0) / [$site getWidth]}] [$site getWidth]
  }
  odb::dbRow_destroy $row
}

# PWM OUTPUT REGISTERS
# Each axis's output registers stand in one row, next to its pads, so that the
# tree gives them one leaf and their clock-to-pad delays match.
set tap_registers {}
foreach cell [all_registers -clock tck -cells] {
  dict set tap_registers [[sta::sta_to_db_inst $cell] getName] 1
}
proc source_registers {net depth} {
  global registers tap_registers
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $registers [$inst getName]]} {
      if {![dict exists $tap_registers [$inst getName]]} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[source_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [by_name $found]
}

proc pwm_pad {axis phase} {
  foreach iterm [[[[ord::get_db_block] findBTerm pwm${axis}_$phase] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad on pwm${axis}_$phase"
}

# A register that reaches the pads of more than one axis (the core reset that
# holds every PWM pin low) belongs to no axis group.
set axes_of {}
foreach axis {0 1 2 3} {
  foreach phase {uh ul vh vl wh wl} {
    foreach flop [source_registers [[[pwm_pad $axis $phase] findITerm c2p] getNet] 3] {
      dict lappend axes_of [$flop getName] $axis
    }
  }
}
set shared {}
dict for {name axes} $axes_of {
  if {[llength [lsort -unique $axes]] > 1} {
    dict set shared $name 1
  }
}

set pad_buffer [[ord::get_db] findMaster $::env(PAD_BUFFER_CELL)]
set pwm {}
foreach axis {0 1 2 3} {
  set flops {}
  set drivers {}
  set pad_x 0.0
  set pad_y 0.0
  foreach phase {uh ul vh vl wh wl} {
    set pad [pwm_pad $axis $phase]
    set pad_box [$pad getBBox]
    set pad_x [expr {$pad_x + [microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]] / 6.0}]
    set pad_y [expr {$pad_y + [microns [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]] / 6.0}]
    foreach iterm [$pad getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend flops {*}[source_registers [$iterm getNet] 3]
      }
    }

    # The output gates are weak and differ by phase (mux or NOR), and a gate
    # that drives the pad wire itself adds up to 0.6 ns of rise. Each pad input
    # gets the same buffer, held beside the registers and kept from repair.
    set input [$pad findITerm c2p]
    set name [$pad getName]_drive
    set driver [odb::dbInst_create $block $pad_buffer $name]
    # The net must not share the cell's name, or the written netlist declares
    # one name twice and simulators reject it.
    set output [odb::dbNet_create $block ${name}_net]
    set gate_net [$input getNet]
    $input disconnect
    $input connect $output
    [$driver findITerm A] connect $gate_net
    [$driver findITerm X] connect $output
    dict set fixed_size $name 1
    lappend drivers $driver
  }
  set own {}
  foreach flop [by_name $flops] {
    if {![dict exists $shared [$flop getName]]} {
      lappend own $flop
    }
  }
  set flops $own
  if {[llength $flops] < 6 || [llength $flops] > 9} {
    error "pwm$axis: [llength $flops] output registers, not 6 to 9"
  }

  set length 0.0
  foreach flop [concat $flops $drivers] {
    set length [expr {$length + [room_of $flop]}]
  }
  set core [$block getCoreArea]
  set target_x [expr {min(max($pad_x, [microns [$core xMin]]), [microns [$core xMax]])}]
  set target_y [expr {min(max($pad_y, [microns [$core yMin]]), [microns [$core yMax]])}]
  set best ""
  foreach row [$block getRows] {
    if {[string match CAPTURE_ROW_* [$row getName]] || [string match DIODE_ROW_* [$row getName]]} continue
    set row_box [$row getBBox]
    set x0 [microns [$row_box xMin]]
    set x1 [microns [$row_box xMax]]
    if {$x1 - $x0 < $length} continue
    set left [expr {min(max($target_x - $length / 2.0, $x0), $x1 - $length)}]
    set left [expr {$x0 + floor(($left - $x0) / $site_width) * $site_width}]
    set y0 [microns [$row_box yMin]]
    set y1 [microns [$row_box yMax]]
    if {[overlaps_held $left $y0 [expr {$left + $length}] $y1]} continue
    set distance [expr {abs($left + $length / 2.0 - $target_x) + abs(($y0 + $y1) / 2.0 - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $y0 [$row getOrient]]
    }
  }
  lassign $best distance x y orient
  foreach flop [concat [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] $drivers] {
    hold_at $flop $x $y $orient
    lappend pwm [list $axis [$flop getName] $x $y]
    set x [expr {$x + [room_of $flop]}]
  }
}

# The pad buffers get their supply pins before dont_touch, which
# global_connect respects.
global_connect
dict for {name value} $fixed_size {
  [$block findInst $name] setDoNotTouch 1
}

# ENTRY ROOM
# Each pad of ENTRY_ROOM_PADS, the input pads whose nets the ECO gives an
# entry buffer, has an entry point at the core's edge; the five encoder pads
# in front of the first data bank share one, the corner of the bank's halo.
# A placement blockage reaching ENTRY_ROOM um each way from each point, on
# whole sites and rows, keeps those rows free of every cell until the ECO
# removes it and puts the pads' entry buffers there. Without it the bank's
# clock tree took the shared corner, and the ECO's legalizer put three of the
# five buffers 36 to 47 um from the point; enc1_a's point, with no room of
# its own, had its buffer legalized 31.9 um away, against ENTRY_BUFFER_REACH
# of 30 um.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set site_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y
set room [dbu $::env(ENTRY_ROOM)]
set rooms {}
foreach name $::env(ENTRY_ROOM_PADS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "entry room: no pad $name"
  }
  dict lappend rooms [entry_point [$inst findITerm p2c]] $name
}
dict for {point pads} $rooms {
  lassign $point x y
  set x0 [expr {$row_x + (($x - $room - $row_x) / $site_width) * $site_width}]
  set x1 [expr {$row_x + (($x + $room - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set y0 [expr {$row_y + (($y - $room - $row_y) / $site_height) * $site_height}]
  set y1 [expr {$row_y + (($y + $room - $row_y + $site_height - 1) / $site_height) * $site_height}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "entry room (%.2f %.2f) to (%.2f %.2f): %s" [microns $x0] [microns $y0] [microns $x1] [microns $y1] [join $pads]]
}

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

source flow/spares.tcl
log_step "spare modules"

# ELECTRICAL REPAIR
# repair_design leaves a net under case analysis alone, and the TAP's mode
# registers drive the test enable of every clock gate and the clock mux. The
# case analysis is lifted while the design is repaired, then set again.
# Held cells stay open to repair: each has room for its widest drive, and a
# dont_touch load stops repair_design on a scan net that reaches it (RSZ-3006).
set mode_registers [mode_registers]
unset_case_analysis $mode_registers
estimate_parasitics -placement
repair_design
set_case_analysis 0 $mode_registers
log_step "repair_design"

# RESET TREES
# Placement and repair_design split each reset net into chains, every buffer
# driving seven flops and the next: in r22 the core reset's flops sat up to
# ten buffers down, the first sg13g2_buf_1 at 1.57 ns of slew. Each net that
# reaches four or more reset pins through its buffers is built again as a tree:
# the buffers come out, and the loads are grouped by location, eight at most
# within RESET_LEAF_SPAN at the leaves, with a buffer at each group's centre,
# level by level up to the net's driver.
proc reset_root {iterm} {
  global held
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $held [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc tree_below {net} {
  global held
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $held [$inst getName]]
          && [$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
        lappend buffers $inst
        lappend nets [$output getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

set reset_pins {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![is_spare $inst]} {
    set root [reset_root $iterm]
    if {$root ne ""} {
      dict incr reset_pins [$root getName]
    }
  }
}
set tree_buffers 0
dict for {root_name count} $reset_pins {
  if {$count < 4} {
    continue
  }
  set root [$block findNet $root_name]
  lassign [tree_below $root] loads buffers
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set span [dbu $::env(RESET_LEAF_SPAN)]
  set master sg13g2_buf_4
  set levels 0
  while {[llength $loads] > 1} {
    set items [lmap iterm $loads {concat [list $iterm] [[$iterm getInst] getLocation]}]
    set loads {}
    foreach group [split_loads $items 8 $span] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set buffer [insert_stage $root [lmap item $group {lindex $item 0}] $master reset_tree_[incr tree_buffers] $x $y SIGNAL]
      lappend loads [$buffer findITerm A]
    }
    set span [dbu 1e6]
    set master sg13g2_buf_8
    incr levels
  }
  puts [format "reset tree %s: %d reset pins, %d loads, %d chain buffers replaced, %d levels" \
    $root_name $count [llength [lindex [tree_below $root] 0]] [llength $buffers] $levels]
}
puts "reset tree buffers: $tree_buffers"
detailed_placement -max_displacement {500 500}
log_step "detailed placement"

# SETUP REPAIR
# Slow corner only, with the SDC's uncertainty and derates. Hold waits for the
# clock tree.
estimate_parasitics -placement
set cells_before [snapshot]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
drop_rebuffer_chains $cells_before $::env(SETUP_SLACK_MARGIN)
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

rejoin_pin_diodes

# HELD CELLS AND SRAM OUTPUTS
# Every A_DOUT net must stay short enough for the macro's 64 fF limit at the
# slow corner, with margin for routing.
set failed {}
dict for {name location} $held {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location || [$inst getPlacementStatus] ne "FIRM"} {
    lappend failed "$name moved or released"
  }
  record_held $inst
}
if {[llength $failed]} {
  write_db $build_dir/3_place-failed.odb
  error "held cells: [llength $failed] failed, [lrange $failed 0 9]"
}
held_check place
write_spare_list $report_dir/spares_placed.txt

set report [open $report_dir/place_pwm.txt w]
puts $report [format "%-5s %-36s %9s %9s" axis "output register" "x um" "y um"]
foreach entry $pwm {
  puts $report [format "%-5s %-36s %9.2f %9.2f" {*}$entry]
}
close $report

write_db $build_dir/3_place.odb
