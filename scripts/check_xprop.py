#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build/xprop"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_VERILOG = FLOW_HOME / "platforms/asap7/verilog"
KIT_CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
KIT_RAMS = ["fakeram_256x64", "fakeram7_256x32"]

PART_RESULTS = ROOT / "build/partition/results/asap7/bmod_partition/base"
TOP_RESULTS = ROOT / "build/top/results/asap7/tandil_bmod/base"

BENCHES = {
    "partition": ("xprop_partition_tb", ["control", "samples", "cfg_reads"]),
    "top": ("xprop_top_tb", ["control", "dac", "ahb_reads"]),
}

BAD_GATE = "u_context.g_carrier[0].u_active_gate.u_icg"

COMPILE_TIMEOUT = 120
RUN_TIMEOUT = 180

# Zero-delay flops race with flops behind a clock gate, which see the edge a few deltas later.
# Every flop model therefore gets a clock-to-Q delay, well inside the clock period.
CLK_TO_Q_NS = 0.02

CELL_NAME = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL))\s+\S")


def synth_netlist(results):
    # This flow version writes the synthesized netlist as 1_2_yosys.v, and 1_synth.odb is read
    # from it unchanged.
    for name in ("1_synth.v", "1_2_yosys.v"):
        if (results / name).is_file():
            return results / name
    return None


def kit_blocks(text, keyword):
    blocks = {}
    for match in re.finditer(rf"^{keyword}\s+(\w+)\b.*?^end{keyword}\b", text, re.M | re.S):
        blocks.setdefault(match.group(1), match.group(0))
    return blocks


def write_cells(netlists, path):
    wanted = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = CELL_NAME.match(line)
                if match:
                    wanted.add(match.group(1))

    modules = {}
    primitives = {}
    for name in KIT_CELL_FILES:
        text = (KIT_VERILOG / "stdcell" / name).read_text()
        modules.update(kit_blocks(text, "module"))
        primitives.update(kit_blocks(text, "primitive"))

    # The kit models the RVT cells only. LVT and SLVT cells have the same function.
    # Each copy keeps the function and drops the timing section, whose delays are all zero. Icarus
    # makes its timing-check nets (delayed_*) plain copies of the pins anyway, so the function
    # takes the pins directly, and the run takes half the time.
    parts = ["`timescale 1ns/10ps\n"]
    parts += [primitives[name] + "\n" for name in sorted(primitives)]
    missing = []
    for cell in sorted(wanted):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        body = re.sub(rf"^module\s+{base}\b", f"module {cell}", modules[base])
        body = re.sub(r"^\s*// Timing\n.*?(?=^endmodule)", "", body, flags=re.M | re.S)
        body = re.sub(r"\bdelayed_(\w+)\b", r"\1", body)
        if "specify" in body or "delayed_" in body:
            missing.append(cell + " (timing section not removed)")
        if cell.startswith(("DFF", "SDF")):
            body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLK_TO_Q_NS}) (\2, ", body, flags=re.M)
            if count != 1:
                missing.append(cell + " (no output buffer for the clock-to-Q delay)")
        parts.append(body + "\n")
    path.write_text("\n".join(parts))
    return sorted(wanted), missing


def write_rams(directory):
    # The kit models OR each write into the old word, so the copies write the new word.
    # Icarus rejects the edge path in their specify block, which holds only zero delays and
    # timing checks, so the copies leave it out.
    paths = []
    for name in KIT_RAMS:
        text = (KIT_VERILOG / f"{name}.v").read_text()
        text, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            raise RuntimeError(f"{name}.v: write expression not found")
        text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
        if count != 1:
            raise RuntimeError(f"{name}.v: specify block not found")
        text, count = re.subn(r'\$display\("warning: (.*?)", ', r'$display("warning: %0t %m: \1", $realtime, ',
                              text)
        if count != 1:
            raise RuntimeError(f"{name}.v: corruption warning not found")
        path = directory / f"{name}.v"
        path.write_text(text)
        paths.append(path)
    return paths


def break_gate(netlist, instance, path):
    text = netlist.read_text()
    pattern = re.compile(r"(ICGx\w+\s+\\" + re.escape(instance) + r"\s+\(.*?\.ENA\()[^)]*?(\s*\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<2>", text)
    if count != 1:
        raise RuntimeError(f"clock gate {instance} not found once in {netlist}")
    path.write_text(text)


def run(command, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        return None, output, time.monotonic() - start
    log.write_text(result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


def parse(bench, names, output):
    results = {}
    problems = []
    for line in output.splitlines():
        if line.startswith("CHECK "):
            fields = line.split(" ", 3)
            if len(fields) < 3 or fields[2] not in ("PASS", "FAIL") or fields[1] not in names:
                problems.append(f"unexpected line: {line}")
                continue
            if fields[1] in results:
                problems.append(f"check {fields[1]} reported twice")
                continue
            results[fields[1]] = (fields[2] == "PASS", fields[3] if len(fields) > 3 else "")
    if f"END {bench}" not in output.splitlines():
        problems.append("no END line")
    for name in names:
        if name not in results:
            problems.append(f"check {name} not reported")
    return results, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--only", choices=sorted(BENCHES))
    parser.add_argument("--bad-gate", nargs="?", const=BAD_GATE, metavar="INSTANCE",
                        help="tie the enable of one clock gate low in a copy of its netlist")
    args = parser.parse_args()

    work = BUILD / ("bad" if args.bad_gate else "good")
    work.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    # NETLISTS
    part_netlist = args.partition_netlist or synth_netlist(PART_RESULTS)
    top_netlist = args.top_netlist or synth_netlist(TOP_RESULTS)
    setup_error = None
    if part_netlist is None or not part_netlist.is_file():
        setup_error = f"partition netlist missing ({part_netlist or PART_RESULTS})"
    elif top_netlist is None or not top_netlist.is_file():
        setup_error = f"top netlist missing ({top_netlist or TOP_RESULTS})"

    if setup_error is None:
        print(f"partition netlist: {part_netlist}")
        print(f"top netlist: {top_netlist}")
        try:
            # Both levels are simulated from copies, so that a synthesis run started meanwhile
            # can't change one of them halfway.
            shutil.copyfile(part_netlist, work / "bmod_partition.v")
            shutil.copyfile(top_netlist, work / "tandil_bmod.v")
            part_netlist = work / "bmod_partition.v"
            top_netlist = work / "tandil_bmod.v"
            if args.bad_gate:
                in_partition = ("\\" + args.bad_gate + " ") in part_netlist.read_text()
                source = part_netlist if in_partition else top_netlist
                bad = work / f"{source.stem}_bad_gate.v"
                break_gate(source, args.bad_gate, bad)
                print(f"bad netlist: {bad}, enable of {args.bad_gate} tied low")
                if in_partition:
                    part_netlist = bad
                else:
                    top_netlist = bad
            cells, missing = write_cells([part_netlist, top_netlist], work / "cells.v")
            rams = write_rams(work)
        except (OSError, RuntimeError) as error:
            setup_error = str(error)
        else:
            if missing:
                setup_error = "no kit model for " + ", ".join(missing)
            else:
                print(f"cell models: {len(cells)} kit cells in {work / 'cells.v'}")

    benches = [args.only] if args.only else list(BENCHES)
    for bench in benches:
        top_module, names = BENCHES[bench]
        if setup_error is not None:
            for name in names:
                print(f"FAIL {bench}/{name}: {setup_error}")
            failed += len(names)
            continue

        # BUILD AND RUN
        netlists = [part_netlist] if bench == "partition" else [top_netlist, part_netlist]
        image = work / f"{bench}.vvp"
        image.unlink(missing_ok=True)
        compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", top_module,
                           f"tb/{top_module}.sv", *map(str, netlists), str(work / "cells.v"), *map(str, rams)]
        code, output, compile_seconds = run(compile_command, work / f"{bench}_compile.log", COMPILE_TIMEOUT)
        if code != 0:
            reason = "compile timed out" if code is None else f"compile failed (exit {code})"
            for line in output.splitlines()[-10:]:
                print(f"  {line}")
            for name in names:
                print(f"FAIL {bench}/{name}: {reason}, see {work / f'{bench}_compile.log'}")
            failed += len(names)
            continue

        code, output, run_seconds = run(["vvp", "-n", str(image)], work / f"{bench}_run.log", RUN_TIMEOUT)
        results, problems = parse(bench, names, output)
        if code is None:
            problems.insert(0, f"simulation timed out after {RUN_TIMEOUT} s")
        elif code != 0:
            problems.insert(0, f"simulation exit {code}")

        # The kit SRAM model warns of an access with an unknown address or write enable, and
        # then sets every word to x.
        warnings = [line for line in output.splitlines() if line.startswith("warning:")]
        for line in output.splitlines():
            if line.startswith("INFO "):
                print(f"  {line[5:]}")
        if warnings:
            print(f"  {bench}: {len(warnings)} SRAM model warnings, first and last:")
            print(f"    {warnings[0]}")
            print(f"    {warnings[-1]}")
        for name in names:
            if name in results and results[name][0] and not problems:
                print(f"PASS {bench}/{name}: {results[name][1]}")
                passed += 1
            elif name in results and not results[name][0]:
                print(f"FAIL {bench}/{name}: {results[name][1]}")
                failed += 1
            else:
                print(f"FAIL {bench}/{name}: {'; '.join(problems)}")
                failed += 1
        for problem in problems:
            print(f"  {bench}: {problem}")
        print(f"  {bench}: compile {compile_seconds:.1f} s, run {run_seconds:.1f} s, "
              f"log {work / f'{bench}_run.log'}")

    print(f"xprop: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
