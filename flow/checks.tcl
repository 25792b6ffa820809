source flow/common.tcl
set mode $::env(MODE)
set tag [expr {[info exists ::env(CHECK_TAG)] ? "${mode}_$::env(CHECK_TAG)" : $mode}]
set failures {}
load_stage [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set block [ord::get_db_block]

# CONSTRAINTS
# A name that matches nothing only warns in OpenSTA, so the warnings fail here.
tee -variable sdc_log -quiet "read_sdc constraints/$mode.sdc"
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no valid|ignored} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

# UNCONSTRAINED
# A clock's own source port (the forwarded adc_sclk) needs no port delay.
estimate_parasitics -placement
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
tee -variable setup_log -quiet {check_setup -verbose}
set found {}
set what ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.} $line -> what]} {
    dict set found $what {}
  } elseif {$what ne "" && [regexp {^\s+(\S+)} $line -> name] && $name ni $sources} {
    dict lappend found $what $name
  }
}
# Pins that check_setup lists but that a set_max_delay path reaches (the
# asynchronous inputs and what they feed) are timed, as sign-off counts them.
proc is_timed {name way} {
  set object [get_ports -quiet $name]
  if {![llength $object]} {
    set object [get_pins -quiet $name]
  }
  return [expr {[llength $object] && [llength [find_timing_paths -$way $object -path_delay max]]}]
}
# A spare flop has its clock pin tied, so it is unclocked and its data and
# scan pins are unconstrained. Pins of marked spare flops are set aside and
# counted; an unmarked tied flop still fails.
proc is_spare_pin {name} {
  set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $name ""]]
  return [expr {$inst ne "NULL" && [is_spare $inst]}]
}
set unconstrained 0
set spare_pins {}
dict for {what names} $found {
  set way [expr {[string match "*endpoints*" $what] ? "to" : [string match "*input_delay*" $what] ? "from" : ""}]
  set left {}
  foreach name $names {
    if {[is_spare_pin $name]} {
      dict lappend spare_pins $what $name
    } elseif {$way eq "" || ![is_timed $name $way]} {
      lappend left $name
    }
  }
  if {$way eq "to"} {
    set unconstrained [llength $left]
  }
  # Several clocks on one register over-constrain it, which sign-off allows,
  # so they are reported and do not fail.
  if {[llength $left] && [string match "*multiple clocks*" $what]} {
    puts "note: [llength $left] $what ([lrange $left 0 4])"
  } elseif {[llength $left]} {
    lappend failures "check_setup: [llength $left] $what ([lrange $left 0 4])"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name: [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend failures "macro $name: off the 5 nm grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "supply pins unconnected: $floating"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# TIMING
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/checks_${tag}_ends.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/checks_${tag}_setup.rpt
set summary [open $report_dir/checks_$tag.txt w]
puts $summary "mode $mode at slow_1p08V_125C, placement parasitics"
puts $summary [format "setup WNS %8.3f ns  TNS %10.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary "unconstrained endpoints $unconstrained"
foreach what {"unclocked register/latch pins" "unconstrained endpoints"} {
  puts $summary [format "spare flop pins set aside (%s) %d" $what \
    [expr {[dict exists $spare_pins $what] ? [llength [dict get $spare_pins $what]] : 0}]]
}
puts $summary "worst paths:"
foreach path [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] {
  puts $summary [format "  %8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach failure $failures {
  puts $summary "FAIL $failure"
}
puts $summary [expr {[llength $failures] ? "checks failed" : "checks passed"}]
close $summary

exit [expr {[llength $failures] != 0}]
