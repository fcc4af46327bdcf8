"""Size the top's L outline from the partition's abstract and print it as make settings.

Usage: top_outline.py PARTITION_LEF CONFIG_MK

The bounding box is W x H with W = 3P + 2c + e and H = 2P + 2c. Its southeast quarter is the DAC
notch. Every length is a whole number of rows (0.27 um, five sites), and W an even number, so
that the notch's corner lies on the row grid.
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
    for name in ("BMOD_CHANNEL", "BMOD_EAST_STRIP", "BMOD_CORE_MARGIN"):
        if name not in values:
            sys.exit(f"top_outline: {config} sets no {name}")

    side = round(width / ROW)
    channel = rows(values["BMOD_CHANNEL"])
    strip = rows(values["BMOD_EAST_STRIP"])
    total = 3 * side + 2 * channel + strip
    total += total % 2
    strip = total - 3 * side - 2 * channel
    tall = 2 * side + 2 * channel

    w, h = total * ROW, tall * ROW
    print(f"# Top outline from {lef}: partition {width:.3f} um, channel {channel * ROW:.3f} um, "
          f"east strip {strip * ROW:.3f} um")
    print(f"export BMOD_PARTITION_SIDE = {width:.3f}")
    print(f"export BMOD_CHANNEL_WIDTH = {channel * ROW:.3f}")
    print(f"export BMOD_STRIP_WIDTH = {strip * ROW:.3f}")
    m = rows(values["BMOD_CORE_MARGIN"]) * ROW
    die = [(0, 0), (w / 2, 0), (w / 2, h / 2), (w, h / 2), (w, h), (0, h)]
    core = [(m, m), (w / 2 - m, m), (w / 2 - m, h / 2 + m), (w - m, h / 2 + m), (w - m, h - m), (m, h - m)]
    print(f"export BMOD_MARGIN = {m:.3f}")
    print("export DIE_AREA = " + " ".join(f"{x:.3f} {y:.3f}" for x, y in die))
    print("export CORE_AREA = " + " ".join(f"{x:.3f} {y:.3f}" for x, y in core))


if __name__ == "__main__":
    main()
