#!/bin/bash
# Sequential proofs that a mutant of the tile leaves every output as it was
# Usage: mutant_proof.sh reference FOLDER RTL...
#        mutant_proof.sh eqcheck FOLDER ORIGINAL
#        mutant_proof.sh lockstep FOLDER ORIGINAL PROBE [WHERE SEPARATE FREE]
set -euo pipefail

step=$1
mkdir -p "$2"
folder=$(realpath "$2")
shift 2
here=$(dirname "$(realpath "$0")")
root=$(dirname "$here")
top=carvel_tile
gate=ICGx2_ASAP7_75t_R
threads=${THREADS:-8}
wall=${MUTANT_WALL:-1800}
depth=${MUTANT_DEPTH:-40}

# Flat design in Yosys's word-level cells, then as JSON with each clock gate
# folded into the enable of its registers and scan_en held at 0
reference() {
  local libs=()
  for lib in $KIT_SLOW_LIBS; do
    libs+=(--lib "$lib")
  done
  gatesyn ref --top $top "${libs[@]}" --threads "$threads" -o "$folder/reference.v" \
    --findings "$folder/reference.found" "$@" > "$folder/reference.log" 2>&1
  printf '(* blackbox *)\nmodule %s (output GCLK, input CLK, input ENA, input SE);\nendmodule\n' $gate \
    > "$folder/gate_box.v"
  yosys -q -l "$folder/read.log" -p "read_verilog $folder/gate_box.v; read_verilog -icells $folder/reference.v;
    hierarchy -top $top; opt_clean; write_json $folder/read.json" > /dev/null 2>&1
  python3 "$root/scripts/clock_gates_as_enables.py" "$folder/read.json" "$folder/reference.json" \
    --top $top --gate $gate --tie scan_en=0 > "$folder/enables.log"
}

# AIGER from zero in every register, so the proof starts where sign-off's does
aiger() {
  local design=$1 module=$2 stem=$3
  yosys -q -l "$stem.log" -p "read_json $design; hierarchy -top $module; techmap; opt -fast; dffunmap;
    aigmap; setundef -undriven -zero; setundef -zero; setundef -init -zero; opt_clean;
    write_aiger -zinit -map $stem.map $stem.aig" > /dev/null 2>&1
}

lockstep() {
  local result=$1
  shift
  python3 "$root/scripts/mutant_lockstep.py" "$original/reference.json" "$folder/reference.json" \
    "$result.json" --top $top "$@" > "$result.txt"
  aiger "$result.json" lockstep "$result"
}

abc() {
  local log=$1
  shift
  ( cd "$work" && timeout $((wall + 300)) yosys-abc -c "$*" > "$log" 2>&1 ) || true
}

# Counterexample of a lock-step model, tried on two whole copies of the tile
replay() {
  local trace=$1 map=$2
  if [ ! -f "$work/miter.aig" ]; then
    yosys -q -l "$work/miter.log" -p "read_json $original/reference.json; rename $top gold;
      read_json $folder/reference.json; rename $top gate; miter -equiv -flatten -make_outputs gold gate miter;
      hierarchy -top miter; techmap; opt -fast; dffunmap; aigmap; setundef -undriven -zero; setundef -zero;
      setundef -init -zero; opt_clean; write_aiger -zinit -map $work/miter.map $work/miter.aig" > /dev/null 2>&1
  fi
  python3 "$root/scripts/aiger_replay.py" "$work/miter.aig" "$work/miter.map" "$trace" "$map" \
    --quiet rst_n=1 in_valid=0 in_sof=0 in_eof=0 --inputs "$work/counterexample.txt"
}

case $step in
  reference)
    reference "$@"
    ;;

  eqcheck)
    original=$(realpath "$1")
    # The checker refuses a path through a symbolic link and inputs in its own folder.
    work=$folder/eqcheck
    rm -rf "$work"
    mkdir -p "$work/in"
    cp "$original/reference.v" "$original/reference.v.boxes" "$work/in/"
    cp "$folder/synth/netlist.v" "$work/in/netlist.v"
    cp -r "$folder/synth/stages" "$work/in/stages"
    list=$(printf "'%s', " $KIT_SLOW_LIBS)
    sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${list%, }|" -e "s|@WALL@|${MUTANT_EQUIV_WALL:-1500}|" \
      -e "s|@THREADS@|$threads|" "$here/mutant_eqcheck.yaml.in" > "$work/job.yaml"
    status=0
    start=$SECONDS
    ( cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1 ) || status=$?
    {
      echo "eqcheck exit $status after $((SECONDS - start)) s"
      grep -m1 "Verdict" "$work/eqcheck.log" || tail -n 3 "$work/eqcheck.log"
    } > "$folder/eqcheck.txt"
    cat "$folder/eqcheck.txt"
    ;;

  lockstep)
    original=$(realpath "$1") probe=$2 where=${3:--} separate=${4:--} free=${5:--}
    work=$folder/lockstep
    rm -rf "$work"
    mkdir -p "$work"
    report=$folder/lockstep.txt
    : > "$report"
    start=$SECONDS
    finish() {
      echo "verdict: $1, $((SECONDS - start)) s" >> "$report"
      cat "$report"
      exit 0
    }
    outcome() {
      grep -E "Invariant F|Property proved|was asserted|Reached timeout|UNDECIDED" "$1" \
        | sed "s/^/$2: /" >> "$report" || true
      grep -q "Property proved" "$1"
    }
    if [ "$probe" = "-" ]; then
      activation=(--check registers)
    else
      activation=(--probe "$probe" --check activation)
    fi

    # The mutated logic must reach the rest of the tile through the probe alone.
    if [ "$probe" != "-" ]; then
      lockstep "$work/cut" --probe "$probe" --check cut
      abc "$work/cut.abc.log" "read_aiger cut.aig; comb; cone -O 0; strash; iprove"
      if ! grep -q "^UNSATISFIABLE" "$work/cut.abc.log"; then
        echo "cut: the mutant differs beside $probe" >> "$report"
        finish undecided
      fi
      echo "cut: $probe carries every difference (combinational proof)" >> "$report"
    fi

    # Bounded search for a difference outside reset, replayed on two whole copies
    lockstep "$work/search" "${activation[@]}" --when rst_n=1
    abc "$work/search.abc.log" "read_aiger search.aig; &get; &scl; &fraig; &scl; &put;
      bmc3 -F $depth -T $((wall / 5)); write_cex -n search.cex"
    if grep -q "was asserted" "$work/search.abc.log"; then
      grep -m1 "was asserted" "$work/search.abc.log" | sed 's/^/search: /' >> "$report"
      if replay "$work/search.cex" "$work/search.map" > "$work/search.replay"; then
        sed 's/^/replay: /' "$work/search.replay" >> "$report"
        finish "counterexample (inputs in lockstep/counterexample.txt)"
      fi
      sed 's/^/replay: /' "$work/search.replay" >> "$report"
    else
      grep -m1 -E "No output|Reached" "$work/search.abc.log" | sed 's/^/search: /' >> "$report" || true
    fi

    # Unbounded proof from the start of zeros, reset included
    if [ "$where" != "-" ]; then
      activation+=(--when "$where")
    fi
    lockstep "$work/proof" "${activation[@]}"
    abc "$work/proof.abc.log" "read_aiger proof.aig; &get; &scl; &fraig; &scl; &ps; &put;
      pdr -T $wall; write_cex -n proof.cex"
    if ! outcome "$work/proof.abc.log" proof; then
      if grep -q "was asserted" "$work/proof.abc.log" && [ -s "$work/proof.cex" ]; then
        if replay "$work/proof.cex" "$work/proof.map" > "$work/proof.replay"; then
          sed 's/^/replay: /' "$work/proof.replay" >> "$report"
          finish "counterexample (inputs in lockstep/counterexample.txt)"
        fi
        sed 's/^/replay: /' "$work/proof.replay" >> "$report"
      fi
      finish undecided
    fi
    if [ "$where" = "-" ]; then
      finish "proved equal"
    fi

    # Outside WHERE the probe may differ, so the register groups it feeds are
    # kept in two copies, with the proof above as an assumption. The upstream
    # data path is cut into free inputs, which only adds behaviour.
    lockstep "$work/copies" --probe "$probe" --check registers --assume "$where" \
      --separate "$separate" --free "$free"
    abc "$work/copies.abc.log" "read_aiger copies.aig; fold; &get; &scl; &fraig; &scl; &ps; &put;
      pdr -T $wall; write_cex -n copies.cex"
    if outcome "$work/copies.abc.log" copies; then
      finish "proved equal"
    fi
    finish undecided
    ;;

  *)
    echo "unknown step $step" >&2
    exit 2
    ;;
esac
