#!/bin/sh
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-/var/cache/wigeon-build/trig}
COUNT=${COUNT:-100000}
mkdir -p "$BUILD"

python3 "$HERE/gen_vectors.py" "$BUILD" "$COUNT"

verilator --binary -j 4 --timing -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-LATCH \
  --top-module tb_trig -Mdir "$BUILD/obj" -o tb_trig \
  "$RTL/wg_trig.sv" "$HERE/tb_table.sv" "$HERE/tb_trig.sv" > "$BUILD/verilator.log"

"$BUILD/obj/tb_trig" +dir="$BUILD"
