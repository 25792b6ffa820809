source flow/common.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
check_entry_buffers entry_clean

# FIRST ENTRY BUFFER, MOVED 100 UM
set buffer ""
foreach inst [by_name [$block getInsts]] {
  if {[string match pad_entry_* [$inst getName]]} {
    set buffer $inst
    break
  }
}
if {$buffer eq ""} {
  error "no entry buffer in 6_final.odb"
}
lassign [$buffer getLocation] x y
set core [$block getCoreArea]
set shift [dbu 100]
set x [expr {$x + $shift < [$core xMax] ? $x + $shift : $x - $shift}]
$buffer setLocation $x $y
if {![catch {check_entry_buffers entry_moved} message]} {
  error "entry buffer check passed [$buffer getName] moved 100 um"
}
puts "moved: [$buffer getName] 100 um, check failed: $message"
