#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${1:-build/bench_4state}
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mapfile -t files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ ${#runs[@]} -gt 0 ] || { echo "bench: no runs in design.json" >&2; exit 1; }
for file in "${files[@]}" "$cells" models/fakeram7_2048x39.v models/fakeram_256x128.v; do
  [ -f "$file" ] || { echo "bench: missing $file" >&2; exit 1; }
done

mkdir -p "$work"
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  log=$work/$name.log
  status=0
  # shellcheck disable=SC2086
  tools/sim.sh --lib "$cells" --lib models/fakeram7_2048x39.v --lib models/fakeram_256x128.v \
    --top lfib_tb "${files[@]}" $run +period_ns="$period" > "$log" 2>&1 || status=$?
  # A run that stops early or never reaches its end must not pass.
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run (exit $status, log $log)"
  fi
done

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
