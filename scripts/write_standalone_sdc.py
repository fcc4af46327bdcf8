import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
# The sign-off run folders are eco/eco.mk's A0_PART_RUN, B0_PART_RUN, A0_TOP_RUN and B0_TOP_RUN.
RUNS = {
    ("partition", "A0"): {
        "design": "bmod_partition",
        "sdc": "flow/partition/bmod_partition_{mode}.sdc",
        "run": "build/signoff/partition",
        "netlist": "build/partition/results/asap7/bmod_partition/base/6_final.v",
    },
    ("partition", "B0"): {
        "design": "bmod_partition",
        "sdc": "flow/partition/bmod_partition_b0_{mode}.sdc",
        "run": "build/signoff/bmod_partition_b0",
        "netlist": "build/b0/partition/results/asap7/bmod_partition/b0/7_b0.v",
    },
    ("top", "A0"): {
        "design": "tandil_bmod",
        "sdc": "flow/top/tandil_bmod_{mode}.sdc",
        "run": "build/signoff/top",
        "netlist": "build/eco/top/results/asap7/tandil_bmod/a0/7_eco.v",
    },
    ("top", "B0"): {
        "design": "tandil_bmod",
        "sdc": "flow/top/tandil_bmod_b0_{mode}.sdc",
        "run": "build/signoff/tandil_bmod_b0",
        "netlist": "build/b0/top/results/asap7/tandil_bmod/b0/7_b0.v",
    },
}
REPEATERS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
CLOCK_GATES = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
HELPER = re.compile(r"^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n", re.M)
INNER_SOURCE = re.compile(r"^[ \t]*source[ \t]+\[file join \[file dirname \[info script\]\] ([\w.]+)\][ \t]*$", re.M)
MEAN_ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
REFERENCE = re.compile(r"-clock \[get_clocks \{?([^\s{}\[\]]+)\}?\].*?-reference_pin \[get_pins (?:\{([^{}]+)\}|([^\s{}\[\]]+))\]")
PORT_CASE = re.compile(r"^set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]\s*$", re.M)

USAGE = """\
Writes the SDCs of one level and revision for a timer without the sign-off
command: one per mode and corner, with the port budgets counted from the
reference register that the sign-off run chose at that corner, and a B0 SDC
written out whole. Run from the repository root:

  python3 scripts/write_standalone_sdc.py --level partition --revision A0 build/handoff/partition/A0/
"""


class CannotWrite(Exception):
    pass


def options():
    parser = argparse.ArgumentParser(prog="write_standalone_sdc.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--revision", choices=("A0", "B0"), required=True)
    parser.add_argument("--run", type=Path, help="sign-off run folder (default: the level and revision's)")
    parser.add_argument("--netlist", type=Path, help="hand-off netlist (default: the level and revision's)")
    parser.add_argument("output", type=Path, help="folder for the SDCs")
    return parser.parse_args()


def written_name(level, revision, mode, corner):
    return f"{Path(RUNS[level, revision]['sdc'].format(mode=mode)).stem}_{corner}.sdc"


# PROJECT SDC
# A B0 SDC sources the A0 SDC beside it, which is written in its place.
def project_text(path):
    if not path.is_file():
        raise CannotWrite(f"no SDC {path}")
    return INNER_SOURCE.sub(lambda match: project_text(path.parent / match.group(1)).rstrip("\n") + "\n", path.read_text())


def inner_sources(path):
    found = []
    for name in INNER_SOURCE.findall(path.read_text()):
        found += [path.parent / name] + inner_sources(path.parent / name)
    return found


# REFERENCE REGISTERS
# The sign-off run writes each session's constraints back as the timer held them, with
# every budget's -reference_pin named.
def reference_pins(effective):
    if not effective.is_file():
        raise CannotWrite(f"no {effective}")
    found = {}
    for line in effective.read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")) or "-reference_pin" not in line:
            continue
        match = REFERENCE.search(line)
        if not match:
            raise CannotWrite(f"{effective}: cannot read the reference of '{line[:100]}'")
        clock, pin = match.group(1), match.group(2) or match.group(3)
        if found.setdefault(clock, pin) != pin:
            raise CannotWrite(f"{effective} names two reference registers for {clock}: {found[clock]} and {pin}")
    return found


def resolve_budgets(text, references, corner, run):
    def replace(match):
        clock = match.group(1)
        if clock not in references:
            raise CannotWrite(f"the {corner} constraints of {run} name no reference register for {clock}")
        return f"[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"

    lines = []
    for line in text.split("\n"):
        clocks = MEAN_ARRIVAL.findall(line)
        if clocks:
            indent = line[:len(line) - len(line.lstrip())]
            for clock in clocks:
                lines.append(f"{indent}# Budgets count from {clock} at the register nearest its mean arrival at {corner}, as in sign-off")
        lines.append(MEAN_ARRIVAL.sub(replace, line))
    return "\n".join(lines)


# NETLIST
def netlist_statements(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # An escaped name runs to the next white space and may hold a semicolon.
    escaped = {}

    def shelter(match):
        key = f"\x00{len(escaped)}\x00"
        escaped[key] = match.group(1)
        return key + " "

    text = re.sub(r"\\(\S+)\s", shelter, text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    for statement in text.split(";"):
        yield statement, escaped


def unescape(word, escaped):
    return re.sub(r"\x00\d+\x00", lambda match: escaped[match.group(0)], word).strip()


class Netlist:
    def __init__(self, path, design):
        if not path.is_file():
            raise CannotWrite(f"no netlist {path}")
        self.loads = {}
        self.cells = {}
        self.outputs = {}
        aliases = {}
        module = None
        for statement, escaped in netlist_statements(path):
            words = statement.split()
            if not words:
                continue
            if words[0] == "module":
                module = unescape(words[1].split("(")[0], escaped)
                continue
            if words[0] == "endmodule":
                module = None
                continue
            if module != design or words[0] in ("input", "output", "inout", "wire"):
                continue
            if words[0] == "assign":
                match = re.fullmatch(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*", statement)
                if not match:
                    raise CannotWrite(f"{path}: cannot read '{statement.strip()[:100]}'")
                aliases[unescape(match.group(1), escaped)] = unescape(match.group(2), escaped)
                continue
            match = re.fullmatch(r"\s*(\S+)\s+(\S+)\s*\((.*)\)\s*", statement, re.S)
            if not match:
                raise CannotWrite(f"{path}: cannot read '{statement.strip()[:100]}'")
            cell, instance = match.group(1), unescape(match.group(2), escaped)
            self.cells[instance] = cell
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                net = unescape(net, escaped)
                if not net:
                    continue
                if REPEATERS.match(cell) and pin == "Y":
                    self.outputs[instance] = net
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for alias, net in aliases.items():
            self.loads.setdefault(net, []).extend(self.loads.pop(alias, []))

    # {net: (driver, value, leaves, nets)} of the tree that a held port drives through buffers and
    # inverters: each net's other loads as (instance, pin), and the nets that its repeaters drive.
    def tree(self, port, value):
        found = {}
        waiting = [(port, None, value)]
        while waiting:
            net, driver, level = waiting.pop()
            if net in found:
                raise CannotWrite(f"the net {net} is reached twice from {port}")
            leaves = []
            nets = []
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance]
                if REPEATERS.match(cell) and pin == "A":
                    if instance not in self.outputs:
                        raise CannotWrite(f"{instance} ({cell}) drives no net")
                    waiting.append((self.outputs[instance], f"{instance}/Y", level ^ cell.startswith("INV")))
                    nets.append(self.outputs[instance])
                else:
                    leaves.append((instance, pin))
            found[net] = (driver, level, leaves, nets)
        return found


# As write_sdc names a pin: only the divider and the escape are escaped within a name.
def pin_name(instance, pin):
    return re.sub(r"([/\\])", r"\\\1", instance) + "/" + pin


# HELD CLOCK GATES
# OpenSTA drops the kit clock gate's unconditional CLK to GCLK arc, and with it the rising
# edge, where the condition of its falling arc, ENA + !ENA * SE, holds. A port held at 1 that
# reaches a gate's SE or ENA is therefore held at the other ends of its tree and left free at
# the gates. Where a net reaches no gate, its driver holds the whole net.
def held_pins(netlist, port, value):
    tree = netlist.tree(port, int(value))
    gated = {}

    def reaches_gate(net):
        if net not in gated:
            _, level, leaves, nets = tree[net]
            opened = level and any(CLOCK_GATES.match(netlist.cells[instance]) for instance, _ in leaves)
            gated[net] = bool(opened) | any([reaches_gate(other) for other in nets])
        return gated[net]

    held = []
    gates = []

    def visit(net):
        driver, level, leaves, nets = tree[net]
        if driver and not reaches_gate(net):
            held.append((pin_name(*driver.rsplit("/", 1)), level))
            return
        for instance, pin in leaves:
            if level and CLOCK_GATES.match(netlist.cells[instance]):
                gates.append(pin_name(instance, pin))
            else:
                held.append((pin_name(instance, pin), level))
        for other in nets:
            visit(other)

    if not reaches_gate(port):
        return None, []
    visit(port)
    return held, gates


def hold_open(text, netlist, mode):
    for match in PORT_CASE.finditer(text):
        value, port = match.groups()
        held, gates = held_pins(netlist, port, value)
        if held is None:
            continue
        by_value = {}
        for pin, level in sorted(held, key=lambda item: (not item[0].endswith("/Y"), item[0])):
            by_value.setdefault(level, []).append(pin)
        commands = [f"set_case_analysis {level} [get_pins {{\n  " + "\n  ".join(pins) + "\n}]"
                    for level, pins in sorted(by_value.items())]
        values = " or ".join(str(level) for level in sorted(by_value))
        replacement = (
            f"# {port} is held at {values} below the port, on each repeater output whose net reaches no clock gate\n"
            f"# and on every other pin of a net that does, but not on the SE pins of the {len(gates)} clock gates: while SE\n"
            f"# is held at 1, OpenSTA drops the kit clock gate's rising CLK to GCLK arc. No path starts at {port},\n"
            f"# which has no input delay.\n" + "\n".join(commands))
        text = text[:match.start()] + replacement + text[match.end():]
        return text, len(gates)
    return text, 0


# The sign-off session propagates every clock and times on-chip variation after the SDC is read.
def add_session_settings(text, sdc):
    lines = text.split("\n")
    clocks = [at for at, line in enumerate(lines) if line.startswith("create_clock ")]
    derates = [at for at, line in enumerate(lines) if line.startswith("set_timing_derate ")]
    if not clocks or not derates:
        raise CannotWrite(f"{sdc.relative_to(ROOT)} has no create_clock or no set_timing_derate")
    lines.insert(derates[0], "set_operating_conditions -analysis_type on_chip_variation")
    lines.insert(clocks[-1] + 1, "set_propagated_clock [all_clocks]")
    return "\n".join(lines)


# The run records the digest of every file that it read, so an SDC changed since is refused.
def judged_alike(sdc, run):
    report = run / "report.json"
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (OSError, ValueError, KeyError):
        raise CannotWrite(f"no inputs in {report}")
    for path in [sdc] + inner_sources(sdc):
        name = str(path.relative_to(ROOT))
        if path == sdc and name not in inputs:
            raise CannotWrite(f"{report} does not list {name}")
        if name in inputs and inputs[name] != hashlib.sha256(path.read_bytes()).hexdigest():
            raise CannotWrite(f"{name} differs from the file that {run} read")


def standalone(level, revision, mode, corner, run, netlist):
    sdc = ROOT / RUNS[level, revision]["sdc"].format(mode=mode)
    judged_alike(sdc, run)
    text = project_text(sdc)
    if not HELPER.search(text):
        raise CannotWrite(f"{sdc.relative_to(ROOT)} does not source the sign-off helper")
    text = re.sub(r"\n{3,}", "\n\n", HELPER.sub("", text))
    text = resolve_budgets(text, reference_pins(run / "timing" / mode / corner / "effective.sdc"), corner, run)
    if MEAN_ARRIVAL.search(text) or "mean_clock_arrival" in text:
        raise CannotWrite(f"{sdc.relative_to(ROOT)} still asks for a mean clock arrival")
    text = add_session_settings(text, sdc)
    gates = 0
    if mode == "shift":
        text, gates = hold_open(text, netlist, mode)
    read = "".join(f" with {inner.relative_to(ROOT)}" for inner in inner_sources(sdc))
    head = (f"# Generated by scripts/write_standalone_sdc.py from {sdc.relative_to(ROOT)}{read} and the {corner} "
            f"constraints of {run.relative_to(ROOT) if run.is_relative_to(ROOT) else run}.\n")
    return head + text.rstrip("\n") + "\n", gates


def main():
    args = options()
    entry = RUNS[args.level, args.revision]
    run = args.run or ROOT / entry["run"]
    netlist_path = args.netlist or ROOT / entry["netlist"]
    try:
        netlist = Netlist(netlist_path, entry["design"])
        args.output.mkdir(parents=True, exist_ok=True)
        for mode in MODES:
            for corner in CORNERS:
                text, gates = standalone(args.level, args.revision, mode, corner, run, netlist)
                path = args.output / written_name(args.level, args.revision, mode, corner)
                path.write_text(text)
                print(f"write_standalone_sdc: {path}" + (f", {gates} clock gates left free" if gates else ""))
    except CannotWrite as reason:
        sys.exit(f"write_standalone_sdc: {args.level} {args.revision}: {reason}")


if __name__ == "__main__":
    main()
