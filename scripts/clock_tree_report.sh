#!/bin/sh
# usage: clock_tree_report.sh DATABASE [SLOW_SPEF TYPICAL_SPEF FAST_SPEF [ACTIVITY]]
set -e
home=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?usage: clock_tree_report.sh DATABASE [SLOW_SPEF TYPICAL_SPEF FAST_SPEF [ACTIVITY]]}
out=${AFB_CHECK_DIR:-$home/build/checks/clock_tree}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.tsv
[ -f "$database" ] || { echo "no file $database"; echo "CHECK FAIL"; exit 1; }

# one session a corner; the skew target binds at the slow corner, and the power breakdown is
# taken at the typical corner, where sign-off takes its power
for corner in slow typical fast; do
  case $corner in
    slow) spef=${2:-}; limit=${AFB_SKEW_LIMIT:-0.50} ;;
    typical) spef=${3:-}; limit= ;;
    fast) spef=${4:-}; limit= ;;
  esac
  [ "$corner" = typical ] && [ -z "$spef" ] && continue
  activity=$([ "$corner" = typical ] && echo "${5:-}" || true)
  AFB_HOME=$home AFB_ODB=$database AFB_CORNER=$corner AFB_SPEF=$spef AFB_ACTIVITY=$activity \
    AFB_SKEW_LIMIT=$limit AFB_TABLE=$out/$corner-gates.tsv AFB_STEPPING=${AFB_STEPPING:-} AFB_LIBERTY=${AFB_LIBERTY:-kit} \
    timeout 1800 openroad -no_init -no_splash -threads 1 -exit "$home/scripts/clock_tree_report.tcl" \
    > "$out/$corner.log" 2>&1 &
done
wait

awk '
  FNR == 1 { split(FILENAME, part, "/"); session = part[length(part)]; sub(/\.log$/, "", session); sessions[++count] = session }
  /^figure / { value[session, $2] = $3; if (!($2 in known)) { known[$2] = 1; names[++rows] = $2 } }
  /^FAIL: |^corner / { print session ": " $0 }
  /^CHECK PASS$/ { passed[session] = 1 }
  /^CHECK (PASS|FAIL)$/ { finished[session] = 1 }
  END {
    printf "%-32s", "figure"
    for (i = 1; i <= count; i++) printf " %10s", sessions[i]
    printf "\n"
    for (r = 1; r <= rows; r++) {
      printf "%-32s", names[r]
      for (i = 1; i <= count; i++) printf " %10s", ((sessions[i], names[r]) in value) ? value[sessions[i], names[r]] : "-"
      printf "\n"
    }
    for (i = 1; i <= count; i++) {
      if (!(sessions[i] in finished)) print sessions[i] ": no verdict, the session stopped early"
      if (!(sessions[i] in passed)) failed = 1
    }
    if (count < 2) failed = 1
    print failed ? "CHECK FAIL" : "CHECK PASS"
    exit failed
  }' $(ls "$out"/slow.log "$out"/typical.log "$out"/fast.log 2>/dev/null)
