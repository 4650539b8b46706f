#!/bin/bash
# Power of every bench run, on one routed tile (port 0 unless told) or the routed top
# Usage: power_compare.sh [--selftest] [--level tile|top] [--instance u_tile_N] WORK NETLIST SPEF SDC [RUN_LIST]
set -euo pipefail

selftest=0
level=tile
instance=u_tile_0
while [ $# -gt 0 ]; do
  case $1 in
    --selftest) selftest=1; shift ;;
    --level) level=${2:-}; shift 2 ;;
    --instance) instance=${2:-}; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 4 ]; then
  echo "Usage: power_compare.sh [--selftest] [--level tile|top] [--instance u_tile_N] WORK NETLIST SPEF SDC [RUN_LIST]"
  exit 1
fi
work=$(realpath -m "$1")
netlist=$(realpath "$2")
spef=$(realpath "$3")
sdc=$(realpath "$4")
run_list=${5:-}
here=$(dirname "$(realpath "$0")")
root=$(dirname "$here")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
jobs=${POWER_JOBS:-4}
min_annotated=90

# Levels
# At the top the tiles stay RTL in the simulation and are left out of the
# power, so the figures cover the strip's own cells alone.
if [[ ! $instance =~ ^u_tile_[0-7]$ ]]; then
  echo "Error: unknown tile instance '$instance' (u_tile_0 to u_tile_7)"
  exit 1
fi
case $level in
  tile)
    design=carvel_tile
    scope=TOP/carvel_tb/dut/$instance
    kept_scopes="TOP|carvel_tb|dut|$instance"
    reset=TOP.carvel_tb.dut.$instance.rst_n
    exclude=""
    excluded_cells=0
    ;;
  top)
    design=carvel_top
    scope=TOP/carvel_tb/dut
    kept_scopes="TOP|carvel_tb|dut"
    reset=TOP.carvel_tb.dut.u_tile_0.rst_n
    exclude="u_tile_*"
    excluded_cells=8
    ;;
  *)
    echo "Error: unknown level '$level' (tile or top)"
    exit 1
    ;;
esac

# Bad inputs
# The self-test reuses the activity files of a full run in WORK. In the first
# case the virus run gets the registers run's activity, in the second the
# sustained run has no activity file, and in the third every other scope of
# the registers run's activity file is renamed, so that about half of the
# level's own pins have no activity. All three must fail.
if [ "$selftest" = 1 ]; then
  for name in test=virus test=registers test=sustained; do
    if [ ! -s "$work/runs/$name/activity.vcd" ]; then
      echo "Error: the self-test needs a full run in $work first ($name has no activity)"
      exit 1
    fi
  done
  cases=$work/selftest
  rm -rf "$cases"
  mkdir -p "$cases/swapped/runs/test=virus" "$cases/swapped/runs/test=registers" \
    "$cases/swapped/runs/test=sustained" "$cases/missing/runs/test=virus" "$cases/missing/runs/test=sustained"
  for name in test=registers test=sustained; do
    ln -s "$work/runs/$name/activity.vcd" "$cases/swapped/runs/$name/activity.vcd"
    cp "$work/runs/$name/window.txt" "$cases/swapped/runs/$name/"
  done
  ln -s "$work/runs/test=registers/activity.vcd" "$cases/swapped/runs/test=virus/activity.vcd"
  cp "$work/runs/test=registers/window.txt" "$cases/swapped/runs/test=virus/"
  ln -s "$work/runs/test=virus/activity.vcd" "$cases/missing/runs/test=virus/activity.vcd"
  cp "$work/runs/test=virus/window.txt" "$cases/missing/runs/test=virus/"
  mkdir -p "$cases/sparse/runs/test=virus" "$cases/sparse/runs/test=registers"
  ln -s "$work/runs/test=virus/activity.vcd" "$cases/sparse/runs/test=virus/activity.vcd"
  cp "$work/runs/test=virus/window.txt" "$cases/sparse/runs/test=virus/"
  awk -v kept="^($kept_scopes)\$" '/^ *\$enddefinitions/ {body = 1}
       !body && $1 == "$scope" && $3 !~ kept && ++cell % 2 == 0 {
         sub(/ \$end$/, "_renamed $end")
       }
       {print}' "$work/runs/test=registers/activity.vcd" > "$cases/sparse/runs/test=registers/activity.vcd"
  cp "$work/runs/test=registers/window.txt" "$cases/sparse/runs/test=registers/"
  printf "+test=virus\n+test=registers\n+test=sustained\n" > "$cases/swapped/runs.txt"
  printf "+test=virus\n+test=sustained\n" > "$cases/missing/runs.txt"
  printf "+test=virus\n+test=registers\n" > "$cases/sparse/runs.txt"

  swapped=0
  missing=0
  sparse=0
  POWER_SIMULATE=0 POWER_JOBS=2 "$0" --level "$level" --instance "$instance" "$cases/swapped" "$netlist" "$spef" "$sdc" "$cases/swapped/runs.txt" \
    > "$cases/swapped.log" 2>&1 &
  swapped_job=$!
  POWER_SIMULATE=0 POWER_JOBS=1 "$0" --level "$level" --instance "$instance" "$cases/missing" "$netlist" "$spef" "$sdc" "$cases/missing/runs.txt" \
    > "$cases/missing.log" 2>&1 &
  missing_job=$!
  POWER_SIMULATE=0 POWER_JOBS=1 "$0" --level "$level" --instance "$instance" "$cases/sparse" "$netlist" "$spef" "$sdc" "$cases/sparse/runs.txt" \
    > "$cases/sparse.log" 2>&1 &
  sparse_job=$!
  wait "$swapped_job" || swapped=$?
  wait "$missing_job" || missing=$?
  wait "$sparse_job" || sparse=$?
  cat "$cases/swapped.log" "$cases/missing.log" "$cases/sparse.log"
  if [ "$swapped" -ne 1 ] || ! grep -q "^Error: the virus run .* is not the highest" "$cases/swapped.log"; then
    echo "Self-test failed: an idle activity file in place of the virus passed (exit $swapped)"
    exit 1
  fi
  if [ "$missing" -ne 1 ] || ! grep -q "FAIL: no activity file" "$cases/missing.log"; then
    echo "Self-test failed: a run without an activity file passed (exit $missing)"
    exit 1
  fi
  if [ "$sparse" -ne 1 ] || ! grep -q "^test=registers .*FAIL: activity on fewer than" "$cases/sparse.log"; then
    echo "Self-test failed: a run with half of its pins unannotated passed (exit $sparse)"
    exit 1
  fi
  echo "Self-test: the comparison failed on a swapped virus, a missing activity file and a sparse one, as it should"
  exit 0
fi

# Kit views at the power corner (TT)
if [ -z "${POWER_LIBS:-}" ]; then
  POWER_LIBS=$(ls "$kit"/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_TT_nldm_2*.lib*)
fi
POWER_LEFS=${POWER_LEFS:-$(ls "$kit"/lef/asap7_tech_1x_*.lef "$kit"/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef)}
export POWER_LIBS POWER_LEFS

# Tile model for the power analysis
# The top links the tiles by their abstract and typical model, which give
# their pin loads and output slews. The power tool carries activity only
# along arcs that are neither clock-to-output nor in the clock network, so
# it would never reach the tiles' outputs and the cells that they drive, and
# leave them without activity. The copy of the model used here therefore
# relates every output arc to rst_n as a combinational arc. The output slews
# depend on the load alone and are unchanged.
if [ "$level" = top ]; then
  libs=()
  tile_libs=0
  mkdir -p "$work/views"
  for view in $POWER_LIBS $POWER_LEFS; do
    [ -s "$view" ] || { echo "Error: no such view $view"; exit 1; }
  done
  for lib in $POWER_LIBS; do
    if ! zgrep -qE '^\s*cell\s*\(\s*"?carvel_tile"?\s*\)' "$lib"; then
      libs+=("$lib")
      continue
    fi
    copy=$work/views/$(basename "${lib%.gz}")
    zcat -f "$lib" | awk '
      /^[[:space:]]*cell[[:space:]]*\(/ { tile = ($0 ~ /"?carvel_tile"?[[:space:]]*\)/) }
      tile && /related_pin : "clk_core";/ { held = $0; next }
      held != "" {
        if ($0 ~ /timing_type : rising_edge;/) {
          sub(/"clk_core"/, "\"rst_n\"", held)
          sub(/rising_edge/, "combinational")
          arcs++
        }
        print held
        held = ""
      }
      { print }
      END { if (arcs == 0) exit 1 }' > "$copy" \
      || { echo "Error: no output arcs of carvel_tile in $lib"; exit 1; }
    libs+=("$copy")
    tile_libs=$((tile_libs + 1))
  done
  if [ "$tile_libs" -ne 1 ]; then
    echo "Error: POWER_LIBS holds $tile_libs models of carvel_tile, not one"
    exit 1
  fi
  if ! grep -qE '^\s*MACRO\s+carvel_tile\s*$' $POWER_LEFS; then
    echo "Error: POWER_LEFS has no abstract of carvel_tile"
    exit 1
  fi
  POWER_LIBS="${libs[*]}"
fi

# Bench runs, one plusargs entry a line
mkdir -p "$work/runs"
if [ -z "$run_list" ]; then
  run_list=$work/runs.txt
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$root/designs/$design.json" > "$run_list"
fi
mapfile -t runs < "$run_list"
if [ "${#runs[@]}" -eq 0 ]; then
  echo "Error: no runs in $run_list"
  exit 1
fi

run_name() {
  echo "$1" | sed -E 's/^\+//; s/ \+/,/g; s/[^A-Za-z0-9=,_.-]/_/g'
}

# Runs side by side
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
}

# One bench run with the level's activity recorded
# The virus run goes twice: the first pass finds the window that it prints,
# and the second records only that window. Every other run is recorded from
# the release of the reset of the routed tile (tile 0 at the top) to its end.
simulate() {
  local plusargs=$1 dir=$2
  local -a window=()
  mkdir -p "$dir"
  rm -f "$dir"/{activity.vcd,window.txt,error.txt,power.log,sim.log,window_pass.log}
  if [[ " $plusargs " == *" +test=virus "* ]]; then
    (cd "$root" && timeout 1800 "$binary" $plusargs +period_ns=0.943) > "$dir/window_pass.log" 2>&1 || true
    local start end
    start=$(awk '$1 == "FIGURE" && $2 == "virus_start_ns" {print $3}' "$dir/window_pass.log")
    end=$(awk '$1 == "FIGURE" && $2 == "virus_end_ns" {print $3}' "$dir/window_pass.log")
    if [ -z "$start" ] || [ -z "$end" ]; then
      echo "no virus window printed" > "$dir/error.txt"
      return
    fi
    window=(+power_from_ns="$start" +power_to_ns="$end")
  fi
  (cd "$root" && timeout 1800 "$binary" $plusargs +period_ns=0.943 +power_vcd="$dir/activity.vcd" \
    +power_scope="${scope//\//.}" +power_reset="$reset" "${window[@]}") \
    > "$dir/sim.log" 2>&1 || true
  if ! tail -n 20 "$dir/sim.log" | grep -q "^BENCH PASS"; then
    echo "bench run did not pass on the routed $level" > "$dir/error.txt"
    return
  fi
  awk '$1 == "POWER" && $2 == "window_ns" {print $3, $4}' "$dir/sim.log" > "$dir/window.txt"
}

if [ "${POWER_SIMULATE:-1}" = 1 ]; then
  mkdir -p "$work/sim"

  # Simulation sources
  # The kit has Verilog for its RVT cells only, so the simulated copy of the
  # netlist uses the RVT names, which have the same function. Instance and net
  # names are unchanged.
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$work/sim/netlist_rvt.v"
  if [ "$level" = tile ]; then
    # The routed tile takes its own module name, so that one tile alone runs
    # on gates while the other seven stay RTL.
    sed -i -E 's/^module carvel_tile \(/module carvel_tile_routed (/' "$work/sim/netlist_rvt.v"
    sed -E "s/^(\\s*)carvel_tile $instance \\(/\\1carvel_tile_routed $instance (/" \
      "$root/rtl/top/carvel_top.sv" > "$work/sim/carvel_top.sv.new"
    if cmp -s "$work/sim/carvel_top.sv.new" "$work/sim/carvel_top.sv"; then
      rm "$work/sim/carvel_top.sv.new"
    else
      mv "$work/sim/carvel_top.sv.new" "$work/sim/carvel_top.sv"
    fi
    for file in "$work/sim/netlist_rvt.v" "$work/sim/carvel_top.sv"; do
      if ! grep -q "carvel_tile_routed" "$file"; then
        echo "Error: could not rename the routed tile in $file"
        exit 1
      fi
    done
    cat > "$work/sim/visible.vlt.new" <<'VLT'
`verilator_config
public_flat_rd -module "carvel_tile_routed" -var "rst_n"
VLT
  else
    # The routed top replaces the top's RTL and instantiates the tiles, which
    # stay RTL.
    if [ "$(grep -c '^ *carvel_tile u_tile_[0-7] (' "$work/sim/netlist_rvt.v")" -ne 8 ] \
      || ! grep -q '^module carvel_top (' "$work/sim/netlist_rvt.v"; then
      echo "Error: $netlist is not a top with eight tiles"
      exit 1
    fi
    # Only the tiles' ports are traced, since the power tool needs the
    # activity of their outputs. Tracing stops at the end of the port list.
    tile_rtl=$root/rtl/tile/carvel_tile.sv
    ports_end=$(awk '/^\);/ {print NR; exit}' "$tile_rtl")
    if [ -z "$ports_end" ]; then
      echo "Error: no end of the port list in $tile_rtl"
      exit 1
    fi
    {
      echo '`verilator_config'
      echo 'public_flat_rd -module "carvel_tile" -var "rst_n"'
      echo 'tracing_off -file "*/rtl/lib/*"'
      for file in "$root"/rtl/tile/*.sv; do
        if [ "$file" != "$tile_rtl" ]; then
          echo "tracing_off -file \"*/rtl/tile/$(basename "$file")\""
        fi
      done
      echo "tracing_off -file \"*/rtl/tile/carvel_tile.sv\" -lines $((ports_end + 1))-$(wc -l < "$tile_rtl")"
    } > "$work/sim/visible.vlt.new"
  fi
  if cmp -s "$work/sim/visible.vlt.new" "$work/sim/visible.vlt"; then
    rm "$work/sim/visible.vlt.new"
  else
    mv "$work/sim/visible.vlt.new" "$work/sim/visible.vlt"
  fi
  python3 - "$root" "$work/sim" "$kit/verilog/stdcell" "$level" > "$work/sim/files.f" <<'PY'
import json, sys
root, sim, cells, level = sys.argv[1:]
design = json.load(open(f"{root}/designs/carvel_{level}.json"))
for group in ["SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "SIMPLE_RVT_TT_201020",
              "AO_RVT_TT_201020", "OA_RVT_TT_201020"]:
    print(f"{cells}/asap7sc7p5t_{group}.v")
print(f"{sim}/netlist_rvt.v")
for name in design["files"] + design["bench"]["files"]:
    if level == "tile" and name == "rtl/top/carvel_top.sv":
        print(f"{sim}/carvel_top.sv")
    elif not (level == "top" and name.startswith("rtl/top/")):
        print(f"{root}/{name}")
PY

  # Build, once for all runs
  binary=$work/sim/obj/bench
  newer=$(find "$netlist" "$here/power_compare.cpp" "$work/sim/visible.vlt" "$work/sim/carvel_top.sv" \
    "$root/rtl" "$root/tb" "$root/model" \
    -newer "$binary" 2>/dev/null | head -1 || true)
  if [ ! -x "$binary" ] || [ -n "$newer" ]; then
    (cd "$root" && verilator --cc --exe --build -j "$jobs" --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique --trace --trace-underscore --vpi \
      --output-groups "$jobs" --output-split-cfuncs 1000 \
      --Mdir "$work/sim/obj" --prefix Vbench --top-module carvel_tb -o bench \
      -Irtl/lib -Irtl/tile -Irtl/top -Imodel -Itb \
      "$here/power_compare.cpp" "$work/sim/visible.vlt" -f "$work/sim/files.f") \
      > "$work/sim/build.log" 2>&1 || { tail -20 "$work/sim/build.log"; echo "Error: the simulation build failed"; exit 1; }
  fi

  for plusargs in "${runs[@]}"; do
    throttle
    simulate "$plusargs" "$work/runs/$(run_name "$plusargs")" &
  done
  wait
fi

# Power from one activity file
estimate() {
  local dir=$1
  [ -f "$dir/error.txt" ] && return
  rm -f "$dir/power.log"
  if [ ! -s "$dir/activity.vcd" ]; then
    echo "no activity file" > "$dir/error.txt"
    return
  fi
  POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SDC=$sdc POWER_VCD=$dir/activity.vcd \
    POWER_DESIGN=$design POWER_SCOPE=$scope POWER_EXCLUDE=$exclude \
    timeout 1800 openroad -no_splash -no_init -threads 1 -exit "$here/power_compare.tcl" \
    > "$dir/power.log" 2>&1 || echo "power analysis failed" > "$dir/error.txt"
}

for plusargs in "${runs[@]}"; do
  throttle
  estimate "$work/runs/$(run_name "$plusargs")" &
done
wait

# Results
if [ -n "$exclude" ]; then
  echo "Power of the cells of $design other than $exclude"
fi
printf "%-22s %-22s %10s %10s\n" run window_ns annotated power_mW
status=0
virus_mw=""
highest_other=0
highest_name=""
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  dir=$work/runs/$name
  window=-
  if [ -f "$dir/window.txt" ]; then
    window=$(tr ' ' '-' < "$dir/window.txt")
  fi
  if [ -z "$exclude" ]; then
    vcd_pins=$(awk '$1 == "vcd" {print $2}' "$dir/power.log" 2>/dev/null || true)
    other_pins=$(awk '$1 == "unannotated" {print $2}' "$dir/power.log" 2>/dev/null || true)
    total_w=$(awk '$1 == "Total" && NF >= 5 {print $5}' "$dir/power.log" 2>/dev/null || true)
  else
    vcd_pins=$(awk '$1 == "own" && $2 == "pins" {print $3}' "$dir/power.log" 2>/dev/null || true)
    other_pins=$(awk '$1 == "own" && $2 == "pins" {print $4}' "$dir/power.log" 2>/dev/null || true)
    total_w=$(awk '$1 == "own" && $2 == "power" {print $6}' "$dir/power.log" 2>/dev/null || true)
    excluded=$(awk '$1 == "own" && $2 == "cells" {print $5}' "$dir/power.log" 2>/dev/null || true)
    if [ ! -f "$dir/error.txt" ] && [ "$excluded" != "$excluded_cells" ]; then
      echo "$exclude matched ${excluded:-no} instances, not $excluded_cells" > "$dir/error.txt"
    fi
  fi
  if [ ! -f "$dir/error.txt" ] && { [ -z "$vcd_pins" ] || [ -z "$other_pins" ] || [ -z "$total_w" ]; }; then
    echo "power report not understood" > "$dir/error.txt"
  fi
  if [ -f "$dir/error.txt" ]; then
    printf "%-22s %-22s %10s %10s  FAIL: %s\n" "$name" "$window" - - "$(cat "$dir/error.txt")"
    status=1
    continue
  fi
  share=$(awk -v a="$vcd_pins" -v b="$other_pins" 'BEGIN {printf "%.1f", 100 * a / (a + b)}')
  power_mw=$(awk -v w="$total_w" 'BEGIN {printf "%.3f", w * 1000}')
  note=""
  if awk -v s="$share" -v m="$min_annotated" 'BEGIN {exit !(s < m)}'; then
    note="  FAIL: activity on fewer than $min_annotated% of the pins"
    status=1
  fi
  printf "%-22s %-22s %9s%% %10s%s\n" "$name" "$window" "$share" "$power_mw" "$note"
  if [[ " $plusargs " == *" +test=virus "* ]]; then
    virus_mw=$power_mw
  elif awk -v p="$power_mw" -v h="$highest_other" 'BEGIN {exit !(p > h)}'; then
    highest_other=$power_mw
    highest_name=$name
  fi
done

if [ -z "$virus_mw" ]; then
  echo "Error: no power for the virus run"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "Error: some runs have no valid power"
  exit 1
fi
if ! awk -v v="$virus_mw" -v h="$highest_other" 'BEGIN {exit !(v > h)}'; then
  echo "Error: the virus run ($virus_mw mW) is not the highest, $highest_name draws $highest_other mW"
  exit 1
fi
if [ -z "$highest_name" ]; then
  echo "The virus run draws the most: $virus_mw mW, the only run in the list"
  exit 0
fi
echo "The virus run draws the most: $virus_mw mW, against $highest_other mW for $highest_name"
awk -v v="$virus_mw" -v h="$highest_other" -v n="$highest_name" \
  'BEGIN {printf "Virus margin over %s: %.3f mW", n, v - h; if (h > 0) printf ", %.1f%%", 100 * (v - h) / h; print ""}'
