# SPARE MODULES
# Each module is one set of the cells below, placed as a cluster at a point of
# a staggered grid over the standard-cell area and legalized with the logic.
# Every input is tied, through tie cells of at most eight loads each (the
# kit's fan-out limit), low except the flops' RESET_B, which is tied high.
# Outputs are open. Every cell of a module carries the property "spare" with
# the module's name, which the flow's sweeps and repairs leave alone.
set spare_roles {
  nand2   sg13g2_nand2_1  nor2    sg13g2_nor2_1
  and2    sg13g2_and2_1   or2     sg13g2_or2_1
  inv_a   sg13g2_inv_2    inv_b   sg13g2_inv_2
  mux2    sg13g2_mux2_1   aoi21   sg13g2_a21oi_1
  oai21   sg13g2_o21ai_1  buf4    sg13g2_buf_4
  flop_a  sg13g2_sdfrbp_1 flop_b  sg13g2_sdfrbp_1
}
set spare_tie_loads 8
set spare_rows {
  nand2 0 nor2 0 inv_a 0 flop_a 0
  inv_b -1 and2 -1 or2 -1 aoi21 -1 oai21 -1
  flop_b 1 mux2 1 buf4 1
}

# KEEP-OUT
# Each macro's halo and a band beyond it, and a square reaching a band's width
# each way from each input pad's entry point, are kept for the ECO's
# macro-input buffers, macro clock stages, entry buffers and antenna diodes.
# Where logic between two macros' side edges has no other module within
# reach, a module may stand in the band of an edge without pins, which none
# of those cells use, and as a last resort by an entry point (the SPI inputs'
# logic, squeezed between the trig table's halo and the core's west edge).
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band [expr {$::env(SPARE_BAND_ROWS) * $row_height}]
set halo $::env(MACRO_HALO)
set reach $::env(SPARE_REACH)
set inner [list [expr {$core_x0 + 4.0}] [expr {$core_y0 + 4.0}] [expr {$core_x1 - 4.0}] [expr {$core_y1 - 4.0}]]
set edge_bands {}
foreach inst [by_name [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn" || [[$inst findITerm p2c] getNet] eq "NULL"} continue
  lassign [entry_point [$inst findITerm p2c]] ex ey
  lappend edge_bands [list [expr {[microns $ex] - $band}] [expr {[microns $ey] - $band}] \
    [expr {[microns $ex] + $band}] [expr {[microns $ey] + $band}]]
}
set zones $edge_bands
set pin_zones $edge_bands
set macro_boxes {}
foreach inst [by_name [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set mx0 [microns [$box xMin]]
  set my0 [microns [$box yMin]]
  set mx1 [microns [$box xMax]]
  set my1 [microns [$box yMax]]
  set keep [expr {$halo + $band}]
  lappend zones [list [expr {$mx0 - $keep}] [expr {$my0 - $keep}] [expr {$mx1 + $keep}] [expr {$my1 + $keep}]]
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      set pin_y [microns $y]
      break
    }
  }
  set pins_below [expr {abs($pin_y - $my0) < abs($pin_y - $my1)}]
  if {$pins_below} {
    lappend pin_zones [list [expr {$mx0 - $halo}] [expr {$my0 - $keep}] [expr {$mx1 + $halo}] [expr {$my1 + $halo}]]
  } else {
    lappend pin_zones [list [expr {$mx0 - $halo}] [expr {$my0 - $halo}] [expr {$mx1 + $halo}] [expr {$my1 + $keep}]]
  }
  lappend macro_boxes [list [$inst getName] $mx0 $my0 $mx1 $my1 $pins_below]
}
set last_zones [lrange $pin_zones [llength $edge_bands] end]
set ::spare_inner $inner

proc spare_allowed {x y zones} {
  return [expr {[in_boxes [list $::spare_inner] $x $y] && ![in_boxes $zones $x $y]}]
}

# The nearest allowed point, searched outward from each zone's sides, or an
# empty list if none lies within limit.
proc spare_nearest_allowed {x y limit zones {margin 25.0}} {
  if {[spare_allowed $x $y $zones]} {
    return [list $x $y]
  }
  set best {}
  set best_distance $limit
  set candidates {}
  foreach zone [concat $zones [list $::spare_inner]] {
    lassign $zone x0 y0 x1 y1
    lappend candidates [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
      [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]
  }
  lassign $::spare_inner ix0 iy0 ix1 iy1
  lappend candidates [list [expr {min(max($x, $ix0 + $margin), $ix1 - $margin)}] [expr {min(max($y, $iy0 + $margin), $iy1 - $margin)}]]
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance <= $best_distance && [spare_allowed $cx $cy $zones]} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# MODULE POINTS
# Fixed points first: each end of a channel between facing pin edges that
# opens into the logic, points along every other pin edge, and one beside each
# PWM axis's output registers, which stand between two macros' side edges.
# The staggered grid then fills in, each point moved out of a keep-out zone
# when one lies within reach, and dropped within half a reach of a point
# already taken.
set fixed_points {}
foreach one $macro_boxes {
  lassign $one name x0 y0 x1 y1 pins_below
  set edge_y [expr {$pins_below ? $y0 : $y1}]
  set facing ""
  foreach other $macro_boxes {
    lassign $other other_name ox0 oy0 ox1 oy1 other_below
    if {$other_name eq $name} continue
    set other_edge [expr {$other_below ? $oy0 : $oy1}]
    if {abs($other_edge - $edge_y) <= 2 * $halo + 10 && $ox0 < $x1 && $x0 < $ox1} {
      set facing $other
    }
  }
  set offset [expr {$halo + $band + 8.0}]
  if {$facing ne ""} {
    lassign $facing other_name ox0 oy0 ox1 oy1
    set mid_y [expr {($edge_y + ($pins_below ? $oy1 : $oy0)) / 2.0}]
    if {[string compare $name $other_name] < 0} {
      foreach end [list [expr {max($x0, $ox0) - $offset}] [expr {min($x1, $ox1) + $offset}]] {
        if {$end > $core_x0 + $band && $end < $core_x1 - $band} {
          lappend fixed_points [list mouth_$name $end $mid_y]
        }
      }
    }
    continue
  }
  set y [expr {$pins_below ? $y0 - $offset : $y1 + $offset}]
  set count [expr {int(ceil(($x1 - $x0) / (1.5 * $reach)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend fixed_points [list edge_$name [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}] $y]
  }
}
foreach axis {0 1 2 3} {
  set xs {}
  set ys {}
  foreach entry $pwm {
    lassign $entry entry_axis name x y
    if {$entry_axis == $axis} {
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend fixed_points [list pwm$axis $x $y]
}

set points {}
foreach point $fixed_points {
  lassign $point kind x y
  set moved [spare_nearest_allowed $x $y [expr {2 * $reach}] [expr {[string match pwm* $kind] ? $pin_zones : $zones}]]
  if {![llength $moved]} {
    error "no room for the spare module $kind near ($x, $y)"
  }
  lappend points [list $kind {*}$moved]
}
set step_x [expr {sqrt(3.0) * $reach}]
set step_y [expr {1.5 * $reach}]
proc spare_point_near {points x y distance} {
  foreach point $points {
    if {hypot([lindex $point 1] - $x, [lindex $point 2] - $y) < $distance} {
      return 1
    }
  }
  return 0
}
set row 0
for {set y [expr {$core_y0 - $step_y / 2.0}]} {$y < $core_y1 + $step_y} {set y [expr {$y + $step_y}]} {
  set shift [expr {($row % 2) * $step_x / 2.0}]
  for {set x [expr {$core_x0 - $step_x + $shift}]} {$x < $core_x1 + $step_x} {set x [expr {$x + $step_x}]} {
    set moved [spare_nearest_allowed $x $y $reach $zones]
    if {[llength $moved] && ![spare_point_near $points {*}$moved [expr {$reach / 2.0}]]} {
      lappend points [list grid {*}$moved]
    }
  }
  incr row
}

# COVERAGE
# The grid leaves gaps at the core's edges and around the keep-out zones,
# which further modules close, each where it covers most of the logic cells
# still beyond reach.
set uncovered {}
foreach inst [by_name [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "FIRM" || [is_spare $inst]} continue
  lassign [$inst getLocation] ix iy
  set x [expr {[microns $ix] + [microns [$master getWidth]] / 2.0}]
  set y [expr {[microns $iy] + $row_height / 2.0}]
  if {![spare_point_near $points $x $y $reach]} {
    lappend uncovered [list $x $y]
  }
}
# An entry room (place.tcl) holds no cell yet, but after the ECO it holds
# the entry buffers and has the cells that it pushed aside around it: in r46
# the first data bank's clock buffers stood beside the room, 121 to 140 um
# from a spare NOR2. Points on a 10 um lattice over each room and 25 um
# beyond it count as logic cells.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set x [expr {[microns [$box xMin]] - 25.0}]} {$x <= [microns [$box xMax]] + 25.0} {set x [expr {$x + 10.0}]} {
    for {set y [expr {[microns [$box yMin]] - 25.0}]} {$y <= [microns [$box yMax]] + 25.0} {set y [expr {$y + 10.0}]} {
      if {[in_boxes [list $::spare_inner] $x $y] && ![spare_point_near $points $x $y $reach]} {
        lappend uncovered [list $x $y]
      }
    }
  }
}

# Candidates are the centres of 50 um buckets that hold uncovered cells, each
# moved to its nearest allowed point; the one that covers most cells is taken,
# until no candidate covers any.
proc spare_buckets {cells} {
  set buckets {}
  foreach cell $cells {
    lassign $cell x y
    dict lappend buckets [expr {int(floor($x / 50.0))}],[expr {int(floor($y / 50.0))}] $cell
  }
  return $buckets
}
proc spare_covered {buckets x y reach} {
  set found {}
  set span [expr {int(ceil($reach / 50.0))}]
  set column [expr {int(floor($x / 50.0))}]
  set level [expr {int(floor($y / 50.0))}]
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$level - $span}]} {$j <= $level + $span} {incr j} {
      if {![dict exists $buckets $i,$j]} continue
      foreach cell [dict get $buckets $i,$j] {
        if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) < $reach} {
          lappend found $cell
        }
      }
    }
  }
  return $found
}
set unreachable 0
while {[llength $uncovered]} {
  set buckets [spare_buckets $uncovered]
  set best {}
  set best_count 0
  foreach key [lsort [dict keys $buckets]] {
    lassign [split $key ,] column level
    set cx [expr {($column + 0.5) * 50.0}]
    set cy [expr {($level + 0.5) * 50.0}]
    foreach candidate [list [list cover $zones 25.0] [list cover_band $pin_zones 25.0] [list cover_edge $last_zones 6.0]] {
      lassign $candidate kind candidate_zones margin
      set point [spare_nearest_allowed $cx $cy $reach $candidate_zones $margin]
      if {![llength $point]} continue
      set count [llength [spare_covered $buckets {*}$point $reach]]
      if {!$count} continue
      if {$count > $best_count} {
        set best [list $kind {*}$point]
        set best_count $count
      }
      break
    }
  }
  if {!$best_count} {
    set unreachable [llength $uncovered]
    break
  }
  lappend points $best
  set covered {}
  foreach cell [spare_covered $buckets [lindex $best 1] [lindex $best 2] $reach] {
    dict set covered $cell 1
  }
  set uncovered [lmap cell $uncovered {expr {[dict exists $covered $cell] ? [continue] : $cell}}]
}
puts "logic cells with no allowed module point within reach: $unreachable"
foreach cell [lrange $uncovered 0 9] {
  puts [format "  beyond reach at (%.1f, %.1f)" {*}$cell]
}

# MODULES
# Three rows of cells around each point, with a NAND, a NOR, an inverter and
# a flop in the middle one, at the sites nearest the point; the legalizer
# makes room.
set tie_low [[ord::get_db] findMaster [lindex $::env(TIELO_CELL) 0]]
set tie_high [[ord::get_db] findMaster [lindex $::env(TIEHI_CELL) 0]]
set low_port [lindex $::env(TIELO_CELL) 1]
set high_port [lindex $::env(TIEHI_CELL) 1]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set spare_cells {}
set spare_ties {}
set module_index 0

proc spare_create {master name module} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  odb::dbStringProperty_create $inst spare $module
  return $inst
}

foreach point $points {
  lassign $point kind px py
  set module [format "spare%02d" [incr module_index]]
  set by_row {-1 {} 0 {} 1 {}}
  set low_pins {}
  set high_pins {}
  dict for {role master} $spare_roles {
    set inst [spare_create $master ${module}_$role $module]
    lappend spare_cells $inst
    dict lappend by_row [dict get $spare_rows $role] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  foreach {kind_name master port pins} [list lo $tie_low $low_port $low_pins hi $tie_high $high_port $high_pins] {
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_loads} {
      set tie_name ${module}_tie${kind_name}_[expr {$first / $spare_tie_loads}]
      set tie [spare_create [$master getName] $tie_name $module]
      set net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm $port] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend spare_ties $tie
      dict lappend by_row [expr {$kind_name eq "hi" ? 1 : -1}] $tie
    }
  }

  set base_row [expr {int(floor(($py - $core_y0) / $row_height))}]
  dict for {level cells} $by_row {
    set width 0.0
    foreach inst $cells {
      set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    set x [expr {$core_x0 + round(($px - $width / 2.0 - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + ($base_row + $level) * $row_height}]
    foreach inst $cells {
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    }
  }
}

# Supply pins before dont_touch, which global_connect respects. The flops
# stay free, since a dont_touch flop stops the tree builder.
global_connect
foreach inst [concat $spare_cells $spare_ties] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach tie $spare_ties {
  foreach iterm [$tie getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
set kinds {}
foreach point $points {
  dict incr kinds [regsub {_u_core.*$} [lindex $point 0] ""]
}
puts [format "spare modules: %d (%s), %d spare cells, %d tie cells" \
  [llength $points] $kinds [llength $spare_cells] [llength $spare_ties]]
