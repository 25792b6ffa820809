# WIRE AND VIA RESISTANCE
# The platform's layer RC serves the estimates, but it gives each via a tenth
# of the resistance in the kit's technology LEF (2 against 20 ohm a cut from
# Via1 to Via4), and set_layer_rc writes that into the database, where
# extraction reads it. The LEF's cut resistances are put back after it, so
# that estimates and extraction count vias as sign-off does.
proc kit_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set count 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      # Liberty's resistance unit here is the kilohm
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      incr count
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef
  if {$count == 0} {
    error "kit_rc: no cut layer resistance in $::env(TECH_LEF)"
  }
}

# CORNER SCALE
# Sign-off scales extracted capacitance by the kit's RC spread (SLOW_C_FACTOR
# and FAST_C_FACTOR), while the platform's estimates are nominal, so a repair
# priced its new wires 12% light at slow. Each corner's wire and layer
# capacitance gets the same scale. set_layer_rc with -corner leaves the
# database's layer values, which extraction reads, as they are.
proc corner_rc {corners} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach corner $corners {
    if {[string match *slow* $corner]} {
      set factor $::env(SLOW_C_FACTOR)
    } elseif {[string match *fast* $corner]} {
      set factor $::env(FAST_C_FACTOR)
    } else {
      error "corner_rc: no capacitance scale for corner $corner"
    }
    set count 0
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer ohms farads]} {
        set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $factor}]
        incr count
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind ohms farads]} {
        set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * $factor}]
        incr count
      }
    }
    if {$count < 7} {
      error "corner_rc: read $count wire and layer values from setRC.tcl, expected 7"
    }
  }
}
