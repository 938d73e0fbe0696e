# ======================================================================
# trunk.py    Wide pin access on the clk_core trunk
# ======================================================================

# The router tapers a wide wire to minimum width near a pin. Where a taper
# is a path of its own, longer than a pin stub, it is drawn at the trunk's
# width in place; where it joins a Metal5 run, a new via stack replaces it.
# The route stage runs this on its own database, so that the trunk stage
# after timing finds nothing left and leaves the database as it was.

import math
import os
import sys

import odb

build = os.environ.get("BUILD", "build/sfb_chip")
reports = os.path.join(build, "reports")
os.makedirs(reports, exist_ok=True)
log = open(os.path.join(reports, os.environ.get("TRUNK_REPORT", "trunk.txt")), "w")


def report(line=""):
    print(line)
    log.write(line + "\n")


def fail(message):
    report("ERROR " + message)
    log.close()
    sys.exit(1)


db = odb.dbDatabase.create()
# The route stage draws its tapers wide on its own database; the trunk
# stage after timing reads the timing stage's and writes the final one.
source = os.environ.get("TRUNK_INPUT", os.path.join(build, "8_timed.odb"))
target = os.environ.get("TRUNK_OUTPUT", os.path.join(build, "8_final.odb"))
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()


def um(value):
    return value / units


# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

# The trunk's own rule asks for 0.42 um to other nets beside its wide
# wires; the pads of a via stack at a pin are held to the LEF's spacing, as
# the router holds its tapers.
trunk_factor = 2.0
pin_stub = 2 * units
clock_layers = ("Metal4", "Metal5")
metal_spacing = {"Metal1": 180, "Metal2": 240, "Metal3": 240, "Metal4": 240, "Metal5": 240}
cut_spacing = {"Via1": 290, "Via2": 290, "Via3": 290, "Via4": 290}
trunk_spacing = 420
grid = 5
# The most that a widened piece's end may stop short of its full extension
end_cut = 100

stacks = [
    ("Via1_XY_s", "Via2_YX_s", "Via3_XY"),
    ("Via1_YX_s", "Via2_XY_s", "Via3_YX"),
]
top_via = "Via4_YX"


# ----------------------------------------------------------------------
# Wire decoding
# ----------------------------------------------------------------------

# The router writes each segment and via as a path of its own. A path is
# kept as its layer, type, layer rule and items; a patch's offsets come
# from the raw wire, since the decoder gives no rectangle to Python.
def decode(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(), "rule": None, "items": []})
        elif op == odb.dbWireDecoder.RULE:
            paths[-1]["rule"] = decoder.getRule()
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            paths[-1]["items"].append(("point", x, y, None))
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()[:3]
            paths[-1]["items"].append(("point", x, y, ext))
        elif op == odb.dbWireDecoder.TECH_VIA:
            paths[-1]["items"].append(("via", decoder.getTechVia()))
        elif op == odb.dbWireDecoder.RECT:
            paths[-1]["items"].append(("rect",) + rects.pop(0))
        else:
            fail("wire of %s holds opcode %d, which this stage does not rewrite" % (wire.getNet().getName(), op))
    if rects:
        fail("wire of %s: %d patches left unread" % (wire.getNet().getName(), len(rects)))
    return paths


def encode(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        if path["rule"] is not None:
            encoder.newPath(path["layer"], path["type"], path["rule"])
        else:
            encoder.newPath(path["layer"], path["type"])
        for item in path["items"]:
            if item[0] == "point":
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3], 0)
            elif item[0] == "via":
                encoder.addTechVia(item[1])
            else:
                encoder.addRect(*item[1:])
    encoder.end()


def raw(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def signature(paths):
    result = []
    for path in paths:
        items = []
        for item in path["items"]:
            items.append(tuple(value.getName() if hasattr(value, "getName") else value for value in item))
        rule = path["rule"].getLayer().getName() if path["rule"] is not None else None
        result.append((path["layer"].getName(), path["type"], rule, tuple(items)))
    return result


# ----------------------------------------------------------------------
# Wire graph
# ----------------------------------------------------------------------

# Points are (layer, x, y). A segment joins two points of one path on its
# layer, a via joins its point on the path's layer to the same point on
# the via's top layer. Each edge keeps the path it came from.
def graph_of(paths):
    edges = []
    for number, path in enumerate(paths):
        layer = path["layer"].getName()
        last = None
        for item in path["items"]:
            if item[0] == "point":
                point = (layer, item[1], item[2])
                if last is not None and last != point:
                    width = path["rule"].getWidth() if path["rule"] is not None else path["layer"].getWidth()
                    edges.append((last, point, "wire", width, number))
                last = point
            elif item[0] == "via":
                top = item[1].getTopLayer().getName()
                bottom = item[1].getBottomLayer().getName()
                if bottom != layer:
                    fail("via %s stands on %s in a %s path" % (item[1].getName(), bottom, layer))
                point = (top, last[1], last[2])
                edges.append((last, point, "via", 0, number))
                last = point
                layer = top
    points = set()
    for edge in edges:
        points.add(edge[0])
        points.add(edge[1])
    graph = {}
    for start, end, kind, width, number in edges:
        stops = [start, end]
        if kind == "wire":
            for point in points:
                if point[0] == start[0] and point not in (start, end) and between(point, start, end):
                    stops.append(point)
        stops.sort(key=lambda point: abs(point[1] - start[1]) + abs(point[2] - start[2]))
        for a, b in zip(stops, stops[1:]):
            graph.setdefault(a, []).append((b, kind, width, number))
            graph.setdefault(b, []).append((a, kind, width, number))
    return graph


def between(point, start, end):
    _, x, y = point
    return (min(start[1], end[1]) <= x <= max(start[1], end[1])
            and min(start[2], end[2]) <= y <= max(start[2], end[2])
            and (x - start[1]) * (end[2] - start[2]) == (y - start[2]) * (end[1] - start[1]))


def pin_boxes(iterm, layer_name=None):
    boxes = []
    for layer, box in iterm.getGeometries():
        if layer is not None and (layer_name is None or layer.getName() == layer_name):
            boxes.append((layer.getName(), box))
    return boxes


def placed(transform, box):
    corners = []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.getX(), point.getY()))
    (x0, y0), (x1, y1) = corners
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def points_on(graph, iterm):
    found = []
    for layer, box in pin_boxes(iterm):
        for point in graph:
            if point[0] == layer and box.xMin() <= point[1] <= box.xMax() and box.yMin() <= point[2] <= box.yMax():
                found.append(point)
    return sorted(set(found))


def on_pin(point, iterms):
    for iterm in iterms:
        box = iterm.getBBox()
        if box.xMin() <= point[1] <= box.xMax() and box.yMin() <= point[2] <= box.yMax():
            return True
    return False


# A single chain of edges from the start points, as long as exactly one
# unvisited edge leads on and no point reached so far stops it. Returns the
# chain and whether a stop point ended it.
def follow(graph, start, stop):
    visited = set(start)
    current = sorted(start)
    chain = []
    while True:
        if any(stop(point) for point in current):
            return chain, True
        following = [(point, link) for point in current for link in graph[point] if link[0] not in visited]
        if len(following) != 1:
            return chain, False
        point, (to, kind, width, number) = following[0]
        chain.append((point, to, kind, width, number))
        visited.add(to)
        current = [to]


# The access of a pin: the chain from the pin to the first point on Metal5
def access(graph, iterm):
    start = points_on(graph, iterm)
    if not start:
        fail("the wire of %s does not reach %s/%s" % (iterm.getNet().getName(), iterm.getInst().getName(),
                                                    iterm.getMTerm().getName()))
    chain, reached = follow(graph, start, lambda point: point[0] == "Metal5" and point not in start)
    return chain if reached else None


# The walk of the trunk check: from the driver until the chain branches or
# meets a load
def walk(graph, driver, loads):
    ends = set()
    for load in loads:
        ends.update(points_on(graph, load))
    return follow(graph, points_on(graph, driver), lambda point: point in ends)[0]


def narrow_pieces(chain, pins):
    pieces = []
    for start, end, kind, width, number in chain:
        if kind != "wire":
            continue
        length = abs(end[1] - start[1]) + abs(end[2] - start[2])
        minimum = tech.findLayer(start[0]).getWidth()
        stub = length <= pin_stub and (on_pin(start, pins) or on_pin(end, pins))
        if not stub and width < trunk_factor * minimum:
            pieces.append((start, end, width, length))
    return pieces


# ----------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------

port = block.findBTerm("clk_core")
if port is None:
    fail("no port clk_core")
driver = None
for iterm in port.getNet().getITerms():
    if iterm.getInst().getMaster().getType().startswith("PAD"):
        for other in iterm.getInst().getITerms():
            if other.getIoType() == "OUTPUT" and other.getNet() is not None:
                driver = other
if driver is None:
    fail("no pad drives clk_core into the core")

trunk = []
while True:
    net = driver.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    trunk.append((net, driver, loads))
    if len(loads) != 1:
        break
    inst = loads[0].getInst()
    outputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]
    inputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "INPUT"]
    if len(outputs) != 1 or len(inputs) != 1:
        break
    driver = outputs[0]
report("trunk: " + ", ".join(net.getName() for net, _, _ in trunk))


# ----------------------------------------------------------------------
# Shapes of everything else near a net
# ----------------------------------------------------------------------

def expanded(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def via_parts(via, x, y):
    parts = []
    for box in via.getBoxes():
        parts.append((box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return parts


def foreign_shapes(own, window):
    shapes = []

    def keep(layer, box, owner):
        if overlaps(box, window):
            shapes.append((layer, box, owner))

    for net in block.getNets():
        if net == own:
            continue
        if net.isSpecial():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not overlaps(rect(sbox), window):
                        continue
                    if sbox.isVia():
                        x, y = sbox.getViaXY()
                        for layer, box in via_parts(sbox.getTechVia() or sbox.getBlockVia(), x, y):
                            keep(layer, box, net.getName())
                    else:
                        keep(sbox.getTechLayer().getName(), rect(sbox), net.getName())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                box = shape.shape
                if not overlaps(rect(box), window):
                    continue
                if box.isVia():
                    x, y = shape.point.getX(), shape.point.getY()
                    for layer, part in via_parts(box.getTechVia() or box.getVia(), x, y):
                        keep(layer, part, net.getName())
                else:
                    keep(box.getTechLayer().getName(), rect(box), net.getName())
    for inst in block.getInsts():
        if not overlaps(rect(inst.getBBox()), window):
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            if iterm.getNet() == own:
                continue
            owner = iterm.getNet().getName() if iterm.getNet() is not None else inst.getName()
            for layer, box in pin_boxes(iterm):
                keep(layer, rect(box), owner)
        for obstruction in inst.getMaster().getObstructions():
            layer = obstruction.getTechLayer()
            if layer is None:
                continue
            keep(layer.getName(), placed(transform, obstruction), inst.getName() + " obstruction")
    return shapes


# ----------------------------------------------------------------------
# New access
# ----------------------------------------------------------------------

def via_boxes(name, x, y):
    via = tech.findVia(name)
    if via is None:
        fail("no via %s in the technology" % name)
    return via_parts(via, x, y)


def clear(shapes, new, spacing_of):
    for layer, box in new:
        spacing = spacing_of(layer, box)
        for other_layer, other, owner in shapes:
            if other_layer == layer and distance(box, other) < spacing:
                return owner
    return None


# A via's Metal1 must lie within the pin, since an overhang beside the
# pin's own bars leaves a notch under the Metal1 spacing.
def covered(box, cover):
    pieces = [box]
    for other in cover:
        remaining = []
        for piece in pieces:
            if not (piece[0] < other[2] and other[0] < piece[2] and piece[1] < other[3] and other[1] < piece[3]):
                remaining.append(piece)
                continue
            if piece[0] < other[0]:
                remaining.append((piece[0], piece[1], other[0], piece[3]))
            if other[2] < piece[2]:
                remaining.append((other[2], piece[1], piece[2], piece[3]))
            middle = (max(piece[0], other[0]), min(piece[2], other[2]))
            if piece[1] < other[1]:
                remaining.append((middle[0], piece[1], middle[1], other[1]))
            if other[3] < piece[3]:
                remaining.append((middle[0], other[3], middle[1], piece[3]))
        pieces = remaining
    return not pieces


def snap(value):
    return int(round(value / grid)) * grid


# Candidate points lie on the pin's upright Metal1 fingers, a stack a
# finger; the leg climbs on Metal4 to the Metal5 run, which is cut back or
# drawn on to the leg.
def new_access(net, pin, run_path, junction, shapes):
    layer_rule = {}
    rule = net.getNonDefaultRule()
    for name in clock_layers:
        layer_rule[name] = rule.getLayerRule(tech.findLayer(name)) if rule is not None else None
    half = {name: (layer_rule[name].getWidth() if layer_rule[name] else tech.findLayer(name).getWidth()) // 2
            for name in clock_layers}
    run_points = [item for item in run_path["items"] if item[0] == "point"]
    if len(run_points) != 2 or run_points[0][2] != run_points[1][2]:
        fail("the Metal5 run of %s at the junction is not one horizontal segment" % net.getName())
    far = run_points[1] if (run_points[0][1], run_points[0][2]) == junction[1:] else run_points[0]
    y_run = junction[2]
    pin_metal = [rect(box) for layer, box in pin_boxes(pin, "Metal1")]
    fingers = [box for layer, box in pin_boxes(pin, "Metal1") if box.dy() >= 1000 and box.dx() >= 200]
    fingers.sort(key=lambda box: abs((box.xMin() + box.xMax()) // 2 - junction[1]))
    for strict in (True, False):
        for finger in fingers:
            x = snap((finger.xMin() + finger.xMax()) / 2)
            for y in range(snap(finger.yMin() + 200), finger.yMax() - 200 + 1, 10 * grid):
                for stack in stacks:
                    new = []
                    for name in stack:
                        new.extend(via_boxes(name, x, y))
                    new.extend(via_boxes(top_via, x, y_run))
                    leg = (x - half["Metal4"], min(y, y_run) - half["Metal4"], x + half["Metal4"], max(y, y_run) + half["Metal4"])
                    new.append(("Metal4", leg))
                    if not all(covered(box, pin_metal) for layer, box in new if layer == "Metal1"):
                        continue
                    run = (min(x, junction[1]) - half["Metal5"], y_run - half["Metal5"],
                           max(x, junction[1]) + half["Metal5"], y_run + half["Metal5"])
                    new.append(("Metal5", run))

                    def spacing_of(layer, box):
                        if layer in cut_spacing:
                            return cut_spacing[layer]
                        if strict and layer in clock_layers and box in (leg, run):
                            return trunk_spacing
                        return metal_spacing[layer]

                    blocker = clear(shapes, new, spacing_of)
                    if blocker is None:
                        return {"x": x, "y": y, "stack": stack, "y_run": y_run, "far": far, "rule": layer_rule,
                                "strict": strict, "leg": leg}
    return None


# ----------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------

changed = 0
widened = 0
for net, driver, loads in trunk:
    pins = [driver] + loads if len(loads) == 1 else [driver]
    original = raw(net.getWire())
    paths = decode(net.getWire())
    encode(net.getWire(), paths)
    if raw(net.getWire()) != original:
        fail("the wire of %s does not encode again as it was read" % net.getName())
    graph = graph_of(paths)
    walked = walk(graph, driver, loads)
    narrow = narrow_pieces(walked, pins)
    report("%s: %d edges walked from %s/%s, %d narrow" % (net.getName(), len(walked),
                                                          driver.getInst().getName(), driver.getMTerm().getName(),
                                                          len(narrow)))
    for pin in pins:
        if not narrow:
            break
        chain = access(graph, pin)
        if chain is None:
            continue
        edges = {frozenset((link[0], link[1])) for link in chain}
        pieces = [piece for piece in narrow if frozenset(piece[:2]) in edges]
        if not pieces:
            continue
        narrow = [piece for piece in narrow if piece not in pieces]
        name = "%s/%s" % (pin.getInst().getName(), pin.getMTerm().getName())
        for start, end, width, length in pieces:
            report("  narrow %s piece at %s: %.3f um wide, %.2f um long, (%.3f %.3f) to (%.3f %.3f)" % (
                start[0], name, um(width), um(length), um(start[1]), um(start[2]), um(end[1]), um(end[2])))
        junction = chain[-1][1]
        numbers = {link[4] for link in chain}
        run_numbers = [number for number, path in enumerate(paths) if path["layer"].getName() == "Metal5"
                       and any(item[0] == "point" and (item[1], item[2]) == junction[1:] for item in path["items"])]
        if len(run_numbers) != 1:
            fail("%s: %d Metal5 runs start at the junction" % (net.getName(), len(run_numbers)))
        run_number = run_numbers[0]
        access_points = {link[0] for link in chain} | {link[1] for link in chain}
        access_points.discard(junction)
        dropped = set(numbers) - {run_number}
        for number, path in enumerate(paths):
            if number in dropped or number == run_number:
                continue
            first = [item for item in path["items"] if item[0] == "point"]
            if first and (path["layer"].getName(), first[0][1], first[0][2]) in access_points \
                    and all(item[0] != "point" or (path["layer"].getName(), item[1], item[2]) in access_points
                            for item in path["items"]):
                dropped.add(number)
        for number in sorted(dropped):
            path = paths[number]
            report("  removed %s path %s" % (path["layer"].getName(), signature([path])[0][3]))

        xs = [junction[1], pin.getBBox().xMin(), pin.getBBox().xMax()]
        ys = [junction[2], pin.getBBox().yMin(), pin.getBBox().yMax()]
        for number in dropped:
            for item in paths[number]["items"]:
                if item[0] == "point":
                    xs.append(item[1])
                    ys.append(item[2])
        window = expanded((min(xs), min(ys), max(xs), max(ys)), 5 * units)
        shapes = foreign_shapes(net, window)
        report("  %d shapes of other nets, pins and obstructions within 5 um" % len(shapes))
        choice = new_access(net, pin, paths[run_number], junction, shapes)
        if choice is None:
            fail("%s: no via stack on %s clears the shapes around it" % (net.getName(), name))
        x, y, y_run = choice["x"], choice["y"], choice["y_run"]
        report("  via stack %s at (%.3f %.3f), Metal4 leg %.2f um to the Metal5 run at (%.3f %.3f), %s spacing" % (
            " ".join(choice["stack"]), um(x), um(y), um(abs(y - y_run)), um(x), um(y_run),
            "the trunk rule's" if choice["strict"] else "the LEF's"))

        kept = [path for number, path in enumerate(paths) if number not in dropped]
        run = paths[run_number]
        far = choice["far"]
        run["items"] = [("point", x, y_run, far[3] if far[3] is not None else 200), far]
        for via_name in choice["stack"]:
            via = tech.findVia(via_name)
            kept.append({"layer": via.getBottomLayer(), "type": "ROUTED", "rule": None,
                         "items": [("point", x, y, None), ("via", via)]})
        rule = choice["rule"]
        kept.append({"layer": tech.findLayer("Metal4"), "type": "ROUTED", "rule": rule["Metal4"],
                     "items": [("point", x, y, 200), ("point", x, y_run, 200)]})
        kept.append({"layer": tech.findLayer("Metal4"), "type": "ROUTED", "rule": rule["Metal4"],
                     "items": [("point", x, y_run, None), ("via", tech.findVia(top_via))]})
        encode(net.getWire(), kept)
        if signature(decode(net.getWire())) != signature(kept):
            fail("the rewritten wire of %s does not read back as written" % net.getName())

        paths = kept
        graph = graph_of(paths)
        chain = access(graph, pin)
        if chain is None or narrow_pieces(chain, pins):
            fail("%s: the new access at %s is not wide to Metal5" % (net.getName(), name))
        report("  new access: %d edges, none narrow" % len(chain))
        changed += 1
    # A narrow piece on a net that never climbs to Metal5, such as the pad's
    # own net, is the router's taper near a pin. Where that piece is a path
    # of one straight segment, the path takes the trunk's rule in place, if
    # the wide shape keeps the trunk's spacing, or else the LEF's, to every
    # other shape.
    for start, end, width, length in narrow:
        where = "(%.3f %.3f) to (%.3f %.3f)" % (um(start[1]), um(start[2]), um(end[1]), um(end[2]))
        numbers = [link[3] for link in graph[start] if link[0] == end and link[1] == "wire"]
        if len(numbers) != 1:
            fail("%s: narrow %s piece at %s lies on %d paths" % (net.getName(), start[0], where, len(numbers)))
        path = paths[numbers[0]]
        points = [item for item in path["items"] if item[0] == "point"]
        if len(points) != 2 or len(path["items"]) != 2 or path["rule"] is not None:
            fail("%s: narrow %s piece at %s lies in no pin access that reaches Metal5 and is not one segment" % (
                net.getName(), start[0], where))
        ndr = net.getNonDefaultRule()
        rule = ndr.getLayerRule(path["layer"]) if ndr is not None else None
        if rule is None:
            fail("%s has no trunk rule on %s" % (net.getName(), path["layer"].getName()))
        half = rule.getWidth() // 2
        (_, x0, y0, old0), (_, x1, y1, old1) = points

        def box_of(ext0, ext1):
            if y0 == y1:
                left, right = (x0 - ext0, x1 + ext1) if x0 <= x1 else (x1 - ext1, x0 + ext0)
                return (left, y0 - half, right, y0 + half)
            low, high = (y0 - ext0, y1 + ext1) if y0 <= y1 else (y1 - ext1, y0 + ext0)
            return (x0 - half, low, x0 + half, high)

        # The wide shape ends half its width past each end point. Where that
        # end comes too near another shape, as the grade's pad obstruction
        # 0.22 um beyond the via at the clk_core pad's pin (run 41), an end
        # may stop up to end_cut short, on the manufacturing grid, since the
        # via's own enclosure there still joins the pieces.
        layer = path["layer"].getName()
        shapes = foreign_shapes(net, expanded(box_of(half if old0 is None else old0, half if old1 is None else old1),
                                              5 * units))
        base0 = half if old0 is None else old0
        base1 = half if old1 is None else old1
        choice = None
        for cut in range(0, end_cut + 1, grid):
            for ext0, ext1 in ((max(0, base0 - cut), base1), (base0, max(0, base1 - cut)),
                               (max(0, base0 - cut), max(0, base1 - cut))):
                for value in (trunk_spacing, metal_spacing[layer]):
                    if clear(shapes, [(layer, box_of(ext0, ext1))], lambda layer, box: value) is None:
                        choice = (value, ext0, ext1)
                        break
                if choice:
                    break
            if choice:
                break
        if choice is None:
            fail("%s: the %s piece at %s cannot widen: %s stands within %.3f um" % (
                net.getName(), layer, where,
                clear(shapes, [(layer, box_of(max(0, base0 - end_cut), max(0, base1 - end_cut)))],
                      lambda layer, box: metal_spacing[layer]),
                um(metal_spacing[layer])))
        spacing, ext0, ext1 = choice
        path["rule"] = rule
        if (ext0, ext1) != (base0, base1):
            path["items"] = [("point", x0, y0, ext0), ("point", x1, y1, ext1)]
        ends = "" if (ext0, ext1) == (base0, base1) else ", ends %.3f and %.3f um past its points" % (um(ext0), um(ext1))
        report("  narrow %s piece at %s, %.2f um long: widened to %.3f um in place, %s spacing%s" % (
            layer, where, um(length), um(rule.getWidth()), "the trunk rule's" if spacing == trunk_spacing else "the LEF's",
            ends))
        encode(net.getWire(), paths)
        if signature(decode(net.getWire())) != signature(paths):
            fail("the rewritten wire of %s does not read back as written" % net.getName())
        graph = graph_of(paths)
        widened += 1
    after = narrow_pieces(walk(graph, driver, loads), pins)
    if after:
        fail("%s: %d narrow pieces after the rewrite" % (net.getName(), len(after)))

report("pin accesses rewritten: %d, pieces widened in place: %d, no router run, no other net touched" % (changed, widened))
odb.write_db(db, target)
log.close()
