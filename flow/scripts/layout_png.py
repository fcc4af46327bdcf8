"""Draw a placed database as a small PNG: cells, macros, pins and the outline.

Run as: openroad -python -exit flow/scripts/layout_png.py ODB PNG [WIDTH_PIXELS] [--units]
Rows are white, cells grey, flops green, clock gates yellow, macros blue and pins red.

With --units the cells of the top (tandil_bmod) or of the partition (bmod_partition) are
coloured by unit, and a legend strip is added under the layout and printed. Synthesis flattens
the design, so only registers, macros and a few buffers keep a hierarchical name. A cell takes
its unit from the first of these that gives one:
  1. its own name, matched against the prefixes in TOP_UNITS or PARTITION_UNITS;
  2. the hierarchical name of a net it drives;
  3. a fan-out vote. Units spread backwards one net hop per pass, for at most FANOUT_HOPS
     passes, and an unlabelled cell takes the unit held by most labelled cells it drives, so
     logic goes with the registers it feeds;
  4. a vote of all its neighbours on nets of at most FANOUT_LIMIT pins, for HOPS more passes.
Power and clock nets and scan pins (SI, SE) carry no votes, and macros known only by their
master (the partitions in the top) don't vote. Cells other than flops, latches and clock gates
that sit on a clock net are the clock tree. Cells still without a unit, mostly scan-enable and
feed-through buffers, are grey. Each pixel shows the unit with the most cell area in it, paler
where the placement is sparse.
"""
import argparse
import array
import collections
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
TEXT = (0, 0, 0)

# UNIT TABLES
# Entries are (label, colour, instance name prefix, macro master). The first match wins.
TOP_UNITS = [
    ("router", (214, 39, 40), r"u_router\.", None),
    ("AHB slave and bridge", (255, 127, 14), r"u_(ahb_slave|bridge_fabric|bridge_core)\.", None),
    ("plan", (148, 103, 189), r"u_plan\.", None),
    ("sequencer", (227, 119, 194), r"u_sequencer\.", None),
    ("transform", (44, 160, 44), r"u_channelizer\.u_ifft", None),
    ("polyphase", (31, 119, 180), r"u_channelizer\.u_polyphase", None),
    ("rotator", (23, 190, 207), r"u_channelizer\.", None),
    ("DAC registers", (140, 86, 75), r"u_dac\.", None),
    ("other hub", (188, 189, 34), r"(u_regs|u_broadcaster|u_hub|u_reset_sync)\.|(core|partition|bridge)_rst_n", None),
    ("partition", (174, 199, 232), None, r"bmod_partition$"),
]
PARTITION_UNITS = [
    ("queues", (31, 119, 180), r"(g_queue|u_queue)", None),
    ("mapper", (255, 127, 14), r"u_rrc\.u_mapper\.", None),
    ("filter", (44, 160, 44), r"u_rrc\.", None),
    ("NCO", (214, 39, 40), r"u_nco\.", None),
    ("mixer", (148, 103, 189), r"u_mixer\.", None),
    ("contexts", (140, 86, 75), r"u_context\.", None),
    ("symbol fetch", (227, 119, 194), r"u_(fetch|symbol_fetch)\.", None),
    ("config port", (188, 189, 34), r"u_cfg\.", None),
    ("port and round registers", (23, 190, 207), r"(sym_|ctx_|seq_sync|round_|stopped|phase_count|reset_n)", None),
]
UNITS = {"tandil_bmod": TOP_UNITS, "bmod_partition": PARTITION_UNITS}
CLOCK_TREE = ("clock tree", (40, 40, 40))
UNASSIGNED = ("unassigned", (175, 175, 175))
FANOUT_HOPS = 16
HOPS = 4
FANOUT_LIMIT = 24
SEQUENTIAL = re.compile(r"(DFF|SDF|ICG|DLL|DHL)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

# 5 x 7 GLYPHS
# Columns of the printable characters from space to Z, least significant bit at the top.
GLYPHS = bytes.fromhex(
    "0000000000" "00005f0000" "0007000700" "147f147f14" "242a7f2a12" "2313086462" "3649552250"
    "0005030000" "001c224100" "0041221c00" "082a1c2a08" "08083e0808" "0050300000" "0808080808"
    "0060600000" "2010080402" "3e5149453e" "00427f4000" "4261514946" "2141454b31" "1814127f10"
    "2745454539" "3c4a494930" "0171090503" "3649494936" "064949291e" "0036360000" "0056360000"
    "0008142241" "1414141414" "4122140800" "0201510906" "3249794136" "7e1111117e" "7f49494936"
    "3e41414122" "7f4141221c" "7f49494941" "7f09090101" "3e41415132" "7f0808087f" "00417f4100"
    "2040413f01" "7f08142241" "7f40404040" "7f0204027f" "7f0408107f" "3e4141413e" "7f09090906"
    "3e4151215e" "7f09192946" "4649494931" "01017f0101" "3f4040403f" "1f2040201f" "7f2018207f"
    "6314081463" "0304780403" "6151494543")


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


def text_width(text):
    return 6 * len(text) - 1


def draw_text(pixels, width, x, y, text, color=TEXT):
    for position, char in enumerate(text.upper()):
        code = ord(char) - 0x20 if " " <= char <= "Z" else ord("?") - 0x20
        for column in range(5):
            bits = GLYPHS[code * 5 + column]
            for row in range(7):
                if bits >> row & 1 and 0 <= x + 6 * position + column < width:
                    pixels[(y + row) * width + x + 6 * position + column] = color


def draw_legend(pixels, width, top, entries):
    """Swatches and labels in columns, from row top down; entries are (label, colour)."""
    column_width = max(14 + text_width(label) for label, _ in entries) + 12
    columns = max(1, width // column_width)
    for index, (label, color) in enumerate(entries):
        x = 6 + (index % columns) * column_width
        y = top + 5 + (index // columns) * 13
        for dy in range(9):
            for dx in range(9):
                pixels[(y + dy) * width + x + dx] = color
        draw_text(pixels, width, x + 13, y + 1, label)


def legend_height(width, entries):
    column_width = max(14 + text_width(label) for label, _ in entries) + 12
    columns = max(1, width // column_width)
    return 10 + 13 * -(-len(entries) // columns)


def blend(base, color, alpha):
    return tuple(round(b + (c - b) * alpha) for b, c in zip(base, color))


def unit_of(name, units):
    plain = name.replace("\\", "")
    for index, (_, _, prefix, _) in enumerate(units):
        if prefix and re.match(prefix, plain):
            return index
    return None


def assign_units(block, units, cells):
    """Return the unit index of every cell id, with len(units) for the clock tree and None for unknown."""
    clock = len(units)
    voters = {index for index, entry in enumerate(units) if entry[2]}
    label = {}
    tiers = collections.Counter()
    for inst in cells:
        master = inst.getMaster()
        unit = unit_of(inst.getName(), units)
        if unit is None and master.isBlock():
            unit = next((index for index, entry in enumerate(units)
                         if entry[3] and re.match(entry[3], master.getName())), None)
        if unit is not None:
            label[inst.getId()] = unit
            tiers["own name"] += 1

    # Net graph
    cell_ids = {inst.getId() for inst in cells}
    sequential = {inst.getId() for inst in cells
                  if inst.getMaster().isBlock() or SEQUENTIAL.match(inst.getMaster().getName())}
    members = []
    sinks = []
    incident = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            continue
        iterms = [iterm for iterm in net.getITerms() if iterm.getInst().getId() in cell_ids]
        if kind == "CLOCK":
            for iterm in iterms:
                inst_id = iterm.getInst().getId()
                if inst_id not in sequential and inst_id not in label:
                    label[inst_id] = clock
                    tiers["clock tree"] += 1
            continue
        unit = unit_of(net.getName(), units)
        if unit is not None:
            for iterm in iterms:
                inst_id = iterm.getInst().getId()
                if iterm.isOutputSignal() and inst_id not in label:
                    label[inst_id] = unit
                    tiers["driven net name"] += 1
        iterms = [iterm for iterm in iterms if iterm.getMTerm().getName() not in ("SI", "SE")]
        if len(iterms) < 2:
            continue
        for iterm in iterms:
            if iterm.isOutputSignal():
                driven[iterm.getInst().getId()].append(len(sinks))
        sinks.append([iterm.getInst().getId() for iterm in iterms if iterm.isInputSignal()])
        if len(iterms) <= FANOUT_LIMIT:
            for iterm in iterms:
                incident[iterm.getInst().getId()].append(len(members))
            members.append([iterm.getInst().getId() for iterm in iterms])

    # Fan-out vote, then neighbour vote
    unlabelled = cell_ids - label.keys()
    for step, nets, ends, hops in (("fan-out", driven, sinks, FANOUT_HOPS), ("neighbours", incident, members, HOPS)):
        for hop in range(1, hops + 1):
            update = {}
            for inst_id in unlabelled:
                votes = collections.Counter(label.get(other) for net in nets[inst_id] for other in ends[net])
                votes = [(count, unit) for unit, count in votes.items() if unit in voters]
                if votes:
                    update[inst_id] = max(votes, key=lambda vote: (vote[0], -vote[1]))[1]
            if not update:
                break
            label.update(update)
            unlabelled -= update.keys()
            tiers[f"{step} vote"] += len(update)
    tiers["unassigned"] = len(unlabelled)
    return label, tiers


def main():
    parser = argparse.ArgumentParser(prog="layout_png")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("width", nargs="?", type=int, default=600)
    parser.add_argument("--units", action="store_true", help="colour cells by unit and add a legend")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit(f"layout_png: no database {args.odb}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        sys.exit(f"layout_png: cannot read {args.odb}")
    block = db.getChip().getBlock()
    die = block.getDieArea()
    width = args.width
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
    if args.units:
        if block.getName() not in UNITS:
            sys.exit(f"layout_png: no unit table for design {block.getName()}")
        units = UNITS[block.getName()]
        palette = [(label, color) for label, color, _, _ in units] + [CLOCK_TREE, UNASSIGNED]
        cells = [inst for inst in block.getInsts()
                 if inst.isPlaced() and not PHYSICAL.match(inst.getMaster().getName())]
        label, tiers = assign_units(block, units, cells)

        # Cell area per pixel and unit
        area = [array.array("f", bytes(4 * width * height)) for _ in palette]
        count = collections.Counter()
        total = collections.Counter()
        for inst in cells:
            unit = label.get(inst.getId(), len(palette) - 1)
            box = inst.getBBox()
            count[unit] += 1
            total[unit] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
            if inst.getMaster().isBlock():
                continue
            left = (box.xMin() - die.xMin()) * scale
            right = (box.xMax() - die.xMin()) * scale
            top = (die.yMax() - box.yMax()) * scale
            bottom = (die.yMax() - box.yMin()) * scale
            for y in range(max(0, int(top)), min(height, int(bottom) + 1)):
                overlap_y = min(bottom, y + 1) - max(top, y)
                for x in range(max(0, int(left)), min(width, int(right) + 1)):
                    overlap_x = min(right, x + 1) - max(left, x)
                    if overlap_x > 0 and overlap_y > 0:
                        area[unit][y * width + x] += overlap_x * overlap_y
        for index in range(width * height):
            shares = [layer[index] for layer in area]
            covered = sum(shares)
            if covered > 0:
                best = max(range(len(palette)), key=shares.__getitem__)
                pixels[index] = blend(pixels[index], palette[best][1], min(1.0, 0.3 + 1.4 * covered))
        for inst in cells:
            if inst.getMaster().isBlock():
                unit = label.get(inst.getId(), len(palette) - 1)
                fill(inst.getBBox(), palette[unit][1], MACRO_EDGE)

        dbu = block.getDbUnitsPerMicron()
        all_area = sum(total.values())
        print(f"layout_png: {block.getName()} units, {len(cells)} cells")
        for index, (name, color) in enumerate(palette):
            print(f"  {name:26s} #{color[0]:02x}{color[1]:02x}{color[2]:02x} {count[index]:7d} cells "
                  f"{total[index] / dbu / dbu:10.1f} um2 {100 * total[index] / all_area:5.1f} %")
        print("  unit taken from: " + ", ".join(f"{tier} {number}" for tier, number in tiers.items()))
    else:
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

    # Legend strip
    if args.units:
        entries = palette
        strip = legend_height(width, entries)
        pixels += [BACKGROUND] * (width * strip)
        draw_legend(pixels, width, height, entries)
        height += strip
    write_png(args.png, pixels, width, height)
    print(f"layout_png: {args.png} {width} x {height}")


if __name__ == "__main__":
    main()
