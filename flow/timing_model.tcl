source flow/common.tcl

# Each corner is written from a session of its own. With several corners
# loaded, the fast view got the slow corner's clock-to-output.
set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set handoff_dir $::env(HANDOFF_DIR)
read_db $build_dir/6_final.odb
read_libraries $corner
kit_rc
read_spef $handoff_dir/${design}_$corner.spef

# The board driver is left out because write_timing_model counts the clock
# port's driving cell into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
puts "wrote ${design}_$corner.lib"
