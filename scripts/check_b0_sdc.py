import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
OUTPUT = ROOT / "build/b0/sdc"
LEVELS = {
    "partition": {
        "design": "bmod_partition",
        "config": "flow/partition/config.mk",
        "netlist": "build/partition/results/asap7/bmod_partition/base/1_2_yosys.v",
        "sdc": "flow/partition/bmod_partition_b0_{mode}.sdc",
    },
    "top": {
        "design": "tandil_bmod",
        "config": "flow/top/config.mk",
        "netlist": "build/top/results/asap7/tandil_bmod/base/1_2_yosys.v",
        "sdc": "flow/top/tandil_bmod_b0_{mode}.sdc",
    },
}
MODES = ("func", "shift")
HOLD_UNCERTAINTY = 10.0
MAX_TRANSITION = 110.0

USAGE = """\
Reads each B0 SDC in OpenSTA on the level's synthesized netlist and the slow
libraries, writes the constraints back with write_sdc and holds them to the B0
rules: every clock's hold uncertainty 10 ps, max transition 110 ps on the design
and nowhere a larger one. Run from any directory:

  python3 scripts/check_b0_sdc.py
  python3 scripts/check_b0_sdc.py --level partition --mode func --sdc flow/partition/bmod_partition_func.sdc

The second form must fail, since the functional SDC keeps A0's rules. The exit
status is non-zero on any failure, including a check that cannot run.
"""


class CannotRun(Exception):
    pass


def options():
    parser = argparse.ArgumentParser(prog="check_b0_sdc.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(LEVELS), action="append",
                        help="level to check, repeatable (default both)")
    parser.add_argument("--mode", choices=MODES, action="append", help="mode to check, repeatable (default both)")
    parser.add_argument("--sdc", type=Path, help="SDC to read in place of the B0 one (one level and mode only)")
    parser.add_argument("--sta", default="sta", help="OpenSTA executable (default sta)")
    args = parser.parse_args()
    args.level = args.level or sorted(LEVELS)
    args.mode = args.mode or list(MODES)
    if args.sdc and len(args.level) * len(args.mode) != 1:
        parser.error("--sdc needs exactly one --level and one --mode")
    return args


# LIBRARIES
def slow_libraries(level):
    # The flow's own list, so that the check follows the level's settings and the partition's abstract.
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"), f"FLOW_HOME={FLOW_HOME}",
               f"DESIGN_CONFIG={LEVELS[level]['config']}", f"WORK_HOME={OUTPUT / 'make'}", "print-SLOW_LIB_FILES"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    match = re.search(r"^SLOW_LIB_FILES: (.*)$", result.stdout, re.MULTILINE)
    if result.returncode or not match or not match.group(1).split():
        raise CannotRun(f"no slow library list from {LEVELS[level]['config']}: {result.stderr.strip()[-200:]}")
    files = [ROOT / name for name in match.group(1).split()]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"missing libraries {' '.join(missing)}")
    return files


# CONSTRAINTS AS WRITTEN BACK
def write_back(level, mode, sdc, sta):
    written = OUTPUT / f"{level}_{mode}.sdc"
    log = OUTPUT / f"{level}_{mode}.log"
    netlist = ROOT / LEVELS[level]["netlist"]
    for path in (netlist, sdc):
        if not path.is_file():
            raise CannotRun(f"no file {path}")
    written.unlink(missing_ok=True)
    script = OUTPUT / f"{level}_{mode}.tcl"
    libraries = " ".join("{" + str(path) + "}" for path in slow_libraries(level))
    # Liberty warnings are the kit's, so only the SDC's own output is kept and judged.
    script.write_text(f"""\
proc step {{name body}} {{
  if {{[catch {{uplevel #0 $body}} message]}} {{
    puts "b0_sdc error in $name: $message"
    exit 1
  }}
}}

step read_liberty {{ foreach library {{{libraries}}} {{ read_liberty $library }} }}
step read_verilog {{ read_verilog {{{netlist}}} }}
step link_design {{ link_design {LEVELS[level]['design']} }}
puts "b0_sdc time_unit [sta::unit_scale time]"

step read_sdc {{ with_output_to_variable sdc_output {{ read_sdc {{{sdc}}} }} }}
foreach line [split [string trim $sdc_output] "\\n"] {{
  if {{$line ne ""}} {{
    puts "b0_sdc read_sdc says: $line"
  }}
}}

step write_sdc {{ write_sdc -no_timestamp -digits 4 {{{written}}} }}
puts "b0_sdc done"
""")
    result = subprocess.run([sta, "-no_splash", "-exit", str(script)], cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("b0_sdc ")]
    errors = [line[7:] for line in lines if line.startswith(("b0_sdc error", "b0_sdc read_sdc says"))]
    if errors:
        raise CannotRun("; ".join(errors))
    if result.returncode or "b0_sdc done" not in lines or not written.is_file():
        raise CannotRun(f"sta did not finish (exit {result.returncode}), see {log}")
    unit = [float(line.split()[2]) for line in lines if line.startswith("b0_sdc time_unit")]
    if not unit or unit[0] <= 0:
        raise CannotRun("sta gave no time unit")
    return written, unit[0] / 1e-12


# TCL WORDS
def commands(text):
    # Logical lines with their continuations joined, as (line number, words).
    joined = re.sub(r"\\\n", " ", text)
    number = 0
    for line in joined.split("\n"):
        number += 1
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        yield number, stripped, words(stripped)


def words(line):
    found = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        opener = line[index]
        if opener in "{[":
            closer = "}" if opener == "{" else "]"
            depth = 0
            start = index
            while index < len(line):
                if line[index] == opener:
                    depth += 1
                elif line[index] == closer:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                return None
            found.append(line[start:index + 1])
            index += 1
        elif opener == '"':
            end = line.find('"', index + 1)
            if end < 0:
                return None
            found.append(line[index:end + 1])
            index = end + 1
        else:
            start = index
            while index < len(line) and not line[index].isspace():
                index += 1
            found.append(line[start:index])
    return found


def object_names(word):
    # "clk", "{clk hclk}" or "[get_clocks {clk}]" as a kind and a list of names.
    match = re.fullmatch(r"\[(get_\w+|current_design)\s*(.*)\]", word)
    if match:
        kind = match.group(1)
        inner = match.group(2).strip()
        if inner.startswith("{") and inner.endswith("}"):
            inner = inner[1:-1]
        return kind, inner.split()
    if word.startswith("{") and word.endswith("}"):
        word = word[1:-1]
    return "name", word.split()


# OPTIONS OF THE COMMANDS THAT ARE JUDGED
UNCERTAINTY_FLAGS = {"-setup", "-hold", "-rise", "-fall"}
UNCERTAINTY_KEYS = {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"}
TRANSITION_FLAGS = {"-clock_path", "-data_path", "-rise", "-fall"}
# Every other command that write_sdc may write, which sets nothing that this check judges.
OTHER_COMMANDS = {
    "current_design", "create_generated_clock", "set_propagated_clock", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_sense", "set_ideal_network",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_load",
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc", "set_timing_derate",
    "set_max_capacitance", "set_max_fanout", "set_min_capacitance", "set_fanout_load", "set_operating_conditions",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group", "set_port_fanout_number",
    "set_data_check", "set_clock_gating_check", "set_max_time_borrow", "set_max_area", "set_min_pulse_width",
    "set_resistance", "set_voltage", "set_max_dynamic_power", "set_max_leakage_power", "group_path",
    "set_units", "set_level_shifter_strategy", "set_level_shifter_threshold",
}


def split_options(arguments, flags, keys):
    found_flags = set()
    found_keys = {}
    positional = []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if word in flags:
            found_flags.add(word)
        elif word in keys and index + 1 < len(arguments):
            found_keys[word] = arguments[index + 1]
            index += 1
        elif word.startswith("-") and not re.fullmatch(r"-[\d.]+(e-?\d+)?", word):
            return None
        else:
            positional.append(word)
        index += 1
    return found_flags, found_keys, positional


def judge(path, scale):
    problems = []
    clocks = []
    hold = {}
    design_transitions = []
    other_transitions = []
    for number, line, parts in commands(path.read_text()):
        where = f"line {number}"
        if not parts:
            problems.append(f"{where}: cannot parse '{line[:60]}'")
            continue
        command, arguments = parts[0], parts[1:]
        if command == "create_clock":
            if "-name" not in arguments or arguments.index("-name") + 1 >= len(arguments):
                problems.append(f"{where}: clock without a name")
                continue
            clocks.append(arguments[arguments.index("-name") + 1].strip("{}"))
            continue
        if command == "create_generated_clock":
            if "-name" in arguments and arguments.index("-name") + 1 < len(arguments):
                clocks.append(arguments[arguments.index("-name") + 1].strip("{}"))
            else:
                problems.append(f"{where}: generated clock without a name")
            continue
        if command == "set_clock_uncertainty":
            options_found = split_options(arguments, UNCERTAINTY_FLAGS, UNCERTAINTY_KEYS)
            if options_found is None or not options_found[2]:
                problems.append(f"{where}: cannot parse '{line[:60]}'")
                continue
            flags, keys, positional = options_found
            try:
                value = float(positional[0]) * scale
            except ValueError:
                problems.append(f"{where}: cannot parse '{line[:60]}'")
                continue
            if "-setup" in flags and "-hold" not in flags:
                continue
            if keys:
                # An inter-clock uncertainty replaces the clocks' own on its paths.
                if value < HOLD_UNCERTAINTY:
                    problems.append(f"{where}: inter-clock hold uncertainty {value:g} ps")
                continue
            kind, names = object_names(" ".join(positional[1:])) if len(positional) > 1 else ("none", [])
            if kind not in ("name", "get_clocks"):
                if value < HOLD_UNCERTAINTY:
                    problems.append(f"{where}: hold uncertainty {value:g} ps on {kind} {' '.join(names)}")
                continue
            if not names:
                problems.append(f"{where}: hold uncertainty on no clock")
            for name in names:
                hold.setdefault(name, []).append(value)
            continue
        if command == "set_max_transition":
            options_found = split_options(arguments, TRANSITION_FLAGS, set())
            if options_found is None or len(options_found[2]) != 2:
                problems.append(f"{where}: cannot parse '{line[:60]}'")
                continue
            try:
                value = float(options_found[2][0]) * scale
            except ValueError:
                problems.append(f"{where}: cannot parse '{line[:60]}'")
                continue
            kind, names = object_names(options_found[2][1])
            if kind == "current_design" and not options_found[0]:
                design_transitions.append(value)
            else:
                other_transitions.append((value, f"{kind} {' '.join(names)}".strip(), where))
            continue
        if command not in OTHER_COMMANDS:
            problems.append(f"{where}: cannot parse '{line[:60]}'")

    if not clocks:
        problems.append("no clock")
    for clock in clocks:
        values = hold.get(clock, [])
        if not values:
            problems.append(f"clock {clock} has no hold uncertainty")
        elif any(abs(value - HOLD_UNCERTAINTY) > 1e-3 for value in values):
            problems.append(f"clock {clock} hold uncertainty {'/'.join(f'{value:g}' for value in values)} ps")
    unknown = sorted(set(hold) - set(clocks))
    if unknown:
        problems.append(f"hold uncertainty on unknown clocks {' '.join(unknown)}")
    if not design_transitions:
        problems.append("no max transition on the design")
    elif any(abs(value - MAX_TRANSITION) > 1e-3 for value in design_transitions):
        problems.append(f"design max transition {'/'.join(f'{value:g}' for value in design_transitions)} ps")
    for value, target, where in other_transitions:
        if value > MAX_TRANSITION + 1e-3:
            problems.append(f"{where}: max transition {value:g} ps on {target}")

    listed = []
    for clock in clocks:
        values = "/".join(f"{value:g}" for value in hold.get(clock, [])) or "none"
        listed.append(f"{clock} {values}")
    transitions = "/".join(f"{value:g}" for value in design_transitions) or "none"
    summary = (f"hold uncertainty {', '.join(listed)} ps, design max transition {transitions} ps, "
               f"{len(other_transitions)} other max transitions")
    return problems, summary


def check(level, mode, args):
    sdc = args.sdc.absolute() if args.sdc else ROOT / LEVELS[level]["sdc"].format(mode=mode)
    try:
        written, scale = write_back(level, mode, sdc, args.sta)
        problems, summary = judge(written, scale)
        summary = f"written {written.relative_to(ROOT)}, {summary}"
    except CannotRun as reason:
        problems, summary = [f"cannot run, {reason}"], ""
    verdict = "FAIL" if problems else "PASS"
    shown = sdc.relative_to(ROOT) if sdc.is_relative_to(ROOT) else sdc
    detail = "; ".join([f"{shown}: {summary}" if summary else str(shown)] + problems[:6])
    if len(problems) > 6:
        detail += f"; and {len(problems) - 6} more"
    return verdict, f"CHECK b0_sdc {level} {mode} {verdict} {detail}"


def main():
    args = options()
    OUTPUT.mkdir(parents=True, exist_ok=True)
    cases = [(level, mode) for level in args.level for mode in args.mode]
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda case: check(*case, args), cases))
    for _, line in results:
        print(line)
    failed = sum(1 for verdict, _ in results if verdict == "FAIL")
    print(f"b0_sdc: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
