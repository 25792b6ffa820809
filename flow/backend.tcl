# A stage's database with the slow and fast corners loaded, the slow one first
# because the tree builder characterizes its wires at the first corner.
proc load_corners {odb {corners {slow fast}}} {
  read_db $odb
  set ::corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc log_step {step} {
  global started
  puts [format "%-24s %6.1f min" $step [expr {([clock seconds] - $started) / 60.0}]]
}

# Worst setup and hold slack at each corner, one line each.
proc slack_lines {title} {
  set lines {}
  foreach name $::corners {
    set scene [sta::find_scene $name]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    lappend lines [format "%-10s %-5s setup %8.3f ns  hold %8.3f ns" $title $name \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
  return $lines
}
