#!/bin/sh
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-/var/cache/wigeon-build/div}
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$BUILD"

# ABC buffers and sizes only when it is given driving cell and load.
printf 'set_driving_cell sg13g2_buf_1\nset_load 0.01\n' > "$BUILD/abc.constr"

yosys -q -l "$BUILD/yosys.log" -p "
  read_slang $RTL/wg_div.sv
  synth -top wg_div
  dfflibmap -liberty $LIB
  abc -D 8000 -constr $BUILD/abc.constr -liberty $LIB
  opt_clean
  tee -o $BUILD/stat.txt stat -liberty $LIB
  write_verilog -noattr $BUILD/wg_div.v
"

cat > "$BUILD/timing.tcl" <<TCL
read_liberty $LIB
read_verilog $BUILD/wg_div.v
link_design wg_div

create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks clk]

set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [get_ports clk]]

set_output_delay 1.5 -clock clk [all_outputs]
set_load 0.01 [all_outputs]

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {slew cap} -digits 3
report_checks -path_delay max -from [all_inputs] -digits 3
report_checks -path_delay max -to [all_outputs] -digits 3
report_wns
report_tns
TCL
sta -no_splash -exit "$BUILD/timing.tcl" > "$BUILD/timing.rpt"
grep -A3 'Chip area\|Number of cells' "$BUILD/stat.txt" | head -8
grep -i 'dfrbp\|slack\|wns\|tns' "$BUILD/timing.rpt" "$BUILD/stat.txt" | head -20
