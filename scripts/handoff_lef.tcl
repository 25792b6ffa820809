set design $::env(DESIGN_NAME)
set handoff_dir $::env(HANDOFF_DIR)
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# ABSTRACT AGAINST THE DIE
read_lef $handoff_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "no macro $design in $design.lef"
}
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "the abstract's size differs from the die"
}

# Every port and supply net must have a pin with shapes.
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend ports [$net getName]
  }
}
set ports [lsort -unique $ports]
foreach port $ports {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL" || ![llength [$mterm getMPins]]} {
    error "port $port has no pin shape in $design.lef"
  }
}

puts [format "macro %s %.3f x %.3f um, as the die, %d pins with shapes" $design $width $height [llength $ports]]
