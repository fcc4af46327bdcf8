import argparse
import fnmatch
import re
import sys
from pathlib import Path

USAGE = """\
Compares a block's Liberty views with the port paths of its sign-off run, a corner at a time, and
writes the difference per port group. Run from the repository root:

  python3 scripts/compare_top_views.py build/signoff/top build/views/top/A0 build/views/top/A0/port_arcs.txt

Each figure counts from the clock edge at the block's clock pin, as the view's arcs do:

  input setup       setup time that the port needs before the edge
  input hold        hold time that the port needs after the edge
  output max, min   delay from the edge to the output at the SDC's load

The sign-off figure is rebuilt from the run's worst slack at each port, its budget and the latency
of the budget's reference register (timing/MODE/CORNER/sta.tsv and effective.sdc): the reference
latency is taken late for setup and early for hold, at the run's derates. The views are written
without derates and without the ports' drivers, so part of each difference is theirs.
"""

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
TOP_GROUPS = [
    ("stream", ["s_axis_*"]),
    ("strobe", ["frame_strobe", "frame_start"]),
    ("DAC", ["dac_*"]),
    ("AHB-Lite", ["ahb_*"]),
    ("scan clk", ["scan_in[[][0-3][]]", "scan_out[[][0-3][]]"]),
    ("scan hclk", ["scan_in[[]4[]]", "scan_out[[]4[]]"]),
]
SKIPPED = ["clk", "hclk", "rst_n", "scan_en", "test_mode"]
SUPPLIES = ("VDD", "VSS")             # written as plain pins by write_timing_model
CHECKS = ("input setup", "input hold", "output max", "output min")


class Unreadable(Exception):
    pass


def options():
    parser = argparse.ArgumentParser(prog="compare_top_views.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("views", help="folder of the DESIGN_{slow,typical,fast}.lib views")
    parser.add_argument("output", help="table to write")
    parser.add_argument("--design", default="tandil_bmod")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN,...",
                        help="port group in place of the top's interfaces; may be repeated")
    parser.add_argument("--skip", default=",".join(SKIPPED),
                        help="ports left out, such as clocks and path-bounded resets")
    return parser.parse_args()


# LIBERTY
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|("(?:[^"\\]|\\.)*")|([{}();:,\n])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise Unreadable(f"unreadable Liberty text near {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token:
            found.append(token)
    return found


def group_body(stream, at):
    items = []
    while at < len(stream):
        token = stream[at]
        if token in ("\n", ";"):
            at += 1
            continue
        if token == "}":
            return items, at + 1
        name = token
        at += 1
        if at < len(stream) and stream[at] == ":":
            at += 1
            value = []
            while at < len(stream) and stream[at] not in (";", "\n", "}"):
                value.append(stream[at])
                at += 1
            items.append(("attr", name, " ".join(value).strip('"')))
        elif at < len(stream) and stream[at] == "(":
            at += 1
            arguments = []
            while at < len(stream) and stream[at] != ")":
                if stream[at] not in (",", "\n"):
                    arguments.append(stream[at].strip('"'))
                at += 1
            at += 1
            while at < len(stream) and stream[at] == "\n":
                at += 1
            if at < len(stream) and stream[at] == "{":
                body, at = group_body(stream, at + 1)
                items.append(("group", name, arguments, body))
            else:
                items.append(("complex", name, arguments))
        else:
            raise Unreadable(f"unreadable Liberty statement at {name!r}")
    raise Unreadable("a Liberty group is not closed")


def groups(items, kind):
    return [item for item in items if item[0] == "group" and item[1] == kind]


def attribute(items, name):
    return next((item[2] for item in items if item[0] == "attr" and item[1] == name), None)


def complex_values(items, name):
    found = next((item[2] for item in items if item[0] == "complex" and item[1] == name), None)
    if found is None:
        return None
    return [float(value) for argument in found for value in argument.replace(",", " ").split()]


def table_value(table, load):
    values = complex_values(table[3], "values")
    index = complex_values(table[3], "index_1")
    if values is None:
        raise Unreadable(f"a {table[1]} table has no values")
    if complex_values(table[3], "index_2") is not None:
        raise Unreadable(f"a {table[1]} table has two indices")
    if index is None:
        if len(values) != 1:
            raise Unreadable(f"a {table[1]} table has no index")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"a {table[1]} table's index and values differ in length")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if load <= high or high == index[-1]:
            return first + (second - first) * (load - low) / (high - low)
    return values[-1]


def read_view(path, design):
    if not path.is_file():
        raise Unreadable(f"missing view {path}")
    items, _ = group_body(tokens(path.read_text()) + ["}"], 0)
    libraries = groups(items, "library")
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    if attribute(libraries[0][3], "time_unit") != "1ps":
        raise Unreadable(f"{path} is not in ps")
    unit = next((item[2] for item in libraries[0][3] if item[0] == "complex" and item[1] == "capacitive_load_unit"), None)
    if unit is None or [value.lower() for value in unit] != ["1", "ff"]:
        raise Unreadable(f"{path} gives loads in {unit}, not fF")
    cells = [cell for cell in groups(libraries[0][3], "cell") if cell[2] == [design]]
    if len(cells) != 1:
        raise Unreadable(f"{path} has no cell {design}")
    pins = {}
    for item in cells[0][3]:
        if item[0] == "group" and item[1] == "pin":
            pins[item[2][0]] = item[3]
        elif item[0] == "group" and item[1] == "bus":
            for pin in groups(item[3], "pin"):
                pins[pin[2][0]] = pin[3] + [entry for entry in item[3] if entry[0] == "attr"]
    return pins


def view_arcs(pin, load):
    # {check: (clock pin, worst value)} of one pin: the setup and hold it needs, and the latest
    # and earliest delay to it.
    arcs = {}
    for timing in groups(pin, "timing"):
        kind = attribute(timing[3], "timing_type")
        related = attribute(timing[3], "related_pin")
        if kind in ("setup_rising", "hold_rising"):
            values = [table_value(table, 0) for name in ("rise_constraint", "fall_constraint")
                      for table in groups(timing[3], name)]
            check = "input setup" if kind == "setup_rising" else "input hold"
            if values:
                arcs[check] = (related, max(values + [arcs.get(check, (None, -1e9))[1]]))
        elif kind == "rising_edge":
            values = [table_value(table, load) for name in ("cell_rise", "cell_fall")
                      for table in groups(timing[3], name)]
            if values:
                arcs["output max"] = (related, max(values + [arcs.get("output max", (None, -1e9))[1]]))
                arcs["output min"] = (related, min(values + [arcs.get("output min", (None, 1e9))[1]]))
    return arcs


# SIGN-OFF RUN
def read_facts(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    rows = {}
    for line in path.read_text().splitlines():
        kind, *fields = line.split("\t")
        rows.setdefault(kind, []).append(fields)
    if "end" not in rows:
        raise Unreadable(f"{path} is cut off")
    for kind in ("slack", "port", "reference"):
        if kind not in rows:
            raise Unreadable(f"{path} has no {kind} rows")
    return rows


def names_in(text):
    return [name for group in re.findall(r"\{([^}]*)\}", text) for name in group.split()] or text.split()


def read_constraints(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    periods, uncertainty, delays, loads, derates = {}, {}, {}, {}, {}
    for line in path.read_text().splitlines():
        if match := re.match(r"create_clock -name (\S+) -period (\S+)", line):
            periods[match[1]] = float(match[2]) * 1000
        elif match := re.match(r"set_clock_uncertainty (-setup|-hold) (\S+) (.+)$", line):
            for clock in names_in(match[3]):
                uncertainty[(clock, match[1][1:])] = float(match[2]) * 1000
        elif match := re.match(r"set_(input|output)_delay (\S+) (.+)$", line):
            rest = match[3]
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", rest)
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", rest)
            ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", rest)
            if not clock or not ports:
                raise Unreadable(f"{path}: cannot read: {line}")
            sides = [side for side in ("min", "max") if f"-{side}" in rest.split()] or ["min", "max"]
            for port in ports[1].split():
                for side in sides:
                    value = float(match[2]) * 1000
                    key = (port, side)
                    old = delays.get(key)
                    if old and old[0] == clock[1]:
                        value = max(value, old[2]) if side == "max" else min(value, old[2])
                    delays[key] = (clock[1], reference[1] if reference else None, value)
        elif match := re.match(r"set_load -pin_load (\S+) (.+)$", line):
            for port in names_in(match[2]):
                loads[port] = float(match[1])
        elif match := re.match(r"set_timing_derate (?:-cell_delay )?-(early|late) (\S+)$", line):
            derates[match[1]] = float(match[2])
    if not periods:
        raise Unreadable(f"{path} creates no clock")
    return periods, uncertainty, delays, loads, derates


def signoff_figures(facts, constraints, skipped):
    # {port: {check: (clock, value in ps)}} from the worst slack at each port.
    periods, uncertainty, delays, loads, derates = constraints
    early, late = derates.get("early", 1.0), derates.get("late", 1.0)
    middle = (early + late) / 2
    references = {pin: float(value) * 1000 for clock, pin, value in facts["reference"]}
    directions = {row[0]: row[1] for row in facts["port"]}
    worst = {}
    for side, role, at_port, value, end, start in facts["slack"]:
        if role not in ("setup", "hold", "output setup", "output hold"):
            continue
        slack = float(value) * 1000
        for port, way in ((start, "input"), (end, "output")):
            if directions.get(port) != way and not (way == "input" and directions.get(port) == "bidirect"):
                continue
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped):
                continue
            key = (port, side)
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    figures = {}
    for (port, side), slack in worst.items():
        if (port, side) not in delays:
            raise Unreadable(f"{port} has a {side} path but no {side} budget in the effective SDC")
        clock, reference, budget = delays[(port, side)]
        if reference is None:
            raise Unreadable(f"{port}'s budget has no reference register")
        if reference not in references:
            raise Unreadable(f"the run gives no latency for the reference register {reference}")
        latency = references[reference]
        period = periods[clock]
        if directions[port] in ("input", "bidirect"):
            if side == "max":
                check = "input setup"
                value = period - uncertainty.get((clock, "setup"), 0) - budget - latency * late / middle - slack
            else:
                check = "input hold"
                value = latency * early / middle + budget - uncertainty.get((clock, "hold"), 0) - slack
        elif side == "max":
            check = "output max"
            value = period + latency * late / middle - uncertainty.get((clock, "setup"), 0) - budget - slack
        else:
            check = "output min"
            value = slack + latency * early / middle - budget + uncertainty.get((clock, "hold"), 0)
        figures.setdefault(port, {})[check] = (clock, value)
    return figures


# COMPARISON
def group_of(port, group_list):
    for name, patterns in group_list:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def compare(args):
    group_list = TOP_GROUPS
    if args.group:
        group_list = []
        for entry in args.group:
            name, _, patterns = entry.partition("=")
            if not name or not patterns:
                raise Unreadable(f"--group {entry}: expected NAME=PATTERN,...")
            group_list.append((name, patterns.split(",")))
    skipped = [pattern for pattern in args.skip.split(",") if pattern]
    run = Path(args.run)
    rows = []
    for corner, view in CORNERS:
        folder = run / "timing" / args.mode / corner
        facts = read_facts(folder / "sta.tsv")
        constraints = read_constraints(folder / "effective.sdc")
        pins = read_view(Path(args.views) / f"{args.design}_{view}.lib", args.design)

        ports = {row[0] for row in facts["port"]}
        signals = set(pins) - set(SUPPLIES)
        if signals != ports:
            missing, extra = sorted(ports - signals), sorted(signals - ports)
            raise Unreadable(f"the {view} view's pins differ from the run's ports: missing {missing[:3]}, extra {extra[:3]}")

        figures = signoff_figures(facts, constraints, skipped)
        loads = constraints[3]
        for port in sorted(figures):
            group = group_of(port, group_list)
            if group is None:
                raise Unreadable(f"port {port} is in no group")
            arcs = view_arcs(pins[port], loads.get(port, 0.0))
            for check, (clock, value) in figures[port].items():
                if check not in arcs:
                    raise Unreadable(f"the {view} view has no {check} arc at {port}, which the run times")
                rows.append((group, corner, check, port, clock, arcs[check][1], value))
    return group_list, rows


def table(group_list, rows):
    lines = []
    header = ("group", "corner", "check", "ports", "clock", "view_ps", "signoff_ps", "difference_ps",
              "per_port_min_ps", "per_port_max_ps")
    lines.append(header)
    for name, _ in group_list:
        for corner, _ in CORNERS:
            for check in CHECKS:
                chosen = [row for row in rows if row[0] == name and row[1] == corner and row[2] == check]
                if not chosen:
                    continue
                pick = min if check == "output min" else max
                view = pick(row[5] for row in chosen)
                signoff = pick(row[6] for row in chosen)
                differences = [row[5] - row[6] for row in chosen]
                clocks = ",".join(sorted({row[4] for row in chosen}))
                lines.append((name, corner, check, str(len(chosen)), clocks, f"{view:.1f}", f"{signoff:.1f}",
                              f"{view - signoff:+.1f}", f"{min(differences):+.1f}", f"{max(differences):+.1f}"))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]


def main():
    args = options()
    try:
        group_list, rows = compare(args)
    except Unreadable as problem:
        sys.exit(f"compare_top_views: FAIL {problem}")
    if not rows:
        sys.exit(f"compare_top_views: FAIL no port path of {args.run} ({args.mode}) was found")
    lines = [
        f"# Generated by scripts/compare_top_views.py from {args.run} ({args.mode}) and the views in {args.views}.",
        "# view_ps and signoff_ps are the group's worst figure, from the clock edge at the clock pin;",
        "# difference_ps is the view's less sign-off's, for the group's worst and per port.",
    ] + table(group_list, rows)
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
