import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

from write_standalone_sdc import CORNERS, MODES, ROOT, RUNS, written_name

TOLERANCE_PS = 1.0
CORNER_ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}

USAGE = """\
Times each stand-alone SDC in a plain OpenSTA session on the hand-off netlist,
the kit Liberty of its corner and the sign-off run's parasitics, and holds the
worst setup and hold slack of each mode and corner to the sign-off run's own
figures, within 1 ps. A warning or error in a session, a missing file, report
or figure, or a line that cannot be read fails. Run from the repository root:

  python3 scripts/check_standalone_sdc.py --sdcs build/standalone_sdc/sdc
  python3 scripts/check_standalone_sdc.py --sdcs build/standalone_sdc/bad --run-set partition/A0 --mode shift --corner SS

SDCS holds LEVEL/REVISION/NAME, as scripts/write_standalone_sdc.py writes them.
"""


class CannotRun(Exception):
    pass


def options():
    parser = argparse.ArgumentParser(prog="check_standalone_sdc.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sdcs", type=Path, required=True, help="folder of LEVEL/REVISION/*.sdc")
    parser.add_argument("--run-set", action="append", choices=[f"{level}/{revision}" for level, revision in RUNS],
                        help="level and revision, repeatable (default all four)")
    parser.add_argument("--mode", action="append", choices=MODES, help="repeatable (default both)")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="repeatable (default all three)")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL/REVISION=FOLDER",
                        help="sign-off run folder of a level and revision (default: its own), repeatable")
    parser.add_argument("--output", type=Path, default=ROOT / "build/standalone_sdc/check")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    args = parser.parse_args()
    args.run_set = args.run_set or [f"{level}/{revision}" for level, revision in RUNS]
    args.mode = args.mode or list(MODES)
    args.corner = args.corner or list(CORNERS)
    args.runs = {}
    for item in args.run:
        name, separator, folder = item.partition("=")
        if not separator or name not in [f"{level}/{revision}" for level, revision in RUNS] or not folder:
            parser.error(f"--run {item}: not LEVEL/REVISION=FOLDER")
        args.runs[tuple(name.split("/"))] = Path(folder)
    return args


def run_folder(level, revision, args):
    return ROOT / args.runs.get((level, revision), RUNS[level, revision]["run"])


# SIGN-OFF FIGURES
def signoff_figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CannotRun(f"report.json has no figure {name}")
    return value * 1000.0


# The report's worst path of each path group, in ns: the least of them is the run's figure.
def report_worst(path):
    if not path.is_file():
        raise CannotRun(f"no {path}")
    slacks = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)\s*$", path.read_text(), re.M)]
    if not slacks:
        raise CannotRun(f"{path} reports no slack")
    return min(slacks) * 1000.0


def signoff_unclocked(path):
    if not path.is_file():
        raise CannotRun(f"no {path}")
    count = 0
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "register":
            continue
        if len(fields) < 5 or fields[4] not in ("0", "1"):
            raise CannotRun(f"{path}: cannot read '{line[:100]}'")
        rows += 1
        count += fields[4] == "0"
    if not rows:
        raise CannotRun(f"{path} lists no register")
    return count


# LIBERTY
# The session script that the run saved lists what it read. Where the run read its own mended
# copy of a kit file, the kit file itself is read here.
def signoff_libraries(script, run):
    if not script.is_file():
        raise CannotRun(f"no {script}")
    match = re.search(r"^set ::so::libs \[list ((?:\"(?:[^\"\\]|\\.)*\"\s*)+)\]\s*$", script.read_text(), re.M)
    if not match:
        raise CannotRun(f"{script} lists no Liberty files")
    copies = (run / "liberty").resolve()
    found = []
    for quoted in re.findall(r"\"((?:[^\"\\]|\\.)*)\"", match.group(1)):
        path = Path(re.sub(r"\\(.)", r"\1", quoted))
        path = (path if path.is_absolute() else ROOT / path).resolve()
        if path.is_relative_to(copies):
            path = Path("/") / path.relative_to(copies)
        if path.is_relative_to(run.resolve()):
            raise CannotRun(f"{script} reads {path}, which is no kit or project file")
        if not path.is_file():
            raise CannotRun(f"no Liberty file {path}")
        found.append(path)
    return found


# SESSION
SESSION = """\
proc step {{name body}} {{
  if {{[catch {{uplevel #0 $body}} message]}} {{
    puts "standalone error in $name: $message"
    exit 1
  }}
}}

# The kit's libraries warn about output-pin timing groups on every read, as in the sign-off session.
suppress_msg 1212
step read_liberty {{ foreach library {{{libraries}}} {{ read_liberty $library }} }}
unsuppress_msg 1212
step read_verilog {{ read_verilog {{{netlist}}} }}
step link_design {{ link_design {design} }}
step read_spef {{ read_spef {{{spef}}} }}
step read_sdc {{ read_sdc {{{sdc}}} }}

# The sign-off session's checks beside setup and hold.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

foreach clock [all_clocks] {{
  puts "standalone clock [get_full_name $clock] [get_property $clock is_propagated]"
}}
# A clock tree's dummy loads drive nothing and are listed as unannotated, so only drivers with a load count.
step parasitics {{
  with_output_to_variable report {{ report_parasitic_annotation -report_unannotated }}
  set counts [regexp -all -inline {{Found \d+ (?:partially )?unannotated drivers}} $report]
  set loaded 0
  foreach line [lrange [split $report "\n"] 0 end] {{
    set name [string trim $line]
    if {{$name eq "" || [string match "Found *" $name]}} {{
      continue
    }}
    set driver [get_pins -quiet $name]
    if {{![llength $driver]}} {{
      set driver [get_ports -quiet $name]
    }}
    if {{![llength $driver] || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1}} {{
      incr loaded
    }}
  }}
  puts "standalone annotation $loaded [join $counts {{, }}]"
}}
step slack {{
  report_worst_slack -max -digits 6
  report_worst_slack -min -digits 6
}}
step registers {{
  set unclocked 0
  foreach pin [all_registers -clock_pins] {{
    if {{![string is double -strict [get_property $pin arrival_max_rise]] || [get_property $pin arrival_max_rise] < -1e20}} {{
      incr unclocked
    }}
  }}
  puts "standalone unclocked $unclocked"
}}
step report {{
  report_checks -path_delay max -format full_clock_expanded -digits 3 > {{{setup_report}}}
  report_checks -path_delay min -format full_clock_expanded -digits 3 > {{{hold_report}}}
}}
puts "standalone done"
"""


def session(case, args):
    level, revision, mode, corner = case
    entry = RUNS[level, revision]
    run = run_folder(level, revision, args)
    timing = run / "timing" / mode / corner
    sdc = args.sdcs / level / revision / written_name(level, revision, mode, corner)
    netlist = ROOT / entry["netlist"]
    spef = run / "parasitics" / f"{corner}.spef"
    for path in (sdc, netlist, spef, run / "report.json"):
        if not path.is_file():
            raise CannotRun(f"no {path}")
    # The SDC must stand alone: the sign-off helper is on this machine, so a session would not miss it.
    leftover = re.search(r"^\s*source\b.*|.*(?:at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff).*", sdc.read_text(), re.M)
    if leftover:
        raise CannotRun(f"{sdc.name} does not stand alone: '{leftover.group(0).strip()[:100]}'")
    libraries = signoff_libraries(timing / "sta.tcl", run)
    if level == "top":
        views = [path for path in libraries if path.name == f"bmod_partition_{CORNER_ROLES[corner]}.lib"]
        if len(views) != 1:
            raise CannotRun(f"the {corner} run of {run} read {len(views)} {CORNER_ROLES[corner]} views of bmod_partition")

    folder = args.output / level / revision / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "session.tcl"
    script.write_text(SESSION.format(
        libraries=" ".join("{" + str(path) + "}" for path in libraries), netlist=netlist, design=entry["design"],
        spef=spef, sdc=sdc.absolute(), setup_report=folder / "setup.rpt", hold_report=folder / "hold.rpt"))
    log = folder / "session.log"
    command = ["nice", args.sta, "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"time-out after {args.timeout} s, see {log}")
    except FileNotFoundError:
        raise CannotRun(f"no {args.sta} on PATH")
    text = result.stdout + result.stderr
    log.write_text(text)

    problems = [line for line in text.splitlines() if re.match(r"\s*(Warning|Error)\b", line) or "standalone error" in line]
    if problems:
        raise CannotRun(f"{len(problems)} warnings or errors, first '{problems[0][:120]}', see {log}")
    if result.returncode or "standalone done" not in text.splitlines():
        raise CannotRun(f"sta exit {result.returncode} before the end, see {log}")
    measured = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 4 and words[:3] in (["worst", "slack", "max"], ["worst", "slack", "min"]):
            words = ["standalone", "setup" if words[2] == "max" else "hold", words[3]]
        if not words or words == ["standalone", "done"]:
            continue
        if words[0] != "standalone" or len(words) < 3:
            raise CannotRun(f"cannot read '{line[:120]}', see {log}")
        if words[1] == "clock":
            if words[3] != "1":
                raise CannotRun(f"{sdc.name} leaves clock {words[2]} ideal")
        elif words[1] == "annotation":
            counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", line)
            if len(counts) != 2 or not words[2].isdigit():
                raise CannotRun(f"cannot read the parasitic annotation '{line[:120]}'")
            if int(words[2]) or int(counts[1][0]):
                raise CannotRun(f"{spef.name} leaves {words[2]} loaded nets unannotated and {counts[1][0]} partly annotated")
        elif words[1] in ("setup", "hold", "unclocked") and len(words) == 3:
            try:
                measured[words[1]] = float(words[2])
            except ValueError:
                raise CannotRun(f"cannot read '{line}'")
        else:
            raise CannotRun(f"cannot read '{line[:120]}'")
    if len(measured) != 3:
        raise CannotRun(f"the session gave {', '.join(sorted(measured)) or 'no figure'}, see {log}")
    return measured


def compare(case, args):
    level, revision, mode, corner = case
    run = run_folder(level, revision, args)
    timing = run / "timing" / mode / corner
    rows = []
    try:
        report = run / "report.json"
        if not report.is_file():
            raise CannotRun(f"no {report}")
        try:
            figures = json.loads(report.read_text())
        except ValueError:
            raise CannotRun(f"cannot read {report}")
        signoff = {}
        for check, word, rpt in (("setup", "setup", "setup.rpt"), ("hold", "hold", "hold.rpt")):
            signoff[check] = signoff_figure(figures, f"{word}_slack_{mode}_{corner}_ns")
            reported = report_worst(timing / rpt)
            if abs(reported - signoff[check]) > 0.1:
                raise CannotRun(f"{rpt} gives {reported:.1f} ps and report.json {signoff[check]:.1f} ps")
        signoff["unclocked"] = signoff_unclocked(timing / "sta.tsv")
        measured = session(case, args)
        for check in ("setup", "hold", "unclocked"):
            difference = measured[check] - signoff[check]
            bound = 0 if check == "unclocked" else TOLERANCE_PS
            verdict = "PASS" if math.isfinite(difference) and abs(difference) <= bound + 1e-9 else "FAIL"
            rows.append((*case, check, signoff[check], measured[check], difference, verdict, ""))
    except CannotRun as reason:
        rows.append((*case, "-", None, None, None, "FAIL", str(reason)))
    return rows


ROW = "%-9s %-8s %-5s %-6s %-10s %12s %12s %11s  %s"


def number(value, check, signed=False):
    if value is None:
        return "-"
    if check == "unclocked":
        return f"{value:+.0f}" if signed else f"{value:.0f}"
    value = round(value, 3) + 0.0
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def main():
    args = options()
    args.sdcs = args.sdcs.absolute()
    args.output.mkdir(parents=True, exist_ok=True)
    cases = [(*run_set.split("/"), mode, corner) for run_set in args.run_set for mode in args.mode for corner in args.corner]
    lines = [ROW % ("level", "revision", "mode", "corner", "figure", "sign-off", "stand-alone", "difference", "verdict")]
    print(lines[0], flush=True)
    failed = 0
    passed = 0
    for case in cases:
        for level, revision, mode, corner, check, signoff, measured, difference, verdict, reason in compare(case, args):
            figure = {"setup": "setup ps", "hold": "hold ps", "unclocked": "unclocked"}.get(check, check)
            line = ROW % (level, revision, mode, corner, figure, number(signoff, check), number(measured, check),
                          number(difference, check, True), verdict)
            if reason:
                line += f" ({reason})"
            lines.append(line)
            print(line, flush=True)
            failed += verdict == "FAIL"
            passed += verdict == "PASS"
    table = args.output / "standalone_sdc.txt"
    table.write_text("# Written by scripts/check_standalone_sdc.py.\n" + "\n".join(lines) + "\n")
    print(f"table: {table}")
    print(f"standalone_sdc: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
