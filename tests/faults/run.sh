#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/faults/run.sh [--final TREE] [--work DIR]"
root=$(cd "$(dirname "$0")/../.." && pwd)
final=$root/build/revert/src
work=$root/build/faults
while [ $# -gt 0 ]; do
  case "$1" in
    --final)
      final=$(realpath -m "$2")
      shift 2
      ;;
    --work)
      work=$(realpath -m "$2")
      shift 2
      ;;
    *)
      echo "$usage" >&2
      exit 2
      ;;
  esac
done
[ -f "$final/design.json" ] || { echo "FAIL faults: no final revision sources in $final (make revert-src)"; exit 1; }

# CASES
# Bench, tree, patch that puts a fault back, and the message by which the bench must fail on it.
# A case without a patch must pass.
cases=(
  "reset_answer|$root||"
  "reset_answer|$final||"
  "walk_order|$root||"
  "walk_order|$final||"
  "window|$root||"
  "window|$final||"
  "reset_answer|$root|reset_answer_dropped.patch|cycles after its handshake: answered SLVERR"
  "reset_answer|$root|reset_transfer_carried.patch|answered OKAY, expected SLVERR"
  "walk_order|$root|walk_lowest_first.patch|not walked"
  "walk_order|$final|revert_restart_any.patch|still busy"
  "walk_order|$final|revert_restart_drops.patch|still on backup"
  "walk_order|$final|revert_lowest_first.patch|revert of port 40 not done"
  "walk_order|$final|revert_relink_ignored.patch|group D still on backup"
  "window|$root|window_end_late.patch|ERROR window mixed"
  "window|$final|window_end_late.patch|ERROR window mixed"
)

rm -rf "$work"
mkdir -p "$work"
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r bench tree patch message <<< "$entry"
  name=$bench.$(basename "$tree")${patch:+.${patch%.patch}}
  log=$work/$name.log
  if [ -z "$patch" ]; then
    if "$root/tests/$bench/run.sh" "$tree" "$work/$name" > "$log" 2>&1; then
      echo "PASS $bench on $tree"
    else
      echo "FAIL $bench on $tree (log $log)"
      grep -m 5 -E "^(FAIL|ERROR)" "$log" || true
      failed=1
    fi
    continue
  fi

  # Copy with the fault put back
  copy=$work/$name.tree
  mkdir -p "$copy"
  cp -r "$tree/rtl" "$tree/models" "$tree/design.json" "$copy"/
  if ! patch -d "$copy" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$root/tests/cases/$patch" \
    > "$copy.patch.log" 2>&1; then
    echo "FAIL $patch does not apply to $tree (log $copy.patch.log)"
    failed=1
    continue
  fi
  if "$root/tests/$bench/run.sh" "$copy" "$work/$name" > "$log" 2>&1; then
    echo "FAIL $bench passed with $patch (log $log)"
    failed=1
  elif ! grep -q -- "$message" "$work/$name"/*.log; then
    echo "FAIL $bench stopped with $patch, but not on \"$message\" (log $log)"
    failed=1
  else
    echo "PASS $bench failed with $patch: $(grep -h -m 1 -- "$message" "$work/$name"/*.log | head -n 1)"
  fi
done
exit "$failed"
