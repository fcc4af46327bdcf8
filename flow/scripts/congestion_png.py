"""Draw the global-routing congestion of a database saved after global_route as a small PNG.

Run as: openroad -python -exit flow/scripts/congestion_png.py ODB PNG [WIDTH_PIXELS]
            [--layer NAME] [--with-blocked] [--report RPT]
Each routing cell is coloured by usage over capacity, as global_route stored them in the
database's GCell grid. The larger of the horizontal and vertical ratios is drawn, each summed
over the layers of that direction, or the ratio of one layer with --layer. A pixel that covers
several routing cells shows the worst of them.

global_route counts blocked tracks as used, so a layer under a macro obstruction or a routing
blockage reads as full. Such layers are left out of a cell's sums, and a cell with no layer left
is drawn as blocked. With --with-blocked every layer counts, which gives the OpenROAD heat map.
Macros are outlined, and --report adds the boxes of a congestion report written by
global_route -congestion_report_file.
"""
import argparse
import bisect
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_png import BACKGROUND, MACRO_EDGE, OUTSIDE, draw_legend, legend_height, write_png  # noqa: E402

# Usage over capacity at which each colour is reached; colours in between are interpolated
SCALE = [(0.0, (255, 255, 255)), (0.5, (120, 200, 120)), (0.8, (250, 210, 0)), (0.95, (240, 110, 0)),
         (1.0, (200, 0, 0))]
OVERFLOW = (140, 0, 160)
BLOCKED = (200, 205, 220)
MARKER = (0, 0, 0)


def heat(ratio):
    if ratio > 1.0:
        return OVERFLOW
    for (low, low_color), (high, high_color) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            alpha = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * alpha) for a, b in zip(low_color, high_color))
    return SCALE[-1][1]


def obstruction_in_block(inst, box):
    """Place a master obstruction in the block; any rotated macro is taken as wholly obstructed."""
    bbox = inst.getBBox()
    master = inst.getMaster()
    left, bottom, right, top = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        return bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()
    if orient in ("MY", "R180"):
        left, right = master.getWidth() - right, master.getWidth() - left
    if orient in ("MX", "R180"):
        bottom, top = master.getHeight() - top, master.getHeight() - bottom
    return bbox.xMin() + left, bbox.yMin() + bottom, bbox.xMin() + right, bbox.yMin() + top


def main():
    parser = argparse.ArgumentParser(prog="congestion_png")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("width", nargs="?", type=int)
    parser.add_argument("--layer", help="draw one routing layer instead of both directions")
    parser.add_argument("--with-blocked", action="store_true", help="count blocked layers too")
    parser.add_argument("--report", help="congestion report whose boxes are drawn on top")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit(f"congestion_png: no database {args.odb}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        sys.exit(f"congestion_png: cannot read {args.odb}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"congestion_png: {args.odb} has no GCell grid, so it was not saved after global_route")
    grid_x = [x for x in grid.getGridX() if x < die.xMax()] + [die.xMax()]
    grid_y = [y for y in grid.getGridY() if y < die.yMax()] + [die.yMax()]
    columns = len(grid_x) - 1
    rows = len(grid_y) - 1
    cells = columns * rows

    # Routing layers
    layers = [layer for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and layer.getDirection() in ("HORIZONTAL", "VERTICAL")]
    if args.layer:
        layers = [layer for layer in layers if layer.getName() == args.layer]
        if not layers:
            sys.exit(f"congestion_png: no routing layer {args.layer}")

    # Usage and capacity per routing cell
    capacity = {}
    usage = {}
    for layer in layers:
        capacity[layer] = [grid.getCapacity(layer, x, y) for y in range(rows) for x in range(columns)]
        usage[layer] = [grid.getUsage(layer, x, y) for y in range(rows) for x in range(columns)]
    if not any(any(values) for values in capacity.values()):
        sys.exit(f"congestion_png: {args.odb} holds no routing capacity, so global_route did not save its congestion")

    # Blocked layers per routing cell, by the cell centre
    centre_x = [(low + high) / 2 for low, high in zip(grid_x, grid_x[1:])]
    centre_y = [(low + high) / 2 for low, high in zip(grid_y, grid_y[1:])]
    blocked = {layer: bytearray(cells) for layer in layers}

    def mark(layer, left, bottom, right, top):
        if layer not in blocked:
            return
        first_x, last_x = bisect.bisect_left(centre_x, left), bisect.bisect_right(centre_x, right)
        for y in range(bisect.bisect_left(centre_y, bottom), bisect.bisect_right(centre_y, top)):
            blocked[layer][y * columns + first_x:y * columns + last_x] = b"\1" * (last_x - first_x)

    if not args.with_blocked:
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                for box in inst.getMaster().getObstructions():
                    if box.getTechLayer() is not None:
                        mark(box.getTechLayer(), *obstruction_in_block(inst, box))
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer() is not None:
                mark(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Ratio per routing cell
    groups = [layers] if args.layer else [[layer for layer in layers if layer.getDirection() == direction]
                                          for direction in ("HORIZONTAL", "VERTICAL")]
    ratio = [None] * cells
    worst = {}
    for group in groups:
        direction = group[0].getDirection()
        for index in range(cells):
            free = [layer for layer in group if not blocked[layer][index]]
            available = sum(capacity[layer][index] for layer in free)
            used = sum(usage[layer][index] for layer in free)
            if available > 0:
                value = used / available
            elif used > 0:
                value = float("inf")
            else:
                continue
            ratio[index] = max(ratio[index] or 0.0, value)
            if value > worst.get(direction, (-1.0,))[0]:
                worst[direction] = (value, index % columns, index // columns, used, available)

    # Picture
    width = args.width or columns
    scale = width / die.dx()
    height = max(1, round(die.dy() * scale))
    pixels = [OUTSIDE] * (width * height)
    worst_pixel = [None] * (width * height)
    for x in range(columns):
        left = int((grid_x[x] - die.xMin()) * scale)
        right = max(left + 1, int((grid_x[x + 1] - die.xMin()) * scale))
        for y in range(rows):
            top = int((die.yMax() - grid_y[y + 1]) * scale)
            bottom = max(top + 1, int((die.yMax() - grid_y[y]) * scale))
            value = ratio[y * columns + x]
            if value is None:
                continue
            for py in range(max(0, top), min(height, bottom)):
                for px in range(max(0, left), min(width, right)):
                    index = py * width + px
                    if worst_pixel[index] is None or value > worst_pixel[index]:
                        worst_pixel[index] = value
    for index, value in enumerate(worst_pixel):
        pixels[index] = BLOCKED if value is None else heat(value)

    def outline(left, bottom, right, top, color, grow=0):
        x0 = max(0, int((left - die.xMin()) * scale) - grow)
        x1 = min(width - 1, max(x0, int((right - die.xMin()) * scale) - 1 + grow))
        y0 = max(0, int((die.yMax() - top) * scale) - grow)
        y1 = min(height - 1, max(y0, int((die.yMax() - bottom) * scale) - 1 + grow))
        for x in range(x0, x1 + 1):
            pixels[y0 * width + x] = pixels[y1 * width + x] = color
        for y in range(y0, y1 + 1):
            pixels[y * width + x0] = pixels[y * width + x1] = color

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            outline(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO_EDGE)

    # Report markers
    markers = 0
    if args.report:
        if not os.path.isfile(args.report):
            sys.exit(f"congestion_png: no report {args.report}")
        number = r"(-?[\d.]+)"
        with open(args.report) as handle:
            for line in handle:
                found = re.search(rf"bbox = \({number}, {number}\) - \({number}, {number}\)", line)
                if found:
                    left, bottom, right, top = (round(float(value) * dbu) for value in found.groups())
                    outline(left, bottom, right, top, MARKER, grow=2)
                    markers += 1
                elif "bbox" in line:
                    sys.exit(f"congestion_png: cannot parse {line.strip()}")

    # Legend strip
    entries = [(f"{round(100 * level)} %", color) for level, color in SCALE[1:]]
    entries += [("over 100 %", OVERFLOW), ("blocked", BLOCKED), ("macro", MACRO_EDGE)]
    if args.report:
        entries.append((f"report box ({markers})", MARKER))
    strip = legend_height(width, entries)
    pixels += [BACKGROUND] * (width * strip)
    draw_legend(pixels, width, height, entries)
    height += strip
    write_png(args.png, pixels, width, height)

    # Summary
    print(f"congestion_png: {block.getName()} {columns} x {rows} routing cells of "
          f"{(grid_x[1] - grid_x[0]) / dbu:.2f} um, blocked layers {'counted' if args.with_blocked else 'left out'}")
    print(f"  {'layer':6s} {'capacity':>10s} {'usage':>10s} {'usage %':>8s} {'free capacity':>14s} {'free usage':>11s} "
          f"{'usage %':>8s}")
    for layer in layers:
        available = sum(capacity[layer])
        used = sum(usage[layer])
        if available == 0:
            continue
        free_available = sum(value for value, gone in zip(capacity[layer], blocked[layer]) if not gone)
        free_used = sum(value for value, gone in zip(usage[layer], blocked[layer]) if not gone)
        print(f"  {layer.getName():6s} {available:10.0f} {used:10.0f} {100 * used / available:8.2f} "
              f"{free_available:14.0f} {free_used:11.0f} {100 * free_used / max(1, free_available):8.2f}")
    drawn = [value for value in ratio if value is not None]
    print(f"  cells drawn {len(drawn)}, blocked {cells - len(drawn)}")
    for limit in (0.8, 0.9, 1.0):
        print(f"  cells above {round(100 * limit)} %: {sum(value > limit for value in drawn)}")
    for direction, (value, x, y, used, available) in worst.items():
        print(f"  worst {direction.lower()}: {100 * value:.1f} % ({used:.0f} of {available:.0f}) in the cell at "
              f"({grid_x[x] / dbu:.2f}, {grid_y[y] / dbu:.2f}) um")
    if args.report:
        print(f"  {markers} report boxes from {args.report}")
    print(f"congestion_png: {args.png} {width} x {height}")


if __name__ == "__main__":
    main()
