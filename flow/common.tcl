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
