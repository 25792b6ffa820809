source flow/common.tcl
load_stage $build_dir/3_place.odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# FIRST CAPTURE REGISTER
set register ""
foreach item [macro_output_nets] {
  lassign $item pin_name net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [llength [held_location [$iterm getInst]]]} {
      set register [$iterm getInst]
      break
    }
  }
  if {$register ne ""} {
    break
  }
}
if {$register eq ""} {
  error "no held capture register on an A_DOUT net"
}
held_check clean
lassign [$register getLocation] x y

# RELEASED IN PLACE
$register setPlacementStatus PLACED
if {![catch {held_check released} message]} {
  error "held check passed [$register getName] released"
}
puts "released: $message"

# MOVED 212 UM
$register setLocation $x [expr {$y + [dbu 211.68]}]
if {![catch {held_check moved} message]} {
  error "held check passed [$register getName] moved 212 um"
}
puts "moved: $message"
puts "held check failed on both faults"
