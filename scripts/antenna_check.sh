#!/bin/bash
# Antenna rules with diodes counted only where they join
# The sign-off command's antenna check reads the router's LEF values, and the
# I/O pads' inputs have none, so nets into the pads go unchecked there. This
# check runs the kit's antenna deck on the GDS, changed so that a diode
# protects a gate only from the layer on which it joins the net (a diode that
# only a higher metal reaches counts for nothing below it). The changed deck
# is written into the output folder at run time.
# Usage: scripts/antenna_check.sh GDS TOP OUTDIR [THREADS]
set -u
gds=$1
top=$2
out=$3
threads=${4:-4}
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# check the inputs
for file in "$gds" "$deck_dir/antenna.drc"; do
  if [ ! -f "$file" ]; then
    echo "antenna: FAIL, $file is missing"
    exit 1
  fi
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/antenna.lyrdb"

# write the changed deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" >"$out/strict.drc"
changes=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
if [ "$changes" -ne 4 ]; then
  echo "antenna: FAIL, the kit's deck changed: $changes of 4 lines were rewritten"
  exit 1
fi

# run it
echo "antenna: $gds, top cell $top, $threads threads"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" >"$out/antenna.log" 2>&1
status=$?
echo "antenna: deck ended with status $status after $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || [ ! -s "$out/antenna.lyrdb" ]; then
  echo "antenna: FAIL, the deck did not finish (see $out/antenna.log)"
  exit 1
fi

# count the markers of each rule
python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as tree
from collections import Counter

root = tree.parse(sys.argv[1]).getroot()
rules = [item.findtext("name") for item in root.iter("category")]
counts = Counter(item.findtext("category").strip("'") for item in root.iter("item"))
if not rules:
    print("antenna: FAIL, the report lists no rule")
    sys.exit(1)
print(f"antenna: {len(rules)} rules checked")
for rule, count in sorted(counts.items()):
    print(f"antenna: {rule}: {count} markers")
total = sum(counts.values())
print(f"antenna: {'PASS' if total == 0 else 'FAIL'}, {total} markers")
sys.exit(0 if total == 0 else 1)
PY
