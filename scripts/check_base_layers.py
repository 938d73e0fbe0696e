#!/usr/bin/env python3
# ======================================================================
# check_base_layers.py    XOR of an ECO's GDS on its frozen layers
# ======================================================================

import argparse
import os
import re
import sys
import tomllib
import xml.etree.ElementTree as tree

import klayout.db as db

# Layers of the metal and via stack, by their names in the kit's stream
# map. Every datatype of their GDS layer numbers is left out.
STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("BASE LAYERS FAIL the check could not run")
    sys.exit(1)


parser = argparse.ArgumentParser(description="XOR of two GDS files below the metal stack")
parser.add_argument("reference")
parser.add_argument("layout")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--config", help="sign-off configuration whose [frozen] layers are compared too")
arguments = parser.parse_args()

# ----------------------------------------------------------------------
# Frozen metal layers
# ----------------------------------------------------------------------

# The frozen check reads the wires of these layers from the database,
# while their fill is drawn into the GDS afterwards, so it is compared here.
frozen = []
if arguments.config:
    try:
        with open(arguments.config, "rb") as stream:
            settings = tomllib.load(stream)
    except OSError as error:
        stop(f"cannot read {arguments.config}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        stop(f"cannot parse {arguments.config}: {error}")
    frozen = settings.get("frozen", {}).get("layers", [])
    if not isinstance(frozen, list) or not frozen:
        stop(f"{arguments.config} names no [frozen] layers")
    unknown = [name for name in frozen if name not in STACK]
    if unknown:
        stop(f"{arguments.config} freezes {', '.join(map(str, unknown))}, not a layer of the metal stack")

# ----------------------------------------------------------------------
# Kit layer map and names
# ----------------------------------------------------------------------

technology = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
map_path = os.path.join(technology, "sg13g2.map")
names_path = os.path.join(technology, "sg13g2.lyp")

stack_numbers = {}
try:
    with open(map_path) as stream:
        map_lines = stream.read().splitlines()
except OSError as error:
    stop(f"cannot read the kit's layer map {map_path}: {error.strerror}")
for number, line in enumerate(map_lines, 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
        stop(f"{map_path}:{number} cannot be parsed: {line.strip()}")
    if words[0] in STACK:
        stack_numbers.setdefault(words[0], set()).add(int(words[2]))
for name in STACK:
    if len(stack_numbers.get(name, ())) != 1:
        stop(f"the kit's layer map gives {name} the GDS layers {sorted(stack_numbers.get(name, ()))}, not one")
stack = {next(iter(numbers)) for name, numbers in stack_numbers.items() if name not in frozen}
frozen_numbers = {next(iter(stack_numbers[name])) for name in frozen}

names = {}
try:
    properties = tree.parse(names_path).getroot().iter("properties")
except (OSError, tree.ParseError) as error:
    stop(f"cannot read the kit's layer names {names_path}: {error}")
for entry in properties:
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
    if source and entry.findtext("name"):
        names.setdefault((int(source.group(1)), int(source.group(2))), entry.findtext("name"))

# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------

layouts = []
for path in (arguments.reference, arguments.layout):
    if not os.path.isfile(path):
        stop(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        stop(f"{path} has the top cells {', '.join(tops) or 'none'}, not one")
    layouts.append(layout)
reference, layout = layouts

print(f"{arguments.layout} against {arguments.reference}")
if reference.top_cell().name != layout.top_cell().name:
    fail(f"the top cell is {layout.top_cell().name}, the reference's {reference.top_cell().name}")
if reference.dbu != layout.dbu:
    stop(f"the database unit is {layout.dbu} um, the reference's {reference.dbu} um")
dbu = reference.dbu

pairs = set()
for source in layouts:
    for index in source.layer_indexes():
        info = source.get_info(index)
        pairs.add((info.layer, info.datatype))
base = sorted(pair for pair in pairs if pair[0] not in stack)
left_out = sorted(pair for pair in pairs if pair[0] in stack)
below = [pair for pair in base if pair[0] not in frozen_numbers]

# ----------------------------------------------------------------------
# XOR by layer
# ----------------------------------------------------------------------

# Regions are kept in deep mode, so each cell is compared once for all
# its placements. Texts become 2 dbu boxes that carry their string, and
# a text counts as differing unless the other file has the same string at
# the same place.
shapes_store = db.DeepShapeStore()
shapes_store.threads = arguments.threads
texts_store = db.DeepShapeStore()
texts_store.threads = arguments.threads
texts_store.text_enlargement = 1
texts_store.text_property_name = "text"


def regions(source, pair):
    index = source.find_layer(*pair)
    if index is None:
        return db.Region(), db.Region(), 0
    shapes = source.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
    texts = source.top_cell().begin_shapes_rec(index)
    texts.shape_flags = db.Shapes.STexts
    return db.Region(shapes, shapes_store), db.Region(texts, texts_store), db.Region(shapes).count()


header = (f"{'Layer':<8} {'Name':<22} {'Shapes ref':>12} {'Shapes':>12} {'Texts ref':>10} {'Texts':>10} "
          f"{'XOR um2':>12}  State")
print()
print(header)
print("-" * len(header))
differing = []
for pair in base:
    reference_shapes, reference_texts, reference_count = regions(reference, pair)
    layout_shapes, layout_texts, layout_count = regions(layout, pair)
    difference = reference_shapes ^ layout_shapes
    area = difference.area() * dbu * dbu
    moved_texts = (reference_texts.not_(layout_texts, db.Region.SamePropertiesConstraint)
                   + layout_texts.not_(reference_texts, db.Region.SamePropertiesConstraint))
    counts = (reference_count, layout_count, reference_texts.count(), layout_texts.count())
    same = difference.is_empty() and moved_texts.is_empty() and counts[2] == counts[3]
    label = f"{pair[0]}/{pair[1]}"
    print(f"{label:<8} {names.get(pair, '-'):<22} {counts[0]:>12} {counts[1]:>12} {counts[2]:>10} {counts[3]:>10} "
          f"{area:>12.4f}  {'same' if same else 'DIFFERS'}")
    if not same:
        differing.append((label, pair, difference, area, moved_texts, counts))
print()

for label, pair, difference, area, moved_texts, counts in differing:
    if not difference.is_empty():
        extent = difference.bbox().to_dtype(dbu)
        fail(f"{label} {names.get(pair, '')} differs over {area:.4f} um2 "
             f"in {difference.count()} polygons within {extent} um")
    if not moved_texts.is_empty():
        extent = moved_texts.bbox().to_dtype(dbu)
        fail(f"{label} {names.get(pair, '')} has {moved_texts.count()} texts without a match in the other file, "
             f"within {extent} um")
    elif counts[2] != counts[3]:
        fail(f"{label} {names.get(pair, '')} holds {counts[3]} texts, the reference {counts[2]}")

if not below:
    fail("neither file holds a layer below the metal stack")

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

print(f"{'Top cell':<26} {layout.top_cell().name}")
print(f"{'Base layers compared':<26} {len(below)}")
print(f"{'Frozen layers compared':<26} {len(base) - len(below)}")
print(f"{'Frozen metal layers':<26} {' '.join(frozen) or 'none'}")
print(f"{'Metal layers left out':<26} {len(left_out)} ({' '.join(f'{a}/{b}' for a, b in left_out)})")
print(f"{'Stack layer numbers':<26} {' '.join(str(number) for number in sorted(stack))}")
print()
if failures:
    print(f"BASE LAYERS FAIL {len(failures)} failures")
    sys.exit(1)
kept = f" and {len(base) - len(below)} of the frozen {', '.join(frozen)}" if frozen else ""
print(f"BASE LAYERS PASS {len(below)} layers below the metal stack{kept} agree")
