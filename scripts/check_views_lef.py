#!/usr/bin/env python3
# ======================================================================
# check_views_lef.py    LEF abstract against the GDS and netlist
# ======================================================================

import argparse
import re
import sys

import klayout.db as db

# Stream layers of the kit's map: drawn TopMetal2, its pin shapes and
# labels, and the DEF die area
TOP_METAL = (134, 0)
TOP_PIN = (134, 2)
TOP_LABEL = (134, 25)
DIE_AREA = (189, 4)
PIN_LAYER = "TopMetal2"
BOND_PAD = "bondpad_70x70"
SUPPLY_USES = {"POWER", "GROUND"}

# Statements that write_abstract_lef emits and this check reads or passes
KNOWN = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN",
         "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE",
         "PORT", "LAYER", "RECT", "VIA", "OBS", "END"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("LEF FAIL the check could not run")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []
        self.vias = []


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = []
    vias = []
    pin = None
    layer = None
    section = None
    definition = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword.startswith("#"):
            continue

        # Via definitions ahead of the macro are passed over whole.
        if definition:
            if words == ["END", definition]:
                definition = None
            continue
        if keyword == "VIA" and macro is None:
            definition = words[1]
            continue

        if keyword not in KNOWN:
            stop(f"{path}:{number} cannot be parsed: {line.strip()}")
        if keyword == "MACRO":
            if macro is not None:
                stop(f"{path}:{number} holds a second macro, {words[1]}")
            macro = words[1]
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                stop(f"{path}:{number} cannot be parsed: {line.strip()}")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = Pin(words[1])
            if pin.name in pins:
                fail(f"the LEF has pin {pin.name} twice")
            pins[pin.name] = pin
        elif keyword == "DIRECTION" and pin:
            pin.direction = words[1]
        elif keyword == "USE" and pin:
            pin.use = words[1]
        elif keyword == "PORT":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                stop(f"{path}:{number} cannot be parsed: {line.strip()}")
            if section == "port" and pin:
                pin.rects.append((layer, box))
            elif section == "obs":
                obstructions.append((layer, box))
            else:
                stop(f"{path}:{number} is a rectangle outside a port or obstruction")
        elif keyword == "VIA":
            try:
                point = (float(words[1]), float(words[2]))
            except (IndexError, ValueError):
                stop(f"{path}:{number} cannot be parsed: {line.strip()}")
            if section == "port" and pin:
                pin.vias.append(point)
            elif section == "obs":
                vias.append(point)
            else:
                stop(f"{path}:{number} is a via outside a port or obstruction")
        elif keyword == "END":
            if len(words) == 1:
                section = None
            elif pin and words[1] == pin.name:
                pin = None
    if macro is None or size is None:
        stop(f"{path} has no macro with a size")
    return macro, size, pins, obstructions, vias


# ----------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------

def read_ports(path, module):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        stop(f"{path} has no module {module}")
    ports = {}
    declared = re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);",
                           match.group(2))
    for found in declared:
        direction, bus, first, last, names = found.groups()
        for name in (name.strip() for name in names.split(",")):
            if bus:
                low, high = sorted((int(first), int(last)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    listed = {name.strip() for name in match.group(1).split(",") if name.strip()}
    declared_names = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    for name in sorted(listed ^ declared_names):
        fail(f"netlist module {module} lists and declares different ports: {name}")
    return ports


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser(description="LEF abstract against the GDS and netlist")
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("netlist")
arguments = parser.parse_args()

macro, size, pins, obstructions, vias = read_lef(arguments.lef)
ports = read_ports(arguments.netlist, macro)

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    stop(f"cannot read {arguments.gds}: {error}")
dbu = layout.dbu
tops = layout.top_cells()
if [cell.name for cell in tops] != [macro]:
    stop(f"{arguments.gds} has the top cells {', '.join(cell.name for cell in tops)}, not the LEF macro {macro} alone")
top = tops[0]


def um(value):
    return int(round(value / dbu))


def to_box(rect):
    return db.Box(um(rect[0]), um(rect[1]), um(rect[2]), um(rect[3]))


def layer(pair):
    index = layout.find_layer(*pair)
    return index if index is not None else layout.layer(*pair)


print(f"{macro}: {arguments.lef} against {arguments.gds} and {arguments.netlist}")

# Outline
outline = db.Box(0, 0, um(size[0]), um(size[1]))
die = db.Region(top.shapes(layer(DIE_AREA)))
if die.is_empty():
    fail(f"the GDS has no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
elif die.count() != 1 or not die.is_box() or die.bbox() != outline:
    fail(f"the GDS die area is {die.bbox().to_dtype(dbu)}, the LEF size {size[0]:g} by {size[1]:g} um")
if top.bbox() != outline:
    fail(f"the GDS top cell spans {top.bbox().to_dtype(dbu)}, beyond the LEF size {size[0]:g} by {size[1]:g} um")
outside = [(name, rect) for name, pin in pins.items() for rect in pin.rects
           if not outline.contains(to_box(rect[1]).p1) or not outline.contains(to_box(rect[1]).p2)]
outside += [("OBS", rect) for rect in obstructions
            if not outline.contains(to_box(rect[1]).p1) or not outline.contains(to_box(rect[1]).p2)]
outside += [(name, ("via", point + point)) for name, pin in pins.items() for point in pin.vias
            if not outline.contains(db.Point(um(point[0]), um(point[1])))]
outside += [("OBS", ("via", point + point)) for point in vias
            if not outline.contains(db.Point(um(point[0]), um(point[1])))]
for name, (layer_name, rect) in outside[:10]:
    fail(f"LEF {name} shape {rect} on {layer_name} lies outside the size")
if len(outside) > 10:
    fail(f"{len(outside) - 10} more LEF shapes lie outside the size")

# Bond pads: the TopMetal2 of every placed bond pad cell
metal = layer(TOP_METAL)
bond_pads = []
for instance in top.each_inst():
    if instance.cell.name == BOND_PAD:
        pad = db.Region(instance.cell.begin_shapes_rec(metal)).transformed(instance.dcplx_trans.to_itrans(dbu)).merged()
        if pad.is_empty():
            fail(f"bond pad at {instance.dcplx_trans.disp} has no TopMetal2")
        bond_pads.append(pad)
if not bond_pads:
    fail(f"the GDS top cell places no {BOND_PAD}")

# Labels and pin shapes as the stream writes them
labels = {}
for shape in top.shapes(layer(TOP_LABEL)).each():
    if shape.is_text():
        labels.setdefault(shape.text_string, []).append(shape.text_pos)
pin_shapes = {}
for shape in top.shapes(layer(TOP_PIN)).each():
    name = shape.property(1)
    if name is not None:
        pin_shapes.setdefault(str(name), []).append(shape.bbox())

# Signal pins on bond pads
signals = {name: pin for name, pin in pins.items() if pin.use not in SUPPLY_USES}
supplies = sorted(name for name, pin in pins.items() if pin.use in SUPPLY_USES)
taken = {}
on_pads = 0
for name, pin in sorted(signals.items()):
    if not pin.rects:
        fail(f"LEF pin {name} has no shape")
        continue
    pin_ok = True
    if pin.vias:
        fail(f"LEF pin {name} has {len(pin.vias)} vias, where a bond pad pin has {PIN_LAYER} alone")
        pin_ok = False
    for layer_name, rect in pin.rects:
        box = to_box(rect)
        if layer_name != PIN_LAYER:
            fail(f"LEF pin {name} has a shape on {layer_name}, not {PIN_LAYER}")
            pin_ok = False
            continue
        pads = [index for index, pad in enumerate(bond_pads)
                if pad.bbox().touches(box) and (db.Region(box) - pad).is_empty()]
        if not pads:
            fail(f"LEF pin {name} at {rect} lies on no bond pad's TopMetal2 in the GDS")
            pin_ok = False
            continue
        pad = pads[0]
        if pad in taken and taken[pad] != name:
            fail(f"LEF pins {taken[pad]} and {name} lie on one bond pad")
            pin_ok = False
        taken[pad] = name
        if not any(box.contains(position) for position in labels.get(name, [])):
            found = ", ".join(str(position.to_dtype(dbu)) for position in labels.get(name, [])) or "none"
            fail(f"LEF pin {name} at {rect} holds no GDS label {name} (labels at {found})")
            pin_ok = False
        if box not in pin_shapes.get(name, []):
            fail(f"LEF pin {name} at {rect} matches no GDS pin shape of {name}")
            pin_ok = False
    if pin_ok:
        on_pads += 1

# Labels without a LEF pin
for name in sorted(set(labels) - set(pins)):
    fail(f"GDS label {name} on TopMetal2 names no LEF pin")

# Names and directions against the netlist
for name in sorted(set(ports) - set(signals)):
    fail(f"netlist port {name} has no LEF signal pin")
for name in sorted(set(signals) - set(ports)):
    fail(f"LEF pin {name} is no port of the netlist module {macro}")
for name in sorted(set(ports) & set(signals)):
    if signals[name].direction != ports[name]:
        fail(f"LEF pin {name} is {signals[name].direction or 'without direction'}, the netlist port {ports[name]}")

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

print()
print(f"{'Size':<26} {size[0]:g} by {size[1]:g} um")
print(f"{'Netlist ports':<26} {len(ports)}")
print(f"{'LEF signal pins':<26} {len(signals)}")
print(f"{'On their bond pads':<26} {on_pads}")
print(f"{'Bond pads in the GDS':<26} {len(bond_pads)}")
print(f"{'Supply pins':<26} {', '.join(supplies) or 'none'}")
print()
if failures:
    print(f"LEF FAIL {len(failures)} failures")
    sys.exit(1)
print(f"LEF PASS {len(signals)} signal pins on their bond pads, the die {size[0]:g} by {size[1]:g} um")
