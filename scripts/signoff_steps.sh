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
for config in carvel_tile carvel_tile_1125 carvel_top; do
  name=${config#carvel_}-signoff
  step "$name" signoff run "signoff/$config.toml" --release -j 8
  verdict "$name"
done

# Each grade's timing, bench power and virus activity from its own sign-off
# runs, and its drop maps and grid currents, kept in the build folder
grade_checks() {
  local grade=$1
  step "flat-timing-$grade" make "flat-timing-$grade"
  step "flat-setup-flops-$grade" make "flat-setup-flops-$grade"
  step "clock-insertion-$grade" make "clock-insertion-$grade"
  step "power-compare-$grade" make "power-compare-$grade"
  step "power-compare-top-$grade" make "power-compare-top-$grade"
  step "power-compare-block-$grade" make "power-compare-block-$grade"
  step "virus-activity-$grade" make "virus-activity-$grade"
  step "ir-maps-$grade" make "ir-maps-$grade" "grid-current-$grade" IR_MAPS=build/ir_maps
}

# The checks that do not depend on the clock period, once for both grades,
# and the 1.06 GHz grade's checks run beside the last sign-off run; their
# lines and counts are printed when both are done
(
  passed=0
  failed=0
  failures=()
  step checks make -k checks
  step shift-tile make shift-sim-tile
  step shift-top make shift-sim-top
  grade_checks 1060
  echo "$passed $failed ${failures[*]}" > "$logs/first.count"
) > "$logs/first.lines" 2>&1 &
first=$!

step top_1125-signoff signoff run signoff/carvel_top_1125.toml --release -j 8
verdict top_1125-signoff
grade_checks 1125

wait "$first"
cat "$logs/first.lines"
if [ -s "$logs/first.count" ]; then
  read -r first_passed first_failed first_failures < "$logs/first.count"
  passed=$((passed + first_passed))
  failed=$((failed + first_failed))
  failures+=($first_failures)
else
  failed=$((failed + 1))
  failures+=("checks-1060 (no count)")
fi

echo "signoff: $passed passed, $failed failed in $((SECONDS / 60)) min $((SECONDS % 60)) s"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
