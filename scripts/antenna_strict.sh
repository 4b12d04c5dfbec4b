#!/bin/sh
# usage: antenna_strict.sh GDS OUT [THREADS] [BOUND]
# The kit's antenna deck, made stricter at run time: a protection diode counts for a gate only
# from the metal step at which it is joined to the gate's net, not for the whole net. The kit's
# deck, and sign-off with it, credit a diode that only a higher metal joins. The deck is written
# to OUT from the kit's copy (nothing of the kit is kept in the repository), run on GDS, and its
# markers are listed a gate at a time by scripts/antenna_strict.py. A run that does not finish, or
# a report that cannot be read, fails, and so does a net whose cumulative ratio is above BOUND
# (default 220; "none" lists the marks only).
set -e
gds=${1:?usage: antenna_strict.sh GDS OUT [THREADS]}
out=${2:?usage: antenna_strict.sh GDS OUT [THREADS]}
threads=${3:-4}
bound=${4:-220}
[ "$bound" = none ] && bound=
home=$(cd "$(dirname "$0")/.." && pwd)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "no file $gds"; exit 1; }
[ -f "$decks/antenna.drc" ] || { echo "no file $decks/antenna.drc"; exit 1; }
mkdir -p "$out"
# klayout reads a relative report path against the input's folder: give it an absolute one
out=$(cd "$out" && pwd)
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log"
# three edits, each of which must take: the diode flag off, the diode into each step's ratio,
# and the deck's own folder for its includes
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "the deck was not edited as expected: no $pattern"; exit 1; }
done
top=${AFB_TOP:-afb}
timeout 3600 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd threads="$threads" \
  -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; echo "klayout failed"; exit 1; }
python3 "$home/scripts/antenna_strict.py" "$out/antenna.lyrdb" $bound
