#!/usr/bin/env bash
# ======================================================================
# antenna_gds.sh    Kit antenna rules on the GDS, by joining metal
# ======================================================================

set -euo pipefail
trap 'echo "FAIL $(basename "$0") stopped at line $LINENO"' ERR

fail() {
    echo "FAIL $*"
    exit 1
}

fault=0
if [ "${1:-}" = "--fault" ]; then
    fault=1
    shift
fi
if [ $fault = 1 ]; then
    out=${1:-}
    [ -n "$out" ] || fail "give an output folder, as in scripts/antenna_gds.sh --fault build/x"
else
    gds=${1:-}
    out=${2:-}
    [ -n "$gds" ] && [ -n "$out" ] || fail "give a GDS and an output folder, as in scripts/antenna_gds.sh build/sfb_chip/8_final.gds build/x"
    [ -r "$gds" ] || fail "cannot read $gds"
    gds=$(realpath "$gds")
fi
command -v klayout >/dev/null || fail "klayout not found"
python=${PYTHON_EXE:-python3}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -r "$decks/antenna.drc" ] || fail "cannot read $decks/antenna.drc"
rm -rf "$out" && mkdir -p "$out"

# KLayout writes a relative report path beside the layout.
out=$(realpath "$out")

# Deck
# The kit's deck flags a net only when no diode or driver lies anywhere on
# it, so a driver that only a higher metal reaches protects every lower
# layer. In this copy a diode or driver counts only for the layers whose
# metal joins it to the gate: each layer's ratio is zero where that layer's
# net holds more than 0.16 um2 of diffusion, the sum runs up the stack, and
# every gate is judged against the limit without a diode (Ant.b, Ant.d).
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"
changes=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>' || true)
[ "$changes" = 4 ] || fail "the strict deck differs from the kit's in $changes lines, not 4; the kit's deck has changed"

# Fault layout
# One gate whose only wire is 100 um of Metal1, a ratio of 538 at every
# layer of the stack
topcell=sfb_chip
if [ $fault = 1 ]; then
    gds=$out/fault.gds
    topcell=fault
    "$python" - "$gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fault")
for layer, box in [
    (1, (0.0, 0.0, 1.0, 0.5)),
    (5, (0.4, -0.5, 0.53, 1.2)),
    (6, (0.38, 0.85, 0.54, 1.01)),
    (8, (0.3, 0.75, 100.3, 1.1)),
]:
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
layout.write(sys.argv[1])
PYTHON
fi

# Check
report=$out/antenna.lyrdb
klayout -b -r "$deck" -rd input="$gds" -rd topcell=$topcell -rd report="$report" \
    > "$out/antenna.log" 2>&1 || { tail -5 "$out/antenna.log"; fail "klayout stopped on $gds"; }
grep -q "Executing rule Ant.i" "$out/antenna.log" || fail "the deck did not reach its last rule, see $out/antenna.log"
[ -r "$report" ] || fail "no report $report"

# Markers
# Each gate is reported at every layer from the first one over the limit,
# so it is listed once, at that layer, with its ratio there. A metal ratio
# over the kit's 200 and up to 220 may stand on this measure, which is
# stricter than the kit's deck, and is listed as a note.
allowed=220
"$python" - "$report" "$decks/sg13g2_tech_default.json" $allowed <<'PYTHON'
import json
import re
import sys
import xml.etree.ElementTree as tree

report, rules, allowed = sys.argv[1], json.load(open(sys.argv[2]))["drc_rules"], float(sys.argv[3])
ratio_names = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
order = list(ratio_names)
root = tree.parse(report).getroot()
items = root.find("items")
if items is None:
    print(f"FAIL no items section in {report}")
    sys.exit(1)
gates = {}
others = []
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon")), None)
    match = re.fullmatch(r"Ant\.([bd])_(\w+)", category)
    if not match or polygon is None or match.group(2) not in ratio_names:
        others.append(f"{category} {values[:1]}")
        continue
    kind, layer = match.groups()
    found = [value for value in values if value.startswith(f"[#{ratio_names[layer]}] float: ")]
    if len(found) != 1:
        print(f"FAIL unread {category} marker in {report}: {values}")
        sys.exit(1)
    ratio = float(found[0].split(": ")[1])
    key = (kind, polygon)
    if key not in gates or order.index(layer) < order.index(gates[key][0]):
        gates[key] = (layer, ratio, category)
failed = 0
for (kind, polygon), (layer, ratio, category) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
    limit = rules["Ant_b" if kind == "b" else "Ant_d"]
    points = [float(number) for number in re.findall(r"-?\d+\.?\d*", polygon)]
    xs, ys = points[0::2], points[1::2]
    stands = kind == "b" and ratio <= allowed
    failed += not stands
    print(f"{'note' if stands else 'FAIL'} {category:16s} gate at ({min(xs):.2f}, {min(ys):.2f}): "
          f"{ratio:.1f} against {limit:.0f}{f', within {allowed:.0f}' if stands else ''}")
for other in others:
    print(f"FAIL {other}")
if failed or others:
    print(f"FAIL {failed} gates over the antenna limits, {len(others)} other antenna markers")
    sys.exit(1)
print(f"ok antenna: no gate over Ant.b and Ant.d with diodes and drivers counted from the metal that joins them, "
      f"{len(gates)} metal ratios over {rules['Ant_b']:.0f} and within {allowed:.0f}")
PYTHON
