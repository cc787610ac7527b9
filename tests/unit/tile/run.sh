#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/tile_rtl/unit}

for engines in 2 1 3; do
  verilator --binary --timing --assert -Wall -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    -GENGINES=$engines --top-module mlse_tile_tb -Mdir "$work/engines_$engines" -j 4 \
    -y "$root/rtl/tile" -y "$root/rtl/common" -y "$root/tb/models" \
    "$root/tests/unit/tile/mlse_tile_tb.sv" > "$work/build_$engines.log"
  echo "ENGINES=$engines"
  "$work/engines_$engines/Vmlse_tile_tb" | grep -E "passed|FAIL"
done
