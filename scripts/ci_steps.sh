#!/usr/bin/env bash
# Checks run on every landing; each step's log goes to build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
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

# A sign-off run passes when its verdict is PARTIAL or better
signoff_step() {
  signoff run "$@" || return 1
}

# Sources, bench, coverage and mutants at both levels
step tile-front signoff_step signoff/carvel_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_tile_front
step top-front signoff_step signoff/carvel_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top_front

# Sources and bench of the 1.125 GHz grade. Coverage and mutants run on the
# released configurations only, since the RTL is the same.
step tile-1125-front signoff_step signoff/carvel_tile_1125.toml --only lock,design,bench -j 8 --out build/ci/signoff_tile_1125_front
step top-1125-front signoff_step signoff/carvel_top_1125.toml --only lock,design,bench -j 8 --out build/ci/signoff_top_1125_front

# Tile through global placement, equivalence and the floorplan check
step tile-flow make tile-ci

# Top placed with the eight tiles, its checks and equivalence
step top-flow make top-ci

# Constraints and taps before routing, at both levels and grades
step tile-early make early-tile
step tile-1125-early make early-tile-1125
step top-early make early-top
step top-1125-early make early-top-1125

# The queue derivation in the plan, at both clock periods, is the one its script gives
step queue-bound make queue-bound-check

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
