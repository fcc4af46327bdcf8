"""Size the top's L outline from the partition's abstract and print it as make settings.

Usage: top_outline.py PARTITION_LEF CONFIG_MK

The bounding box is W x H with W = 3P + 2c + e and H = 2P + 2s, where s is the spine's width. Its
southeast quarter is the DAC notch. The north row of partitions stands on the north edge and P3 one
spine width above the south edge, so that the spine is s wide both west and east of the inner corner.
Widths are whole numbers of sites and W is even, so that the notch's corner lies on the site grid.
"""
import math
import pathlib
import re
import sys

ROW = 0.27


def config_values(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        included = re.match(r"\s*include\s+(\S+)\s*$", line)
        if included:
            values.update(config_values(included.group(1)))
        match = re.match(r"\s*export\s+(BMOD_\w+)\s*=\s*([\d.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def rows(length):
    return math.floor(length / ROW + 1e-6)


def main():
    lef, config = sys.argv[1], sys.argv[2]
    match = re.search(r"MACRO bmod_partition.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", pathlib.Path(lef).read_text(),
                      re.S)
    if not match:
        sys.exit(f"top_outline: no bmod_partition SIZE in {lef}")
    width, height = float(match.group(1)), float(match.group(2))
    if abs(width - height) > 1e-6 or abs(width / ROW - round(width / ROW)) > 1e-6:
        sys.exit(f"top_outline: partition {width} x {height} is not a square on the row grid")
    values = config_values(config)
    for name in ("BMOD_CHANNEL", "BMOD_SPINE", "BMOD_EAST_STRIP", "BMOD_CORE_MARGIN"):
        if name not in values:
            sys.exit(f"top_outline: {config} sets no {name}")

    side = round(width / ROW)
    channel = rows(values["BMOD_CHANNEL"])
    strip = rows(values["BMOD_EAST_STRIP"])
    total = 3 * side + 2 * channel + strip
    total += total % 2
    strip = total - 3 * side - 2 * channel
    spine = values["BMOD_SPINE"]

    w, h = total * ROW, 2 * width + 2 * spine
    north = h - width
    print(f"# Top outline from {lef}: partition {width:.3f} um, channel {channel * ROW:.3f} um, "
          f"spine {spine:.3f} um, east strip {strip * ROW:.3f} um")
    print(f"export BMOD_PARTITION_SIDE = {width:.3f}")
    print(f"export BMOD_CHANNEL_WIDTH = {channel * ROW:.3f}")
    print(f"export BMOD_SPINE_WIDTH = {spine:.3f}")
    print(f"export BMOD_STRIP_WIDTH = {strip * ROW:.3f}")
    print(f"export BMOD_NORTH_ROW_Y = {north:.3f}")

    # Rows lie on the 0.27 um grid from the die's origin. The core stops one margin short of the north
    # edge, under the pins there, although the partitions reach that edge. Above the notch it starts on
    # the first row line at least one margin clear of the notch's top edge.
    m = rows(values["BMOD_CORE_MARGIN"]) * ROW
    north_edge = rows(h - m) * ROW
    strip_bottom = math.ceil((h / 2 + m) / ROW - 1e-6) * ROW
    die = [(0, 0), (w / 2, 0), (w / 2, h / 2), (w, h / 2), (w, h), (0, h)]
    core = [(m, m), (w / 2 - m, m), (w / 2 - m, strip_bottom), (w - m, strip_bottom), (w - m, north_edge), (m, north_edge)]
    print(f"export BMOD_MARGIN = {m:.3f}")
    print("export DIE_AREA = " + " ".join(f"{x:.3f} {y:.3f}" for x, y in die))
    print("export CORE_AREA = " + " ".join(f"{x:.3f} {y:.3f}" for x, y in core))

if __name__ == "__main__":
    main()
