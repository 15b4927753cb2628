#!/bin/bash
# Antenna check of a GDS with a stricter copy of the kit's antenna deck
#
# usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
#
# Sign-off's antenna check has no gate areas for the slice's inputs, and the
# kit's deck counts a diode that only a higher metal joins as protecting every
# layer below. The copy, made at run time under OUTDIR, counts a diode only
# from the layer that joins it. The bar is a ratio of 220 against the deck's
# 200, which the sign-off tool's notes on this deck allow.
set -euo pipefail
gds=$(realpath "$1")
top=$2
out=$(realpath -m "$3")
mkdir -p "$out"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$decks/antenna.drc" || { echo "ANTENNA FAIL: no antenna deck under $decks"; exit 1; }
test -f "$gds" || { echo "ANTENNA FAIL: no GDS at $gds"; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$out/strict.drc"
for edit in '{ "d" => diode, var =>' "script_dir = '$decks'"; do
  grep -qF "$edit" "$out/strict.drc" || { echo "ANTENNA FAIL: the deck copy lacks: $edit"; exit 1; }
done
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" >"$out/klayout.log" 2>&1 || \
  { tail -5 "$out/klayout.log"; echo "ANTENNA FAIL: klayout stopped"; exit 1; }
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" --allow 220
