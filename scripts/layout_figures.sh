#!/bin/sh
# usage: layout_figures.sh DATABASE [SLOW_SPEF FAST_SPEF]
set -e
home=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: layout_figures.sh DATABASE [SLOW_SPEF FAST_SPEF]}
out=${AFB_CHECK_DIR:-$home/build/checks/layout_figures}
mkdir -p "$out"
rm -f "$out"/*.log
[ -f "$database" ] || { echo "no file $database"; echo "CHECK FAIL"; exit 1; }

# one session for each corner and mode, four at a time
for corner in slow fast; do
  spef=$([ "$corner" = slow ] && echo "${2:-}" || echo "${3:-}")
  for mode in func shift; do
    AFB_HOME=$home AFB_ODB=$database AFB_CORNER=$corner AFB_MODE=$mode AFB_SPEF=$spef \
      timeout 1800 openroad -no_init -no_splash -threads 1 -exit "$home/scripts/layout_figures.tcl" \
      > "$out/$corner-$mode.log" 2>&1 &
  done
done
wait

awk -v limit=8 '
  FNR == 1 { split(FILENAME, part, "/"); session = part[length(part)]; sub(/\.log$/, "", session); sessions[++count] = session }
  /^figure / { value[session, $2] = $3; if (!($2 in known)) { known[$2] = 1; names[++rows] = $2 } }
  /^FAIL: |^over the limit: |^corner / { print session ": " $0 }
  /^CHECK PASS$/ { passed[session] = 1 }
  /^CHECK (PASS|FAIL)$/ { finished[session] = 1 }
  END {
    printf "%-30s", "figure"
    for (i = 1; i <= count; i++) printf " %12s", sessions[i]
    printf "\n"
    for (r = 1; r <= rows; r++) {
      printf "%-30s", names[r]
      for (i = 1; i <= count; i++) printf " %12s", ((sessions[i], names[r]) in value) ? value[sessions[i], names[r]] : "-"
      printf "\n"
    }
    for (i = 1; i <= count; i++) {
      if (!(sessions[i] in finished)) print sessions[i] ": no verdict, the session stopped early"
      if (!(sessions[i] in passed)) failed = 1
    }
    if (count != 4) failed = 1
    print failed ? "CHECK FAIL" : "CHECK PASS"
    exit failed
  }' "$out"/slow-func.log "$out"/slow-shift.log "$out"/fast-func.log "$out"/fast-shift.log
