#!/bin/bash
# Proves a netlist equal to the RTL with scan held off.
# Usage: equivalence.sh TOP WORK NETLIST STAGES "PORTS" RTL...
set -euo pipefail

top=$1 work=$2 netlist=$3 stages=$4 ports=$5
shift 5

# The checker refuses a path through a symbolic link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
here=$(dirname "$(realpath "$0")")
root=$(dirname "$here")

# Reference and netlist without the ports that scan adds or rewires
# A hardened block's pin is named MODULE:PIN. Its connection is emptied on
# both sides, because the stitched chains drive the blocks' scan inputs
# from scan flops and lockup latches that the RTL does not have. In the
# netlist alone, each lockup latch becomes a buffer (LATCH=BUFFER), since it
# has no partner in the RTL and scan is held off.
remove=()
block_pins=()
for port in $ports; do
  case $port in
    *=*) ;;
    *:*) block_pins+=("$port") ;;
    *) remove+=(--remove-port "$port") ;;
  esac
done
libs=()
for lib in $KIT_SLOW_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libs[@]}" "${remove[@]}" --threads "${THREADS:-8}" \
  -o "$work/in/reference.v" --findings "$work/in/reference.found" "$@" > "$work/reference.log" 2>&1
if [ ${#block_pins[@]} -gt 0 ]; then
  python3 "$root/flow/common/remove_ports.py" "$work/in/reference.v" "$work/in/reference.v" "${block_pins[@]}"
fi
python3 "$root/flow/common/remove_ports.py" "$netlist" "$work/in/netlist.v" $ports
cp -r "$stages" "$work/in/stages"

list=$(printf "'%s', " $KIT_SLOW_LIBS)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${list%, }|" -e "s|@WALL@|${EQUIV_WALL:-1800}|" \
  -e "s|@THREADS@|${THREADS:-8}|" "$here/eqcheck.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict" eqcheck.log || tail -5 eqcheck.log
exit $status
