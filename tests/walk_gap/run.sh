#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=$(realpath -m "${1:-build/walk_gap}")
stall=tests/cases/walker_stall_read.patch
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "walk gap: missing $cells" >&2; exit 1; }

# COPY WITH THE STALLED READ
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb models design.json "$work"/
if ! patch -d "$work" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$stall" > "$work/patch.log" 2>&1; then
  echo "FAIL $stall does not apply (log $work/patch.log)"
  exit 1
fi

# IDLE WALK RUN
cd "$work"
mapfile -t files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
log=$work/walk_idle.log
status=0
"$root/tools/sim.sh" --lib "$cells" --lib models/fakeram7_2048x39.v --lib models/fakeram_256x128.v \
  --top lfib_tb "${files[@]}" +test=walk_idle +period_ns="$period" > "$log" 2>&1 || status=$?

# The bench must fail, and on the read gap, not on something else
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
  echo "FAIL the bench passed with a walker read stalled (log $log)"
  exit 1
fi
if ! grep -q "walk read gap of" "$log"; then
  echo "FAIL the bench stopped (exit $status) without a walker read gap error (log $log)"
  exit 1
fi
grep -m 1 "walk read gap of" "$log"
grep -m 1 "BENCH FAIL" "$log" || true
echo "PASS the bench failed on the stalled walker read (exit $status)"
