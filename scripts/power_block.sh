#!/bin/bash
# Power of every bench run over the whole block: each of the eight routed tiles and the routed top's own cells
# Usage: power_block.sh [--selftest | --activity OUT] WORK TILE_NETLIST TILE_SPEF TILE_SDC TOP_NETLIST TOP_SPEF TOP_SDC [RUN_LIST]
set -euo pipefail

mode=full
case ${1:-} in
  --selftest) mode=selftest; shift ;;
  --activity) mode=activity; out=$(realpath -m "${2:-}"); shift 2 ;;
esac
if [ $# -lt 7 ]; then
  echo "Usage: power_block.sh [--selftest | --activity OUT] WORK TILE_NETLIST TILE_SPEF TILE_SDC TOP_NETLIST TOP_SPEF TOP_SDC [RUN_LIST]"
  exit 1
fi
work=$(realpath -m "$1")
tile_netlist=$(realpath "$2")
tile_spef=$(realpath "$3")
tile_sdc=$(realpath "$4")
top_netlist=$(realpath "$5")
top_spef=$(realpath "$6")
top_sdc=$(realpath "$7")
run_list=${8:-}
here=$(dirname "$(realpath "$0")")
root=$(dirname "$here")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
jobs=${POWER_JOBS:-4}
simulate=${POWER_SIMULATE:-1}
ports=(0 1 2 3 4 5 6 7)
# A run without a period of its own takes the released one, since the bench
# keeps the first period that it is given.
released_period_ns=0.943
parts=(u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7 top)

run_name() {
  echo "$1" | sed -E 's/^\+//; s/ \+/,/g; s/[^A-Za-z0-9=,_.-]/_/g'
}

# Bad inputs
# The self-test reuses a full run in WORK. Parts that a case leaves alone
# keep their results from that run, and the spoiled part is analysed again
# over the virus and registers runs only. The swapped case gives tile 5 the
# registers run's activity in place of the virus's, the missing case takes
# away the registers run's activity of tile 2, the truncated case drops the
# virus row from the results of tile 7, and the inflated case raises the
# registers run to 99.999 mW in every part while their verdicts still read
# as passed, so that only the figures can catch it. All four must fail.
if [ "$mode" = selftest ]; then
  for part in "${parts[@]}"; do
    for name in test=virus test=registers; do
      if [ ! -s "$work/parts/$part/runs/$name/activity.vcd" ] || [ ! -s "$work/parts/$part/compare.log" ]; then
        echo "Error: the self-test needs a full run in $work first ($part has no results for $name)"
        exit 1
      fi
    done
  done
  cases=$work/selftest
  rm -rf "$cases"
  for name in swapped missing truncated inflated; do
    for part in "${parts[@]}"; do
      mkdir -p "$cases/$name/parts/$part"
      cp "$work/parts/$part/compare.log" "$work/parts/$part/status" "$cases/$name/parts/$part/"
    done
    printf "+test=virus\n+test=registers\n" > "$cases/$name/runs.txt"
  done

  spoil() {
    local name=$1 part=$2
    rm "$cases/$name/parts/$part/compare.log" "$cases/$name/parts/$part/status"
    for run in test=virus test=registers; do
      mkdir -p "$cases/$name/parts/$part/runs/$run"
      ln -s "$work/parts/$part/runs/$run/activity.vcd" "$cases/$name/parts/$part/runs/$run/activity.vcd"
      cp "$work/parts/$part/runs/$run/window.txt" "$cases/$name/parts/$part/runs/$run/"
    done
  }
  spoil swapped u_tile_5
  ln -sfn "$work/parts/u_tile_5/runs/test=registers/activity.vcd" \
    "$cases/swapped/parts/u_tile_5/runs/test=virus/activity.vcd"
  spoil missing u_tile_2
  rm "$cases/missing/parts/u_tile_2/runs/test=registers/activity.vcd"
  sed -i '/^test=virus /d' "$cases/truncated/parts/u_tile_7/compare.log"
  for part in "${parts[@]}"; do
    awk '$1 == "test=registers" && $4 ~ /^[0-9.]+$/ {sub(/[0-9.]+$/, "99.999")} {print}' \
      "$work/parts/$part/compare.log" > "$cases/inflated/parts/$part/compare.log"
  done

  results=()
  for name in swapped missing truncated inflated; do
    status=0
    POWER_SIMULATE=0 "$0" "$cases/$name" "$tile_netlist" "$tile_spef" "$tile_sdc" \
      "$top_netlist" "$top_spef" "$top_sdc" "$cases/$name/runs.txt" > "$cases/$name.log" 2>&1 || status=$?
    cat "$cases/$name.log"
    results+=("$status")
  done
  if [ "${results[0]}" -ne 1 ] \
    || ! grep -q "^Error: u_tile_5 failed its own comparison: the virus run .* is not the highest" "$cases/swapped.log"; then
    echo "Self-test failed: tile 5 with an idle activity file in place of the virus passed (exit ${results[0]})"
    exit 1
  fi
  if [ "${results[1]}" -ne 1 ] \
    || ! grep -q "^Error: u_tile_2 failed its own comparison: .*no activity file" "$cases/missing.log"; then
    echo "Self-test failed: tile 2 without an activity file passed (exit ${results[1]})"
    exit 1
  fi
  if [ "${results[2]}" -ne 1 ] || ! grep -q "^Error: u_tile_7 gives no power for test=virus" "$cases/truncated.log"; then
    echo "Self-test failed: a part without a virus figure passed (exit ${results[2]})"
    exit 1
  fi
  if [ "${results[3]}" -ne 1 ] || ! grep -q "^Error: block: the virus run .* is not the highest" "$cases/inflated.log"; then
    echo "Self-test failed: a run above the virus in the block total passed (exit ${results[3]})"
    exit 1
  fi
  echo "Self-test: the block comparison failed on a swapped tile, a missing activity file, a missing figure and an inflated total, as it should"
  exit 0
fi

for variable in POWER_LIBS POWER_LEFS POWER_TILE_LIB POWER_TILE_LEF; do
  if [ -z "${!variable:-}" ]; then
    echo "Error: $variable is not set (the kit's typical models and abstracts, and the tile's)"
    exit 1
  fi
done
tile_env=(POWER_LIBS="$POWER_LIBS" POWER_LEFS="$POWER_LEFS")
top_env=(POWER_LIBS="$POWER_LIBS $POWER_TILE_LIB" POWER_LEFS="$POWER_LEFS $POWER_TILE_LEF")

# Bench runs, one plusargs entry a line
# The virus activity goes to a folder of its own, so that it leaves the
# results of the full comparison alone. It comes from the virus entry of
# the run list when one is given, which may set its own period.
parts_dir=$work/parts
if [ "$mode" = activity ]; then
  virus_run=+test=virus
  if [ -n "$run_list" ]; then
    virus_run=$(grep -m1 -E '(^| )\+test=virus( |$)' "$run_list" || true)
    if [ -z "$virus_run" ]; then
      echo "Error: no virus run in $run_list"
      exit 1
    fi
  fi
  parts_dir=$work/virus
  run_list=$parts_dir/runs.txt
  mkdir -p "$parts_dir/top"
  echo "$virus_run" > "$run_list"
  if [ -d "$work/parts/top/sim" ] && [ ! -e "$parts_dir/top/sim" ]; then
    ln -s "$work/parts/top/sim" "$parts_dir/top/sim"
  fi
elif [ -z "$run_list" ]; then
  mkdir -p "$work"
  run_list=$work/runs.txt
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$root/designs/carvel_top.json" > "$run_list"
fi
mapfile -t runs < "$run_list"
if [ "${#runs[@]}" -eq 0 ]; then
  echo "Error: no runs in $run_list"
  exit 1
fi

throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
}

# Tile activity, port by port
# Eight routed tiles do not fit one simulation (the simulator flattens every
# instance, and the build ran past 16 GB), so the block runs as RTL with
# one routed tile beside it. That tile takes the inputs of the tile of the
# port chosen at run time and drives nothing, and every run goes once per
# port. The tiles' inputs do not depend on their outputs, so the routed copy
# switches as the tile of that port would.
window_pass() {
  local plusargs=$1 dir=$2
  (cd "$root" && timeout 1800 "$binary" $plusargs +period_ns=$released_period_ns) > "$dir/window_pass.log" 2>&1 || true
  local start end
  start=$(awk '$1 == "FIGURE" && $2 == "virus_start_ns" {print $3}' "$dir/window_pass.log")
  end=$(awk '$1 == "FIGURE" && $2 == "virus_end_ns" {print $3}' "$dir/window_pass.log")
  if [ -z "$start" ] || [ -z "$end" ]; then
    echo "no virus window printed" > "$dir/error.txt"
    return
  fi
  printf "virus_start_ns %s\nvirus_end_ns %s\n" "$start" "$end" > "$dir/virus_window.txt"
}

record_port() {
  local plusargs=$1 name=$2 port=$3
  local dir=$parts_dir/u_tile_$port/runs/$name
  local -a window=()
  rm -rf "$dir"
  mkdir -p "$dir"
  if [ -f "$work/sim/runs/$name/error.txt" ]; then
    cp "$work/sim/runs/$name/error.txt" "$dir/"
    return
  fi
  if [ -f "$work/sim/runs/$name/virus_window.txt" ]; then
    window=(+power_from_ns="$(awk '$1 == "virus_start_ns" {print $2}' "$work/sim/runs/$name/virus_window.txt")"
      +power_to_ns="$(awk '$1 == "virus_end_ns" {print $2}' "$work/sim/runs/$name/virus_window.txt")")
  fi
  echo "output $dir/activity.vcd TOP.carvel_tb.dut.u_tile_routed TOP.carvel_tb.dut.u_tile_$port" > "$dir/split.txt"
  (cd "$root" && timeout 1800 "$binary" $plusargs +period_ns=$released_period_ns +power_port="$port" \
    +power_split="$dir/split.txt" +power_scope=TOP.carvel_tb.dut.u_tile_routed \
    +power_reset=TOP.carvel_tb.dut.u_tile_routed.rst_n "${window[@]}") > "$dir/sim.log" 2>&1 || true
  if ! tail -n 20 "$dir/sim.log" | grep -q "^BENCH PASS"; then
    rm -f "$dir/activity.vcd"
    echo "bench run did not pass with the routed tile on port $port" > "$dir/error.txt"
    return
  fi
  if ! grep -q "^POWER stray_values [0-9]* unknown_records 0$" "$dir/sim.log" \
    || ! grep -q "^POWER window_ns " "$dir/sim.log"; then
    rm -f "$dir/activity.vcd"
    echo "the activity file of port $port is incomplete (see its sim.log)" > "$dir/error.txt"
    return
  fi
  awk '$1 == "POWER" && $2 == "window_ns" {print $3, $4}' "$dir/sim.log" > "$dir/window.txt"
}

if [ "$simulate" = 1 ]; then
  mkdir -p "$work/sim"

  # Simulation sources
  # The kit has Verilog for its RVT cells only, so the simulated copy of the
  # netlist uses the RVT names, which have the same function. Instance and
  # net names are unchanged.
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g; s/^module carvel_tile \(/module carvel_tile_routed (/' \
    "$tile_netlist" > "$work/sim/tile_rvt.v"
  if ! grep -q '^module carvel_tile_routed (' "$work/sim/tile_rvt.v"; then
    echo "Error: $tile_netlist is not the tile"
    exit 1
  fi

  # The routed copy goes at the end of the top's RTL. Its inputs are those of
  # u_tile_0 with the port number replaced by power_port, and its outputs
  # are left open.
  python3 - "$root/rtl/top/carvel_top.sv" "$root/rtl/tile/carvel_tile.sv" > "$work/sim/carvel_top.sv.new" <<'PY'
import re, sys
top, tile = (open(name).read() for name in sys.argv[1:])
header = tile[tile.index("module carvel_tile"):tile.index(");")]
inputs = set(re.findall(r"\binput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header))
outputs = set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header))
match = re.search(r"^  carvel_tile u_tile_0 \((.*?)\n  \);\n", top, re.S | re.M)
if not match or not inputs or not outputs:
    sys.exit("no instance u_tile_0 or no port list of carvel_tile")
connections = []
seen = set()
for port, signal in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(1)):
    seen.add(port)
    if port in outputs:
        connections.append(f"    .{port} ()")
    elif port in inputs:
        signal = re.sub(r"\[(\d+\*)?0( \+:[^\]]*)?\]", lambda index: f"[{index.group(1) or ''}power_port{index.group(2) or ''}]",
                        signal.strip())
        connections.append(f"    .{port} ({signal})")
    else:
        sys.exit(f"port {port} of u_tile_0 is in no direction")
if seen != inputs | outputs:
    sys.exit("u_tile_0 does not connect every port of carvel_tile")
shadow = ("\n  // Routed copy of one tile for the power comparison (simulation only)\n"
          "  int unsigned power_port;\n"
          "  initial if (!$value$plusargs(\"power_port=%d\", power_port)) power_port = 0;\n\n"
          "  carvel_tile_routed u_tile_routed (\n" + ",\n".join(connections) + "\n  );\n")
end = top.rindex("endmodule")
print("// Generated by scripts/power_block.sh from rtl/top/carvel_top.sv\n" + top[:end] + shadow + "\n" + top[end:], end="")
PY
  if cmp -s "$work/sim/carvel_top.sv.new" "$work/sim/carvel_top.sv"; then
    rm "$work/sim/carvel_top.sv.new"
  else
    mv "$work/sim/carvel_top.sv.new" "$work/sim/carvel_top.sv"
  fi
  printf '`verilator_config\npublic_flat_rd -module "carvel_tile_routed" -var "rst_n"\n' > "$work/sim/visible.vlt.new"
  if cmp -s "$work/sim/visible.vlt.new" "$work/sim/visible.vlt"; then
    rm "$work/sim/visible.vlt.new"
  else
    mv "$work/sim/visible.vlt.new" "$work/sim/visible.vlt"
  fi
  python3 - "$root" "$work/sim" "$kit/verilog/stdcell" > "$work/sim/files.f" <<'PY'
import json, sys
root, sim, cells = sys.argv[1:]
design = json.load(open(f"{root}/designs/carvel_top.json"))
for group in ["SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "SIMPLE_RVT_TT_201020",
              "AO_RVT_TT_201020", "OA_RVT_TT_201020"]:
    print(f"{cells}/asap7sc7p5t_{group}.v")
print(f"{sim}/tile_rvt.v")
for name in design["files"] + design["bench"]["files"]:
    print(f"{sim}/carvel_top.sv" if name == "rtl/top/carvel_top.sv" else f"{root}/{name}")
PY

  # Build, once for all runs
  binary=$work/sim/obj/bench
  newer=$(find "$tile_netlist" "$here/power_compare.cpp" "$work/sim/visible.vlt" "$work/sim/carvel_top.sv" \
    "$root/rtl" "$root/tb" "$root/model" -newer "$binary" 2>/dev/null | head -1 || true)
  if [ ! -x "$binary" ] || [ -n "$newer" ]; then
    (cd "$root" && verilator --cc --exe --build -j "$jobs" --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique --trace --trace-underscore --vpi \
      --output-groups "$jobs" --output-split-cfuncs 1000 \
      --Mdir "$work/sim/obj" --prefix Vbench --top-module carvel_tb -o bench \
      -Irtl/lib -Irtl/tile -Irtl/top -Imodel -Itb \
      "$here/power_compare.cpp" "$work/sim/visible.vlt" -f "$work/sim/files.f") \
      > "$work/sim/build.log" 2>&1 || { tail -20 "$work/sim/build.log"; echo "Error: the simulation build failed"; exit 1; }
  fi

  # The virus windows first, then every run on every port
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    rm -rf "$work/sim/runs/$name"
    mkdir -p "$work/sim/runs/$name"
    if [[ " $plusargs " == *" +test=virus "* ]]; then
      throttle
      window_pass "$plusargs" "$work/sim/runs/$name" &
    fi
  done
  wait
  for part in "${parts[@]}"; do
    mkdir -p "$parts_dir/$part"
    rm -f "$parts_dir/$part/compare.log" "$parts_dir/$part/status"
  done
  for plusargs in "${runs[@]}"; do
    for port in "${ports[@]}"; do
      throttle
      record_port "$plusargs" "$(run_name "$plusargs")" "$port" &
    done
  done
  wait
fi

# Power of each part over every run
# Each tile is taken on the routed tile netlist with its own activity. The
# top's own cells come from the top-level comparison, which simulates the
# routed top with the tiles as RTL (and only when this script simulates).
# Parts with results already in place are kept, which only the self-test
# relies on.
for part in "${parts[@]}"; do
  dir=$parts_dir/$part
  mkdir -p "$dir"
  if [ -s "$dir/compare.log" ] && [ -s "$dir/status" ]; then
    continue
  fi
  status=0
  if [ "$part" = top ]; then
    env "${top_env[@]}" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" POWER_SIMULATE="$simulate" POWER_JOBS="$jobs" \
      "$here/power_compare.sh" --level top "$dir" "$top_netlist" "$top_spef" "$top_sdc" "$run_list" \
      > "$dir/compare.log" 2>&1 || status=$?
  elif [ "$mode" = activity ]; then
    continue
  else
    env "${tile_env[@]}" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" POWER_SIMULATE=0 POWER_JOBS="$jobs" \
      "$here/power_compare.sh" --level tile --instance "$part" "$dir" "$tile_netlist" "$tile_spef" "$tile_sdc" "$run_list" \
      > "$dir/compare.log" 2>&1 || status=$?
  fi
  echo "$status" > "$dir/status"
done

# Virus activity for the power grid analysis
# The files are hard links where the file system allows, since each VCD
# runs to hundreds of MB. A later run replaces the work files and leaves
# these alone.
if [ "$mode" = activity ]; then
  virus=$(run_name "$virus_run")
  for part in "${parts[@]}"; do
    if [ ! -s "$parts_dir/$part/runs/$virus/activity.vcd" ] || [ ! -s "$parts_dir/$part/runs/$virus/window.txt" ]; then
      echo "Error: no virus activity for $part ($(cat "$parts_dir/$part/runs/$virus/error.txt" 2>/dev/null || echo "see $parts_dir/$part"))"
      exit 1
    fi
  done
  mkdir -p "$out"
  link_or_copy() {
    ln -f "$1" "$2" 2>/dev/null || cp "$1" "$2"
  }
  link_or_copy "$parts_dir/top/runs/$virus/activity.vcd" "$out/top.vcd"
  for port in "${ports[@]}"; do
    link_or_copy "$parts_dir/u_tile_$port/runs/$virus/activity.vcd" "$out/tile_$port.vcd"
  done
  tile_md5=$(md5sum < "$tile_netlist" | cut -d' ' -f1)
  # A virus run without its own period runs at the released one
  period=$(grep -oE '(^| )\+period_ns=[0-9.]+' <<< "$virus_run" | head -1 | cut -d= -f2 || true)
  {
    echo "# Generated by scripts/power_block.sh from the bench run $virus_run"
    cat "$work/sim/runs/$virus/virus_window.txt"
    echo "period_ns ${period:-$released_period_ns}"
    echo "# file, scope, netlist and its MD5, recorded window in ns"
    echo "top.vcd TOP/carvel_tb/dut $top_netlist $(md5sum < "$top_netlist" | cut -d' ' -f1)" \
      "$(cat "$parts_dir/top/runs/$virus/window.txt")"
    for port in "${ports[@]}"; do
      echo "tile_$port.vcd TOP/carvel_tb/dut/u_tile_$port $tile_netlist $tile_md5" \
        "$(cat "$parts_dir/u_tile_$port/runs/$virus/window.txt")"
    done
  } > "$out/window.txt"
  ls -l "$out"
  exit 0
fi

# Block table
# Each part's own verdict stands, and the figures are checked again here so
# that a part's log that lost a row or a verdict fails as well.
status=0
for part in "${parts[@]}"; do
  dir=$parts_dir/$part
  if [ "$(cat "$dir/status" 2>/dev/null)" != 0 ]; then
    reason=$(grep -E "^Error|FAIL" "$dir/compare.log" | sed -E 's/^Error: //; s/  +/ /g' | head -3 | paste -sd ';' || true)
    echo "Error: $part failed its own comparison: ${reason:-no reason given}"
    status=1
  else
    echo "$part: $(grep -m1 "^The virus run draws the most" "$dir/compare.log" || echo "no verdict")"
  fi
done
python3 - "$run_list" "$parts_dir" "${parts[@]}" <<'PY' || status=1
import re, sys
run_list, parts_dir, *parts = sys.argv[1:]
names = []
virus = None
for line in open(run_list):
    line = line.strip()
    if line:
        names.append(re.sub(r"[^A-Za-z0-9=,_.-]", "_", re.sub(r" \+", ",", line.lstrip("+"))))
        if "+test=virus" in line.split():
            virus = names[-1]
power = {}
windows = {}
failed = False
for part in parts:
    for line in open(f"{parts_dir}/{part}/compare.log"):
        fields = line.split()
        if len(fields) == 4 and fields[2].endswith("%") and re.fullmatch(r"[0-9]+\.[0-9]+", fields[3]):
            power[(fields[0], part)] = float(fields[3])
            windows.setdefault(fields[0], {})[part] = fields[1]
for name in names:
    for part in parts:
        if (name, part) not in power:
            print(f"Error: {part} gives no power for {name}")
            failed = True
if failed:
    sys.exit(1)

# The parts come from separate simulations of the same run, which must
# cover the same window, or the total would mix two workloads.
for name in names:
    seen = sorted(set(windows[name].values()))
    if len(seen) > 1:
        print(f"Error: {name} was recorded over different windows: " +
              ", ".join(f"{part} {window}" for part, window in windows[name].items()))
        failed = True
if failed:
    sys.exit(1)
if virus is None:
    print("Error: no virus run in the run list")
    sys.exit(1)

print("Power of the eight routed tiles and the routed top's own cells (mW, TT), windows in ns")
header = ["run"] + [part.replace("u_tile_", "tile ") for part in parts] + ["block", "window"]
print(f"{header[0]:<20}" + "".join(f"{column:>9}" for column in header[1:-1]) + f"  {header[-1]}")
totals = {}
for name in names:
    figures = [power[(name, part)] for part in parts]
    totals[name] = sum(figures)
    print(f"{name:<20}" + "".join(f"{figure:9.3f}" for figure in figures) + f"{totals[name]:9.3f}"
          + f"  {windows[name]['top']}")

for column in parts + ["block"]:
    table = totals if column == "block" else {name: power[(name, column)] for name in names}
    others = {name: value for name, value in table.items() if name != virus}
    if not others:
        continue
    highest = max(others, key=others.get)
    if table[virus] <= others[highest]:
        print(f"Error: {column}: the virus run ({table[virus]:.3f} mW) is not the highest, "
              f"{highest} draws {others[highest]:.3f} mW")
        failed = True
if failed:
    sys.exit(1)
others = {name: value for name, value in totals.items() if name != virus}
if others:
    highest = max(others, key=others.get)
    print(f"The virus run draws the most in every part and in total: {totals[virus]:.3f} mW, "
          f"against {others[highest]:.3f} mW for {highest} "
          f"({100 * (totals[virus] - others[highest]) / others[highest]:.1f}% more)")
PY

# Space
# The tiles' activity files take about 25 GB over all runs. Those of the
# virus and registers runs stay for the self-test, and the rest go unless
# POWER_KEEP_ACTIVITY=1.
if [ "$simulate" = 1 ] && [ "${POWER_KEEP_ACTIVITY:-0}" != 1 ]; then
  for part in "${parts[@]:0:8}"; do
    for dir in "$parts_dir/$part"/runs/*/; do
      case $(basename "$dir") in
        test=virus | test=virus,* | test=registers | test=registers,*) ;;
        *) rm -f "$dir/activity.vcd" ;;
      esac
    done
  done
fi

if [ "$status" -ne 0 ]; then
  echo "Error: the block comparison failed"
  exit 1
fi
