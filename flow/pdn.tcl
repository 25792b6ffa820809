source flow/common.tcl
load_stage $build_dir/2_2_scan.odb
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING SUPPLIES
# connect_by_abutment gives the pad ring's four rails nets of their own, and
# global_connect leaves a connected pin alone. The rails' pins join the chip's
# supply nets here, or -connect_to_pads finds no supply pad and the core grid
# stays unconnected to the ten core pads.
foreach {rail supply} {vdd VDD vss VSS iovdd IOVDD iovss IOVSS} {
  set target [$block findNet $supply]
  foreach net [$block getNets] {
    if {[string match *.${rail}_RING [$net getName]]} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $target
      }
      odb::dbNet_destroy $net
    }
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 lines wider than 5 um keep 5 um from any neighbour they run beside,
# so the 10 um ring has 5 um between its two nets. The straps are 2.2 um wide.
# The ring reaches the pad ring's core rails over the I/O cells: TopMetal2
# straps drop through vias onto each rail's TopMetal1 band.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' supply pins run upright on Metal4. Metal5 straps cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -halo {2.0 2.0 2.0 2.0} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# GEOMETRY
set tech [[ord::get_db] getTech]
set clearance [dbu 5.0]

proc overlaps {a b {margin 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 - $margin < $bx1 && $bx0 < $ax1 + $margin && $ay0 - $margin < $by1 && $by0 < $ay1 + $margin}
}

proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

set core_box [box_of [$block getCoreArea]]

proc bounding {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

# A box from its range across a strap and its span along it
proc oriented {upright across span} {
  lassign $across a0 a1
  lassign $span s0 s1
  expr {$upright ? [list $a0 $s0 $a1 $s1] : [list $s0 $a0 $s1 $a1]}
}

# Layer, box and shape type of each wire, and of each via once for each of
# its two metals, of a supply net. The strap extensions are kept in a FIXED
# special wire of their own, so they are told from pdngen's ROUTED straps.
proc net_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set box [box_of $wire]
      set added [expr {[$swire getWireType] eq "FIXED"}]
      if {![$wire isVia]} {
        lappend shapes [list [[$wire getTechLayer] getName] $box [$wire getWireShapeType] $added]
      } elseif {[$wire getBlockVia] ne "NULL"} {
        set params [[$wire getBlockVia] getViaParams]
        lappend shapes [list [[$params getBottomLayer] getName] $box VIA $added]
        lappend shapes [list [[$params getTopLayer] getName] $box VIA $added]
      }
    }
  }
  return $shapes
}

proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set xs {}
      set ys {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch $orient {
          R0    {set point [list $x $y]}
          R90   {set point [list [expr {-$y}] $x]}
          R180  {set point [list [expr {-$x}] [expr {-$y}]]}
          R270  {set point [list $y [expr {-$x}]]}
          MY    {set point [list [expr {-$x}] $y]}
          MX    {set point [list $x [expr {-$y}]]}
          MYR90 {set point [list [expr {-$y}] [expr {-$x}]]}
          MXR90 {set point [list $y $x]}
        }
        lappend xs [expr {[lindex $point 0] + $origin_x}]
        lappend ys [expr {[lindex $point 1] + $origin_y}]
      }
      lappend boxes [list [[$box getTechLayer] getName] [list [tcl::mathfunc::min {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
    }
  }
  return $boxes
}

# A new shape that comes within 5 um of a shape of its own net is widened to
# touch it, to avoid a narrow gap between the two. The widened shape must
# still clear the other net.
proc close_gaps {box layer upright net other} {
  global clearance
  lassign [expr {$upright ? [list 0 2] : [list 1 3]}] low high
  foreach shape [net_shapes $net] {
    lassign $shape shape_layer shape_box
    if {$shape_layer ne $layer || [overlaps $shape_box $box] || ![overlaps $shape_box $box $clearance]} continue
    if {[lindex $shape_box $low] >= [lindex $box $high]} {
      lset box $high [lindex $shape_box $low]
    } elseif {[lindex $shape_box $high] <= [lindex $box $low]} {
      lset box $low [lindex $shape_box $high]
    }
  }
  foreach shape [net_shapes $other] {
    if {[lindex $shape 0] eq $layer && [overlaps [lindex $shape 1] $box $clearance]} {
      error "no room for $layer at [lmap coordinate $box {microns $coordinate}]"
    }
  }
  return $box
}

# A TopVia2 array that fills the box, cuts kept 1 um inside its edges.
# Where the box covers a TopVia2 via of the net already (pdngen puts one
# where a core strap crosses the ring), arrays fill the rest of the box
# around it. One laid over the other puts cuts of the two 0.7 um apart,
# under the 1.06 um of TV2.b.
proc add_via {swire box} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set cut [dbu 0.9]
  set pitch [dbu 1.96]
  set margin [dbu 2.0]

  set pieces [list $box]
  foreach net_swire [[$swire getNet] getSWires] {
    foreach wire [$net_swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
      lassign [box_of $wire] vx0 vy0 vx1 vy1
      set remaining {}
      foreach piece $pieces {
        if {![overlaps $piece [list $vx0 $vy0 $vx1 $vy1]]} {
          lappend remaining $piece
          continue
        }
        lassign $piece x0 y0 x1 y1
        set middle_x0 [expr {max($x0, $vx0)}]
        set middle_x1 [expr {min($x1, $vx1)}]
        lappend remaining [list $x0 $y0 $vx0 $y1] [list $vx1 $y0 $x1 $y1] \
          [list $middle_x0 $y0 $middle_x1 $vy0] [list $middle_x0 $vy1 $middle_x1 $y1]
      }
      set pieces $remaining
    }
  }

  set placed 0
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width < $margin + $cut || $height < $margin + $cut} continue
    set columns [expr {($width - $margin - $cut) / $pitch + 1}]
    set rows [expr {($height - $margin - $cut) / $pitch + 1}]
    set name pad_strap_via_${width}_${height}
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $name]
      $via setViaGenerateRule [$tech findViaGenerateRule viaTop2Array]
      set params [$via getViaParams]
      $params setBottomLayer [$tech findLayer TopMetal1]
      $params setCutLayer [$tech findLayer TopVia2]
      $params setTopLayer [$tech findLayer TopMetal2]
      $params setXCutSize $cut
      $params setYCutSize $cut
      $params setXCutSpacing [expr {$pitch - $cut}]
      $params setYCutSpacing [expr {$pitch - $cut}]
      $params setNumCutCols $columns
      $params setNumCutRows $rows
      set enclosure_x [expr {($width - $columns * $pitch + $pitch - $cut) / 2}]
      set enclosure_y [expr {($height - $rows * $pitch + $pitch - $cut) / 2}]
      $params setXBottomEnclosure $enclosure_x
      $params setYBottomEnclosure $enclosure_y
      $params setXTopEnclosure $enclosure_x
      $params setYTopEnclosure $enclosure_y
      $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    incr placed
  }
  if {!$placed} {
    error "no room for a via in [lmap coordinate $box {microns $coordinate}]"
  }
}

# PAD STRAPS
# A pad strap is a TopMetal2 stripe that leaves the core ring's outline. It
# lands when it reaches a ring shape of its own net, directly or over its own
# extension and vias, and sits on a supply rail of its own net in a pad.
set ring_outline {}
foreach net_name {VDD VSS} {
  foreach shape [net_shapes [$block findNet $net_name]] {
    lassign $shape layer box type
    if {$type ne "RING"} continue
    if {$ring_outline eq ""} {
      set ring_outline $box
    }
    set ring_outline [bounding $ring_outline $box]
  }
}

proc strap_landing {net} {
  global ring_outline core_box
  lassign $ring_outline rx0 ry0 rx1 ry1
  set shapes [net_shapes $net]
  set rings {}
  set straps {}
  set outside {}
  foreach shape $shapes {
    lassign $shape layer box type added
    lassign $box x0 y0 x1 y1
    if {$type eq "RING"} {
      lappend rings $shape
    } elseif {!$added && $layer eq "TopMetal2" && $type eq "STRIPE" && ($y0 < $ry0 || $y1 > $ry1 || $x0 < $rx0 || $x1 > $rx1)} {
      set side [expr {$y0 < $ry0 ? "south" : $y1 > $ry1 ? "north" : $x0 < $rx0 ? "west" : "east"}]
      lappend straps [list $box $side]
    } elseif {![overlaps $box $core_box]} {
      lappend outside $shape
    }
  }
  set rails {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      lappend rails {*}[pin_boxes $iterm]
    }
  }

  set result {}
  foreach strap $straps {
    lassign $strap box side
    set reached [list [list TopMetal2 $box]]
    set queue $reached
    set on_ring 0
    while {[llength $queue] && !$on_ring} {
      set queue [lassign $queue current]
      lassign $current layer current_box
      foreach ring $rings {
        if {[lindex $ring 0] eq $layer && [overlaps [lindex $ring 1] $current_box]} {
          set on_ring 1
        }
      }
      foreach shape $outside {
        lassign $shape shape_layer shape_box type
        set node [list $shape_layer $shape_box]
        if {$shape_layer ne $layer || ![overlaps $shape_box $current_box] || $node in $reached} continue
        lappend reached $node
        lappend queue $node
        if {$type eq "VIA"} {
          set twin [list [expr {$layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}] $shape_box]
          lappend reached $twin
          lappend queue $twin
        }
      }
    }
    set on_pad 0
    foreach rail $rails {
      lassign $rail layer rail_box
      if {![overlaps $rail_box $box]} continue
      if {$layer eq "TopMetal2"} {
        set on_pad 1
      }
      foreach shape $outside {
        lassign $shape shape_layer shape_box type
        if {$type eq "VIA" && $shape_layer eq $layer && [overlaps $shape_box $rail_box] && [overlaps $shape_box $box]} {
          set on_pad 1
        }
      }
    }
    lappend result [list $box $side $on_ring $on_pad]
  }
  return $result
}

proc report_landing {label} {
  set block [ord::get_db_block]
  set faults {}
  foreach net_name {VDD VSS} {
    set landing [strap_landing [$block findNet $net_name]]
    set ring_count 0
    set pad_count 0
    foreach strap $landing {
      lassign $strap box side on_ring on_pad
      incr ring_count $on_ring
      incr pad_count $on_pad
      if {!($on_ring && $on_pad)} {
        lappend faults "$net_name $side [lmap coordinate $box {microns $coordinate}]"
      }
    }
    puts "$label $net_name straps: [llength $landing], on the core ring $ring_count, on a pad rail $pad_count"
  }
  if {[llength $faults]} {
    puts "$label straps not landed: [llength $faults], [join [lrange $faults 0 4] {; }]"
  }
  return [llength $faults]
}

# STRAP EXTENSIONS
# On the north and south edges the ring's long sides are on TopMetal2, as
# are the pad straps, and pdngen ends each strap 5 um before the outer (VDD)
# ring. None lands there, and a VSS strap could not cross the VDD ring on
# that layer anyway. Two straps at the west corners also stop short. Each
# short strap is carried on to its ring on TopMetal2 where that keeps 5 um
# from the other net, else under the rings on TopMetal1 with a via at
# either end.
report_landing before
set overlap [dbu 10.0]
foreach {net_name other_name} {VDD VSS VSS VDD} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net FIXED]
  set rings {}
  foreach shape [net_shapes $net] {
    if {[lindex $shape 2] eq "RING"} {
      lappend rings $shape
    }
  }
  foreach strap [strap_landing $net] {
    lassign $strap box side on_ring on_pad
    if {$on_ring} continue
    lassign $box x0 y0 x1 y1
    set upright [expr {$side in {south north}}]
    lassign [expr {$upright ? [list $x0 $x1] : [list $y0 $y1]}] across_min across_max
    set end [dict get [dict create south $y1 north $y0 west $x1 east $x0] $side]

    # nearest ring shape across the strap's path
    set target {}
    set distance {}
    foreach ring $rings {
      lassign [lindex $ring 1] rx0 ry0 rx1 ry1
      lassign [expr {$upright ? [list $rx0 $rx1 $ry0 $ry1] : [list $ry0 $ry1 $rx0 $rx1]}] ring_min ring_max near far
      if {$ring_min > $across_min || $ring_max < $across_max} continue
      set gap [expr {$side in {south west} ? $near - $end : $end - $far}]
      if {$gap >= 0 && ($distance eq "" || $gap < $distance)} {
        set target $ring
        set distance $gap
      }
    }
    if {$target eq ""} {
      error "no $net_name ring shape in the path of the $side strap $box"
    }
    lassign $target ring_layer ring_box
    lassign $ring_box rx0 ry0 rx1 ry1
    switch $side {
      south {set span [list [expr {$end - $overlap}] $ry1]}
      north {set span [list $ry0 [expr {$end + $overlap}]]}
      west  {set span [list [expr {$end - $overlap}] $rx1]}
      east  {set span [list $rx0 [expr {$end + $overlap}]]}
    }

    # TopMetal2 first
    set extension [oriented $upright [list $across_min $across_max] $span]
    set blocked {}
    foreach shape [net_shapes [$block findNet $other_name]] {
      if {[lindex $shape 0] eq "TopMetal2" && [overlaps [lindex $shape 1] $extension $clearance]} {
        lappend blocked $shape
      }
    }
    if {![llength $blocked]} {
      set extension [close_gaps $extension TopMetal2 $upright $net [$block findNet $other_name]]
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] {*}$extension STRIPE
      if {$ring_layer eq "TopMetal1"} {
        add_via $swire [intersection $extension $ring_box]
      }
      continue
    }

    # TopMetal1 bridge
    # The bridge keeps 5 um from the other net's TopMetal1 stripes, which
    # pass under both rings, so it may sit up to 20 um to one side of its
    # strap, joined to it by a TopMetal2 stub below the rings.
    set search [dbu 20.0]
    set free [list [list [expr {$across_min - $search}] [expr {$across_max + $search}]]]
    set reach [oriented $upright [lindex $free 0] $span]
    foreach shape [net_shapes [$block findNet $other_name]] {
      lassign $shape layer other_box
      if {$layer ne "TopMetal1" || ![overlaps $other_box $reach $clearance]} continue
      lassign $other_box ox0 oy0 ox1 oy1
      lassign [expr {$upright ? [list $ox0 $ox1] : [list $oy0 $oy1]}] block_min block_max
      set block_min [expr {$block_min - $clearance}]
      set block_max [expr {$block_max + $clearance}]
      set pieces {}
      foreach piece $free {
        lassign $piece p0 p1
        if {$block_min > $p0} {
          lappend pieces [list $p0 [expr {min($p1, $block_min)}]]
        }
        if {$block_max < $p1} {
          lappend pieces [list [expr {max($p0, $block_max)}] $p1]
        }
      }
      set free {}
      foreach piece $pieces {
        if {[lindex $piece 1] > [lindex $piece 0]} {
          lappend free $piece
        }
      }
    }
    set strap_width [expr {$across_max - $across_min}]
    set best {}
    foreach piece $free {
      lassign $piece p0 p1
      set width [expr {min($strap_width, $p1 - $p0)}]
      if {$width < [dbu 4.0]} continue
      set b0 [expr {max($p0, min($across_min, $p1 - $width))}]
      set b1 [expr {$b0 + $width}]
      set offset [expr {max(0, $b0 - $across_max, $across_min - $b1)}]
      if {$best eq "" || $offset < [lindex $best 0] || ($offset == [lindex $best 0] && $width > [lindex $best 1])} {
        set best [list $offset $width [list $b0 $b1]]
      }
    }
    if {$best eq ""} {
      error "no room for a TopMetal1 bridge from the $net_name $side strap $box"
    }
    set across [lindex $best 2]
    switch $side {
      south {set foot [list [expr {$end - $overlap}] $end]}
      north {set foot [list $end [expr {$end + $overlap}]]}
      west  {set foot [list [expr {$end - $overlap}] $end]}
      east  {set foot [list $end [expr {$end + $overlap}]]}
    }
    if {[lindex $across 0] < $across_min || [lindex $across 1] > $across_max} {
      set stub [oriented $upright [list [expr {min([lindex $across 0], $across_min)}] \
        [expr {max([lindex $across 1], $across_max)}]] $foot]
      foreach shape [net_shapes [$block findNet $other_name]] {
        if {[lindex $shape 0] eq "TopMetal2" && [overlaps [lindex $shape 1] $stub $clearance]} {
          error "no room for a TopMetal2 stub from the $net_name $side strap $box"
        }
      }
      set stub [close_gaps $stub TopMetal2 $upright $net [$block findNet $other_name]]
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] {*}$stub STRIPE
    }
    set bridge [close_gaps [oriented $upright $across $span] TopMetal1 $upright $net [$block findNet $other_name]]
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] {*}$bridge STRIPE
    add_via $swire [oriented $upright $across $foot]
    if {$ring_layer eq "TopMetal2"} {
      add_via $swire [intersection $bridge $ring_box]
    }
  }
}

# I/O SUPPLY PINS
# IOVDD and IOVSS have no grid, so pdngen gives them no block pins. Each gets
# a TopMetal2 pin over the bond pads of its three supply pads, drawn 3 um into
# the pad cell's pin that the bond pad abuts so that the two overlap. Both
# are metal already, so the pin adds none.
set top_metal [$tech findLayer TopMetal2]
foreach {supply master_name pin_name type} {IOVDD sg13g2_IOPadIOVdd iovdd POWER IOVSS sg13g2_IOPadIOVss iovss GROUND} {
  set net [$block findNet $supply]
  set bterm [odb::dbBTerm_create $net $supply]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set pad_box [box_of [$inst getBBox]]
    set pin_box {}
    foreach iterm [$net getITerms] {
      set bond [$iterm getInst]
      if {[[$bond getMaster] getType] ne "COVER"} continue
      set bond_box [box_of [$bond getBBox]]
      if {![overlaps $bond_box $pad_box 1]} continue
      set pin_box $bond_box
      foreach shape [pin_boxes [$inst findITerm $pin_name]] {
        lassign $shape layer box
        if {$layer eq "TopMetal2" && [overlaps $box $bond_box 1]} {
          set pin_box [bounding $pin_box $box]
        }
      }
    }
    if {$pin_box eq ""} {
      error "no bond pad on [$inst getName]"
    }
    odb::dbBox_create $bpin $top_metal {*}$pin_box
    puts "$supply pin at [$inst getName]: [lmap coordinate $pin_box {microns $coordinate}]"
  }
}

# CHECKS
set failed 0
if {[report_landing after]} {
  set failed 1
}
foreach net {VDD VSS IOVDD IOVSS} {
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if {!$pins} {
    puts "grid $net: no block pin"
    set failed 1
  }
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
    puts "grid $net: $message"
    set failed 1
  }
}
foreach {master pin supply} {sg13g2_IOPadVdd vdd VDD sg13g2_IOPadVss vss VSS sg13g2_IOPadIOVdd iovdd IOVDD sg13g2_IOPadIOVss iovss IOVSS} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [[[$inst findITerm $pin] getNet] getName] ne $supply} {
      puts "supply pad [$inst getName] is not on $supply"
      set failed 1
    }
  }
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  puts "unconnected supply pins: [llength $floating], [lrange $floating 0 9]"
  set failed 1
}
if {$failed} {
  write_db $build_dir/2_floorplan-failed.odb
  exit 1
}

write_db $build_dir/2_floorplan.odb
