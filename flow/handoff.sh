#!/bin/bash
set -uo pipefail

handoff=$HANDOFF_DIR
design=$DESIGN_NAME
logs=$handoff/logs
openroad="openroad -no_init -threads $THREADS -exit"
started=$(date +%s)
failed=()

# Runs one step with its own log and prints the log's last line. A failure
# shows the tail and the run goes on, so that every view is tried.
step() {
  local name=$1 log=$logs/$2.log
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "$name: $(tail -1 "$log")"
  else
    tail -5 "$log"
    echo "FAIL $name (see $log)"
    failed+=("$name")
  fi
}

for file in "$BUILD_DIR/6_final.odb" "$BUILD_DIR/6_final.gds"; do
  if [ ! -f "$file" ]; then
    echo "handoff: $file is missing"
    exit 1
  fi
done
rm -rf "$handoff"
mkdir -p "$logs" "$handoff/readback" "$handoff/constraints"

# VIEWS
cp "$BUILD_DIR/6_final.gds" "$handoff/$design.gds"
cp constraints/*.sdc constraints/common.tcl "$handoff/constraints/"
export NOMINAL_SPEF=$BUILD_DIR/6_final.spef
if [ ! -f "$NOMINAL_SPEF" ] || [ "$BUILD_DIR/6_final.odb" -nt "$NOMINAL_SPEF" ]; then
  NOMINAL_SPEF=$handoff/readback/nominal.spef
fi
step views views $openroad flow/handoff.tcl

# Each corner's SPEF carries the capacitance scale that sign-off applies.
scale() {
  python3 -c 'import sys; sys.path.insert(0, "scripts")
from clock_tree_report import scale_capacitance
scale_capacitance(sys.argv[1], sys.argv[2], float(sys.argv[3]))' "$NOMINAL_SPEF" "$1" "$2" && echo "wrote $1 at $2 times nominal"
}
for corner in slow typ fast; do
  factor=${corner^^}_C_FACTOR
  step "SPEF $corner" "spef_$corner" scale "$handoff/${design}_$corner.spef" "${!factor}"
done
rm -f "$handoff/readback/nominal.spef"
for corner in slow typ fast; do
  step "timing view $corner" "model_$corner" env CORNER=$corner $openroad flow/timing_model.tcl
done

# NETLIST IN THE SIMULATOR
# The kit has no model of the bond pad, so a stub with its one pin stands in.
# Icarus answers the specify blocks of the kit's flops with 'sorry' lines,
# which concern timing only. Any other message fails.
printf 'module bondpad_70x70 (inout pad);\nendmodule\n' > "$handoff/readback/bondpad_70x70.v"
simulate() {
  local messages
  messages=$(iverilog -g2012 -s "$design" -o "$handoff/readback/$design.vvp" "$handoff/$design.v" \
    "$STDCELL_DIR/verilog/sg13g2_udp.v" "$STDCELL_DIR/verilog/sg13g2_stdcell.v" "$IO_DIR/verilog/sg13g2_io.v" \
    $(for macro in $SRAM_MACROS; do echo "$SRAM_DIR/verilog/$macro.v"; done) \
    "$SRAM_DIR/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$handoff/readback/bondpad_70x70.v" 2>&1) || {
    echo "$messages"
    return 1
  }
  rm -f "$handoff/readback/$design.vvp"
  messages=$(grep -v 'sorry: ifnone with an edge-sensitive path' <<< "$messages")
  if [ -n "$messages" ]; then
    echo "$messages"
    return 1
  fi
  echo "elaborated with the kit's cell, pad and SRAM models"
}
step "netlist in Icarus" icarus simulate
step "supply netlist" supply $openroad scripts/handoff_supply.tcl

# NETLIST, SPEF AND SDC IN OPENSTA
for mode in func shift bist; do
  step "$mode SDC" "sdc_$mode" env CORNER=slow MODE=$mode sta -no_init -exit scripts/handoff_netlist.tcl
done

# TIMING VIEWS AGAINST THE NETLIST
for corner in slow typ fast; do
  step "netlist $corner" "netlist_$corner" env CORNER=$corner MODE=func COMPARE=1 sta -no_init -exit scripts/handoff_netlist.tcl
  step "timing view $corner" "compare_$corner" env CORNER=$corner MODEL_TOLERANCE=0.02 sta -no_init -exit scripts/handoff_model.tcl
done

# ABSTRACT AND GDS
step abstract lef $openroad scripts/handoff_lef.tcl
step GDS gds "$PYTHON_EXE" scripts/handoff_gds.py "$handoff/$design.gds" --top "$design" --die "$handoff/readback/die.txt"

echo
ls -l "$handoff"/*.* "$handoff"/constraints | awk 'NF > 5 {printf "%12d  %s\n", $5, $NF}'
echo "wall time $(( $(date +%s) - started )) s"
if [ ${#failed[@]} -gt 0 ]; then
  printf 'FAIL %s\n' "${failed[@]}"
  exit 1
fi
echo "PASS every view read back"
