#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench
mkdir -p "$build/logs"

# clock gate cell model, taken from the platform at build time
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
awk '
  /^`ifdef _udp_def_altos_latch_$/ { keep = 1 }
  /^module ICGx1_ASAP7_75t_R / { keep = 1 }
  keep { print }
  keep && /^`endif/ { keep = 0 }
  keep && /^endmodule/ { keep = 0 }
' "$cells" > "$build/asap7_icg.v"

# design files, package first
if [ -f design.json ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  design=(rtl/abe_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/abe_pkg.sv ] || design+=("$file")
  done
fi
models=()
for file in tb/models/*.sv; do
  if [ -e "$file" ]; then
    models+=("$file")
  fi
done

# same options as the sign-off build
verilator --binary --timing -j 4 --top-module abe_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$build/obj" -o abe_tb \
  "${design[@]}" "${models[@]}" "$build/asap7_icg.v" tb/abe_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "the bench does not build, see $build/build.log"
  exit 1
}

runs=(
  "+test=smoke"
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=special"
  "+test=backpressure"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=ahb"
  "+test=core_stopped"
  "+test=chunks +seed=3"
)
if [ -f design.json ]; then
  mapfile -t listed < <(python3 -c 'import json; print("\n".join((json.load(open("design.json")).get("bench") or {}).get("plusargs") or []))')
  if [ "${#listed[@]}" -gt 0 ] && [ -n "${listed[0]}" ]; then
    runs=("${listed[@]}")
  fi
fi

passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  "$build/obj/abe_tb" +verilator+seed+1 $run +period_ns=1.1765 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # the verdict is the last line before the simulator's own report
  last=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | grep -v '^FIGURE ' | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict="FAIL: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
  printf '%-24s %6.2f s  %s\n' "$name" "$seconds" "$verdict"
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done
printf 'total %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
