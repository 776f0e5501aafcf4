#!/usr/bin/env bash
# The kit's antenna deck without diode credit for a driver that joins the net above the layer
#
# Usage: scripts/antenna_strict.sh GDS WORK
#
# The kit's antenna.drc credits a gate with the diffusion of every device on
# its net, even where only a higher metal joins them, so a gate charged
# through Metal2 before its driver is connected passes. This run takes a
# copy of the deck in which a net's ratios count only where a diode of over
# 0.16 um2 is on it, and fails when any gate is over the kit's limit.
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: $0 GDS WORK"; exit 2; }
gds=$(realpath "$1")
work=$(realpath -m "$2")
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "FAIL antenna_strict: no $gds"; exit 1; }
[ -f "$decks/antenna.drc" ] || { echo "FAIL antenna_strict: no $decks/antenna.drc"; exit 1; }
command -v klayout >/dev/null || { echo "FAIL antenna_strict: no klayout"; exit 1; }
mkdir -p "$work"
rm -f "$work/antenna.lyrdb"

# Strict copy of the deck, at run time
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$work/strict.drc"
for pattern in "\"put('has_diode', 0)\"" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$work/strict.drc" || { echo "FAIL antenna_strict: the kit's deck changed, no '$pattern' in the strict copy"; exit 1; }
done

timeout "${ANTENNA_TIMEOUT:-7200}" klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell=batara_lct \
  -rd report="$work/antenna.lyrdb" >"$work/antenna.log" 2>&1
status=$?
[ $status -eq 0 ] || { echo "FAIL antenna_strict: klayout exited $status, see $work/antenna.log"; exit 1; }
[ -f "$work/antenna.lyrdb" ] || { echo "FAIL antenna_strict: no report written"; exit 1; }

python3 - "$work/antenna.lyrdb" "$decks/sg13g2_tech_default.json" <<'EOF'
import json
import re
import sys
import xml.etree.ElementTree as ET

# The kit's own limit on the cumulative ratio without a diode (Ant.b)
path, rules = sys.argv[1], sys.argv[2]
try:
    limit = float(json.load(open(rules))["drc_rules"]["Ant_b"])
except (OSError, ValueError, KeyError) as error:
    sys.exit("FAIL antenna_strict: no Ant_b limit in %s: %s" % (rules, error))
try:
    root = ET.parse(path).getroot()
except ET.ParseError as error:
    sys.exit("FAIL antenna_strict: %s does not parse: %s" % (path, error))
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit("FAIL antenna_strict: %s has no categories or items" % path)
gates = {}
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    polygon = [v for v in values if v.startswith("polygon: ")]
    ratios = {}
    for value in values:
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
        elif not value.startswith("polygon: "):
            sys.exit("FAIL antenna_strict: unparsed value %r in %s" % (value, category))
    if len(polygon) != 1 or not ratios:
        sys.exit("FAIL antenna_strict: an item of %s has no gate polygon or ratios" % category)
    worst = max(ratios.items(), key=lambda pair: pair[1])
    entry = gates.setdefault(polygon[0][9:], {"rules": [], "worst": worst})
    entry["rules"].append(category)
    if worst[1] > entry["worst"][1]:
        entry["worst"] = worst
over = {gate: entry for gate, entry in gates.items() if entry["worst"][1] > limit}
for gate, entry in sorted(gates.items()):
    print("gate %s: %s %.1f, rules %s" % (gate, entry["worst"][0], entry["worst"][1], " ".join(sorted(entry["rules"]))))
verdict = "FAIL" if over else "PASS"
print("%s antenna_strict: %d gates flagged, %d over the limit of %g" % (verdict, len(gates), len(over), limit))
sys.exit(1 if over else 0)
EOF
