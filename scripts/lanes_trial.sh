#!/usr/bin/env bash
# tile synthesis at one LANES value, for the size table in runs/
set -euo pipefail
cd "$(dirname "$0")/.."
lanes=$1
out=build/lanes/$lanes
mkdir -p "$out"
MAKEFLAGS= make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/abe_tile/config.mk" \
  WORK_HOME="$PWD/$out/orfs" TILE_BUILD="$PWD/build/abe_tile" NUM_CORES=4 \
  VERILOG_DEFINES="-DABE_LANES=$lanes" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" synth > "$out/synth.log" 2>&1
grep -A3 "=== abe_tile ===" "$out/orfs/reports/asap7/abe_tile/base/synth_stat.txt" | tail -1
