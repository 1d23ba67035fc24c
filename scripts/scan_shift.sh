#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/scan_shift.sh [--placed] [--break cut|invert] [--simulator verilator|icarus] tile|top [netlist [tile_netlist]]"
  exit 2
}

placed=0
damage=
simulator=${SCAN_SIMULATOR:-verilator}
while [ $# -gt 0 ]; do
  case $1 in
    --placed) placed=1; shift ;;
    --break) damage=${2:-}; shift 2 || usage ;;
    --simulator) simulator=${2:-}; shift 2 || usage ;;
    -*) usage ;;
    *) break ;;
  esac
done
level=${1:-}
case $level in
  tile|top) ;;
  *) usage ;;
esac
case $damage in
  ''|cut|invert) ;;
  *) usage ;;
esac

tile_netlist=build/abe_tile/6_final.v
top_netlist=build/abe_top/6_final.v
tile_record=${TILE_RECORD:-build/abe_tile/scan_chains.txt}
top_record=${TOP_RECORD:-build/abe_top/scan_chains.txt}
build=build/scan_shift/$level${damage:+-$damage}
mkdir -p "$build"

# netlists written from the placed databases, for use before the final ones exist
if [ "$placed" = 1 ]; then
  mkdir -p build/scan_shift/dev
  for name in abe_tile abe_top; do
    [ "$level" = tile ] && [ "$name" = abe_top ] && continue
    rm -f "build/scan_shift/dev/$name.v"
    echo "read_db build/$name/3_place.odb; write_verilog build/scan_shift/dev/$name.v" |
      openroad -no_init -exit > "build/scan_shift/dev/$name.log" 2>&1
    if [ ! -s "build/scan_shift/dev/$name.v" ]; then
      echo "scan shift: FAIL cannot write the $name netlist, see build/scan_shift/dev/$name.log"
      exit 1
    fi
  done
  tile_netlist=build/scan_shift/dev/abe_tile.v
  top_netlist=build/scan_shift/dev/abe_top.v
fi
if [ "$level" = tile ]; then
  netlist=${2:-$tile_netlist}
  record=$tile_record
else
  netlist=${2:-$top_netlist}
  tile_netlist=${3:-$tile_netlist}
  record=$top_record
fi

for file in "$netlist" "$record" tb/scan_shift_tb.sv tb/models/asap7_scan_cells.v; do
  if [ ! -f "$file" ]; then
    echo "scan shift: FAIL $file not found"
    exit 1
  fi
done
memories=()
extra=()
if [ "$level" = top ]; then
  for file in "$tile_netlist" "$tile_record"; do
    if [ ! -f "$file" ]; then
      echo "scan shift: FAIL $file not found"
      exit 1
    fi
  done
  memories=(tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x256.sv)
  extra=(--block "$tile_netlist" --block-record "$tile_record" --memory "${memories[@]}")
fi

# chains from the netlist and the order records
start=$SECONDS
rm -f "$build/expected.txt" "$build/sim.log"
if ! python3 scripts/scan_chains.py prepare --level "$level" --netlist "$netlist" --record "$record" \
    ${damage:+--damage "$damage"} "${extra[@]}" --out "$build"; then
  exit 1
fi
echo "netlist read in $((SECONDS - start)) s"
chains=$(wc -l < "$build/expected.txt")
mapfile -t netlists < "$build/netlists.txt"
define=()
[ "$level" = top ] && define=(SCAN_SHIFT_TOP)

# testbench build
start=$SECONDS
sources=("$build/cells.v" "${memories[@]}" "${netlists[@]}" tb/scan_shift_tb.sv)
case $simulator in
  verilator)
    # Verilator reads an unconnected cell input as zero, so an open SI shows as a constant.
    TMPDIR=/tmp verilator --binary --timing -j "${NUM_CORES:-4}" --top-module scan_shift_tb -GCHAINS="$chains" \
      ${define[@]/#/-D} -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
      -Wno-PINMISSING -Wno-LATCH -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" -o scan_shift_tb \
      "${sources[@]}" > "$build/build.log" 2>&1
    ;;
  icarus)
    iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS="$chains" ${define[@]/#/-D} \
      -o "$build/scan_shift_tb.vvp" "${sources[@]}" > "$build/build.log" 2>&1
    ;;
  *) usage ;;
esac
if [ $? -ne 0 ]; then
  grep -m 5 -i 'error' "$build/build.log" || tail -n 20 "$build/build.log"
  echo "scan shift: FAIL the testbench does not build, see $build/build.log"
  exit 1
fi
echo "testbench built with $simulator in $((SECONDS - start)) s"

# shift
start=$SECONDS
if [ "$simulator" = verilator ]; then
  "$build/obj/scan_shift_tb" +expected="$build/expected.txt" > "$build/sim.log" 2>&1
else
  vvp -n "$build/scan_shift_tb.vvp" +expected="$build/expected.txt" > "$build/sim.log" 2>&1
fi
echo "shift simulated in $((SECONDS - start)) s ($(grep -o 'shifted [0-9]* cycles' "$build/sim.log" || echo 'no end'))"

python3 scripts/scan_chains.py report --out "$build" --log "$build/sim.log" | tee "$build/report.txt"
exit "${PIPESTATUS[0]}"
