#!/bin/bash
# Usage: scripts/antenna_strict.sh WORK GDS TOPCELL
set -u -o pipefail

work=$(realpath -m "$1")
gds=$(realpath -m "$2")
top=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$work"
rm -f "$work/antenna.lyrdb"
[ -r "$gds" ] || { echo "FAIL: $gds is missing"; echo "ANTENNA STRICT FAIL"; exit 1; }

# STRICT DECK
# The kit's deck counts a diode once all layers are joined, so a diode that only a higher metal reaches
# clears a gate whose lower metals were etched without it. The run-time copy counts each layer's ratio only
# while no diode is joined up to that layer, and no gate counts as protected at the end.
python3 - "$decks/antenna.drc" "$work/antenna_strict.drc" "$decks" <<'EOF' || { echo "ANTENNA STRICT FAIL"; exit 1; }
import re, sys
source, target, folder = sys.argv[1:]
text = open(source).read()
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var => eval\(layer\.to_s\) \}", "{ 'd' => diode, var => eval(layer.to_s) }"),
    (r"area\(#\{var\}\) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
    (r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", r"\1script_dir = '" + folder + "'"),
]
for pattern, replacement in edits:
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL: the deck has {count} places for {pattern!r}, not one")
open(target, "w").write(text)
EOF

# RUN
klayout -b -r "$work/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  > "$work/antenna.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/antenna.lyrdb" ]; then
  tail -5 "$work/antenna.log"
  echo "FAIL: the deck ended with status $status or wrote no report"
  echo "ANTENNA STRICT FAIL"
  exit 1
fi

# MARKERS
python3 - "$work/antenna.lyrdb" <<'EOF'
import collections, sys, xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in root.iter("category")]
markers = collections.Counter(item.findtext("category").strip("'\"") for item in root.iter("item"))
print(f"antenna: {len(rules)} rules read, {sum(markers.values())} markers")
for rule, count in sorted(markers.items()):
    print(f"antenna: {rule} {count} markers")
if not rules:
    print("FAIL: no rule in the report")
print("ANTENNA STRICT " + ("PASS" if rules and not markers else "FAIL"))
sys.exit(0 if rules and not markers else 1)
EOF
