#!/bin/sh
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-/var/cache/wigeon-build/div}
COUNT=${COUNT:-120000}
mkdir -p "$BUILD"

python3 "$HERE/gen_vectors.py" "$BUILD" "$COUNT"

verilator --binary -j 4 --timing -Wno-fatal -Wno-UNUSEDSIGNAL \
  --top-module tb_div -Mdir "$BUILD/obj" -o tb_div \
  "$RTL/wg_div.sv" "$HERE/tb_div.sv" > "$BUILD/verilator.log"

"$BUILD/obj/tb_div" +dir="$BUILD"
