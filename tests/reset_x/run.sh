#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/reset_x/run.sh [--work DIR] [--seed N] [--netlist FILE | SOURCE...]"

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/reset_x
netlist=""
seed=""
sources=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work)
      work=$2
      shift 2
      ;;
    --netlist)
      netlist=$2
      shift 2
      ;;
    --seed)
      seed=$2
      shift 2
      ;;
    -*)
      echo "$usage" >&2
      exit 2
      ;;
    *)
      sources+=("$1")
      shift
      ;;
  esac
done

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# START STATE
# With a seed the design starts from random two-state values instead of X.
# Run it too, because in four states an unknown clock gate enable still gives
# the gated flops an edge, which hides a reset held off by a closed gate.
simulator_options=()
if [ -n "$seed" ]; then
  simulator_options+=(--seed "$seed" --random-start lfib)
fi

# DESIGN SOURCES
libraries=()
if [ -n "$netlist" ]; then
  [ ${#sources[@]} -eq 0 ] || { echo "$usage" >&2; exit 2; }
  sources=("$netlist")
  simulator_options+=(--gates)
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    libraries+=(--lib "$model")
  done

  # The platform has Verilog models for RVT cells only. LVT and SLVT cells have
  # the same functions, so renamed copies in the work folder stand in.
  mkdir -p "$work/cell_models"
  for flavour in L SL; do
    for model in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v; do
      copy=$work/cell_models/$(basename "$model" .v)_$flavour.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
      libraries+=(--lib "$copy")
    done
  done
else
  if [ ${#sources[@]} -eq 0 ]; then
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  fi
  libraries+=(--lib "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

for model in models/fakeram7_2048x39.v models/fakeram_256x128.v; do
  libraries+=(--lib "$model")
done

for file in "${sources[@]}" tests/reset_x/lfib_reset_x_tb.sv; do
  [ -f "$file" ] || { echo "reset_x: missing $file" >&2; exit 1; }
done
for model in "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" models/fakeram7_2048x39.v models/fakeram_256x128.v; do
  [ -f "$model" ] || { echo "reset_x: missing $model" >&2; exit 1; }
done

# SIMULATION
mkdir -p "$work"
log=$work/reset_x.log
status=0
tools/sim.sh "${simulator_options[@]}" "${libraries[@]}" --top lfib_reset_x_tb \
  "${sources[@]}" tests/reset_x/lfib_reset_x_tb.sv > "$log" 2>&1 || status=$?

grep '^reset_x:' "$log" || true

# The PASS line is required as well as a zero exit, so a run that stops
# early or never reaches the check cannot pass.
if [ "$status" -ne 0 ] || ! grep -q '^reset_x: PASS' "$log"; then
  echo "reset_x: FAIL (exit $status, log $log)" >&2
  exit 1
fi
