#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=$(realpath -m "${1:-build/error_count}")
carry=tests/cases/label_uncorrectable_carry.patch
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cells" "$carry" tb/lfib_model_pkg.sv tests/error_count/lfib_count_tb.sv; do
  [ -f "$file" ] || { echo "error count: missing $file" >&2; exit 1; }
done
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# count_run TREE TEST LOG: runs the counter bench on the RTL of TREE and leaves its exit status in status
count_run() {
  local tree=$1 test=$2 log=$3
  local files
  mapfile -t files < <(cd "$tree" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  status=0
  (cd "$tree" && "$root/tools/sim.sh" --lib "$cells" --lib models/fakeram7_2048x39.v --lib models/fakeram_256x128.v \
    --top lfib_count_tb "${files[@]}" "$root/tb/lfib_model_pkg.sv" "$root/tests/error_count/lfib_count_tb.sv" \
    +test="$test" +period_ns="$period") > "$log" 2>&1 || status=$?
}

rm -rf "$work"
mkdir -p "$work"

# COUNTERS ON THE RTL
failed=0
for test in carry saturate; do
  count_run "$root" "$test" "$work/$test.log"
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$work/$test.log")" = "BENCH PASS" ]; then
    echo "PASS $test: $(grep -m 1 '^lookups:' "$work/$test.log")"
  else
    echo "FAIL $test (exit $status, log $work/$test.log)"
    grep -m 5 "^ERROR" "$work/$test.log" || true
    failed=1
  fi
done

# COPY WITH THE CARRY LOST
# The bench must fail on the uncorrectable label count, and not on something else.
mkdir -p "$work/carry_lost"
cp -r rtl models design.json "$work/carry_lost"/
if ! patch -d "$work/carry_lost" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$carry" > "$work/carry_lost/patch.log" 2>&1; then
  echo "FAIL $carry does not apply (log $work/carry_lost/patch.log)"
  exit 1
fi
count_run "$work/carry_lost" carry "$work/carry_lost.log"
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$work/carry_lost.log")" = "BENCH PASS" ]; then
  echo "FAIL the bench passed with the label uncorrectable count's carry lost (log $work/carry_lost.log)"
  failed=1
elif ! grep -q "LABEL_UNCORRECTABLE reads" "$work/carry_lost.log"; then
  echo "FAIL the bench stopped (exit $status) without a LABEL_UNCORRECTABLE error (log $work/carry_lost.log)"
  failed=1
else
  echo "PASS the bench failed with the carry lost: $(grep -m 1 'LABEL_UNCORRECTABLE reads' "$work/carry_lost.log")"
fi
exit "$failed"
