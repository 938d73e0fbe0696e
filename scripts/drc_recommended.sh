#!/usr/bin/env bash
# ======================================================================
# drc_recommended.sh    Kit's recommended TopMetal2 spacing on a GDS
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
    [ -n "$out" ] || fail "give an output folder, as in scripts/drc_recommended.sh --fault build/x"
else
    gds=${1:-}
    out=${2:-}
    [ -n "$gds" ] && [ -n "$out" ] || fail "give a GDS and an output folder, as in scripts/drc_recommended.sh build/sfb_chip/8_final.gds build/x"
    [ -r "$gds" ] || fail "cannot read $gds"
    gds=$(realpath "$gds")
fi
command -v klayout >/dev/null || fail "klayout not found"
python=${PYTHON_EXE:-python3}
rm -rf "$out" && mkdir -p "$out"

# KLayout writes a relative report path beside the layout.
out=$(realpath "$out")

# Fault layout
# Five pairs of TopMetal2 lines, of which two break TM2.bR: 10 um lines
# 3 um apart over 100 um, and a 10 um line 3 um from a 3.2 um one. Lines
# 3.2 um wide 3 um apart, 10 um lines 5 um apart and 10 um lines 3 um apart
# over only 40 um keep the rule.
expected=0
topcell=sfb_chip
if [ $fault = 1 ]; then
    gds=$out/fault.gds
    topcell=fault
    expected=2
    "$python" - "$gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fault")
shapes = top.shapes(layout.layer(134, 0))
pairs = [
    (10.0, 10.0, 3.0, 100.0),
    (10.0, 3.2, 3.0, 100.0),
    (3.2, 3.2, 3.0, 100.0),
    (10.0, 10.0, 5.0, 100.0),
    (10.0, 10.0, 3.0, 40.0),
]
for index, (first, second, gap, run) in enumerate(pairs):
    x = index * 200.0
    shapes.insert(db.DBox(x, 0.0, x + run, first))
    shapes.insert(db.DBox(x, first + gap, x + run, first + gap + second))
layout.write(sys.argv[1])
PYTHON
fi

# Check
report=$out/tm2_wide_space.lyrdb
klayout -b -r "$(dirname "$0")/tm2_wide_space.drc" -rd input="$gds" -rd topcell=$topcell -rd report="$report" \
    > "$out/tm2_wide_space.log" 2>&1 || { tail -5 "$out/tm2_wide_space.log"; fail "klayout stopped on $gds"; }
grep "^violations" "$out/tm2_wide_space.log" || fail "no violation count in $out/tm2_wide_space.log"
[ -r "$report" ] || fail "no report $report"

# Markers
"$python" - "$report" $expected $fault <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as tree

report, expected, fault = sys.argv[1], int(sys.argv[2]), sys.argv[3] == "1"
root = tree.parse(report).getroot()
items = root.find("items")
if items is None:
    print(f"FAIL no items section in {report}")
    sys.exit(1)
count = 0
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    points = [float(number) for number in re.findall(r"-?\d+\.?\d*", " ".join(values))]
    if category != "TM2.bR" or len(points) < 4:
        print(f"FAIL unread marker in {report}: {category} {values}")
        sys.exit(1)
    xs, ys = points[0::2], points[1::2]
    print(f"TM2.bR at ({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f}): {values[0]}")
    count += 1
if fault and count != expected:
    print(f"the fault layout gave {count} TM2.bR markers, not {expected}")
    sys.exit(0)
if count:
    print(f"FAIL {count} TM2.bR markers")
    sys.exit(1)
print("ok TM2.bR: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50 um")
PYTHON
