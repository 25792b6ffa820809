# DECOUPLING CELLS
# Decap goes into free sites before detailed routing, where the kit's Metal1
# rules hold (placed after routing, sg13g2_decap breaks M1.b). Free runs of
# sites are ranked by what lies near them: the tree's large buffers and the
# root-level gates first, then the strip behind the band beside each macro,
# then the datapath's registers, and each kind gets its share of
# DECAP_TARGET_PF. A run gets decap over at most half its width, from its left
# end, so that later repairs still find room beside their loads. The cells
# are LOCKED, which the ECO's remove_fillers leaves alone.
proc place_decap {} {
  set block [ord::get_db_block]
  lassign [core_box] x0 y0 x1 y1
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set band [expr {$::env(SPARE_BAND_ROWS) * $row_height}]
  set halo $::env(MACRO_HALO)

  # HOT BUCKETS
  set bucket 10.0
  set columns [expr {int(ceil(($x1 - $x0) / $bucket))}]
  set levels [expr {int(ceil(($y1 - $y0) / $bucket))}]
  set rank {}
  set level_cap {}
  set mark {{x y radius level} {
    upvar rank rank
    set reach [expr {int(ceil($radius / 10.0))}]
    set cx [expr {int(($x - $::decap_x0) / 10.0)}]
    set cy [expr {int(($y - $::decap_y0) / 10.0)}]
    for {set i [expr {$cx - $reach}]} {$i <= $cx + $reach} {incr i} {
      for {set j [expr {$cy - $reach}]} {$j <= $cy + $reach} {incr j} {
        set key $i,$j
        if {![dict exists $rank $key] || [dict get $rank $key] > $level} {
          dict set rank $key $level
        }
      }
    }
  }}
  set ::decap_x0 $x0
  set ::decap_y0 $y0
  set zones {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    lassign [$inst getLocation] ix iy
    set x [expr {[microns $ix] + [microns [$master getWidth]] / 2.0}]
    set y [expr {[microns $iy] + $row_height / 2.0}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set keep [expr {$halo + $band}]
      set bx0 [expr {[microns [$box xMin]] - $keep}]
      set by0 [expr {[microns [$box yMin]] - $keep}]
      set bx1 [expr {[microns [$box xMax]] + $keep}]
      set by1 [expr {[microns [$box yMax]] + $keep}]
      lappend zones [list $bx0 $by0 $bx1 $by1]
      set strip $::env(DECAP_MACRO_STRIP)
      for {set sx [expr {$bx0 - $strip}]} {$sx <= $bx1 + $strip} {set sx [expr {$sx + $bucket}]} {
        foreach sy [list [expr {$by0 - $strip / 2.0}] [expr {$by1 + $strip / 2.0}]] {
          apply $mark $sx $sy [expr {$strip / 2.0}] 2
        }
      }
      for {set sy [expr {$by0 - $strip}]} {$sy <= $by1 + $strip} {set sy [expr {$sy + $bucket}]} {
        foreach sx [list [expr {$bx0 - $strip / 2.0}] [expr {$bx1 + $strip / 2.0}]] {
          apply $mark $sx $sy [expr {$strip / 2.0}] 2
        }
      }
    } elseif {[regexp {^sg13g2_buf_(8|16)$} $name] && [string match clk* [$inst getName]]} {
      apply $mark $x $y $::env(DECAP_CLOCK_RADIUS) 1
    } elseif {$name eq $::env(CLOCK_GATE_CELL)} {
      apply $mark $x $y $::env(DECAP_CLOCK_RADIUS) 1
    } elseif {[regexp $::env(DECAP_DATAPATH) [$inst getName]] && [string match sg13g2_*df* $name]} {
      apply $mark $x $y $::env(DECAP_DATAPATH_RADIUS) 3
    }
  }

  # FREE RUNS
  # Placement blockages (the entry rooms that placement keeps free for the
  # ECO's entry buffers) count as occupied, as cells do.
  set occupied {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [string match *Corner* [$master getName]] || [$master getType] eq "COVER"} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set first [expr {int(floor(([microns [$box yMin]] - $y0) / $row_height + 1e-6))}]
    set last [expr {int(ceil(([microns [$box yMax]] - $y0) / $row_height - 1e-6)) - 1}]
    for {set level $first} {$level <= $last} {incr level} {
      dict lappend occupied $level [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set runs {}
  foreach row [$block getRows] {
    if {![string match ROW_* [$row getName]]} continue
    set box [$row getBBox]
    set ry [microns [$box yMin]]
    set level [expr {int(round(($ry - $y0) / $row_height))}]
    set spans [expr {[dict exists $occupied $level] ? [lsort -real -index 0 [dict get $occupied $level]] : {}}]
    set row_x0 [microns [$box xMin]]
    set cursor $row_x0
    lappend spans [list [microns [$box xMax]] [microns [$box xMax]]]
    foreach span $spans {
      lassign $span sx0 sx1
      set start [expr {$row_x0 + ceil(($cursor - $row_x0) / $site_width - 1e-6) * $site_width}]
      if {$sx0 - $start >= 2 * $site_width} {
        lappend runs [list $start $sx0 $ry [$row getOrient]]
      }
      set cursor [expr {max($cursor, $sx1)}]
    }
  }

  # RANKED FILL
  set ranked {}
  foreach run $runs {
    lassign $run rx0 rx1 ry orient
    set mx [expr {($rx0 + $rx1) / 2.0}]
    set my [expr {$ry + $row_height / 2.0}]
    set inside 0
    foreach zone $zones {
      lassign $zone zx0 zy0 zx1 zy1
      if {$rx1 > $zx0 && $rx0 < $zx1 && $my > $zy0 && $my < $zy1} {
        set inside 1
        break
      }
    }
    if {$inside || $my < $y0 + $band || $my > $y1 - $band || $mx < $x0 + $band || $mx > $x1 - $band} continue
    set key [expr {int(($mx - $x0) / $bucket)}],[expr {int(($my - $y0) / $bucket)}]
    if {![dict exists $rank $key]} continue
    lappend ranked [list [dict get $rank $key] $rx0 $rx1 $ry $orient]
  }
  set ranked [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 3 $ranked]]]

  # Each kind of region gets its share of the target, spread evenly over its
  # runs as a fraction of each run's half width.
  set available {}
  foreach run $ranked {
    lassign $run level rx0 rx1
    dict incr available $level [expr {int(floor(($rx1 - $rx0) / 2.0 / $site_width + 1e-6))}]
  }
  lassign $::env(DECAP_CELLS) first_cell first_cap
  set first_width [microns [[[ord::get_db] findMaster $first_cell] getWidth]]
  set per_site [expr {$first_cap / ($first_width / $site_width)}]
  set fraction {}
  foreach {level share} $::env(DECAP_SHARES) {
    set sites [expr {[dict exists $available $level] ? [dict get $available $level] : 0}]
    set wanted [expr {$share * $::env(DECAP_TARGET_PF) * 1000.0 / $per_site}]
    dict set fraction $level [expr {$sites ? min(1.0, $wanted / $sites) : 0.0}]
  }

  set capacitance 0.0
  set counts {}
  set index 0
  set carry {}
  foreach run $ranked {
    lassign $run level rx0 rx1 ry orient
    set half [expr {floor(($rx1 - $rx0) / 2.0 / $site_width + 1e-6)}]
    set sites [expr {$half * [dict get $fraction $level] + ([dict exists $carry $level] ? [dict get $carry $level] : 0.0)}]
    set room [expr {min($half, floor($sites)) * $site_width}]
    set x $rx0
    foreach {cell cap} $::env(DECAP_CELLS) {
      set master [[ord::get_db] findMaster $cell]
      set width [microns [$master getWidth]]
      while {$room >= $width - 1e-6} {
        set inst [odb::dbInst_create $block $master decap_[incr index]]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $ry]
        $inst setPlacementStatus LOCKED
        set x [expr {$x + $width}]
        set room [expr {$room - $width}]
        set capacitance [expr {$capacitance + $cap}]
        dict incr counts $cell
        dict set level_cap $level [expr {([dict exists $level_cap $level] ? [dict get $level_cap $level] : 0.0) + $cap}]
      }
    }
    dict set carry $level [expr {$sites - ($x - $rx0) / $site_width}]
  }
  global_connect
  return [list $counts [expr {$capacitance / 1000.0}] $level_cap]
}
