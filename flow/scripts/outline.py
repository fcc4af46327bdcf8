"""Size the partition outline from the synthesized area and print it as make settings.

Usage: outline.py SYNTH_STAT CONFIG_MK
"""
import math
import os
import pathlib
import re
import sys

ROW_HEIGHT = 0.27
STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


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


def macro_area(name):
    lef = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef" / f"{name}.lef"
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text())
    if not match:
        sys.exit(f"outline: no SIZE in {lef}")
    return float(match.group(1)) * float(match.group(2))


def main():
    stat, config = sys.argv[1], sys.argv[2]
    values = config_values(config)
    for name in ("BMOD_UTILIZATION", "BMOD_PLACE_GROWTH", "BMOD_TREE_ALLOWANCE", "BMOD_CORE_MARGIN"):
        if name not in values:
            sys.exit(f"outline: {config} sets no {name}")

    cells = 0
    cell_area = 0.0
    sram_area = 0.0
    for line in pathlib.Path(stat).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+(\d[\d.Ee+-]*)\s+(\S+)$", line)
        if not match:
            continue
        count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if STD_CELL.search(name):
            cells += count
            cell_area += area
        elif name.startswith("fakeram"):
            sram_area += count * macro_area(name)
        elif name.startswith("$"):
            sys.exit(f"outline: unmapped cell {name} in {stat}")
    if cells == 0 or sram_area == 0.0:
        sys.exit(f"outline: no cells or no SRAMs read from {stat}")

    estimate = cell_area * values["BMOD_PLACE_GROWTH"] * (1 + values["BMOD_TREE_ALLOWANCE"])
    core_side = math.sqrt((estimate + sram_area) / values["BMOD_UTILIZATION"])
    core_side = math.ceil(core_side / ROW_HEIGHT) * ROW_HEIGHT
    margin = values["BMOD_CORE_MARGIN"]
    die_side = core_side + 2 * margin

    print(f"# Outline from {stat}")
    print(f"# {cells} cells of {cell_area:.1f} um2, {estimate:.1f} um2 after placement, tree and hold, "
          f"SRAMs {sram_area:.1f} um2")
    print(f"export BMOD_SYNTH_CELLS = {cells}")
    print(f"export BMOD_SYNTH_AREA = {cell_area:.1f}")
    print(f"export DIE_AREA = 0 0 {die_side:.3f} {die_side:.3f}")
    print(f"export CORE_AREA = {margin:.3f} {margin:.3f} {die_side - margin:.3f} {die_side - margin:.3f}")


if __name__ == "__main__":
    main()
