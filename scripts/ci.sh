#!/usr/bin/env bash
# the checks of every landing, in two lanes side by side, then a count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see build/ci/$name.log" > "build/ci/$name.result"
  fi
}

# function: model, elaboration, bench, coverage and mutants of both levels
function_lane() {
  step model make model-test
  step lint make lint
  step four-state make four-state
  step lock signoff lock
  step tile-function signoff run signoff/abe_tile.toml --only lock,design,bench,coverage,mutants -j 4
  step top-function signoff run signoff/abe_top.toml --only lock,design,bench,coverage,mutants -j 4
}

# flow: the tile through global placement, its floorplan check, and the constraints of both levels
# the top's early run needs the tile's timing views, so the tile is placed in full
flow_lane() {
  step tile-flow make tile-ci
  step tile-floorplan make tile-check
  step tile-early make tile-early
  step tile-abstract make tile-views-placed
  step top-synth make top-synth
  step top-early make top-early
}

function_lane &
flow_lane &
wait

passed=0
failed=0
for name in model lint four-state lock tile-function top-function tile-flow tile-floorplan tile-early tile-abstract top-synth top-early; do
  if [ -f "build/ci/$name.result" ]; then
    cat "build/ci/$name.result"
  else
    echo "FAIL $name (did not run)"
  fi
  if grep -q '^pass' "build/ci/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 20 "build/ci/$name.log" 2>/dev/null
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
