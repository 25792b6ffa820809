set modes {func shift bist}

foreach name {ODB SPEF_DIR OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "path_records: set $name"
    exit 2
  }
}
set odb $::env(ODB)
set out $::env(OUT)
if {![file exists $odb]} {
  puts stderr "path_records: $odb not found"
  exit 2
}

# CORNERS
# Each corner is timed in a session of its own, as sign-off times them, which
# also keeps the generated clock's latency to one corner. Without CORNER the
# script runs itself at slow and fast side by side and joins their tables.
if {![info exists ::env(CORNER)]} {
  set runs {}
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    set ::env(OUT) $out.$corner
    lappend runs $corner [open "|openroad -no_splash -no_init -threads 4 -exit [info script] >@ stdout 2>@ stderr" w]
  }
  set failed {}
  foreach {corner run} $runs {
    if {[catch {close $run}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts stderr "path_records: failed at $failed"
    exit 1
  }
  set file [open $out w]
  foreach {corner run} $runs {
    set part [open $out.$corner]
    puts -nonewline $file [read $part]
    close $part
    file delete $out.$corner
  }
  close $file
  puts "path records written to $out"
  exit 0
}

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  puts stderr "path_records: CORNER must be slow or fast, not $corner"
  exit 2
}
set spef $::env(SPEF_DIR)/[file rootname [file tail $odb]]_$corner.spef
if {![file exists $spef]} {
  puts stderr "path_records: $spef not found"
  exit 2
}

# DESIGN, MODES AND PARASITICS
source flow/rc.tcl
read_db $odb
set libs $::env([string toupper $corner]_LIBS)
foreach lib $libs {
  read_liberty $lib
}
kit_rc

set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $libs
  read_spef -corner ${mode}_$corner $spef
}

# PATHS
# Path ends go stale at the next timing query, so each one is read out
# before the next search. Groups are searched deeper than the table needs,
# because an endpoint can head more than one path group.
proc worst_paths {scene delay count} {
  set rows {}
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count [expr {2 * $count}] \
      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends $end]} {
      continue
    }
    dict set ends $end 1
    set points [get_property $path points]
    set cells {}
    foreach point [lrange $points 0 end-1] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set cells [get_full_name [$pin instance]] 1
      }
    }
    lappend rows [list [get_property $path slack] [dict size $cells] [get_full_name [get_property $path startpoint]] $end \
      [get_property $path endpoint]]
    if {[llength $rows] == $count} {
      break
    }
  }
  if {![llength $rows]} {
    error "no $delay paths in $scene"
  }
  return $rows
}

proc table {title rows} {
  set width 11
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row 2]])}]
  }
  set lines [list $title [format "%9s %6s  %-${width}s  %s" "slack ns" cells "start point" "end point"]]
  foreach row $rows {
    lassign $row slack cells start end
    lappend lines [format "%9.3f %6d  %-${width}s  %s" $slack $cells $start $end]
  }
  return [join $lines "\n"]
}

# LIMITS
# The worst setup path of a mode is reported once more with slews and loads,
# and the largest cell and wire delays on its data path are picked out of
# that report, with the clock latencies on both sides.
proc limits {scene end} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes $scene -to $end -fields {slew capacitance fanout input_pin} -digits 3
  set report [sta::redirect_string_end]
  set cell_delays {}
  set wire_delays {}
  set latencies {}
  set cells {}
  set check "none"
  set data 1
  foreach line [split $report "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set data 0
    } elseif {$data && [regexp {^\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> fanout cap slew delay pin cell]} {
      lappend cell_delays [list $delay $pin $cell $slew $cap $fanout]
      lappend cells $cell
    } elseif {$data && [regexp {^\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> slew delay pin cell]} {
      lappend wire_delays [list $delay $pin $cell $slew]
      lappend cells $cell
    } elseif {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+clock network delay} $line -> latency]} {
      lappend latencies $latency
    } elseif {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+(library setup time|output external delay|max_delay)} $line -> time name]} {
      set check [format "%s %.3f ns" $name [expr {abs($time)}]]
    }
  }
  if {![llength $cell_delays]} {
    error "no path report to [get_full_name $end] in $scene"
  }

  set ports {in "input port" out "output port"}
  set ends [lmap cell [list [lindex $cells 0] [lindex $cells end]] {
    expr {[dict exists $ports $cell] ? [dict get $ports $cell] : "cell $cell"}
  }]
  set lines [list "  start [lindex $ends 0], end [lindex $ends 1], $check"]
  if {[llength $latencies] == 2} {
    lappend lines [format "  clock latency %.3f ns at launch, %.3f ns at capture" {*}$latencies]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $cell_delays] 0 2] {
    lassign $item delay pin cell slew cap fanout
    lappend lines [format "  cell %.3f ns  %s (%s), slew %.3f ns, load %.3f pF, fanout %d" $delay $pin $cell $slew $cap $fanout]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $wire_delays] 0 1] {
    lassign $item delay pin cell slew
    lappend lines [format "  wire %.3f ns  to %s (%s), slew %.3f ns" $delay $pin $cell $slew]
  }
  return [join $lines "\n"]
}

# REPORT
set sections {}
foreach mode $modes {
  set scene ${mode}_$corner
  if {$corner eq "slow"} {
    set rows [worst_paths $scene max 10]
    lappend sections [table "SETUP, $mode at slow" $rows]
    lappend sections "worst setup path in $mode, to [lindex $rows 0 3]\n[limits $scene [lindex $rows 0 4]]"
  } else {
    lappend sections [table "HOLD, $mode at fast" [worst_paths $scene min 5]]
  }
}

set file [open $out w]
puts $file "[join $sections "\n\n"]\n"
close $file
puts "[join $sections "\n\n"]\n"
