#!/usr/bin/env python3
# ======================================================================
# base_case_gds.py    Small GDS of placed cells and its variants
# ======================================================================

import sys

import klayout.db as db

ACTIVE = (1, 0)
ACTIVE_FILL = (1, 22)
POLY = (5, 0)
CONTACT = (6, 0)
NWELL = (31, 0)
TEXT = (63, 0)
BOUNDARY = (189, 4)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL1_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
TOP_METAL1_FILL = (126, 22)

output = sys.argv[1]
variant = sys.argv[2] if len(sys.argv) > 2 else "none"
if variant not in ("none", "metal", "flat", "bare", "poly", "placement", "fill", "text", "top"):
    raise SystemExit(f"FAIL no variant {variant}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("base_case_top" if variant == "top" else "base_case")


def draw(cell, pair, box):
    cell.shapes(layout.layer(*pair)).insert(box)


# Inverter cell
inverter = layout.create_cell("inverter")
draw(inverter, BOUNDARY, db.DBox(0, 0, 1.44, 3.78))
draw(inverter, NWELL, db.DBox(-0.2, 1.9, 1.64, 4.0))
draw(inverter, ACTIVE, db.DBox(0.3, 0.4, 1.1, 1.2))
draw(inverter, ACTIVE, db.DBox(0.3, 2.3, 1.1, 3.3))
poly = db.DBox(0.62, 0.2, 0.75, 3.5)
draw(inverter, POLY, poly.moved(0.01, 0) if variant == "poly" else poly)
for y in (0.7, 2.8):
    draw(inverter, CONTACT, db.DBox(0.35, y, 0.51, y + 0.16))
    draw(inverter, CONTACT, db.DBox(0.89, y, 1.05, y + 0.16))
draw(inverter, METAL1, db.DBox(0.3, 0.6, 0.56, 3.0))
draw(inverter, METAL1, db.DBox(0.84, 0.6, 1.1, 3.1 if variant == "metal" else 3.0))
draw(inverter, METAL1_PIN, db.DBox(0.84, 0.6, 1.1, 3.0))
inverter.shapes(layout.layer(*METAL1_LABEL)).insert(db.DText("Y", 0.97, 1.8))
inverter.shapes(layout.layer(*TEXT)).insert(db.DText("inverter", 0.7, 1.8))

# Placed row
for index in range(6):
    x = 1.44 * index + (0.48 if variant == "placement" and index == 4 else 0)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(x, 0))))
top.shapes(layout.layer(*TEXT)).insert(db.DText("row_2" if variant == "text" else "row_1", 0, 4.2))

# Routing and fill
draw(top, METAL2, db.DBox(0.8, 2.0, 9.0, 2.2))
for index in range(6):
    draw(top, VIA1, db.DBox(1.44 * index + 0.88, 2.02, 1.44 * index + 1.07, 2.18))
if variant == "metal":
    draw(top, METAL2, db.DBox(0.8, 2.6, 9.0, 2.8))
    draw(top, VIA1, db.DBox(0.3, 2.62, 0.49, 2.78))
    draw(top, TOP_METAL1_FILL, db.DBox(1.0, 1.0, 6.0, 3.0))
if variant == "fill":
    draw(top, ACTIVE_FILL, db.DBox(9.5, 0.5, 10.5, 1.5))

# Other hierarchies
if variant == "flat":
    top.flatten(True)
if variant == "bare":
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in (METAL1[0], VIA1[0], METAL2[0]):
            layout.delete_layer(index)

layout.write(output)
