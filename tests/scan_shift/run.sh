#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/scan_shift/run.sh [--work DIR] [--netlist FILE] [--chains FILE]"

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=build/scan_shift
netlist=build/pnr/2_place.v
chains=build/pnr/scan_chains.txt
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
    --chains)
      chains=$2
      shift 2
      ;;
    *)
      echo "$usage" >&2
      exit 2
      ;;
  esac
done

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

for file in "$netlist" "$chains" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/empty.v" \
            models/fakeram7_2048x39.v models/fakeram_256x128.v tests/scan_shift/lfib_scan_tb.sv; do
  [ -f "$file" ] || { echo "scan_shift: FAIL, missing $file" >&2; exit 1; }
done

mkdir -p "$work/cell_models"
log=$work/scan_shift.log
rm -f "$log" "$work/lfib_scan_chains_pkg.sv" "$work/lfib_scan_stages.sv"

# CHAIN LIST
python3 tests/scan_shift/chain_list.py "$chains" "$netlist" \
  --package "$work/lfib_scan_chains_pkg.sv" --probes "$work/lfib_scan_stages.sv" \
  || { echo "scan_shift: FAIL, chain list $chains rejected" >&2; exit 1; }

# CELL MODELS
# The platform has models for RVT cells only. LVT and SLVT cells have the same functions, so
# renamed copies stand in.
libraries=()
for model in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v; do
  libraries+=(--lib "$model")
  for flavour in L SL; do
    copy=$work/cell_models/$(basename "$model" .v)_$flavour.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    libraries+=(--lib "$copy")
  done
done
libraries+=(--lib models/fakeram7_2048x39.v --lib models/fakeram_256x128.v)

# SIMULATION
status=0
tools/sim.sh --gates "${libraries[@]}" --top lfib_scan_tb "$work/lfib_scan_chains_pkg.sv" \
  "$work/lfib_scan_stages.sv" "$netlist" tests/scan_shift/lfib_scan_tb.sv > "$log" 2>&1 || status=$?

grep 'scan_shift:' "$log" || true

# The PASS line is required as well as a zero exit, so a run that stops early cannot pass.
if [ "$status" -ne 0 ] || ! grep -q '^scan_shift: PASS' "$log"; then
  echo "scan_shift: FAIL (exit $status, log $log)" >&2
  exit 1
fi
