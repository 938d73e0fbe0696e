# ======================================================================
# check_cells.py    Instances and their nets between two databases
# ======================================================================

import os
import sys

import odb

SHOWN = 20

failures = []


def stop(message):
    print(f"FAIL {message}")
    print("CELLS FAIL the check could not run")
    sys.exit(1)


# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------

blocks = []
for variable in ("REFERENCE", "LAYOUT"):
    path = os.environ.get(variable, "")
    if not path:
        stop(f"give the database as {variable}")
    if not os.path.isfile(path):
        stop(f"cannot read {path}: no such file")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no block")
    blocks.append((path, database, chip.getBlock()))
(reference_path, _, reference), (layout_path, _, layout) = blocks
print(f"{layout_path} against {reference_path}")


def instances(block):
    table = {}
    for instance in block.getInsts():
        location = instance.getLocation()
        pins = {}
        for pin in instance.getITerms():
            net = pin.getNet()
            pins[pin.getMTerm().getName()] = net.getName() if net else None
        table[instance.getName()] = (instance.getMaster().getName(), (location[0], location[1]),
                                     instance.getOrient(), instance.getPlacementStatus(), pins)
    return table


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

units = reference.getDbUnitsPerMicron()
if layout.getDbUnitsPerMicron() != units:
    stop(f"the database unit is 1/{layout.getDbUnitsPerMicron()} um, the reference's 1/{units} um")


def um(point):
    return f"({point[0] / units:g}, {point[1] / units:g})"


if layout.getName() != reference.getName():
    failures.append(("block", f"the block is {layout.getName()}, the reference's {reference.getName()}"))
reference_die = reference.getDieArea()
layout_die = layout.getDieArea()
reference_corners = ((reference_die.xMin(), reference_die.yMin()), (reference_die.xMax(), reference_die.yMax()))
layout_corners = ((layout_die.xMin(), layout_die.yMin()), (layout_die.xMax(), layout_die.yMax()))
if layout_corners != reference_corners:
    failures.append(("die", f"the die is {um(layout_corners[0])} to {um(layout_corners[1])} um, "
                            f"the reference's {um(reference_corners[0])} to {um(reference_corners[1])}"))

reference_cells = instances(reference)
layout_cells = instances(layout)

for name in sorted(set(reference_cells) - set(layout_cells)):
    failures.append(("missing", f"instance {name} ({reference_cells[name][0]}) is missing"))
for name in sorted(set(layout_cells) - set(reference_cells)):
    failures.append(("new", f"instance {name} ({layout_cells[name][0]}) is new"))

pins_compared = 0
for name in sorted(set(reference_cells) & set(layout_cells)):
    master, location, orient, status, pins = layout_cells[name]
    reference_master, reference_location, reference_orient, reference_status, reference_pins = reference_cells[name]
    if master != reference_master:
        failures.append(("master", f"instance {name} is a {master}, the reference's a {reference_master}"))
    if location != reference_location:
        failures.append(("location", f"instance {name} is placed at {um(location)} um, "
                                     f"the reference's at {um(reference_location)}"))
    if orient != reference_orient:
        failures.append(("orientation", f"instance {name} is turned {orient}, the reference's {reference_orient}"))
    if status != reference_status:
        failures.append(("status", f"instance {name} is {status}, the reference's {reference_status}"))
    for pin in sorted(set(pins) | set(reference_pins)):
        pins_compared += 1
        net = pins.get(pin, "no pin")
        reference_net = reference_pins.get(pin, "no pin")
        if net != reference_net:
            failures.append(("net", f"pin {name}/{pin} is on {net or 'no net'}, "
                                    f"the reference's on {reference_net or 'no net'}"))

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

print()
print(f"{'':<22} {'Reference':>12} {'Layout':>12}")
print(f"{'Instances':<22} {len(reference_cells):>12} {len(layout_cells):>12}")
print(f"{'Instance pins':<22} {sum(len(cell[4]) for cell in reference_cells.values()):>12} "
      f"{sum(len(cell[4]) for cell in layout_cells.values()):>12}")
print(f"{'Nets':<22} {len(reference.getNets()):>12} {len(layout.getNets()):>12}")
print(f"{'Pins compared':<22} {pins_compared:>12}")
print()
for kind in sorted({kind for kind, _ in failures}):
    print(f"{'Differences, ' + kind:<22} {sum(1 for each, _ in failures if each == kind):>25}")
if failures:
    print()
for _, message in failures[:SHOWN]:
    print(f"FAIL {message}")
if len(failures) > SHOWN:
    print(f"FAIL {len(failures) - SHOWN} more differences")
if failures:
    print(f"CELLS FAIL {len(failures)} differences")
    sys.exit(1)
if not reference_cells:
    print("CELLS FAIL the reference holds no instance")
    sys.exit(1)
print(f"CELLS PASS {len(layout_cells)} instances and {pins_compared} pins agree")
