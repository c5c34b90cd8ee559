#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/liberty_check/run.sh VIEW_DIR [--corner SS|TT|FF] [--grade 1060|1120] [--work DIR]"

view_dir=""
corner=SS
grade=1060
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --corner)
      corner=$2
      shift 2
      ;;
    --grade)
      grade=$2
      shift 2
      ;;
    --work)
      work=$(realpath -m "$2")
      shift 2
      ;;
    -*)
      echo "$usage" >&2
      exit 2
      ;;
    *)
      [ -z "$view_dir" ] || { echo "$usage" >&2; exit 2; }
      view_dir=$(realpath -m "$1")
      shift
      ;;
  esac
done
[ -n "$view_dir" ] || { echo "$usage" >&2; exit 2; }

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
work=${work:-build/liberty_check}

# TIMING
mkdir -p "$work"
log=$work/liberty_check_${corner}_$grade.log
status=0
LIBERTY_VIEW_DIR=$view_dir LIBERTY_CORNER=$corner LIBERTY_GRADE=$grade \
  sta -no_splash -exit -threads 4 scripts/liberty_check.tcl > "$log" 2>&1 || status=$?
grep -v '^Warning' "$log" || true

# The closing count is required as well as a zero exit, so a run that stops
# before the slack table cannot pass.
if [ "$status" -ne 0 ] || ! grep -q '^[0-9]* passed, 0 failed$' "$log"; then
  echo "liberty_check: FAIL (exit $status, log $log)" >&2
  exit 1
fi
echo "liberty_check: PASS"
