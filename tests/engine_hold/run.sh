#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=$(realpath -m "${1:-build/engine_hold}")
flip=tests/cases/engine_read_data_flip.patch
message="engine request or injection value changed while busy"
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "engine hold: missing $cells" >&2; exit 1; }

# ECC RUN
# The ecc run reads both tables, and no read result shows the flipped bit, so only the hold check
# can fail the patched copy.
run_ecc() {
  local dir=$1 log=$2 status=0
  local files period
  mapfile -t files < <(cd "$dir" && python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
  period=$(cd "$dir" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
  (cd "$dir" && "$root/tools/sim.sh" --lib "$cells" --lib models/fakeram7_2048x39.v --lib models/fakeram_256x128.v \
    --top lfib_tb "${files[@]}" +test=ecc +period_ns="$period") > "$log" 2>&1 || status=$?
  return "$status"
}

rm -rf "$work"
mkdir -p "$work/clean" "$work/flip"

# CLEAN SOURCES
cp -r rtl tb models design.json "$work/clean"/
status=0
run_ecc "$work/clean" "$work/clean.log" || status=$?
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$work/clean.log")" != "BENCH PASS" ] || grep -q "$message" "$work/clean.log"; then
  echo "FAIL the clean sources do not pass (exit $status, log $work/clean.log)"
  exit 1
fi
echo "PASS the clean sources pass the ecc run"

# COPY WITH THE FLIPPED BIT
cp -r rtl tb models design.json "$work/flip"/
if ! patch -d "$work/flip" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$flip" > "$work/patch.log" 2>&1; then
  echo "FAIL $flip does not apply (log $work/patch.log)"
  exit 1
fi
log=$work/flip.log
status=0
run_ecc "$work/flip" "$log" || status=$?

# The run must fail, and on the engine's hold check, not on something else
if [ "$status" -eq 0 ]; then
  echo "FAIL the bench exited 0 with the request data changed during reads (log $log)"
  exit 1
fi
if ! grep -q "$message" "$log"; then
  echo "FAIL the bench stopped (exit $status) without the engine hold error (log $log)"
  exit 1
fi
grep -m 1 -A 1 "$message" "$log"
echo "PASS the bench failed on the request data changed during reads (exit $status)"
