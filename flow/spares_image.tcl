read_db $::env(DB)

# PICTURE AREA
set core [[ord::get_db_block] getCoreArea]
set margin 20.0
set area [list [expr {[ord::dbu_to_microns [$core xMin]] - $margin}] [expr {[ord::dbu_to_microns [$core yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$core xMax]] + $margin}] [expr {[ord::dbu_to_microns [$core yMax]] + $margin}]]
set options [list -display_option {Nets/* false} -display_option {Tracks/* false} \
  -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false}]

# HIGHLIGHTS
# Highlighting works only inside the viewer, so the body runs there, offscreen,
# and hands control back when it ends. Hidden standard cells are still drawn
# when highlighted.
gui::show {
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbStringProperty_find $inst spare] ne "NULL"} {
      gui::highlight_inst [$inst getName] 1
      incr spares
    }
  }
  set decaps 0
  foreach master {sg13g2_decap_4 sg13g2_decap_8} {
    incr decaps [select -type Inst -filter Master=$master -highlight 2]
  }
  puts "spare cells $spares (yellow), decap cells $decaps (green)"
  save_image -width 800 -area $area {*}$options $::env(BUILD_DIR)/spares.png
} false
