"""Hold the placed partition and its flow settings to the floorplan and scan plan.

Run as: openroad -python -exit scripts/check_floorplan.py PLACED_ODB CONFIG_MK [OUTLINE_MK]
"""
import os
import re
import sys

import odb

UTILIZATION_TOLERANCE = 0.02
PIN_GROUPS = [
    ["sym_*"],
    ["cfg_*"],
    ["clk", "rst_n", "seq_sync", "scan_en", "test_mode", "scan_in*", "scan_out*"],
    ["ctx_*"],
    ["smp_*"],
]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
QUEUE_MASTER = "fakeram_256x64"
TABLE_MASTER = "fakeram7_256x32"
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(L|R|SL)$")
SUPPLY_TYPES = ("POWER", "GROUND")

failures = []


def fail(message):
    failures.append(message)


def settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                included = re.match(r"\s*include\s+(\S+)\s*$", line)
                if included:
                    values.update(settings([included.group(1)]))
                match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def number(values, name):
    if name not in values:
        sys.exit(f"check_floorplan: no {name} in the flow settings")
    try:
        return float(values[name])
    except ValueError:
        sys.exit(f"check_floorplan: {name} = {values[name]} is not a number")


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
               for pattern in patterns)


def overlap(box_a, box_b):
    return box_a.xMax() > box_b.xMin() and box_b.xMax() > box_a.xMin() \
        and box_a.yMax() > box_b.yMin() and box_b.yMax() > box_a.yMin()


def group_of(name):
    for index, patterns in enumerate(PIN_GROUPS):
        if matches(name, patterns):
            return index
    return None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_floorplan.py PLACED_ODB CONFIG_MK [OUTLINE_MK]")
    values = settings(sys.argv[2:])

    if not os.path.isfile(sys.argv[1]):
        sys.exit(f"check_floorplan: no database {sys.argv[1]}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    if not insts:
        sys.exit("check_floorplan: the database has no instances")

    # ROUTING LAYERS
    if values.get("MIN_ROUTING_LAYER") not in ROUTING_LAYERS:
        fail(f"MIN_ROUTING_LAYER is {values.get('MIN_ROUTING_LAYER')}, not one of M1 to M5")
    if values.get("MAX_ROUTING_LAYER") != "M5":
        fail(f"MAX_ROUTING_LAYER is {values.get('MAX_ROUTING_LAYER')}, not M5")

    # OUTLINE
    die_width, die_height = die.dx() / dbu, die.dy() / dbu
    core_width, core_height = core.dx() / dbu, core.dy() / dbu
    if die.dx() != die.dy() or core.dx() != core.dy():
        fail(f"outline not square: die {die_width} x {die_height}, core {core_width} x {core_height}")

    # UTILIZATION
    # The tree and hold buffers come after placement, so their allowance is added to the placed area.
    target = number(values, "BMOD_UTILIZATION")
    allowance = number(values, "BMOD_TREE_ALLOWANCE")
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    for inst in insts:
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros.append(inst)
            macro_area += area
        elif inst.isPlaced():
            cell_area += area
    core_area = core_width * core_height
    utilization = (cell_area * (1 + allowance) + macro_area) / core_area
    print(f"utilization {utilization:.3f} (cells {cell_area:.1f} um2 with {allowance:.0%} for tree and hold, "
          f"SRAMs {macro_area:.1f} um2, core {core_area:.1f} um2)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.3f} is not within {UTILIZATION_TOLERANCE} of {target}")

    # SRAM ROW
    queues = sorted((m for m in macros if m.getMaster().getName() == QUEUE_MASTER),
                    key=lambda m: m.getBBox().xMin())
    tables = [m for m in macros if m.getMaster().getName() == TABLE_MASTER]
    if len(queues) != 4 or len(tables) != 1 or len(macros) != 5:
        fail(f"expected four {QUEUE_MASTER} and one {TABLE_MASTER}, found "
             f"{[m.getMaster().getName() for m in macros]}")
    for macro in macros:
        box = macro.getBBox()
        orient = macro.getOrient()
        if "R90" in orient or "R270" in orient:
            fail(f"{macro.getName()} is in {orient}")
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "FIXED"):
            fail(f"{macro.getName()} is {macro.getPlacementStatus()}, not fixed")
        if abs(box.yMax() - core.yMax()) > 0.1 * dbu:
            fail(f"{macro.getName()} does not sit on the north edge of the core")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax():
            fail(f"{macro.getName()} lies outside the core")
    if len(queues) == 4 and len(tables) == 1:
        if tables[0].getBBox().xMin() < max(q.getBBox().xMax() for q in queues):
            fail("the table SRAM is not at the east end of the row")
        # Pins are on the west edge in R0: a back-to-back pair is R0 then MY, abutted.
        for first, second in (queues[0:2], queues[2:4]):
            if (first.getOrient(), second.getOrient()) != ("R0", "MY"):
                fail(f"pair {first.getName()}, {second.getName()} is {first.getOrient()}, "
                     f"{second.getOrient()}, not back to back")
            if first.getBBox().xMax() != second.getBBox().xMin():
                fail(f"pair {first.getName()}, {second.getName()} does not abut")
        if tables[0].getOrient() != "R0":
            fail(f"the table SRAM is in {tables[0].getOrient()}, its pins face away from the logic")

    # KEEP-OUTS
    halo_x = round(number(values, "MACRO_ROWS_HALO_X") * dbu)
    halo_y = round(number(values, "MACRO_ROWS_HALO_Y") * dbu)
    for macro in macros:
        box = macro.getBBox()
        keep_out = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        intruders = [inst.getName() for inst in insts
                     if not inst.getMaster().isBlock() and inst.isPlaced() and overlap(inst.getBBox(), keep_out)]
        if intruders:
            fail(f"{len(intruders)} cells inside the keep-out of {macro.getName()}, e.g. {intruders[:3]}")
    for first in macros:
        for second in macros:
            if first.getName() < second.getName() and overlap(first.getBBox(), second.getBBox()):
                fail(f"{first.getName()} overlaps {second.getName()}")

    # PINS
    pins = []
    for bterm in block.getBTerms():
        if bterm.getNet() is not None and bterm.getNet().getSigType() in SUPPLY_TYPES:
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"pin {bterm.getName()} is not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if layer not in ROUTING_LAYERS:
            fail(f"pin {bterm.getName()} is on {layer}")
        if box.yMin() != die.yMin():
            fail(f"pin {bterm.getName()} is not on the south edge")
        group = group_of(bterm.getName())
        if group is None:
            fail(f"pin {bterm.getName()} belongs to no planned group")
            continue
        pins.append((box.xMin(), group, bterm.getName()))
    if not pins:
        fail("no signal pins")
    pins.sort()
    for (x_a, group_a, name_a), (x_b, group_b, name_b) in zip(pins, pins[1:]):
        if group_b < group_a:
            fail(f"pin {name_b} at {x_b / dbu:.2f} comes after {name_a} at {x_a / dbu:.2f} against the planned order")
    print(f"{len(pins)} pins on the south edge in the order "
          + ", ".join("/".join(group) for group in PIN_GROUPS))

    # SUPPLY PINS AND WIRES
    for net in block.getNets():
        if net.getSigType() not in SUPPLY_TYPES:
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > 5:
                    fail(f"{net.getName()} has a wire on {layer.getName()}")
        for bterm in net.getBTerms():
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if layers != {"M5"}:
                fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, not M5")

    # SCAN
    # Synchronizer first stages and the reset synchronizer stay plain flops.
    flops = 0
    plain = []
    for inst in insts:
        master = inst.getMaster().getName()
        if not FLOP.match(master):
            continue
        flops += 1
        if SCAN_FLOP.match(master):
            continue
        name = inst.getName()
        if "first_stage" in name or "reset_sync" in name:
            continue
        plain.append(f"{name} ({master})")
    print(f"{flops} flops, {len(plain)} without scan outside the synchronizers")
    if flops == 0:
        fail("no flops found")
    if plain:
        fail(f"{len(plain)} flops are not scan flops, e.g. {plain[:5]}")

    for message in failures:
        print(f"FAIL: {message}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
