import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

USAGE = """\
Holds the top's LEF abstract to its database and to the committed pin list. Run from the
repository root:

  openroad -python -exit -no_splash scripts/check_top_views.py \\
    --lef build/views/top/A0/tandil_bmod.lef \\
    --odb build/eco/top/results/asap7/tandil_bmod/a0/7_eco.odb --pins doc/pins/tandil_bmod.pins

The outline (SIZE and the OVERLAP polygon), every pin's layer and shape, the supply pins and the
obstructions must match the database, and every signal pin's edge, order along the edge, layer
and centre must match the pin list within 1 nm. No shape may reach into the notch.
"""

TOLERANCE = 0.001 + 1e-9
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("north", "east", "south", "west")
NUMBER = r"-?\d+(?:\.\d+)?"

failures = []


def fail(message):
    failures.append(message)


def options():
    parser = argparse.ArgumentParser(prog="check_top_views.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="LEF abstract to check")
    parser.add_argument("--odb", required=True, help="database that the abstract was written from")
    parser.add_argument("--pins", required=True, help="pin list written by scripts/write_pin_order.py")
    parser.add_argument("--sources", default="signoff/tandil_bmod.toml",
                        help="sign-off configuration whose [power] sources must land on the supply pins")
    parser.add_argument("--tech", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                              / "platforms/asap7/lef/asap7_tech_1x_201209.lef"),
                        help="technology LEF that the abstract is read with")
    return parser.parse_args()


def stop(message):
    print(f"check_top_views: FAIL {message}")
    sys.exit(1)


# LEF READER
# Reads the statements that flow/scripts/write_top_lef.py writes, one a line. Any other line stops
# the check, so that nothing in the file goes unread.
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = None
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


def read_lef(path):
    macros = []
    context = []
    pin = macro = None
    layer = None
    ended = False
    for number, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        line = " ".join(words)

        def unread(reason="cannot parse"):
            stop(f"{path}:{number}: {reason}: {raw.strip()}")

        if ended:
            unread("text after END LIBRARY")
        where = context[-1] if context else None
        if where is None:
            if re.fullmatch(r'VERSION \S+ ;|BUSBITCHARS "\[\]" ;|DIVIDERCHAR "/" ;', line):
                continue
            if line == "UNITS":
                context.append("UNITS")
            elif words[0] == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                macros.append(macro)
                context.append("MACRO")
            elif line == "END LIBRARY":
                ended = True
            else:
                unread()
        elif where == "UNITS":
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                continue
            if line == "END UNITS":
                context.pop()
            else:
                unread()
        elif where == "MACRO":
            if match := re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", line):
                macro.size = (float(match[1]), float(match[2]))
            elif match := re.fullmatch(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", line):
                macro.origin = (float(match[1]), float(match[2]))
            elif re.fullmatch(rf"CLASS BLOCK ;|FOREIGN \S+ {NUMBER} {NUMBER} ;|SYMMETRY[\w ]+;", line):
                continue
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in macro.pins:
                    unread("pin defined twice")
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
                context.append("PIN")
            elif line == "OBS":
                context.append("OBS")
                layer = None
            elif line == f"END {macro.name}":
                context.pop()
            else:
                unread()
        elif where == "PIN":
            if match := re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT) ;", line):
                pin.direction = match[1]
            elif match := re.fullmatch(r"USE (SIGNAL|CLOCK|ANALOG|POWER|GROUND) ;", line):
                pin.use = match[1]
            elif line == "PORT":
                context.append("PORT")
                layer = None
            elif line == f"END {pin.name}":
                context.pop()
            else:
                unread()
        elif where in ("PORT", "OBS"):
            if match := re.fullmatch(r"LAYER (\S+) ;", line):
                layer = match[1]
            elif line == "END":
                context.pop()
            else:
                shape = read_shape(line)
                if shape is None:
                    unread()
                if layer is None:
                    unread("shape before any LAYER")
                if where == "PORT":
                    pin.shapes.append((layer, shape))
                else:
                    macro.obstructions.setdefault(layer, []).append(shape)
        else:
            unread()
    if context or not ended:
        stop(f"{path}: ends inside {context[-1] if context else 'the library'} (no END LIBRARY)")
    return macros


def read_shape(line):
    if match := re.fullmatch(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", line):
        x0, y0, x1, y1 = map(float, match.groups())
        return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if match := re.fullmatch(rf"POLYGON((?: {NUMBER} {NUMBER}){{4,}}) ;", line):
        values = list(map(float, match[1].split()))
        return list(zip(values[0::2], values[1::2]))
    return None


# PIN LIST
def read_pin_list(path):
    outline = None
    pins = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("#"):
            if match := re.fullmatch(rf"# die outline ((?:{NUMBER} {NUMBER} ?)+) um", line):
                values = list(map(float, match[1].split()))
                outline = list(zip(values[0::2], values[1::2]))
            elif not re.fullmatch(r"# Generated by .*|# edge order pin layer x_um y_um", line):
                stop(f"{path}:{number}: cannot parse: {line}")
            continue
        match = re.fullmatch(rf"((?:north|east|south|west)(?:@{NUMBER})?) (\d+) (\S+) (\S+) ({NUMBER}) ({NUMBER})", line)
        if not match:
            stop(f"{path}:{number}: cannot parse: {line}")
        edge, order, name, layer, x, y = match.groups()
        pins.append((edge, int(order), name, layer, float(x), float(y)))
    if outline is None:
        stop(f"{path}: no die outline line")
    if not pins:
        stop(f"{path}: no pins")
    return open_ring(outline), pins


# GEOMETRY
def open_ring(points):
    points = [(round(x, 6), round(y, 6)) for x, y in points]
    return points[:-1] if len(points) > 1 and points[0] == points[-1] else points


def same_ring(one, other):
    one, other = open_ring(one), open_ring(other)
    if len(one) != len(other):
        return False

    def close(a, b):
        return abs(a[0] - b[0]) <= TOLERANCE and abs(a[1] - b[1]) <= TOLERANCE

    for ring in (other, other[::-1]):
        for shift in range(len(ring)):
            if all(close(a, b) for a, b in zip(one, ring[shift:] + ring[:shift])):
                return True
    return False


def slabs(points):
    # A rectilinear polygon as disjoint rectangles, one band between each two vertex heights.
    points = open_ring(points)
    edges = [(x0, min(y0, y1), max(y0, y1)) for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])
             if x0 == x1 and y0 != y1]
    rects = []
    heights = sorted({y for _, y in points})
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        rects += [(x0, low, x1, high) for x0, x1 in zip(crossings[0::2], crossings[1::2])]
    return rects


def area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                total += (x1 - x0) * (y1 - y0)
    return total


def clipped(rect, die_rects):
    pieces = []
    for d in die_rects:
        x0, y0, x1, y1 = max(rect[0], d[0]), max(rect[1], d[1]), min(rect[2], d[2]), min(rect[3], d[3])
        if x0 < x1 and y0 < y1:
            pieces.append((x0, y0, x1, y1))
    return pieces


def outside_area(shape, die_rects):
    rects = slabs(shape)
    return area(rects) - area([piece for rect in rects for piece in clipped(rect, die_rects)])


def outline_sides(points):
    points = open_ring(points)
    twice_area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    sides = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            facing = "west" if (y1 > y0) == (twice_area < 0) else "east"
            sides.append((facing, x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1 and x0 != x1:
            facing = "north" if (x1 > x0) == (twice_area < 0) else "south"
            sides.append((facing, y0, min(x0, x1), max(x0, x1)))
    levels = {}
    for facing, level, _, _ in sides:
        levels.setdefault(facing, set()).add(level)
    return [(facing if len(levels[facing]) == 1 else f"{facing}@{level:.3f}", facing, level, low, high)
            for facing, level, low, high in sides]


def edge_of(rect, sides):
    x0, y0, x1, y1 = rect
    for name, facing, level, low, high in sides:
        if facing in ("east", "west"):
            touches = abs((x1 if facing == "east" else x0) - level) <= TOLERANCE
            inside = low - TOLERANCE <= y0 and y1 <= high + TOLERANCE
        else:
            touches = abs((y1 if facing == "north" else y0) - level) <= TOLERANCE
            inside = low - TOLERANCE <= x0 and x1 <= high + TOLERANCE
        if touches and inside:
            return name, facing
    return None, None


def bounds(shape):
    xs, ys = [x for x, _ in shape], [y for _, y in shape]
    return (min(xs), min(ys), max(xs), max(ys))


def is_rect(shape):
    return len(shape) == 4 and area(slabs(shape)) == (bounds(shape)[2] - bounds(shape)[0]) * (bounds(shape)[3] - bounds(shape)[1])


# DATABASE
def read_database(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"no block in {path}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    x_origin, y_origin = die.xMin(), die.yMin()

    def box_um(box):
        return ((box.xMin() - x_origin) / dbu, (box.yMin() - y_origin) / dbu,
                (box.xMax() - x_origin) / dbu, (box.yMax() - y_origin) / dbu)

    outline = [((point.getX() - x_origin) / dbu, (point.getY() - y_origin) / dbu)
               for point in block.getDieAreaPolygon().getPoints()]
    pins = {}
    for bterm in block.getBTerms():
        shapes = [(box.getTechLayer().getName(), box_um(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = (bterm.getSigType(), bterm.getIoType(), shapes)

    layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers.update(via_or_layer(box))
        layers.update(wire_layers(net.getWire()))
    for _, _, shapes in pins.values():
        layers.update(block.getDataBase().getTech().findLayer(name) for name, _ in shapes)
    for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
        for box in master.getObstructions():
            layers.update(via_or_layer(box))
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layers.update(via_or_layer(box))
    routing = {layer.getName() for layer in layers if layer is not None and layer.getType() == "ROUTING"}
    return block.getName(), (die.dx() / dbu, die.dy() / dbu), open_ring(outline), pins, routing, \
        block.getDataBase().getTech()


def wire_layers(wire):
    found = set()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    step = decoder.next()
    while step != odb.dbWireDecoder.END_DECODE:
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            found.add(decoder.getLayer())
        elif step in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            found.update((via.getTopLayer(), via.getBottomLayer()))
        step = decoder.next()
    return found


def via_or_layer(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return [via.getTopLayer(), via.getBottomLayer()] if via else []
    return [box.getTechLayer()]


# CHECKS
def close_rects(one, other):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(one, other))


def check_outline(macro, name, size, die, listed_outline):
    if macro.name != name:
        fail(f"the LEF's macro is {macro.name}, the database's block {name}")
    if macro.origin != (0.0, 0.0):
        fail(f"ORIGIN is {macro.origin}, not 0 0")
    if macro.size is None or not close_rects(macro.size, size):
        fail(f"SIZE {macro.size} differs from the database's bounding box {size}")
    overlap = macro.obstructions.get("OVERLAP", [])
    if len(overlap) != 1:
        fail(f"{len(overlap)} OVERLAP shapes; one polygon of the outline is expected")
    elif not same_ring(overlap[0], die):
        fail(f"the OVERLAP polygon {overlap[0]} is not the database's outline {die}")
    if not same_ring(listed_outline, die):
        fail(f"the pin list's outline {listed_outline} is not the database's {die}")
    if die and not close_rects(bounds(die)[2:], size):
        fail("the database's outline does not fill its own bounding box")


def check_signal_pins(macro, db_pins, listed, die):
    lef = {name: pin for name, pin in macro.pins.items() if pin.use not in SUPPLY_USES}
    db = {name: value for name, value in db_pins.items() if value[0] not in SUPPLY_USES}
    names = {"LEF": set(lef), "database": set(db), "pin list": {row[2] for row in listed}}
    for one, other in (("LEF", "database"), ("LEF", "pin list"), ("database", "pin list")):
        extra = sorted(names[one] - names[other])
        if extra:
            fail(f"{len(extra)} pins in the {one} are not in the {other}, such as {', '.join(extra[:3])}")

    for name in sorted(set(lef) & set(db)):
        pin, (_, direction, shapes) = lef[name], db[name]
        if pin.direction != direction:
            fail(f"{name}: DIRECTION {pin.direction} in the LEF, {direction} in the database")
        if pin.use is None or pin.direction is None:
            fail(f"{name}: no USE or DIRECTION in the LEF")
        lef_shapes = sorted((layer, bounds(shape)) for layer, shape in pin.shapes if is_rect(shape))
        if len(lef_shapes) != len(pin.shapes):
            fail(f"{name}: a pin shape in the LEF is not a rectangle")
        db_shapes = sorted(shapes)
        if len(lef_shapes) != len(db_shapes) or not all(
                a[0] == b[0] and close_rects(a[1], b[1]) for a, b in zip(lef_shapes, db_shapes)):
            fail(f"{name}: LEF shapes {lef_shapes} differ from the database's {db_shapes}")

    # Edge, order along the edge, layer and centre, recounted from the LEF's own outline.
    sides = outline_sides(die)
    found = []
    for name, pin in lef.items():
        for layer, shape in pin.shapes:
            rect = bounds(shape)
            edge, facing = edge_of(rect, sides)
            if edge is None:
                fail(f"{name}: the LEF shape {rect} lies on no side of the outline")
                continue
            x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            found.append((edge, x if facing in ("north", "south") else y, name, layer, x, y))
    ordered = {}
    for edge in {row[0] for row in found}:
        rows = sorted((row for row in found if row[0] == edge), key=lambda row: (row[1], row[2]))
        for order, (_, _, name, layer, x, y) in enumerate(rows, start=1):
            ordered[name] = (edge, order, layer, x, y)
    for edge, order, name, layer, x, y in listed:
        if name not in ordered:
            continue
        lef_edge, lef_order, lef_layer, lef_x, lef_y = ordered[name]
        if (lef_edge, lef_order, lef_layer) != (edge, order, layer):
            fail(f"{name}: {lef_edge} {lef_order} {lef_layer} in the LEF, {edge} {order} {layer} in the pin list")
        if abs(lef_x - x) > TOLERANCE or abs(lef_y - y) > TOLERANCE:
            fail(f"{name}: centre {lef_x:.4f} {lef_y:.4f} in the LEF, {x:.3f} {y:.3f} in the pin list")
    return len(lef)


def check_supplies(macro, db_pins, tech):
    # The bumps land on the grid's top metal, and only the supply pins' shapes there belong in the LEF.
    db = {name: value for name, value in db_pins.items() if value[0] in SUPPLY_USES}
    layers = {layer for _, _, shapes in db.values() for layer, _ in shapes}
    if not layers:
        fail("the database has no supply pins")
        return
    top = max(layers, key=lambda layer: tech.findLayer(layer).getRoutingLevel())
    for use in SUPPLY_USES:
        lef = [pin for pin in macro.pins.values() if pin.use == use]
        if not lef:
            fail(f"no pin with USE {use} in the LEF")
        for pin in lef:
            if pin.name not in db or db[pin.name][0] != use:
                fail(f"supply pin {pin.name} is not a {use} port of the database")
                continue
            lef_shapes = sorted((layer, bounds(shape)) for layer, shape in pin.shapes)
            db_shapes = sorted((layer, rect) for layer, rect in db[pin.name][2] if layer == top)
            if len(lef_shapes) != len(db_shapes) or not all(
                    a[0] == b[0] and close_rects(a[1], b[1]) for a, b in zip(lef_shapes, db_shapes)):
                fail(f"{pin.name}: {len(lef_shapes)} LEF shapes differ from the database's {len(db_shapes)} on {top}")
    for name in sorted(set(db) - set(macro.pins)):
        fail(f"supply port {name} has no pin in the LEF")


def check_obstructions(macro, die, routing):
    die_rects = slabs(die)
    die_area = area(die_rects)
    layers = set(macro.obstructions) - {"OVERLAP"}
    if layers != routing:
        fail(f"obstructions on {' '.join(sorted(layers)) or 'no layer'}; the database occupies "
             f"{' '.join(sorted(routing))}")
    for layer in sorted(layers):
        shapes = macro.obstructions[layer]
        rects = [rect for shape in shapes for rect in slabs(shape)]
        stray = sum(outside_area(shape, die_rects) for shape in shapes)
        if stray > 1e-6:
            fail(f"{layer}: obstructions reach {stray:.3f} um2 outside the outline, into the notch")
        covered = area([piece for rect in rects for piece in clipped(rect, die_rects)])
        if abs(covered - die_area) > 1e-3:
            fail(f"{layer}: obstructions cover {covered:.3f} of the outline's {die_area:.3f} um2")
    for pin in macro.pins.values():
        for layer, shape in pin.shapes:
            if outside_area(shape, die_rects) > 1e-6:
                fail(f"{pin.name}: shape {bounds(shape)} on {layer} lies outside the outline")


# Every point where sign-off feeds the grid must lie on a supply pin of its net and layer.
def check_sources(macro, path):
    try:
        sources = tomllib.loads(Path(path).read_text()).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as problem:
        stop(f"cannot read {path}: {problem}")
    if not sources:
        stop(f"{path} gives no [power] sources")
    for net, points in sources.items():
        pin = macro.pins.get(net)
        if pin is None:
            fail(f"the LEF has no pin {net}, which {path} feeds")
            continue
        rects = [(layer, bounds(shape)) for layer, shape in pin.shapes]
        off = [(layer, x, y) for layer, x, y in points
               if not any(layer == on and r[0] - TOLERANCE <= x <= r[2] + TOLERANCE and r[1] - TOLERANCE <= y <= r[3] + TOLERANCE
                          for on, r in rects)]
        if off:
            fail(f"{len(off)} of {len(points)} {net} sources in {path} lie on no {net} pin, such as {off[0]}")


# The abstract as OpenROAD reads it with the kit's technology, which has no overlap layer.
def check_reader(macro, lef, tech, die):
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech)
    odb.read_lef(db, lef)
    master = db.findMaster(macro.name)
    if master is None:
        fail(f"OpenROAD reads no macro {macro.name} from {lef}")
        return
    dbu = db.getTech().getDbUnitsPerMicron()
    read = {}
    for box in master.getObstructions():
        read.setdefault(box.getTechLayer().getName(), []).append(
            (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    expected = set(macro.obstructions) - {"OVERLAP"}
    if set(read) != expected:
        fail(f"OpenROAD reads obstructions on {' '.join(sorted(read)) or 'no layer'}, the LEF gives "
             f"{' '.join(sorted(expected))}")
    die_rects = slabs(die)
    for layer, rects in sorted(read.items()):
        inside = area([piece for rect in rects for piece in clipped(rect, die_rects)])
        if abs(area(rects) - inside) > 1e-6 or abs(inside - area(die_rects)) > 1e-3:
            fail(f"{layer}: OpenROAD reads obstructions of {area(rects):.3f} um2, {inside:.3f} of them on the outline")
    names = {mterm.getName() for mterm in master.getMTerms()}
    if names != set(macro.pins):
        fail(f"OpenROAD reads {len(names)} pins of {macro.name}, the LEF gives {len(macro.pins)}")


def main():
    args = options()
    for label, path in (("LEF", args.lef), ("database", args.odb), ("pin list", args.pins), ("technology LEF", args.tech),
                        ("sign-off configuration", args.sources)):
        if not Path(path).is_file():
            stop(f"missing {label} {path}")
    macros = read_lef(args.lef)
    if len(macros) != 1:
        stop(f"{args.lef} holds {len(macros)} macros, not one")
    macro = macros[0]
    listed_outline, listed = read_pin_list(args.pins)
    name, size, die, db_pins, routing, tech = read_database(args.odb)

    check_outline(macro, name, size, die, listed_outline)
    count = check_signal_pins(macro, db_pins, listed, die)
    check_supplies(macro, db_pins, tech)
    check_sources(macro, args.sources)
    check_obstructions(macro, die, routing)
    check_reader(macro, args.lef, args.tech, die)

    for message in failures:
        print(f"check_top_views: FAIL {message}")
    if failures:
        print(f"check_top_views: {len(failures)} differences between {args.lef}, {args.odb} and {args.pins}")
        sys.exit(1)
    print(f"check_top_views: PASS {args.lef}: outline of {len(die)} corners, {count} signal pins and "
          f"the supply pins match {args.odb} and {args.pins}; obstructions on {' '.join(sorted(routing))}")


if __name__ == "__main__":
    main()
