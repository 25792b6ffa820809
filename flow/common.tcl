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
# mode registers and the scan-out select). repair_design leaves a net under
# case analysis alone, so each repair lifts it for a while. In r18 the select's
# inverter drove the 17 PWM muxes across the core at 3.52 ns of slew.
proc mode_registers {} {
  return [list [register_output u_core.u_tap.scan_mode] [register_output u_core.u_tap.mbist_mode] \
    [register_output u_core.scan_select]]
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
