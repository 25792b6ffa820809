source flow/rc.tcl

set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

proc read_libraries {corner} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  read_db $odb
  read_libraries slow
  kit_rc
}

# Database objects, each once, in the order of their names. Their handles
# are addresses, so lsort on the handles gave an order that changed between
# runs: in r22 the tree builder took its roots in another order and built
# another tree from the same placement.
proc by_name {objects} {
  set named {}
  foreach object $objects {
    dict set named [$object getName] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outputs of the registers that the SDC holds at 0 by case analysis (the TAP's
# mode registers, the scan-out select and SCAN_MODE's two reset bypass
# stages). repair_design leaves a net under case analysis alone, so each
# repair lifts it for a while. In r18 the select's inverter drove the 17 PWM
# muxes across the core at 3.52 ns of slew, and in r48, where scan_request
# had become the select, its inverter drove them at 4.28 ns.
proc mode_registers {} {
  return [list [register_output u_core.u_tap.scan_mode] [register_output u_core.u_tap.mbist_mode] \
    [register_output u_core.scan_select] [register_output u_core.scan_bypass] \
    [register_output u_core.scan_request]]
}


# SPARE CELLS
# Placement marks every cell of a spare module with the property "spare".
proc is_spare {inst} {
  return [expr {[odb::dbStringProperty_find $inst spare] ne "NULL"}]
}

proc spare_cells {} {
  return [lmap inst [by_name [[ord::get_db_block] getInsts]] {
    if {![is_spare $inst]} continue
    set inst
  }]
}

# One line for each spare cell: master, name, module, and lower-left corner
# in um; then the count of each master and of supply pins left open.
proc write_spare_list {path} {
  set file [open $path w]
  set counts {}
  set open_supplies 0
  foreach inst [spare_cells] {
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    puts $file [format "%-18s %-28s %-9s %10.2f %10.2f" $master [$inst getName] \
      [[odb::dbStringProperty_find $inst spare] getValue] [microns $x] [microns $y]]
    dict incr counts $master
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  dict for {master count} $counts {
    puts $file "count $master $count"
  }
  puts $file "open supply pins $open_supplies"
  close $file
  return [list $counts $open_supplies]
}

# Fails the stage on a spare lost since placement, counted master by master
# against the placement's list, or on a spare with an open supply pin.
proc check_spares {stage} {
  set placed {}
  set file [open $::report_dir/spares_placed.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^count (\S+) (\d+)$} $line -> master count]} {
      dict set placed $master $count
    }
  }
  close $file
  if {![dict size $placed]} {
    error "$stage: no spare counts in spares_placed.txt"
  }
  lassign [write_spare_list $::report_dir/${stage}_spares.txt] counts open_supplies
  set lost {}
  dict for {master count} $placed {
    set now [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$now != $count} {
      lappend lost "$master $now of $count"
    }
  }
  if {[llength $lost] || $open_supplies} {
    error "$stage: spares lost ([join $lost {, }]), open supply pins on spares $open_supplies"
  }
  puts "spare check $stage: [tcl::mathop::+ {*}[dict values $counts]] spare cells as placed, no open supply pin"
}

# The core's outline in um, and whether a point lies strictly inside any of
# a list of boxes given in the same units.
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc in_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# ENTRY POINTS
# The point of the core nearest an input pad's p2c pin that lies outside
# every macro's halo, in database units. The ECO puts the pad's entry buffer
# there, and the spares keep clear of it. The pads in front of the data banks
# face a macro that stands on the core's edge, and a buffer placed under its
# pin was legalized up to 490 um away (r36, enc3_b).
proc entry_point {iterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [dbu 4]
  set x0 [expr {[$core xMin] + $margin}]
  set y0 [expr {[$core yMin] + $margin}]
  set x1 [expr {[$core xMax] - $margin}]
  set y1 [expr {[$core yMax] - $margin}]
  set halos {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set keep [expr {[dbu $::env(MACRO_HALO)] + $margin}]
    lappend halos [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
  }
  lassign [$iterm getAvgXY] found px py
  set candidates [list [list [expr {min(max($px, $x0), $x1)}] [expr {min(max($py, $y0), $y1)}]]]
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    foreach point [list [list $hx0 $py] [list $hx1 $py] [list $px $hy0] [list $px $hy1]] {
      lassign $point cx cy
      lappend candidates [list [expr {min(max($cx, $x0), $x1)}] [expr {min(max($cy, $y0), $y1)}]]
    }
  }
  set best {}
  set best_distance 1e30
  foreach point $candidates {
    lassign $point cx cy
    set distance [expr {hypot($cx - $px, $cy - $py)}]
    if {![in_boxes $halos $cx $cy] && $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Fails the stage on an entry buffer farther than ENTRY_BUFFER_REACH from its
# pad's entry point.
proc check_entry_buffers {stage} {
  set block [ord::get_db_block]
  set report [open $::report_dir/${stage}_entry_buffers.txt w]
  puts $report [format "%-40s %10s %10s" "entry buffer" "from pin" "from point"]
  set failed {}
  set count 0
  foreach inst [by_name [$block getInsts]] {
    if {![string match pad_entry_* [$inst getName]]} continue
    set pad_pin ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad_pin $iterm
      }
    }
    if {$pad_pin eq ""} {
      lappend failed "[$inst getName]: no pad on its input"
      continue
    }
    incr count
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$pad_pin getAvgXY] found px py
    lassign [entry_point $pad_pin] ex ey
    set from_pin [microns [expr {hypot($cx - $px, $cy - $py)}]]
    set from_point [microns [expr {hypot($cx - $ex, $cy - $ey)}]]
    puts $report [format "%-40s %7.1f um %7.1f um" [$inst getName] $from_pin $from_point]
    if {$from_point > $::env(ENTRY_BUFFER_REACH)} {
      lappend failed [format "%s %.1f um from its entry point" [$inst getName] $from_point]
    }
  }
  foreach line $failed {
    puts $report "FAIL $line"
  }
  close $report
  if {[llength $failed]} {
    error "$stage: entry buffers beyond $::env(ENTRY_BUFFER_REACH) um: $failed"
  }
  puts "entry buffer check $stage: $count buffers within $::env(ENTRY_BUFFER_REACH) um of their entry points"
  return $count
}

# A buffer between net and the given loads of it, at the given location.
proc insert_stage {net loads master name x y {type CLOCK}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType $type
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

# Loads in groups of up to size, split by location until each group spans at
# most span (width and height, in database units).
proc split_loads {items size span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [split_loads [lrange $sorted $first end] $size $span]]
}

# PIN DIODES
# Placement puts a diode beside each macro input pin that logic drives and
# records the pin on it (property pin_of). A repair that buffers the pin's net
# can leave the diode on the driver's side, far from the pin, so each stage
# joins every diode to its pin's net again after its repairs.
proc pin_diodes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbStringProperty_find $inst pin_of]
    if {$property ne "NULL"} {
      lappend found $inst {*}[$property getValue]
    }
  }
  return $found
}

proc rejoin_pin_diodes {} {
  set block [ord::get_db_block]
  set joined 0
  foreach {inst macro_name pin_name} [pin_diodes] {
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
      error "pin diode [$inst getName]: no macro $macro_name"
    }
    set net [[$macro findITerm $pin_name] getNet]
    set input [$inst findITerm A]
    if {$net ne "NULL" && [$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      incr joined
    }
  }
  puts "pin diodes joined to their pins' nets again: $joined"
  return $joined
}

# HELD CELLS AND SRAM OUTPUTS
# A held cell carries its place (x, y, orientation) in the property held_at,
# so that a stage can put back a cell that a tool released and moved. Each
# stage that changes placement ends with held_check, which fails the stage on
# a held cell that is not FIRM at its place, or on an A_DOUT net over
# placement's bar on the placement estimate (CAPTURE_HPWL_LIMIT and
# CAPTURE_CAP_LIMIT). The estimate alone would pass a capture register moved
# 200 um away (about 40 fF), so the wire's span is held too.
proc held_location {inst} {
  set property [odb::dbStringProperty_find $inst held_at]
  if {$property eq "NULL"} {
    return {}
  }
  return [$property getValue]
}

proc record_held {inst} {
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  set property [odb::dbStringProperty_find $inst held_at]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $inst held_at $place
  } else {
    $property setValue $place
  }
}

proc macro_output_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [list [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]]
      }
    }
  }
  return $nets
}

proc held_check {stage} {
  set block [ord::get_db_block]
  set failed {}
  set count 0
  foreach inst [$block getInsts] {
    set place [held_location $inst]
    if {![llength $place]} {
      continue
    }
    incr count
    set now [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] ne "FIRM" || $now ne $place} {
      lappend failed [format "%s %s at %s, held at %s" [$inst getName] [$inst getPlacementStatus] $now $place]
    }
  }
  if {!$count} {
    lappend failed "no held cell has a recorded place"
  }

  set scene {}
  if {[info exists ::corners]} {
    set slow [lsearch -inline -glob $::corners *slow*]
    if {$slow ne ""} {
      set scene [list -scene $slow]
    }
  }
  estimate_parasitics -placement
  set report [open $::report_dir/${stage}_held.txt w]
  puts $report [format "held cells %d, not FIRM at their place %d" $count [llength $failed]]
  puts $report [format "%-50s %8s %8s" "A_DOUT pin" "HPWL um" "cap fF"]
  set nets [macro_output_nets]
  if {![llength $nets]} {
    lappend failed "no A_DOUT net"
  }
  foreach item $nets {
    lassign $item pin_name net
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set x0 [expr {min($x0, [microns $x])}]
      set y0 [expr {min($y0, [microns $y])}]
      set x1 [expr {max($x1, [microns $x])}]
      set y1 [expr {max($y1, [microns $y])}]
    }
    set hpwl [expr {$x1 - $x0 + $y1 - $y0}]
    sta::with_output_to_variable text [list report_net {*}$scene -digits 5 [$net getName]]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> cap]} {
      error "held check: no capacitance for [$net getName]"
    }
    set cap [expr {$cap * 1000.0}]
    puts $report [format "%-50s %8.1f %8.1f" $pin_name $hpwl $cap]
    if {$hpwl > $::env(CAPTURE_HPWL_LIMIT) || $cap > $::env(CAPTURE_CAP_LIMIT)} {
      lappend failed [format "%s: %.1f um, %.1f fF" $pin_name $hpwl $cap]
    }
  }
  foreach line $failed {
    puts $report "FAIL $line"
  }
  close $report
  if {[llength $failed]} {
    write_db $::build_dir/${stage}_held-failed.odb
    error "$stage: [llength $failed] held-cell or A_DOUT failures, see ${stage}_held.txt: [lrange $failed 0 4]"
  }
  puts "held check $stage: $count held cells at their place, [llength $nets] A_DOUT nets within $::env(CAPTURE_HPWL_LIMIT) um and $::env(CAPTURE_CAP_LIMIT) fF"
}

# OpenROAD counts a diode as a load against the Liberty fan-out limit of 8,
# which sign-off does not. In r20 the touch-up's repair_design split dmem1's
# byte-mask net (eight pins and their eight diodes) behind a sg13g2_buf_1,
# which left five macro pins at 0.92 ns of slew. The ECO takes the pin diodes
# off their nets while it repairs, and joins them again before legalizing.
proc detach_pin_diodes {} {
  set detached 0
  foreach {inst macro_name pin_name} [pin_diodes] {
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
      incr detached
    }
  }
  puts "pin diodes taken off their nets: $detached"
  return $detached
}
