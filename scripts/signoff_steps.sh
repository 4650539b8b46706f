#!/usr/bin/env bash
# Both levels from the checkout to GDS, the sign-off command on each at both
# speed grades, then the project's own checks on the signed-off layouts. Each
# step's log goes to build/signoff_steps/, and every step runs even when an
# earlier one fails.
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
verdict() {
  grep -h "^SIGNOFF" "$logs/$1.log" | tail -1 | sed 's/^/      /'
}

# One layout for both grades: the tile, then the top with the eight tiles
step tile-layout make tile-final tile-views
step top-layout make top-final

# Sign-off at each grade. A top's run needs the tile's run of its grade.
for config in carvel_tile carvel_tile_1125 carvel_top carvel_top_1125; do
  name=${config#carvel_}-signoff
  step "$name" signoff run "signoff/$config.toml" --release -j 8
  verdict "$name"
done

# Checks that do not depend on the clock period, once for both grades
step checks make -k checks
step shift-tile make shift-sim-tile
step shift-top make shift-sim-top

# Each grade's timing, bench power and virus activity from its own sign-off
# runs, and its drop maps and grid currents, kept in the build folder
for grade in 1060 1125; do
  step "flat-timing-$grade" make "flat-timing-$grade"
  step "flat-setup-flops-$grade" make "flat-setup-flops-$grade"
  step "clock-insertion-$grade" make "clock-insertion-$grade"
  step "power-compare-$grade" make "power-compare-$grade"
  step "power-compare-top-$grade" make "power-compare-top-$grade"
  step "power-compare-block-$grade" make "power-compare-block-$grade"
  step "virus-activity-$grade" make "virus-activity-$grade"
  step "ir-maps-$grade" make "ir-maps-$grade" "grid-current-$grade" IR_MAPS=build/ir_maps
done

echo "signoff: $passed passed, $failed failed in $((SECONDS / 60)) min $((SECONDS % 60)) s"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
