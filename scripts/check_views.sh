#!/bin/bash
# usage: check_views.sh VIEW_DIR DATABASE PIN_ORDER (the committed copy)
home=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: check_views.sh VIEW_DIR DATABASE PIN_ORDER"
views=${1:?$usage}
database=${2:?$usage}
committed=${3:?$usage}
work=$views/check
corners="slow typical fast"
modes="func shift"
rm -rf "$work"
mkdir -p "$work"
failed=0

missing=0
for file in afb.gds afb.lef afb.v afb_pg.v pin_order.txt \
  $(for corner in $corners; do echo afb_$corner.lib afb_$corner.spef; for mode in $modes; do echo afb_${mode}_$corner.sdc; done; done); do
  [ -s "$views/$file" ] || { echo "FAIL: no view $file"; missing=1; }
done
[ -f "$database" ] || { echo "FAIL: no database $database"; missing=1; }
[ -f "$committed" ] || { echo "FAIL: no committed pin order $committed"; missing=1; }
if [ $missing = 1 ]; then
  echo "CHECK FAIL"
  exit 1
fi

# one session for each part, four at a time
session() {
  local name=$1 tool=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
  env AFB_HOME="$home" AFB_VIEW_DIR="$views" AFB_CHECK_DIR="$work" AFB_ODB="$database" "$@" \
    timeout 900 $tool -no_init -no_splash -exit "$home/scripts/check_views.tcl" > "$work/$name.log" 2>&1 &
  sessions="$sessions $name"
}
sessions=""
openroad="openroad -threads 1"
session terminals "$openroad" AFB_CHECK=terminals
wait
# the netlist's arcs with each corner's SPEF, which the Liberty parts compare the views with
for corner in $corners; do
  session arcs_$corner sta AFB_CHECK=arcs AFB_CORNER=$corner
done
session lef "$openroad" AFB_CHECK=lef
wait
session netlist "$openroad" AFB_CHECK=netlist
session netlist_pg "$openroad" AFB_CHECK=netlist_pg
for corner in $corners; do
  session liberty_$corner sta AFB_CHECK=liberty AFB_CORNER=$corner
done
for mode in $modes; do
  for corner in $corners; do
    session sdc_${mode}_$corner sta AFB_CHECK=sdc AFB_CORNER=$corner AFB_MODE=$mode
  done
done

# layout: one top cell, the die, and a label for every terminal
while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
timeout 900 $PYTHON_EXE - "$views/afb.gds" "$work/terminals.txt" > "$work/gds.log" 2>&1 <<'EOF' &
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
failures = 0
def fail(message):
    global failures
    failures += 1
    print("FAIL: afb.gds: " + message)
die = None
names = []
for line in open(sys.argv[2]):
    words = line.split()
    if words[0] == "die":
        die = (float(words[1]), float(words[2]))
    elif words[0] == "pin":
        names.append(words[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != ["afb"]:
    fail("top cells %s, not afb alone" % tops)
else:
    top = layout.top_cell()
    box = top.dbbox()
    if (box.left, box.bottom) != (0, 0) or abs(box.right - die[0]) > 1e-3 or abs(box.top - die[1]) > 1e-3:
        fail("outline %s, the die is %s um" % (box, die))
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    for name in names:
        if name not in labels:
            fail("no label %s" % name)
    print("afb.gds: top cell afb, %d of %d terminals labelled" % (len([n for n in names if n in labels]), len(names)))
print("CHECK FAIL" if failures else "CHECK PASS")
EOF
sessions="$sessions gds"
wait

for name in $sessions; do
  grep -h '^FAIL: \|^afb\|terminals,' "$work/$name.log" | sed "s/^/$name: /"
  if ! grep -q '^CHECK PASS$' "$work/$name.log"; then
    grep -q '^CHECK FAIL$' "$work/$name.log" || { echo "$name: no verdict, the session stopped early:"; tail -5 "$work/$name.log"; }
    failed=1
  fi
done

# clock to output of the Liberty views: fast must be below slow on every output
if awk '
  FNR == 1 { corner = FILENAME; sub(/.*clock_to_output_/, "", corner); sub(/\.txt$/, "", corner) }
  { delay[corner, $1] = $3; clock[$1] = $2; if ($3 > worst[corner, $2]) worst[corner, $2] = $3 }
  END {
    printf "clock to output at 15 fF, worst output (ns):\n%-12s %8s %8s %8s\n", "clock", "slow", "typical", "fast"
    for (name in clock) seen[clock[name]] = 1
    for (c in seen) printf "%-12s %8.3f %8.3f %8.3f\n", c, worst["slow", c], worst["typical", c], worst["fast", c]
    for (name in clock) {
      if (!(("slow", name) in delay) || !(("fast", name) in delay)) { print "FAIL: " name " is not timed in both the slow and the fast view"; failed = 1 }
      else if (delay["fast", name] >= delay["slow", name]) { print "FAIL: " name " clock to output " delay["fast", name] " ns fast, " delay["slow", name] " ns slow"; failed = 1 }
    }
    if (length(clock) == 0) { print "FAIL: no clock to output measured"; failed = 1 }
    exit failed
  }' "$work/clock_to_output_slow.txt" "$work/clock_to_output_typical.txt" "$work/clock_to_output_fast.txt"; then :; else failed=1; fi

# the pin order for the neighbours, as committed
if diff -u "$committed" "$views/pin_order.txt"; then
  echo "pin order as in $committed"
else
  echo "FAIL: the pin order differs from $committed"
  failed=1
fi

if [ $failed = 0 ]; then echo "CHECK PASS"; else echo "CHECK FAIL"; fi
exit $failed
