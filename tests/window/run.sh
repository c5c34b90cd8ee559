#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/window/run.sh TREE [WORK]"
[ $# -ge 1 ] && [ $# -le 2 ] || { echo "$usage" >&2; exit 2; }

root=$(cd "$(dirname "$0")/../.." && pwd)
tree=$(realpath -m "$1")
work=$(realpath -m "${2:-$root/build/window}")
bench=$root/tests/window/lfib_window_tb.sv
limit=120  # seconds a run may take

# DESIGN TREE
# The tree's design.json lists the RTL relative to the tree, or with absolute paths in a
# patched copy. The macro models come from the tree, or else from beside its RTL.
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$tree/design.json" ] || { echo "FAIL window: no design.json in $tree"; exit 1; }
mapfile -t design < <(python3 - "$tree" <<'END'
import json, os, sys
tree = sys.argv[1]
design = json.load(open(os.path.join(tree, "design.json")))
print(design["clocks"][0]["period_ns"])
for path in design["files"]:
    print(os.path.join(tree, path))
END
)
[ ${#design[@]} -gt 1 ] || { echo "FAIL window: $tree/design.json unreadable"; exit 1; }
period=${design[0]}
files=("${design[@]:1}")
models=$tree/models
[ -d "$models" ] || models=$(dirname "$(dirname "${files[0]}")")/models
[ -d "$models" ] || models=$root/models
for file in "$cells" "$models"/fakeram7_2048x39.v "$models"/fakeram_256x128.v "$root"/tb/lfib_model_pkg.sv "$bench" \
  "${files[@]}"; do
  [ -f "$file" ] || { echo "FAIL window: missing $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# RUNS
failed=0
for test in base_down base_up size_change; do
  log=$work/$test.log
  status=0
  start=$SECONDS
  (cd "$work" && timeout "$limit" "$root/tools/sim.sh" --lib "$cells" --lib "$models/fakeram7_2048x39.v" \
    --lib "$models/fakeram_256x128.v" --top lfib_window_tb "${files[@]}" "$root/tb/lfib_model_pkg.sv" "$bench" \
    +test="$test" +period_ns="$period") > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "PASS $test (${seconds} s): $(grep -m 1 '^lookups:' "$log")"
  else
    [ "$status" -ne 124 ] || echo "window: $test stopped after $limit s" >> "$log"
    echo "FAIL $test (exit $status, ${seconds} s, log $log)"
    grep -m 5 "^ERROR" "$log" || tail -n 5 "$log"
    failed=1
  fi
done
exit "$failed"
