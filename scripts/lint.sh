#!/usr/bin/env bash
# elaborate both levels at every LANES value
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
icg=build/lint/icg_model.v
mkdir -p build/lint
awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/; /^primitive altos_latch /,/^endprimitive/' \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$icg"

status=0
for top in abe_tile abe_top; do
  for lanes in 1 2 4; do
    if verilator --lint-only -Wno-fatal -Wno-DECLFILENAME --top-module "$top" +define+ABE_LANES="$lanes" \
        $files tb/models/*.sv "$icg" > "build/lint/$top.$lanes.log" 2>&1; then
      echo "pass $top LANES=$lanes"
    else
      echo "FAIL $top LANES=$lanes (build/lint/$top.$lanes.log)"
      status=1
    fi
  done
done
exit $status
