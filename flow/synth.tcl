yosys -import

set out_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

# LIBRARIES
foreach lib [concat $::env(SYNTH_LIB) $::env(SYNTH_BLACKBOX_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# SOURCES
read_slang -D SYNTHESIS -G NUM_BANKS=$::env(NUM_BANKS) --top $::env(DESIGN_NAME) --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)

# Pad cells stay even where nothing reads them yet (scan_en before stitching).
setattr -set keep 1 t:sg13g2_IOPad*

# NAMES
# The constraints name the TAP's mode registers and SCAN_MODE's stages on clk by
# their output nets, so those nets keep their RTL names when their aliases are
# merged.
foreach name $::env(SYNTH_KEEP_NETS) {
  if {[llength [split [string trim [tee -q -s result.string select -list w:$name]] "\n"]] != 1} {
    error "no net $name to keep"
  }
  setattr -set keep 1 w:$name
}

# STATE MACHINES
# Registers without a reset are kept out of state machine recoding. Such a
# register can start in a code that the recoded machine has no state for,
# while the RTL gives every code a meaning (e_alu_a_sel at 3 selects rs1), and
# the netlist then no longer matches the RTL register by register. The other
# candidates are left for synth to detect again.
yosys proc
opt_expr
opt_clean
opt -nodffe -nosdff
fsm_detect
setattr -set fsm_encoding {"none"} a:fsm_encoding=auto t:\$dff %co1 w:* %i %i
setattr -unset fsm_encoding a:fsm_encoding=auto

# GENERIC SYNTHESIS
synth -top $::env(DESIGN_NAME) -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# The inferred gates come out with SCE tied low and are tied to the core side
# of the scan_en pad, so that they pass every edge in shift and follow their
# enables in capture. The RTL's own root gates keep SCAN_MODE.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set inferred [split [string trim [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL) n:*.u_cell %d]] "\n"]
if {[llength [split [string trim [tee -q -s result.string select -list w:$::env(SYNTH_TEST_ENABLE_NET)]] "\n"]] != 1} {
  error "no net $::env(SYNTH_TEST_ENABLE_NET) for the inferred gates' test enable"
}
foreach cell $inferred {
  connect -port [string range $cell [string first / $cell]+1 end] SCE $::env(SYNTH_TEST_ENABLE_NET)
}
puts "inferred clock gates: [llength $inferred], test enable: $::env(SYNTH_TEST_ENABLE_NET)"

# GATE FOLDING
# A gate inferred below a root gate is moved up onto the root gate's clock,
# with the root gate's enable folded into its own, so that no flop is behind
# two gates. Two levels made the tree delay every other branch to meet the
# deepest, and those delay chains drew more power in idle than the whole tree.
# The root gate's test enable is folded in too, so that with scan_en low the
# folded gate passes exactly the pulses of the pair in SCAN_MODE as well.
proc names {args} {
  set found {}
  foreach line [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"] {
    if {$line ne ""} {
      lappend found [string range $line [string first / $line]+1 end]
    }
  }
  return $found
}

proc pattern {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

proc pin_net {cell port} {
  return [names c:[pattern $cell] %x:+\[$port\] w:* %i]
}

set gate_cell $::env(CLOCK_GATE_CELL)
set fold_map $out_dir/gate_fold.v
set map [open $fold_map w]
puts $map "module wg_folded_gate (input CLK, input GATE, input SCE, input ROOT_GATE, input ROOT_SCE, output GCLK);"
puts $map "  $gate_cell _TECHMAP_REPLACE_ (.CLK(CLK), .GATE(GATE & (ROOT_GATE | ROOT_SCE)), .SCE(SCE), .GCLK(GCLK));"
puts $map "endmodule"
close $map

set folded 0
set moved 0
foreach root [names t:$gate_cell n:*.u_cell %i] {
  set root_clock [pin_net $root GCLK]
  if {[llength $root_clock] != 1} {
    error "root gate $root drives [llength $root_clock] nets"
  }
  set below [names w:[pattern $root_clock] %x:+\[CLK\] t:$gate_cell %i n:*.u_cell %d]
  if {![llength $below]} {
    continue
  }
  set clock [pin_net $root CLK]
  set enable [pin_net $root GATE]
  set test_enable [pin_net $root SCE]
  if {[llength $clock] != 1 || [llength $test_enable] != 1 || [llength $enable] > 1} {
    error "root gate $root: clock '$clock', enable '$enable', test enable '$test_enable'"
  }

  # A root gate with no net on GATE is tied high and needs no fold. Only the
  # free-running gate is built that way.
  if {![llength $enable] && ![string match *.u_cg_free.u_cell $root]} {
    error "root gate $root has a constant enable"
  }
  foreach gate $below {
    connect -port $gate CLK $clock
    if {[llength $enable]} {
      chtype -set wg_folded_gate c:[pattern $gate]
      connect -port $gate ROOT_GATE $enable
      connect -port $gate ROOT_SCE $test_enable
      incr folded
    } else {
      incr moved
    }
  }
}
techmap -map $fold_map t:wg_folded_gate
simplemap
puts "gates folded into their root gates: $folded, moved up from the free-running gate: $moved"

# REGISTER NAMES
splitnets
yosys rename -wire t:\$_*DFF*

# FLOPS
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_LIB) {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
abc -script $::env(ABC_SCRIPT) -liberty $::env(SYNTH_LIB) {*}$dont_use \
  -constr $out_dir/abc.constr -D $::env(ABC_DELAY_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf sg13g2_buf_1 A X
opt_clean

# REPORTS
tee -o $report_dir/synth_check.txt check -mapped
set liberty_args {}
foreach lib [concat $::env(SYNTH_LIB) $::env(SYNTH_BLACKBOX_LIBS)] {
  lappend liberty_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

proc count {args} {
  return [llength [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"]]
}
set total [count t:*]
set pads [count t:sg13g2_IOPad* t:sg13g2_Corner %u]
set macros [count t:RM_IHPSG13_*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tiehi t:sg13g2_tielo %u]
set flops [count t:sg13g2_df* t:sg13g2_sdf* %u]
set gates [count t:$::env(CLOCK_GATE_CELL)]
set report [open $report_dir/synth_count.txt w]
puts $report "cells       $total"
puts $report "pads        $pads"
puts $report "macros      $macros"
puts $report "buffers     $buffers"
puts $report "ties        $ties"
puts $report "logic cells [expr {$total - $pads - $macros - $buffers - $ties}]"
puts $report "flops       $flops"
puts $report "clock gates $gates"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
