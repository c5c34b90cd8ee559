#!/usr/bin/env bash
set -euo pipefail

usage="usage: tests/liberty_check/all_views.sh [--work DIR] [VIEW_DIR ...]"

work=""
views=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work)
      work=$(realpath -m "$2")
      shift 2
      ;;
    -*)
      echo "$usage" >&2
      exit 2
      ;;
    *)
      views+=("$(realpath -m "$1")")
      shift
      ;;
  esac
done

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
[ ${#views[@]} -gt 0 ] || views=("$root/views/base" "$root/views/final")
work=${work:-build/liberty_check/all_views}

# Each view's logs go to a folder named after the view's folder, so two views may not share a name.
names=$(for view in "${views[@]}"; do basename "$view"; done | sort)
if [ -n "$(uniq -d <<< "$names")" ]; then
  echo "all_views: view folders must have different names" >&2
  exit 2
fi

# Prints the slack and group of the one "worst setup" or "worst hold" line of a log.
worst() {
  local lines
  lines=$(grep -E "^worst $1 -?[0-9]+\.[0-9]{2} ps, .+$" "$2" 2>/dev/null) || return 1
  [ "$(wc -l <<< "$lines")" -eq 1 ] || return 1
  sed -E "s/^worst $1 (-?[0-9]+\.[0-9]{2}) ps, (.+)$/\1 \2/" <<< "$lines"
}

# RUNS
mkdir -p "$work"
table=$work/all_views.txt
row="%-8s %-6s %-6s %-8s %9s  %-18s %9s  %s\n"
printf "$row" view corner grade verdict setup_ps "setup group" hold_ps "hold group" > "$table"
runs=0
failed=0
for view in "${views[@]}"; do
  name=$(basename "$view")
  for corner in SS TT FF; do
    for grade in 1060 1120; do
      runs=$((runs + 1))
      log=$work/$name/liberty_check_${corner}_$grade.log
      rm -f "$log"
      verdict=PASS
      tests/liberty_check/run.sh "$view" --corner "$corner" --grade "$grade" --work "$work/$name" \
        > /dev/null 2>&1 || verdict=FAIL

      if setup=$(worst setup "$log") && hold=$(worst hold "$log"); then
        printf "$row" "$name" "$corner" "$grade" "$verdict" "${setup%% *}" "${setup#* }" \
          "${hold%% *}" "${hold#* }" >> "$table"
      else
        [ "$verdict" = FAIL ] || verdict=UNREAD
        printf "$row" "$name" "$corner" "$grade" "$verdict" - - - - >> "$table"
        echo "all_views: no worst slack lines in $log" >&2
      fi
      [ "$verdict" = PASS ] || failed=$((failed + 1))
    done
  done
done

cat "$table"
echo "all_views: $runs runs, $failed failed (table $table)"
[ "$failed" -eq 0 ]
