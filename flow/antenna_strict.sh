#!/bin/bash
# Runs the kit's antenna deck, made stricter, on a GDS, and fails on any item it reports.
# The kit's deck lets a net pass when any diode lies on it, even one that only a higher
# metal joins to the gate; this copy counts each metal layer's ratio against the diodes that
# the layer itself reaches. The copy is written into the output folder at run time.
# usage: flow/antenna_strict.sh GDS TOPCELL OUTDIR
set -euo pipefail
# absolute paths, since the deck opens its report relative to the GDS's folder
gds=$(realpath -m "$1") top=$2 out=$(realpath -m "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -s "$gds" || { echo "antenna-strict: $gds is missing or empty"; exit 1; }
test -s "$deck_dir/antenna.drc" || { echo "antenna-strict: the kit's antenna deck is missing"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# The three edits must each have taken, or the copy is the kit's deck again.
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$deck_dir'"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna-strict: the deck edit '$pattern' did not apply"; exit 1; }
done
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 \
  || { echo "antenna-strict: klayout failed, see $out/antenna.log"; exit 1; }
# KLayout can end with status 0 after an error of the deck
if grep -q "^ERROR" "$out/antenna.log"; then echo "antenna-strict: the deck stopped with an error, see $out/antenna.log"; exit 1; fi
echo "antenna-strict: deck ran in $(( $(date +%s) - start )) s"
${PYTHON_EXE:-python3} flow/antenna_count.py "$out/antenna.lyrdb"
