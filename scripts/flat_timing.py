#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHECKS = ("flat_setup", "flat_hold", "insertion")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
TOP_RESULTS = "build/top/results/asap7/tandil_bmod/base"
PARTITION_RESULTS = "build/partition/results/asap7/bmod_partition/base"
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_disable_timing", "set_data_check")
OBJECT_QUERY = re.compile(r"\[get_(pins|cells|nets|ports)\s+((?:\{[^}]*\}|\"[^\"]*\"|[^\]{\"])*)\]")
WORD = re.compile(r"\{[^}]*\}|\"[^\"]*\"|\S+")


def fail_all(corner, mode, reason):
    for check in CHECKS:
        print(f"CHECK {check} {corner} {mode} FAIL ({reason})")
    return 1


def kit_libraries(corner, flow_home):
    name = {"SS": "WC", "FF": "BC"}[corner] + "_NLDM_LIB_FILES"
    printed = subprocess.run(
        ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile", f"FLOW_HOME={flow_home}",
         "DESIGN_CONFIG=flow/top/config.mk", f"print-{name}"],
        capture_output=True, text=True, check=True).stdout
    match = re.search(rf"^{name}: (.*)$", printed, re.M)
    if not match or not match.group(1).split():
        raise RuntimeError(f"the kit's configuration gives no {name}")
    sram = [f"{flow_home}/platforms/asap7/lib/NLDM/{macro}.lib" for macro in ("fakeram_256x64", "fakeram7_256x32")]
    return match.group(1).split() + sram


def prefixed(query, instance):
    kind, text = query.groups()
    words = WORD.findall(text)
    out = []
    keep_next = False
    for word in words:
        if keep_next or word.startswith("-"):
            out.append(word)
            keep_next = word in ("-filter", "-of_objects", "-hsc")
            continue
        if "$" in word and not word.startswith("{"):
            raise RuntimeError(f"object query with a variable can't be carried to the instances: {query.group(0)}")
        names = word.strip("{}\"").split()
        out.append("{" + " ".join(f"{instance}/{name}" for name in names) + "}")
    command = "get_pins" if kind == "ports" else f"get_{kind}"
    return f"[{command} {' '.join(out)}]"


# Timing exceptions of the partition, repeated for every instance with the instance's path.
# One that refers to a variable or to a command other than an object query can't be carried.
def partition_exceptions(sdc):
    text = re.sub(r"\\\n", " ", Path(sdc).read_text())
    lines = []
    for line in text.splitlines():
        line = line.strip()
        if not line.split() or line.split()[0] not in EXCEPTIONS:
            continue
        rest = OBJECT_QUERY.sub("", line)
        if "$" in rest or "[" in rest:
            raise RuntimeError(f"exception in {sdc} can't be carried to the instances: {line}")
        for instance in PARTITIONS:
            lines.append(OBJECT_QUERY.sub(lambda query: prefixed(query, instance), line))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions' routed netlists.")
    parser.add_argument("--corner", choices=("SS", "FF"), required=True)
    parser.add_argument("--mode", choices=("func", "shift"), required=True)
    parser.add_argument("--top-netlist", default=f"{TOP_RESULTS}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
    parser.add_argument("--partition-netlist", default=f"{PARTITION_RESULTS}/6_final.v")
    parser.add_argument("--partition-spef", default=f"{PARTITION_RESULTS}/6_final.spef")
    parser.add_argument("--top-sdc", help="default: flow/top/tandil_bmod_MODE.sdc")
    parser.add_argument("--partition-sdc", help="default: flow/partition/bmod_partition_MODE.sdc")
    parser.add_argument("--out", default="build/flat", help="report directory")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()
    corner = args.corner
    mode = args.mode
    top_sdc = args.top_sdc or f"flow/top/tandil_bmod_{mode}.sdc"
    partition_sdc = args.partition_sdc or f"flow/partition/bmod_partition_{mode}.sdc"
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # INPUTS
    inputs = (args.top_netlist, args.top_spef, args.partition_netlist, args.partition_spef, top_sdc, partition_sdc)
    missing = [name for name in inputs if not Path(name).is_file()]
    if missing:
        return fail_all(corner, mode, "missing " + " ".join(missing))
    run = Path(args.out) / f"{corner}_{mode}"
    run.mkdir(parents=True, exist_ok=True)
    try:
        libraries = kit_libraries(corner, flow_home)
        exceptions = partition_exceptions(partition_sdc)
    except (RuntimeError, subprocess.CalledProcessError) as error:
        return fail_all(corner, mode, str(error))
    missing = [name for name in libraries if not Path(name).is_file()]
    if missing:
        return fail_all(corner, mode, "missing " + " ".join(missing))
    exception_file = run / "partition_exceptions.sdc"
    exception_file.write_text("".join(line + "\n" for line in exceptions))
    print(f"partition exceptions carried: {len(exceptions) // len(PARTITIONS)} from {partition_sdc}")

    # TIMING SESSION
    environment = dict(os.environ,
                       BMOD_CORNER=corner, BMOD_MODE=mode, BMOD_THREADS=str(args.threads),
                       BMOD_LIBS=" ".join(libraries),
                       BMOD_TOP_NETLIST=args.top_netlist, BMOD_TOP_SPEF=args.top_spef,
                       BMOD_PARTITION_NETLIST=args.partition_netlist, BMOD_PARTITION_SPEF=args.partition_spef,
                       BMOD_TOP_SDC=top_sdc, BMOD_PARTITION_EXCEPTIONS=str(exception_file))
    log = run / "flat_timing.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(Path(__file__).with_suffix(".tcl"))]
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    text = log.read_text()

    # RESULT
    # A session that ends early or badly passes nothing, whatever it printed before.
    for line in text.splitlines():
        if line.startswith(("figure ", "insertion ", "problem: ")):
            print(line)
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] == "CHECK" and words[1] in CHECKS:
            found[words[1]] = line
    if code is None:
        crash = f"time-out after {args.timeout} s"
    elif code != 0 or re.search(r"^Error", text, re.M):
        crash = f"sta exit code {code}, see {log}"
    else:
        crash = ""
    failed = False
    for check in CHECKS:
        line = found.get(check, f"CHECK {check} {corner} {mode} FAIL (no result)")
        if crash:
            line = line.replace(" PASS ", " FAIL ", 1) + f" ({crash})"
        failed |= " FAIL " in line or line.endswith(" FAIL")
        print(line)
    print(f"report: {log}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
