#!/bin/bash
# Scan shift run of a routed netlist in poppy.
# Usage: shift.sh WORK tile|top NETLIST [TILE_NETLIST]
set -euo pipefail

work=$(realpath -m "$1") level=$2 netlist=$3 tile_netlist=${4:-}
here=$(dirname "$(realpath "$0")")
root=$(dirname "$here")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${SHIFT_THREADS:-1}
chains=8

case $level in
  tile) defines=() ;;
  top)
    defines=(-D SHIFT_TOP)
    if [ -z "$tile_netlist" ]; then
      echo "Error: the top needs the tile netlist as well"
      exit 1
    fi
    ;;
  *) echo "Error: level must be tile or top, not $level"; exit 1 ;;
esac
for file in "$netlist" $tile_netlist; do
  if [ ! -s "$file" ]; then
    echo "Error: netlist $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$work"

# Storage cells with a 10 ps clock-to-output delay
# The clock tree has no delay here. Where two neighbours in a chain take the
# edge through different numbers of buffers or gates, which of them moves
# first would otherwise rest on the simulator's event order. The delay goes
# into a copy, and every storage cell must get it.
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_delayed.v"
modules=$(grep -cE "^module " "$work/seq_delayed.v")
gates=$(grep -cE "^module ICG" "$work/seq_delayed.v")
delayed=$(grep -cE "^\s*buf #0\.01 \(" "$work/seq_delayed.v")
if [ "$delayed" -ne $((modules - gates)) ]; then
  echo "Error: $delayed of $((modules - gates)) storage cell models took the output delay"
  exit 1
fi

# Kit cell models, read as a library
# The kit has Verilog for its RVT cells only.
{
  echo "-v $work/seq_delayed.v"
  for group in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
    echo "-v $cells/asap7sc7p5t_$group.v"
  done
} > "$work/files.f"

# The netlists' LVT and SLVT cells run on the RVT models, which have the
# same function, so the copies take the RVT names.
rvt() {
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$1" > "$2"
  echo "$2" >> "$work/files.f"
}
if [ "$level" = top ]; then
  rvt "$tile_netlist" "$work/tile_rvt.v"
fi
rvt "$netlist" "$work/${level}_rvt.v"
echo "$root/tb/scan_shift_tb.sv" >> "$work/files.f"

# Scan flops, with each tile instance counted at the top
count_cells() {
  grep -cE "^\s*$1\w*_ASAP7_75t_R\s" "$2" || true
}
flops=$(count_cells SDF "$work/${level}_rvt.v")
plain=$(count_cells DFF "$work/${level}_rvt.v")
if [ "$level" = top ]; then
  tiles=$(grep -cE "^\s*carvel_tile\s" "$work/top_rvt.v" || true)
  tile_flops=$(count_cells SDF "$work/tile_rvt.v")
  plain=$((plain + tiles * $(count_cells DFF "$work/tile_rvt.v")))
  echo "Scan flops: $flops in the top and $tile_flops in each of $tiles tiles"
  flops=$((flops + tiles * tile_flops))
else
  echo "Scan flops: $flops"
fi
if [ "$flops" -lt "$chains" ]; then
  echo "Error: $flops scan flops for $chains chains"
  exit 1
fi
if [ "$plain" -ne 0 ]; then
  echo "Error: $plain flops without scan, which no chain can reach"
  exit 1
fi

# Shift length
# The window after a lag must be longer than the lag itself. The default
# allows a chain 25% longer than the mean, and SHIFT_CYCLES sets any other.
mean=$(((flops + chains - 1) / chains))
cycles=${SHIFT_CYCLES:-$((mean * 5 / 2 + 256))}

# SHIFT_TIMEOUT bounds the run in seconds, and a run cut off fails.
status=0
start=$(date +%s)
timeout "${SHIFT_TIMEOUT:-1800}" poppy sim -f "$work/files.f" --top scan_shift_tb "${defines[@]}" --timescale 1ns/1ps --seed 1 \
  --threads "$threads" -nospecify +shift_cycles="$cycles" +scan_flops="$flops" > "$work/sim.log" 2>&1 || status=$?
echo "Simulation: $(($(date +%s) - start)) s, $cycles cycles, exit $status"
grep -E "^(shift|Chain|Count)" "$work/sim.log" || true

# Only a complete report that ends in the pass line passes.
lines=$(grep -cE "^Chain [0-9]+: " "$work/sim.log" || true)
if [ "$status" -ne 0 ] || [ "$lines" -ne "$chains" ] || ! grep -qE "^shift: PASS" "$work/sim.log"; then
  tail -5 "$work/sim.log"
  echo "Error: scan shift failed with $lines of $chains chains reported (exit $status), see $work/sim.log"
  exit 1
fi
