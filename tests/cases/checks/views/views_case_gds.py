#!/usr/bin/env python3
# ======================================================================
# views_case_gds.py    Stream of views_case with bond pads and labels
# ======================================================================

import sys

import klayout.db as db

# The shapes that gds.py streams for the chip: the die area, bond pad
# cells with their TopMetal2 and passivation opening, and each signal
# pin's shape and label on TopMetal2 over its bond pad
DIE_AREA = (189, 4)
TOP_METAL = (134, 0)
TOP_PIN = (134, 2)
TOP_LABEL = (134, 25)
PASSIVATION = (9, 0)
PADS = ["clk", "mode", "async_in", "data[0]", "data[1]", "VDD", "VSS", "flag", "result"]
SUPPLIES = {"VDD", "VSS"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("views_case")
top.shapes(layout.layer(*DIE_AREA)).insert(db.DBox(0, 0, 900, 400))

drawn = layout.create_cell("bondpad_drawn")
drawn.shapes(layout.layer(*TOP_METAL)).insert(db.DBox(0, 0, 70, 70))
drawn.shapes(layout.layer(*PASSIVATION)).insert(db.DBox(2.135, 2.135, 67.86, 67.86))
bond_pad = layout.create_cell("bondpad_70x70")
bond_pad.insert(db.DCellInstArray(drawn.cell_index(), db.DTrans()))

for index, name in enumerate(PADS):
    x = 60 + 90 * index
    top.insert(db.DCellInstArray(bond_pad.cell_index(), db.DTrans(db.DVector(x, 70))))
    if name in SUPPLIES:
        continue
    box = db.DBox(x, 70, x + 70, 140)
    top.shapes(layout.layer(*TOP_METAL)).insert(box)
    pin = top.shapes(layout.layer(*TOP_PIN)).insert(box)
    pin.set_property(1, name)
    top.shapes(layout.layer(*TOP_LABEL)).insert(db.DText(name, x + 35, 105))

layout.write(sys.argv[1])
