"""Scan shift simulation through every chain of the partition's final netlist, or of the top's netlist
with each partition instance linked to the partition's own netlist.

Usage: check_scan.py NETLIST [WORK_DIR]
       check_scan.py --level top TOP_NETLIST PARTITION_NETLIST [WORK_DIR]
"""
import argparse
import glob
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
MACRO_DIR = f"{FLOW_HOME}/platforms/asap7/verilog"
PARTITION = "bmod_partition"
CLOCKS = ("clk", "hclk")
THREADS = 4
GATED_CYCLES = 16
EXTRA_CYCLES = 64
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
AND_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_(L|R|SL)$")

# The ICG is a latch with a clock-gating statetable, which Yosys does not import.
ICG_MODEL = """
module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

failures = []


def fail(message):
    failures.append(message)


def identifier(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def parse_netlist(path):
    text = pathlib.Path(path).read_text()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        sys.exit(f"check_scan: no module in {path}")
    top, body = header.group(1), header.group(3)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {pin: identifier(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections)}
        instances.append((cell, identifier(name), pins))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    return top, ports, instances, assigns


def cell_directions(models):
    directions = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", models, re.M | re.S):
        directions[name] = {pin: kind for kind, pin in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)", body, re.M)}
    return directions


def write_models(work, cells):
    libraries = []
    for pattern in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for path in sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_{pattern}_*VT_TT_nldm_2*.lib*")):
            if "SRAM" in path:
                continue
            target = work / pathlib.Path(path).name.replace(".gz", "")
            if path.endswith(".gz"):
                subprocess.run(f"zcat {path} > {target}", shell=True, check=True)
            else:
                shutil.copy(path, target)
            libraries.append(target)
    if not libraries:
        sys.exit(f"check_scan: no Liberty files under {LIB_DIR}")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {work}/cells.v"], check=True)
    models = (work / "cells.v").read_text()
    known = set(re.findall(r"^module\s+(\w+)", models, re.M))

    extra = []
    for cell in sorted(cells - known):
        if cell.startswith("ICG"):
            extra.append(ICG_MODEL.format(name=cell))
        elif cell.startswith("fakeram"):
            # SRAMs take no part in a shift: each gets a stub with its ports, outputs at 0.
            source = pathlib.Path(f"{MACRO_DIR}/{cell}.v").read_text()
            declarations = re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(\[[^\]]+\])?\s*(\w+)\s*;", source, re.M)
            parameters = re.findall(r"^\s*parameter\s+(\w+)\s*=\s*(\d+)\s*;", source, re.M)
            lines = [f"module {cell}({', '.join(name for _, _, name in declarations)});"]
            lines += [f"  parameter {name} = {value};" for name, value in parameters]
            for kind, width, name in declarations:
                lines.append(f"  {kind} {width} {name};")
                if kind == "output":
                    lines.append(f"  assign {name} = 0;")
            lines.append("endmodule")
            extra.append("\n".join(lines) + "\n")
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell}();\nendmodule\n")
        else:
            sys.exit(f"check_scan: no model for cell {cell}")
    models += "".join(extra)
    (work / "cells.v").write_text(models)
    return cell_directions(models)


def bus_bits(width, name):
    if not width:
        return [name]
    high, low = (int(bound) for bound in re.findall(r"\d+", width))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def link_partitions(instances, assigns, partition):
    """Replaces every partition instance by the partition's own cells, named below the instance."""
    module, ports, cells, inner_assigns = partition
    flat = []
    levels = {}
    for cell, name, pins in instances:
        if cell != module:
            flat.append((cell, name, pins))
            continue
        boundary = {}
        for _, width, port in ports:
            connection = pins.get(port, "")
            if not connection:
                continue
            if connection.startswith("{"):
                nets = [identifier(net) for net in connection.strip("{}").split(",")]
            else:
                nets = bus_bits(width, connection)
            bits = bus_bits(width, port)
            if len(nets) != len(bits):
                sys.exit(f"check_scan: {name}.{port} has {len(nets)} nets for {len(bits)} bits")
            boundary.update(zip(bits, nets))

        def outer(net):
            return boundary.get(net, f"{name}/{net}") if net else net

        for inner_cell, inner_name, inner_pins in cells:
            levels[len(flat)] = name
            flat.append((inner_cell, f"{name}/{inner_name}",
                         {pin: outer(net) for pin, net in inner_pins.items()}))
        assigns = assigns + [(outer(identifier(target)), outer(identifier(source)))
                             for target, source in inner_assigns]
    return flat, assigns, levels


def trace_chains(count, instances, assigns, directions, levels):
    drivers = {}
    loads = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if not net:
                continue
            if directions.get(cell, {}).get(pin) == "output":
                drivers[net] = (index, pin)
            else:
                loads.setdefault(net, []).append((index, pin))
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(identifier(source), []).append(identifier(target))

    def reach(net, inverted):
        """Loads at the end of buffers and inverters from a net, with the inversion on the way."""
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for alias in aliases.get(current, []):
                stack.append((alias, parity))
            found.append(("net", current, parity))
            for index, pin in loads.get(current, []):
                cell, _, pins = instances[index]
                if BUFFER.match(cell) and pin == "A":
                    stack.append((pins.get("Y"), parity))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((pins.get("Y"), not parity))
                else:
                    found.append(("pin", index, pin, parity))
        return found

    test_mode_nets = {item[1] for item in reach("test_mode", False) if item[0] == "net" and not item[2]}
    scan_flops = {index for index, (cell, _, _) in enumerate(instances) if SCAN_FLOP.match(cell)}
    latches = {index for index, (cell, _, _) in enumerate(instances) if LATCH.match(cell)}

    def follow(net, parity, port_out, gated):
        """Scan and latch inputs next on a chain, and scan_out if reached through an AND with test_mode."""
        # A partition's scan_out gate lies inside a top chain, so the walk goes on through it.
        elements = []
        ends = []
        for item in reach(net, parity):
            if item[0] == "net":
                if item[1] == port_out and gated:
                    ends.append(item[2])
                continue
            _, index, pin, item_parity = item
            cell, _, pins = instances[index]
            if (pin == "SI" and index in scan_flops) or (pin == "D" and index in latches):
                elements.append((index, item_parity))
            elif AND_GATE.match(cell) and pin in ("A", "B") and pins.get("B" if pin == "A" else "A") in test_mode_nets:
                more_elements, more_ends = follow(pins.get("Y"), item_parity, port_out, True)
                elements += more_elements
                ends += more_ends
        return elements, ends

    chained = {}
    chains = []
    for chain in range(count):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net, parity = port_in, False
        order = []
        last_flop = None
        while True:
            elements, ends = follow(net, parity, port_out, False)
            if len(elements) > 1:
                fail(f"chain {chain}: {net} reaches {len(elements)} scan or latch inputs")
                break
            if elements:
                index, parity = elements[0]
                _, name, pins = instances[index]
                if index in chained:
                    fail(f"chain {chain}: {name} is already in chain {chained[index]}")
                    break
                chained[index] = chain
                if index in scan_flops:
                    crossing = last_flop is not None and levels.get(last_flop) != levels.get(index)
                    if crossing and order[-1] not in latches:
                        fail(f"chain {chain}: {instances[last_flop][1]} feeds {name} across a level "
                             f"without a lockup latch")
                    last_flop = index
                    net, parity = pins.get("QN"), not parity
                else:
                    net = pins.get("Q")
                order.append(index)
                if not net:
                    fail(f"chain {chain}: {name} has no output net")
                    break
                continue
            if len(ends) != 1:
                length = sum(1 for step in order if step in scan_flops)
                fail(f"chain {chain}: ends at {net} after {length} flops, without an AND with test_mode "
                     f"to {port_out}")
                break
            chains.append((chain, order, ends[0]))
            break

    for kind, members in (("scan flops", scan_flops), ("latches", latches)):
        missing = [instances[index][1] for index in sorted(members) if index not in chained]
        if missing:
            fail(f"{len(missing)} {kind} are in no chain, e.g. {missing[:3]}")
    return chains, scan_flops


def write_bench(work, top, ports, count, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    clocks = []
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        initial = " = 0" if direction == "input" and name != "scan_en" else (" = 1" if name == "scan_en" else "")
        lines.append(f"  {kind} {width} {name}{initial};")
        connections.append(f".{name}({name})")
        if direction == "input" and name in CLOCKS:
            clocks.append(name)
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.txt", pattern);')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      test_mode = cycle >= {GATED_CYCLES};")
    lines.append("      scan_in = pattern[cycle];")
    lines.append('      #4 $display("OUT %0d %b", cycle, scan_out);')
    lines.append("      #1;")
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "scan_tb.v").write_text("\n".join(lines) + "\n")


def simulate(work, sources, simulator):
    log = work / "scan_tb.log"
    if simulator == "icarus":
        build = ["iverilog", "-g2005", "-o", str(work / "scan_tb.vvp"), *sources]
        command = ["vvp", "-n", "scan_tb.vvp"]
    else:
        # The models have no delays, so a flop output moves only after the whole clock tree has switched
        # and a lockup latch is closed by then.
        build = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_tb",
                 "-Mdir", str(work / "verilator"), "-O1", "--x-assign", "fast", "--x-initial", "fast",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
                 "-Wno-COMBDLY", *sources]
        command = [str(work / "verilator" / "Vscan_tb")]
    if not shutil.which(build[0]):
        fail(f"no {build[0]} on PATH")
        return ""
    compiled = subprocess.run(build, capture_output=True, text=True)
    (work / "build.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        fail(f"{build[0]} stopped with code {compiled.returncode} (see {work}/build.log)")
        return ""
    run = subprocess.run(command, cwd=work, capture_output=True, text=True)
    log.write_text(run.stdout + run.stderr)
    if run.returncode:
        fail(f"the simulation stopped with code {run.returncode} (see {log})")
    return run.stdout


def shift_length(outputs, pattern, chain, inverted, first):
    """Delay at which a chain's scan_out repeats its scan_in, if any."""
    cycles = len(pattern)
    for delay in range(cycles - first - 32):
        if all(outputs.get(cycle, "x" * len(pattern[0]))[chain] == str(pattern[cycle - delay][chain] ^ int(inverted))
               for cycle in range(first + delay, cycles)):
            return delay
    return None


def finish():
    for message in failures:
        print(f"FAIL: {message}")
    print("check_scan: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a final netlist")
    parser.add_argument("--level", choices=("partition", "top"), default="partition")
    parser.add_argument("--simulator", choices=("icarus", "verilator"),
                        help="default: icarus for the partition, verilator for the top")
    parser.add_argument("paths", nargs="+", metavar="NETLIST [PARTITION_NETLIST] [WORK_DIR]")
    arguments = parser.parse_args()
    netlist_count = 2 if arguments.level == "top" else 1
    if not netlist_count <= len(arguments.paths) <= netlist_count + 1:
        parser.error("the top takes TOP_NETLIST PARTITION_NETLIST [WORK_DIR], the partition NETLIST [WORK_DIR]")
    netlists = [os.path.abspath(path) for path in arguments.paths[:netlist_count]]
    work = pathlib.Path(arguments.paths[netlist_count] if len(arguments.paths) > netlist_count
                        else "build/check_scan" + ("_top" if arguments.level == "top" else ""))
    simulator = arguments.simulator or ("verilator" if arguments.level == "top" else "icarus")
    for netlist in netlists:
        if not os.path.isfile(netlist):
            sys.exit(f"check_scan: no netlist {netlist}")
    work.mkdir(parents=True, exist_ok=True)
    work = pathlib.Path(os.path.abspath(work))

    # NETLISTS
    top, ports, instances, assigns = parse_netlist(netlists[0])
    levels = {}
    cells = {cell for cell, _, _ in instances}
    if arguments.level == "top":
        partition = parse_netlist(netlists[1])
        if partition[0] != PARTITION or PARTITION not in cells:
            sys.exit(f"check_scan: {netlists[1]} holds {partition[0]}, and the top must instantiate {PARTITION}")
        instances, assigns, levels = link_partitions(instances, assigns, partition)
        cells = {cell for cell, _, _ in instances}
        print(f"{len(set(levels.values()))} {PARTITION} instances linked to {netlists[1]}")
    widths = [width for direction, width, name in ports if name == "scan_in"]
    if not widths:
        sys.exit(f"check_scan: {top} has no scan_in port")
    count = len(bus_bits(widths[0], "scan_in"))
    directions = write_models(work, cells)

    # CHAINS
    chains, scan_flops = trace_chains(count, instances, assigns, directions, levels)
    with open(work / "chains.txt", "w") as listing:
        for chain, order, inverted in chains:
            flops = [index for index in order if index in scan_flops]
            latches = len(order) - len(flops)
            parts = {}
            for index in flops:
                level = levels.get(index, top)
                parts[level] = parts.get(level, 0) + 1
            split = " (" + ", ".join(f"{level} {number}" for level, number in parts.items()) + ")" if levels else ""
            print(f"chain {chain}: {len(flops)} flops{split}, {latches} lockup latches, "
                  f"scan_out {'inverted' if inverted else 'upright'}")
            for position, index in enumerate(order):
                cell, name, _ = instances[index]
                listing.write(f"{chain} {position} {cell} {name}\n")
    plain = sum(1 for cell, _, _ in instances if PLAIN_FLOP.match(cell))
    print(f"{len(scan_flops)} scan flops, {plain} flops without scan, chain order in {work}/chains.txt")
    if failures or len(chains) != count:
        finish()

    # SHIFT
    # Each scan_out must repeat its scan_in as many cycles later as the chain has flops, inverted once
    # for each QN and each inverter on the way, and stay 0 while test_mode is low. Lockup latches add
    # no cycle.
    lengths = {chain: sum(1 for index in order if index in scan_flops) for chain, order, _ in chains}
    longest = max(lengths.values())
    cycles = GATED_CYCLES + longest + EXTRA_CYCLES
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(cycles)]
    (work / "pattern.txt").write_text("".join("".join(str(bits[chain]) for chain in reversed(range(count))) + "\n"
                                              for bits in pattern))
    write_bench(work, top, ports, count, cycles)
    sources = [str(work / "scan_tb.v"), str(work / "cells.v"), *netlists]
    stdout = simulate(work, sources, simulator)
    outputs = {}
    for line in stdout.splitlines():
        match = re.match(r"^OUT (\d+) ([01xz]+)$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if len(outputs) != cycles:
        fail(f"the simulation printed {len(outputs)} of {cycles} cycles (see {work}/scan_tb.log)")

    for cycle in range(min(GATED_CYCLES, len(outputs))):
        if outputs[cycle] != "0" * count:
            fail(f"cycle {cycle}: scan_out is {outputs[cycle][::-1]} with test_mode low")
            break
    for chain, _, inverted in chains:
        length = lengths[chain]
        mismatches = 0
        checked = 0
        for cycle in range(GATED_CYCLES + length, cycles):
            if cycle not in outputs:
                continue
            expected = str(pattern[cycle - length][chain] ^ int(inverted))
            checked += 1
            if outputs[cycle][chain] != expected:
                if mismatches == 0:
                    fail(f"chain {chain}: cycle {cycle} shifted out {outputs[cycle][chain]}, expected {expected}")
                mismatches += 1
        print(f"chain {chain}: {checked} bits shifted out, {mismatches} wrong")
        if checked == 0:
            fail(f"chain {chain}: no bit shifted out")
        if mismatches and len(outputs) == cycles:
            delay = shift_length(outputs, pattern, chain, inverted, GATED_CYCLES)
            found = f"a delay of {delay} cycles" if delay is not None else "no fixed delay"
            fail(f"chain {chain}: the netlist holds {length} flops, the simulation shows {found}")

    print(f"{len(scan_flops)} scan flops in {len(chains)} chains, simulated with {simulator}")
    finish()


if __name__ == "__main__":
    main()
