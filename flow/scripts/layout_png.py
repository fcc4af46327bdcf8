"""Draw a placed database as a small PNG: cells, macros, pins and the outline.

Run as: openroad -python -exit flow/scripts/layout_png.py ODB PNG [WIDTH_PIXELS]
Rows are white, cells grey, flops green, clock gates yellow, macros blue and pins red.
"""
import os
import re
import struct
import sys
import zlib

import odb

BACKGROUND = (255, 255, 255)
OUTSIDE = (225, 225, 225)
CELL = (150, 150, 150)
FLOP = (40, 150, 60)
GATE = (230, 180, 0)
MACRO = (70, 110, 200)
MACRO_EDGE = (20, 40, 120)
PIN = (220, 30, 30)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\0" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if not os.path.isfile(sys.argv[1]):
        sys.exit(f"layout_png: no database {sys.argv[1]}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
        sys.exit(f"layout_png: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    scale = width / die.dx()
    height = max(1, round(die.dy() * scale))
    pixels = [OUTSIDE] * (width * height)

    def fill(box, color, edge=None):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, max(x0, int((box.xMax() - die.xMin()) * scale) - 1))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, max(y0, int((die.yMax() - box.yMin()) * scale) - 1))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                border = edge is not None and (x in (x0, x1) or y in (y0, y1))
                pixels[y * width + x] = edge if border else color

    for row in block.getRows():
        fill(row.getBBox(), BACKGROUND)
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            fill(inst.getBBox(), MACRO, MACRO_EDGE)
        elif re.match(r"^(DFF|SDF)", name):
            fill(inst.getBBox(), FLOP)
        elif name.startswith("ICG"):
            fill(inst.getBBox(), GATE)
        elif not name.startswith("TAPCELL"):
            fill(inst.getBBox(), CELL)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                grown = odb.Rect(box.xMin() - round(0.4 / scale), box.yMin() - round(0.4 / scale),
                                 box.xMax() + round(0.4 / scale), box.yMax() + round(0.4 / scale))
                fill(grown, PIN)
    write_png(sys.argv[2], pixels, width, height)
    print(f"layout_png: {sys.argv[2]} {width} x {height}")


if __name__ == "__main__":
    main()
