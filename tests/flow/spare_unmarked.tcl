source flow/common.tcl
read_db $build_dir/3_place.odb

# FIRST SPARE FLOP, UNMARKED
set flop ""
foreach inst [spare_cells] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no spare flop in 3_place.odb"
}
odb::dbProperty_destroy [odb::dbStringProperty_find $flop spare]
puts "unmarked: [$flop getName]"
write_db $build_dir/spare_unmarked.odb
