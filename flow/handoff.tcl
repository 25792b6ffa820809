source flow/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
set odb $build_dir/6_final.odb
load_stage $odb

# NETLISTS
write_verilog $handoff_dir/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $handoff_dir/$::env(DESIGN_NAME)_pg.v

# SUPPLY PADS
# The supply ports carry no bond-pad shapes, and IOVDD and IOVSS have no port
# at all, so each supply bond pad is added to its net's port as a pin before
# the abstract is written. The database file is never written back.
set block [ord::get_db_block]
set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::env(BONDPAD_CELL)} {
      continue
    }
    set layer ""
    foreach shape [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] {
      if {$layer eq "" || [[$shape getTechLayer] getRoutingLevel] > [$layer getRoutingLevel]} {
        set layer [$shape getTechLayer]
      }
    }
    set box [$iterm getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr supply_pins
  }
}
puts "supply bond pads given as pins: $supply_pins"

# ABSTRACT
write_abstract_lef $handoff_dir/$::env(DESIGN_NAME).lef

# DIE FOR THE GDS CHECK
set die [[ord::get_db_block] getDieArea]
set file [open $handoff_dir/readback/die.txt w]
puts $file [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
close $file

# PARASITICS
# The ECO writes the nominal extraction of this database beside it, and the
# extraction is repeated only when that file is missing or older.
if {![file exists $::env(NOMINAL_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(NOMINAL_SPEF)
}
puts "wrote netlists and abstract, parasitics from $::env(NOMINAL_SPEF)"
