set design $::env(DESIGN_NAME)
set handoff_dir $::env(HANDOFF_DIR)

# NETLIST WITH SUPPLIES
# The kit's Liberty has no supply pins, so the netlist is linked against the
# LEF masters, as a layout tool would take it.
read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $handoff_dir/${design}_pg.v
link_design $design

set instances 0
set pins 0
set supplies {}
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr pins
    if {[$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    } else {
      dict incr supplies [[$iterm getNet] getName]
    }
  }
}
if {$pins == 0 || [llength $open]} {
  error "supply pins without a net in ${design}_pg.v: [lrange $open 0 9]"
}
puts "$instances instances, $pins supply pins on [dict keys $supplies], none open"
