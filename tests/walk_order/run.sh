#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/walk_order/run.sh TREE [WORK]"
[ $# -ge 1 ] && [ $# -le 2 ] || { echo "$usage" >&2; exit 2; }

root=$(cd "$(dirname "$0")/../.." && pwd)
tree=$(realpath -m "$1")
work=$(realpath -m "${2:-$root/build/walk_order}")
bench=$root/tests/walk_order/lfib_order_tb.sv
limit=300  # seconds a run may take

# DESIGN TREE
# The tree's design.json lists the RTL relative to the tree, or with absolute paths in a
# patched copy. The macro models come from the tree, or else from beside its RTL.
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$tree/design.json" ] || { echo "FAIL walk order: no design.json in $tree"; exit 1; }
mapfile -t design < <(python3 - "$tree" <<'END'
import json, os, sys
tree = sys.argv[1]
design = json.load(open(os.path.join(tree, "design.json")))
print(design["clocks"][0]["period_ns"])
print(int("+test=revert" in design["bench"]["plusargs"]))
for path in design["files"]:
    print(os.path.join(tree, path))
END
)
[ ${#design[@]} -gt 2 ] || { echo "FAIL walk order: $tree/design.json unreadable"; exit 1; }
period=${design[0]}
revert_bench=${design[1]}
files=("${design[@]:2}")
models=$tree/models
[ -d "$models" ] || models=$(dirname "$(dirname "${files[0]}")")/models
[ -d "$models" ] || models=$root/models
for file in "$cells" "$models"/fakeram7_2048x39.v "$models"/fakeram_256x128.v "$root"/tb/lfib_model_pkg.sv "$bench" \
  "${files[@]}"; do
  [ -f "$file" ] || { echo "FAIL walk order: missing $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

# run_test TEST: runs one test and sets failed when it does not pass
failed=0
run_test() {
  local test=$1
  local log=$work/$test.log
  local status=0
  local start=$SECONDS
  (cd "$work" && timeout "$limit" "$root/tools/sim.sh" --lib "$cells" --lib "$models/fakeram7_2048x39.v" \
    --lib "$models/fakeram_256x128.v" --top lfib_order_tb "${files[@]}" "$root/tb/lfib_model_pkg.sv" "$bench" \
    +test="$test" +period_ns="$period") > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    echo "PASS $test (${seconds} s)"
  else
    [ "$status" -ne 124 ] || echo "walk order: $test stopped after $limit s" >> "$log"
    echo "FAIL $test (exit $status, ${seconds} s, log $log)"
    grep -m 5 "^ERROR" "$log" || tail -n 5 "$log"
    failed=1
  fi
}

# DOWN WALKS
for test in flap_starve rewalk_order order_sweep; do
  run_test "$test"
done

# REVERTS
# Revert walks exist in the final revision only. The revision is the one the design reports,
# and a tree whose bench runs reverts must report the final one.
revision=$(sed -n 's/^design revision \([0-9]*\)$/\1/p' "$work/flap_starve.log" | head -n 1)
reverts="revert_unrelated revert_edit revert_new_primary revert_list_head revert_old_primary revert_round_robin
  revert_relink revert_edits_relink revert_edits_own"
case "$revision" in
  2)
    for test in $reverts; do
      run_test "$test"
    done
    ;;
  1)
    if [ "$revert_bench" -eq 1 ]; then
      echo "FAIL the tree's bench runs reverts, but REVISION reads 1"
      failed=1
    else
      for test in $reverts; do
        echo "SKIP $test: base revision, no revert walks"
      done
    fi
    ;;
  *)
    echo "FAIL the design's revision is unknown (log $work/flap_starve.log)"
    failed=1
    ;;
esac
exit "$failed"
