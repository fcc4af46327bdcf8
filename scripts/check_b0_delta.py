import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
OUTPUT = ROOT / "build/b0/delta"
LEVELS = {
    "partition": {
        "config": "flow/partition/config.mk",
        "odb": "build/partition/results/asap7/bmod_partition/base/4_cts.odb",
        "sdc": "flow/partition/bmod_partition_{mode}.sdc",
    },
    "top": {
        "config": "flow/top/config.mk",
        "odb": "build/top/results/asap7/tandil_bmod/base/4_cts.odb",
        "sdc": "flow/top/tandil_bmod_{mode}.sdc",
    },
}
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
ODB_MAGIC = b"EHTABDAN"
A0_HOLD = 5.0
B0_HOLD = 10.0
A0_TRANSITION = 150.0
B0_TRANSITION = 110.0
ALLOWANCE = 3.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TREE_CELL = re.compile(r"^(BUF|INV|HB)")

USAGE = """\
Counts on a level's first clock-tree database what the B0 rules (hold
uncertainty 10 ps, max transition 110 ps) would add to the A0 design: one
resize or buffer for each net over 110 ps at either corner, and one delay
buffer for each hold endpoint below 5 ps of slack at A0, at either corner in
either mode. The sum passes when it is at most half of the 3% ECO allowance.
Run from the repository root:

  openroad -python -exit -no_splash scripts/check_b0_delta.py --level partition
  openroad -python -exit -no_splash scripts/check_b0_delta.py --level top

Each mode is timed in an openroad session of its own, since a second SDC would
only add to the first. A database without a clock tree must fail, for example
--odb build/partition/results/asap7/bmod_partition/base/3_place.odb. The exit
status is non-zero on any failure, including a check that cannot run.
"""


class CannotRun(Exception):
    pass


def options():
    parser = argparse.ArgumentParser(prog="check_b0_delta.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(LEVELS), default="partition")
    parser.add_argument("--odb", type=Path, help="database to count on (default the level's 4_cts.odb)")
    parser.add_argument("--max-share", type=float, default=ALLOWANCE / 2, metavar="PERCENT",
                        help="delta as a share of the instances, at most (default 1.5)")
    parser.add_argument("--threads", type=int, default=4, help="threads in all, shared by the sessions (default 4)")
    parser.add_argument("--session", help=argparse.SUPPRESS)
    return parser.parse_args()


# SESSION OF ONE MODE
class Session:
    def __init__(self, threads):
        import openroad
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        openroad.set_thread_count(threads)

    def tcl(self, script, step):
        # evalTclString returns an error message as if it were a result, so every step is caught here.
        self.design.evalTclString(f"set ::b0_code [catch {{{script}}} ::b0_result]")
        code = self.design.evalTclString("set ::b0_code")
        result = self.design.evalTclString("set ::b0_result")
        if code not in ("0", "2"):
            raise CannotRun(f"{step}: {result}")
        return result


SHIFT_GATES = """
suppress_message STA 1521
set gates 0
foreach cell [get_cells -hierarchical *] {
  if { ![string match ICG* [get_property $cell ref_name]] } {
    continue
  }
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if { [sta::pin_sim_logic_value $enable] == "1" } {
    set_case_analysis 0 $enable
    incr gates
  }
}
set gates
"""

CLOCK_PORTS = """
set found {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    lappend found [get_full_name $clock] [get_full_name $source] [$source is_top_level_port]
  }
}
set found
"""

HOLD_ENDPOINTS = """
set found {}
set count [expr {[llength [sta::endpoints]] + 1}]
foreach end [find_timing_paths -path_delay min -scenes %CORNER% -slack_max %LIMIT% -group_path_count $count \\
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $end endpoint]
  if { [$pin is_top_level_port] } {
    set kind port
  } else {
    set kind [[[$pin instance] cell] name]
  }
  lappend found [list [get_full_name $pin] [get_property $end slack] $kind \\
                  [[get_property $end startpoint] is_top_level_port]]
}
set found
"""

SRAM_HOLD = """
set inputs {}
foreach sram [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if { ![sta::is_clock $pin] } {
      lappend inputs $pin
    }
  }
}
set found {}
if { [llength $inputs] } {
  foreach corner {%CORNERS%} {
    set path [find_timing_paths -path_delay min -scenes $corner -to $inputs]
    if { [llength $path] } {
      lappend found $corner [get_property $path slack]
    }
  }
}
set found
"""

TIMED_ENDPOINTS = """
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if { [string is double -strict $slack] && abs($slack) < 1e20 } {
    incr timed
  }
}
list [llength [sta::endpoints]] $timed
"""

NET_OF_PINS = """
set found {}
foreach name {%NAMES%} {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    # A port's own net carries its name in the flow's netlists.
    set port [get_ports -quiet $name]
    if { [llength $port] != 1 } {
      error "no single pin or port $name"
    }
    set pin [sta::get_port_pin $port]
    set net [get_nets -quiet $name]
  }
  set net_name [expr {[llength $net] == 1 ? [get_full_name $net] : "port $name"}]
  lappend found [list $name $net_name [sta::is_clock $pin]]
}
set found
"""

SLEW_ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$")
SLEW_FRAME = re.compile(r"^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|)$")


def slew_pins(session, corner):
    report = session.tcl(f"with_output_to_variable report {{ report_check_types -max_slew -violators "
                         f"-scenes {corner} -max_count 10000000 }}; set report", f"slew report {corner}")
    pins = {}
    for line in report.splitlines():
        line = line.strip()
        row = SLEW_ROW.match(line)
        if row:
            pins[row.group(1)] = float(row.group(3))
        elif not SLEW_FRAME.match(line):
            raise CannotRun(f"slew report {corner}: cannot parse '{line[:80]}'")
    return pins


def clock_tree(block, clock_ports):
    found = []
    for clock, port, is_port in zip(clock_ports[0::3], clock_ports[1::3], clock_ports[2::3]):
        if is_port != "1":
            continue
        bterm = block.findBTerm(port)
        net = bterm.getNet() if bterm else None
        sinks = [iterm.getInst().getMaster().getName() for iterm in net.getITerms()] if net else []
        others = sorted({name for name in sinks if not TREE_CELL.match(name)})
        found.append({"clock": clock, "port": port, "sinks": len(sinks), "others": others})
    return found


def run_session(plan_path):
    plan = json.loads(Path(plan_path).read_text())
    result = {"mode": plan["mode"]}
    try:
        session = Session(plan["threads"])
        session.tcl(f"define_corners {' '.join(CORNERS)}", "define_corners")
        for corner in CORNERS:
            for library in plan["libraries"][corner]:
                session.tcl(f"read_liberty -corner {corner} {{{library}}}", f"read_liberty {library}")
        session.tcl(f"read_db {{{plan['odb']}}}", "read_db")
        session.tcl(f"source {{{FLOW_HOME / 'platforms/asap7/setRC.tcl'}}}", "setRC")

        # The port budgets count from the built tree, as in the flow after clock tree synthesis.
        session.tcl("set ::clock_tree_built 1", "tree flag")
        session.tcl(f"read_sdc {{{plan['sdc']}}}", "read_sdc")
        session.tcl("set_propagated_clock [all_clocks]", "propagate")
        session.tcl("estimate_parasitics -placement", "estimate_parasitics")

        # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in scan shift every gated
        # register would be unclocked. The gates' own SE pins are held at 0 instead, which times the clock
        # through each gate as in functional mode and keeps the common path's pessimism removal.
        gates = 0
        if plan["mode"] == "shift":
            gates = int(session.tcl(SHIFT_GATES, "shift gates"))
        result["gates_held_open"] = gates

        import openroad
        block = openroad.get_db_block()
        instances = [inst for inst in block.getInsts() if not PHYSICAL.match(inst.getMaster().getName())]
        result["instances"] = len(instances)
        result["physical"] = len(block.getInsts()) - len(instances)
        result["macros"] = sum(1 for inst in instances if inst.getMaster().isBlock())
        result["tree"] = clock_tree(block, session.tcl(CLOCK_PORTS, "clock ports").split())

        # HOLD
        total, timed = session.tcl(TIMED_ENDPOINTS, "endpoints").split()
        result["endpoints"] = int(total)
        result["hold_timed"] = int(timed)
        hold = {}
        for corner in CORNERS:
            session.tcl(HOLD_ENDPOINTS.replace("%CORNER%", corner).replace("%LIMIT%", f"{A0_HOLD:g}"),
                        f"hold endpoints {corner}")
            for name, slack, kind, from_port in parse_list(session, 4):
                if float(slack) < A0_HOLD:
                    entry = hold.setdefault(name, {"kind": kind, "from_port": from_port == "1"})
                    entry[corner] = float(slack)
        result["hold"] = hold
        sram = session.tcl(SRAM_HOLD.replace("%CORNERS%", " ".join(CORNERS)), "SRAM hold").split()
        result["sram_hold"] = {corner: float(slack) for corner, slack in zip(sram[0::2], sram[1::2])}

        # SLEW
        session.tcl(f"set_max_transition {B0_TRANSITION:g} [current_design]", "max transition")
        nets = {}
        for corner in CORNERS:
            pins = {name: slew for name, slew in slew_pins(session, corner).items() if slew > B0_TRANSITION}
            if any(set(name) & set("{}\\") for name in pins):
                raise CannotRun(f"slew report {corner}: a pin name holds a brace or a backslash")
            names = " ".join("{" + name + "}" for name in pins)
            session.tcl(NET_OF_PINS.replace("%NAMES%", names), f"nets {corner}")
            for name, net, clock in parse_list(session, 3):
                entry = nets.setdefault(net, {"clock": clock == "1"})
                entry[corner] = max(entry.get(corner, 0.0), pins[name])
        result["slew"] = nets
    except CannotRun as reason:
        result["error"] = str(reason)
    Path(plan["result"]).write_text(json.dumps(result))


def parse_list(session, width):
    # The last step's result, a Tcl list of lists, split by Tcl itself.
    count = int(session.design.evalTclString("llength $::b0_result"))
    rows = []
    for index in range(count):
        rows.append([session.design.evalTclString(f"lindex $::b0_result {index} {field}") for field in range(width)])
    return rows


# PARENT
def libraries(level):
    # The flow's own lists, so that the corners follow the level's settings and the partition's abstract.
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"), f"FLOW_HOME={FLOW_HOME}",
               f"DESIGN_CONFIG={LEVELS[level]['config']}", f"WORK_HOME={OUTPUT / 'make'}",
               "print-SLOW_LIB_FILES", "print-FAST_LIB_FILES"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    found = {}
    for corner in CORNERS:
        match = re.search(rf"^{corner.upper()}_LIB_FILES: (.*)$", result.stdout, re.MULTILINE)
        if result.returncode or not match or not match.group(1).split():
            raise CannotRun(f"no {corner} library list from {LEVELS[level]['config']}")
        found[corner] = [str(ROOT / name) for name in match.group(1).split()]
        missing = [name for name in found[corner] if not Path(name).is_file()]
        if missing:
            raise CannotRun(f"missing {corner} libraries {' '.join(missing)}")
    return found


def database(path):
    if not path.is_file():
        raise CannotRun(f"no database {path}")
    with open(path, "rb") as handle:
        if handle.read(8) != ODB_MAGIC:
            raise CannotRun(f"{path} is not an OpenDB database")
    return path


def run_sessions(args, odb, found):
    openroad = shutil.which("openroad")
    if not openroad:
        raise CannotRun("no openroad on PATH")
    OUTPUT.mkdir(parents=True, exist_ok=True)
    running = []
    for mode in MODES:
        stem = OUTPUT / f"{args.level}_{mode}"
        sdc = ROOT / LEVELS[args.level]["sdc"].format(mode=mode)
        if not sdc.is_file():
            raise CannotRun(f"no SDC {sdc}")
        plan = {"mode": mode, "odb": str(odb), "sdc": str(sdc), "libraries": found,
                "threads": max(1, args.threads // len(MODES)), "result": f"{stem}.json"}
        Path(f"{stem}.json").unlink(missing_ok=True)
        Path(f"{stem}.plan").write_text(json.dumps(plan))
        log = open(f"{stem}.log", "w")
        command = [openroad, "-python", "-exit", "-no_splash", str(Path(__file__).absolute()),
                   "--session", f"{stem}.plan"]
        running.append((mode, stem, subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT), log))
    for mode, stem, process, log in running:
        process.wait()
        log.close()
    results = {}
    for mode, stem, process, log in running:
        result_path = Path(f"{stem}.json")
        if not result_path.is_file():
            raise CannotRun(f"the {mode} session ended without a result (exit {process.returncode}), see {stem}.log")
        results[mode] = json.loads(result_path.read_text())
        if "error" in results[mode]:
            raise CannotRun(f"{mode} session, {results[mode]['error']}")
    return results


def worst(entry):
    return min(entry[corner] for corner in CORNERS if corner in entry)


def report(args, odb, results):
    problems = []
    first = results[MODES[0]]
    instances = first["instances"]
    print(f"level {args.level}, database {odb}")
    print(f"instances: {instances} ({first['macros']} macros, {first['physical']} tap, fill and decap cells "
          f"left out)")

    # CLOCK TREE
    for tree in first["tree"]:
        others = ", ".join(tree["others"])
        print(f"clock {tree['clock']}: port {tree['port']} drives {tree['sinks']} pins"
              + (f", not only buffers: {others}" if others else ", buffers and inverters only"))
        if not tree["sinks"] or tree["others"]:
            problems.append(f"no clock tree on {tree['port']}")
    if not first["tree"]:
        problems.append("no clock from a port")

    # PER MODE
    for mode in MODES:
        result = results[mode]
        hold = result["hold"]
        slew = result["slew"]
        by_corner = ", ".join(f"{corner} {sum(1 for entry in hold.values() if corner in entry)}" for corner in CORNERS)
        worst_hold = f", worst {min(worst(entry) for entry in hold.values()):.1f} ps" if hold else ""
        nets_by_corner = ", ".join(f"{corner} {sum(1 for entry in slew.values() if corner in entry)}"
                                   for corner in CORNERS)
        gates = f", {result['gates_held_open']} clock gates held open" if mode == "shift" else ""
        print(f"{mode}: {result['hold_timed']} of {result['endpoints']} endpoints hold-timed{gates}; "
              f"{len(hold)} below {A0_HOLD:g} ps ({by_corner}){worst_hold}; "
              f"{len(slew)} nets over {B0_TRANSITION:g} ps ({nets_by_corner})")
        if not result["hold_timed"]:
            problems.append(f"no hold endpoint timed in {mode}")
        if result["instances"] != instances:
            problems.append("the sessions read different databases")

    # DELTA
    endpoints = {}
    nets = {}
    for mode in MODES:
        for name, entry in results[mode]["hold"].items():
            merged = endpoints.setdefault(name, dict(entry, slack=worst(entry)))
            merged["slack"] = min(merged["slack"], worst(entry))
            merged["from_port"] = merged["from_port"] or entry["from_port"]
        for name, entry in results[mode]["slew"].items():
            merged = nets.setdefault(name, dict(entry, slew=0.0))
            merged["slew"] = max([merged["slew"]] + [entry[corner] for corner in CORNERS if corner in entry])
    kinds = [entry["kind"] for entry in endpoints.values()]
    sram = sum(1 for kind in kinds if kind.startswith("fakeram"))
    partition = kinds.count("bmod_partition")
    ports = kinds.count("port")
    from_ports = sum(1 for entry in endpoints.values() if entry["from_port"])
    failing = sum(1 for entry in endpoints.values() if entry["slack"] < 0)
    clock_nets = sorted(name for name, entry in nets.items() if entry["clock"])
    over_a0 = sum(1 for entry in nets.values() if entry["slew"] > A0_TRANSITION)
    sram_hold = ", ".join(f"{corner} {min(results[mode]['sram_hold'].get(corner, float('inf')) for mode in MODES):.1f}"
                          for corner in CORNERS)
    delta = len(nets) + len(endpoints)
    share = 100.0 * delta / instances if instances else float("inf")
    print(f"hold endpoints below {A0_HOLD:g} ps at A0 (they miss with {B0_HOLD:g} ps uncertainty), both modes: "
          f"{len(endpoints)}; SRAM inputs {sram} (worst SRAM input hold ps: {sram_hold}), partition inputs "
          f"{partition}, output ports {ports}, paths from input ports {from_ports}, below 0 already at A0 {failing}")
    print(f"nets over {B0_TRANSITION:g} ps at either corner, both modes: {len(nets)}; over {A0_TRANSITION:g} ps "
          f"already at A0 {over_a0}; clock nets {len(clock_nets)}"
          + (f" ({', '.join(clock_nets)}), in the frozen tree" if clock_nets else ""))
    print(f"delta: {len(nets)} resizes or buffers + {len(endpoints)} delay buffers = {delta}, "
          f"{share:.2f}% of {instances} instances, {100.0 * share / ALLOWANCE:.0f}% of the {ALLOWANCE:g}% allowance, "
          f"limit {args.max_share:g}%")
    print("moves: not counted; the ECO places its new and resized cells with every unchanged cell locked, "
          "so the moved instances are at most the resized ones")
    if share > args.max_share:
        problems.append(f"delta {share:.2f}% over {args.max_share:g}%")
    detail = (f"delta {delta} = {share:.2f}% of {instances} instances (limit {args.max_share:g}%, "
              f"allowance {ALLOWANCE:g}%), nets over {B0_TRANSITION:g} ps {len(nets)}, hold endpoints below "
              f"{A0_HOLD:g} ps {len(endpoints)}, SRAM inputs {sram}")
    return problems, detail


def main():
    args = options()
    if args.session:
        run_session(args.session)
        return
    start = time.monotonic()
    odb = args.odb or ROOT / LEVELS[args.level]["odb"]
    odb = odb if odb.is_absolute() else Path.cwd() / odb
    try:
        found = libraries(args.level)
        results = run_sessions(args, database(odb), found)
        problems, detail = report(args, odb, results)
    except CannotRun as reason:
        problems, detail = [f"cannot run, {reason}"], ""
    verdict = "FAIL" if problems else "PASS"
    print(f"run time {time.monotonic() - start:.0f} s, sessions logged in {OUTPUT.relative_to(ROOT)}")
    print(f"CHECK b0_delta {args.level} {verdict} " + "; ".join(([detail] if detail else []) + problems))
    sys.exit(1 if problems else 0)


main()
