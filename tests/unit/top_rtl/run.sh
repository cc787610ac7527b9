#!/bin/bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$1
shift
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_datapath_tb -Mdir "$out/obj" -o tb \
  "$here/top_datapath_tb.sv" "$here/tile_standin.sv" \
  "$root"/rtl/top/*.sv "$root"/rtl/common/*.sv "$root"/tb/models/*.sv "$@" > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; exit 1; }
"$out/obj/tb" | tee "$out/run.log"
grep -q "^1 passed, 0 failed$" "$out/run.log"
