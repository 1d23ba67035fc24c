#!/usr/bin/env bash
# four-state reset check of abe_top in Icarus, on rtl/ or on the copy given as the argument
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=build/four_state
mkdir -p "$build"

# tools
for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "four-state: FAIL $tool not found"
    exit 1
  fi
done

# clock gate cell model, taken from the platform at build time
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "four-state: FAIL cell library not found at $cells"
  exit 1
fi
awk '
  /^`ifdef _udp_def_altos_latch_$/ { keep = 1 }
  /^module ICGx1_ASAP7_75t_R / { keep = 1 }
  keep { print }
  keep && /^`endif/ { keep = 0 }
  keep && /^endmodule/ { keep = 0 }
' "$cells" > "$build/asap7_icg.v"

# design files in design.json order
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
  sed "s#^rtl/#$rtl/#")
if [ "${#design[@]}" -eq 0 ] || [ -z "${design[0]}" ]; then
  echo "four-state: FAIL no design files in design.json"
  exit 1
fi

# the design files carry no timescale of their own
echo "+timescale+1ns/1ps" > "$build/timescale.cf"
if ! iverilog -g2012 -s four_state_tb -o "$build/four_state.vvp" -c "$build/timescale.cf" \
    "${design[@]}" tb/models/*.sv "$build/asap7_icg.v" tb/four_state_tb.sv > "$build/build.log" 2>&1; then
  grep -i 'error' "$build/build.log" | head -n 10
  echo "four-state: FAIL the testbench does not build, see $build/build.log"
  exit 1
fi

# Icarus 12 and older leave the delayed nets of the cell's timing checks undriven, so every clock gate would stay X
if grep -q 'will not be driven' "$build/build.log"; then
  echo "four-state: FAIL $(iverilog -V 2>&1 | head -n 1) does not drive the clock gate model, Icarus 13 is needed"
  exit 1
fi

start=$SECONDS
vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1
status=$?
seconds=$((SECONDS - start))

last=$(grep -v '^\s*$' "$build/run.log" | tail -n 1)
grep '^four-state: [0-9]' "$build/run.log" | head -n 20
echo "$last"
echo "simulation took $seconds s, log in $build/run.log"
if [ "$status" -ne 0 ] || [ "$last" != "four-state: PASS" ]; then
  exit 1
fi
