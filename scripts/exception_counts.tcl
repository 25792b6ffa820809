set modes {func shift bist}
set path_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set other_exceptions {set_case_analysis set_disable_timing}

foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "exception_counts: set $name"
    exit 2
  }
}
set odb $::env(ODB)
set out $::env(OUT)
foreach file [list $odb {*}[lmap mode $modes {string cat constraints/$mode.sdc}]] {
  if {![file exists $file]} {
    puts stderr "exception_counts: $file not found"
    exit 2
  }
}

# SDC COMMANDS
# Commands of the mode's SDC and the repository files that it sources, with
# continued lines joined, as {file line text}.
proc sdc_commands {file} {
  set commands {}
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set number [expr {$i + 1}]
    set text [lindex $lines $i]
    while {[string match {*\\} $text] && $i + 1 < [llength $lines]} {
      set text "[string range $text 0 end-1] [string trim [lindex $lines [incr i]]]"
    }
    set text [string trim $text]
    if {[regexp {^source\s+(\S+)} $text -> sourced] && [file pathtype $sourced] eq "relative" && [file exists $sourced]} {
      lappend commands {*}[sdc_commands $sourced]
    } elseif {$text ne "" && ![string match "#*" $text]} {
      lappend commands [list $file $number $text]
    }
  }
  return $commands
}

# The comment that stands above an exception, or above the unbroken run of
# exceptions that it belongs to, or that ends its line.
proc reason {file number} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  if {[regexp {;\s*#\s*(.*)$} [lindex $lines $number-1] -> after]} {
    return $after
  }
  set i [expr {$number - 2}]
  while {$i >= 0 && [lindex [split [string trim [lindex $lines $i]]] 0] in [concat $::path_exceptions $::other_exceptions]} {
    incr i -1
  }
  set comment {}
  while {$i >= 0 && [string match "#*" [string trim [lindex $lines $i]]]} {
    set text [string trim [string range [string trim [lindex $lines $i]] 1 end]]
    if {$text ne [string toupper $text]} {
      set comment [linsert $comment 0 $text]
    }
    incr i -1
  }
  return [join $comment " "]
}

# ENDPOINTS
# Endpoints with a constrained path in a scene, for setup or for hold. Path
# ends go stale at the next timing query, so only their names are kept.
proc endpoints {scene delay args} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  return $names
}

proc timed {scene} {
  return [dict merge [endpoints $scene max] [endpoints $scene min]]
}

# Endpoints whose paths a path exception covers: those reached through its
# own -from, -through and -to. A hold-only false path leaves them to the
# setup search, and a setup false path or clock group to the search of
# unconstrained paths.
proc covered {scene command words} {
  set delay max
  if {$command eq "set_min_delay" || ($command eq "set_multicycle_path" && "-hold" in $words)} {
    set delay min
  }
  set extra {}
  if {$command in {set_false_path set_clock_groups}} {
    lappend extra -unconstrained
  }
  if {$command eq "set_clock_groups"} {
    set groups {}
    foreach i [lsearch -all -exact $words -group] {
      lappend groups [lindex $words $i+1]
    }
    set names {}
    foreach from $groups {
      foreach to $groups {
        if {$from ne $to} {
          set names [dict merge $names [endpoints $scene $delay -from $from -to $to {*}$extra]]
        }
      }
    }
    return $names
  }
  set points {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      set value [lindex $words [incr i]]
      if {![llength $value]} {
        error "$word matches nothing"
      }
      lappend points $word $value
    } elseif {$word eq "-comment"} {
      incr i
    }
  }
  if {![llength $points]} {
    error "no -from, -through or -to"
  }
  set names [endpoints $scene $delay {*}$points {*}$extra]

  # A false path for both setup and hold takes its paths out of the search
  # altogether, so its endpoints are taken from the fan-out of its -from.
  if {![dict size $names] && $command eq "set_false_path" && [dict exists $points -from]} {
    set targets {}
    if {[dict exists $points -to]} {
      foreach object [dict get $points -to] {
        dict set targets [get_full_name $object] 1
      }
    }
    foreach pin [get_fanout -from [dict get $points -from] -endpoints_only -flat] {
      set name [get_full_name $pin]
      if {![dict size $targets] || [dict exists $targets $name]} {
        dict set names $name 1
      }
    }
  }
  return $names
}

# DESIGN
read_db $odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# MODES
# Each exception's objects are found right after its mode's SDC is read,
# while the SDC's variables still hold that mode's port lists.
set ::clock_tree_built 1
set exceptions {}
foreach mode $modes {
  set sdc constraints/$mode.sdc
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
  foreach command [sdc_commands $sdc] {
    lassign $command file number text
    set name [lindex [split $text] 0]
    if {$name in $path_exceptions || $name in $other_exceptions} {
      set words [uplevel #0 "list [string range $text [string length $name] end]"]
      dict lappend exceptions $mode [list $file $number $text $name $words]
    }
  }
  if {![dict exists $exceptions $mode]} {
    error "no exceptions found in $sdc"
  }
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
}

# COUNTS
# Case analysis and disabled arcs are lifted one at a time, in their own
# mode, and the endpoints that become timed without them are theirs. Once
# scenes exist, set_mode no longer moves constraint commands to another mode
# and set_scene fails, so the command scene is set directly.
set sections {}
set unexplained {}
set total_timed 0
set total_covered 0
foreach mode $modes {
  set scene ${mode}_slow
  sta::set_cmd_scene [sta::find_scene $scene]
  if {[sta::cmd_mode_name] ne $mode} {
    error "constraint commands go to mode [sta::cmd_mode_name], not $mode"
  }

  set timed [timed $scene]
  if {![dict size $timed]} {
    error "no timed endpoints in $mode"
  }
  set rows {}
  set excepted {}
  set untimed {}
  set sum 0
  foreach exception [dict get $exceptions $mode] {
    lassign $exception file number text name words
    set place $file:$number
    if {$name in $path_exceptions} {
      if {[catch {covered $scene $name $words} names]} {
        error "$name at $place: $names"
      }
      if {![dict size $names]} {
        error "$name at $place covers no endpoint in $mode"
      }
      set excepted [dict merge $excepted $names]
      incr sum [dict size $names]
    } else {
      set targets [lindex $words end]
      if {![llength $targets]} {
        error "$name at $place matches nothing"
      }
      if {$name eq "set_case_analysis"} {
        unset_case_analysis $targets
        set names [timed $scene]
        set_case_analysis [lindex $words 0] $targets
      } else {
        unset_disable_timing {*}$words
        set names [timed $scene]
        set_disable_timing {*}$words
      }
      dict for {pin flag} $timed {
        dict unset names $pin
      }
      set untimed [dict merge $untimed $names]
    }
    set why [reason $file $number]
    if {$why eq ""} {
      lappend unexplained $place
      set why "(no reason given)"
    }
    lappend rows [list [dict size $names] $place $text $why]
  }
  incr total_timed [dict size $timed]
  incr total_covered $sum

  set lines [list "MODE $mode"]
  lappend lines [format "  %d timed endpoints, %d with at least one path exception" [dict size $timed] [dict size $excepted]]
  lappend lines [format "  path exception counts add up to %d; case analysis leaves %d more endpoints untimed" $sum [dict size $untimed]]
  lappend lines ""
  lappend lines [format "  %9s  %-26s  %s" endpoints place "exception, reason"]
  foreach row $rows {
    lassign $row count place text why
    if {[string length $text] > 90} {
      set text "[string range $text 0 86]..."
    }
    set why [lindex [split $why "."] 0]
    if {[string length $why] > 90} {
      set why "[string range $why 0 86]..."
    }
    lappend lines [format "  %9d  %-26s  %s" $count $place $text]
    lappend lines [format "  %9s  %-26s  %s" "" "" $why]
  }
  lappend sections [join $lines "\n"]
}

# REPORT
set summary [format "all modes: %d timed endpoints; path exception counts add up to %d" $total_timed $total_covered]
if {[llength $unexplained]} {
  append summary "\nexceptions without a reason: [join $unexplained {, }]"
} else {
  append summary "\nexceptions without a reason: none"
}
lappend sections $summary

set file [open $out w]
puts $file "[join $sections "\n\n"]\n"
close $file
puts "[join $sections "\n\n"]\n"
