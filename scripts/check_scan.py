"""Scan shift simulation of the partition's final netlist through every chain.

Usage: check_scan.py NETLIST [WORK_DIR]
"""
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
CHAINS = 4
GATED_CYCLES = 16
EXTRA_CYCLES = 64
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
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
        else:
            sys.exit(f"check_scan: no model for cell {cell}")
    models += "".join(extra)
    (work / "cells.v").write_text(models)
    return cell_directions(models)


def trace_chains(ports, instances, assigns, directions):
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
    chained = {}
    chains = []
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net, parity, length = port_in, False, 0
        while True:
            reached = reach(net, parity)
            scan_inputs = [item for item in reached if item[0] == "pin" and item[2] == "SI"
                           and item[1] in scan_flops]
            gates = [item for item in reached if item[0] == "pin" and item[2] == "A"
                     and AND_GATE.match(instances[item[1]][0])]
            if len(scan_inputs) > 1:
                fail(f"chain {chain}: {net} reaches {len(scan_inputs)} scan inputs")
                break
            if scan_inputs:
                _, index, _, parity = scan_inputs[0]
                if index in chained:
                    fail(f"chain {chain}: {instances[index][1]} is already in chain {chained[index]}")
                    break
                chained[index] = chain
                length += 1
                net, parity = instances[index][2].get("QN"), not parity
                if not net:
                    fail(f"chain {chain}: {instances[index][1]} has no QN net")
                    break
                continue
            ends = []
            for _, index, _, gate_parity in gates:
                pins = instances[index][2]
                if pins.get("B") not in test_mode_nets:
                    continue
                for item in reach(pins.get("Y"), gate_parity):
                    if item[0] == "net" and item[1] == port_out:
                        ends.append(item[2])
            if len(ends) != 1:
                fail(f"chain {chain}: ends at {net} after {length} flops, without an AND with test_mode "
                     f"to {port_out}")
                break
            chains.append((chain, length, ends[0]))
            break
    missing = [instances[index][1] for index in sorted(scan_flops) if index not in chained]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, e.g. {missing[:3]}")
    return chains, len(scan_flops)


def write_bench(work, top, ports, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        initial = " = 0" if direction == "input" and name != "scan_en" else (" = 1" if name == "scan_en" else "")
        lines.append(f"  {kind} {width} {name}{initial};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.txt", pattern);')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      test_mode = cycle >= {GATED_CYCLES};")
    lines.append("      scan_in = pattern[cycle];")
    lines.append('      #4 $display("OUT %0d %b", cycle, scan_out);')
    lines.append("      #1 clk = 1;")
    lines.append("      #5 clk = 0;")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "scan_tb.v").write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_scan.py NETLIST [WORK_DIR]")
    netlist = sys.argv[1]
    work = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "build/check_scan")
    if not os.path.isfile(netlist):
        sys.exit(f"check_scan: no netlist {netlist}")
    work.mkdir(parents=True, exist_ok=True)

    top, ports, instances, assigns = parse_netlist(netlist)
    directions = write_models(work, {cell for cell, _, _ in instances})
    chains, flops = trace_chains(ports, instances, assigns, directions)
    for chain, length, inverted in chains:
        print(f"chain {chain}: {length} flops, scan_out {'inverted' if inverted else 'upright'}")
    if failures or len(chains) != CHAINS:
        for message in failures:
            print(f"FAIL: {message}")
        print("check_scan: FAIL")
        sys.exit(1)

    # SHIFT
    # Each scan_out must repeat its scan_in as many cycles later as the chain has flops, inverted once
    # for each QN and each inverter on the way, and stay 0 while test_mode is low.
    longest = max(length for _, length, _ in chains)
    cycles = GATED_CYCLES + longest + EXTRA_CYCLES
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    (work / "pattern.txt").write_text("".join("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n"
                                              for bits in pattern))
    write_bench(work, top, ports, cycles)
    subprocess.run(["iverilog", "-g2005", "-o", str(work / "scan_tb.vvp"), str(work / "scan_tb.v"),
                    str(work / "cells.v"), os.path.abspath(netlist)], check=True)
    run = subprocess.run(["vvp", "-n", "scan_tb.vvp"], cwd=work, capture_output=True, text=True)
    (work / "scan_tb.log").write_text(run.stdout + run.stderr)
    outputs = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^OUT (\d+) ([01xz]+)$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2)[::-1]
    if len(outputs) != cycles:
        fail(f"the simulation printed {len(outputs)} of {cycles} cycles (see {work}/scan_tb.log)")

    for cycle in range(min(GATED_CYCLES, len(outputs))):
        if outputs[cycle] != "0" * CHAINS:
            fail(f"cycle {cycle}: scan_out is {outputs[cycle][::-1]} with test_mode low")
            break
    for chain, length, inverted in chains:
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

    print(f"{flops} scan flops in {len(chains)} chains")
    for message in failures:
        print(f"FAIL: {message}")
    print("check_scan: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
