#!/usr/bin/env bash
# Both levels from the checkout to GDS, the sign-off command on each, then
# the project's own checks on the signed-off layouts. Each step's log goes to
# build/signoff_steps/, and every step runs even when an earlier one fails.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_steps
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# SIGNOFF OPEN passes a step, because its misses stand on the pending list.
# The top's run needs the tile's.
verdict() {
  grep -h "^SIGNOFF" "$logs/$1.log" | tail -1 | sed 's/^/      /'
}

# Tile
step tile-layout make tile-final tile-views
step tile-signoff signoff run signoff/carvel_tile.toml --release -j 8
verdict tile-signoff

# Top with the eight tiles
step top-layout make top-final
step top-signoff signoff run signoff/carvel_top.toml --release -j 8
verdict top-signoff

# Targets that sign-off does not measure, on the layouts just signed off
step checks make -k checks
step flat-timing make flat-timing
step flat-setup-flops make flat-setup-flops
step clock-insertion make clock-insertion
step shift-tile make shift-sim-tile
step shift-top make shift-sim-top
step power-compare make power-compare
step power-compare-top make power-compare-top
step power-compare-block make power-compare-block

# Drop maps and grid currents of the sign-off runs, kept in the build folder
step ir-maps make ir-maps grid-current IR_MAPS=build/ir_maps

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
