"""Judge the reports that flow/scripts/place_report.tcl wrote on a placed level.

Usage: ci_check.py REPORT_LOG SDC...
"""
import re
import sys

failures = []


def sections(text):
    found = {}
    current = None
    for line in text.splitlines():
        begin = re.match(r"=== BEGIN (.+)$", line)
        end = re.match(r"=== END (.+)$", line)
        if begin:
            current = begin.group(1)
            found[current] = []
        elif end:
            if current != end.group(1):
                failures.append(f"report {end.group(1)} ends out of order")
            else:
                found[current].append(None)
            current = None
        elif current is not None:
            found[current].append(line)
    complete = {}
    for name, lines in found.items():
        if lines and lines[-1] is None:
            complete[name] = [line for line in lines[:-1] if line.strip()]
        else:
            failures.append(f"report {name} was cut short")
    return complete


def need(reports, name):
    if name not in reports:
        failures.append(f"report {name} is missing")
        return []
    return reports[name]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: ci_check.py REPORT_LOG SDC...")
    with open(sys.argv[1]) as handle:
        reports = sections(handle.read())

    for sdc in sys.argv[2:]:
        mode = sdc.split("/")[-1]
        # SDC READ: any output at all is a warning or an error
        for line in need(reports, f"sdc {mode}"):
            failures.append(f"sdc {mode}: {line}")
        # CHECK_SETUP: silent when clean, else it lists unconstrained endpoints, unclocked registers and loops
        for line in need(reports, f"check_setup {mode}"):
            failures.append(f"check_setup {mode}: {line}")

    # PLACEMENT
    lines = need(reports, "check_placement")
    if lines != ["check_placement clean"]:
        failures.extend(f"check_placement: {line}" for line in lines if line != "check_placement clean")
        if not lines:
            failures.append("check_placement printed no verdict")

    # MACROS
    lines = need(reports, "macros")
    if not lines:
        failures.append("macros: no macro reported")
    for line in lines:
        if not re.match(r"^macro \S+ legal$", line):
            failures.append(f"macros: {line}")

    # SUPPLIES
    lines = need(reports, "supplies")
    verdicts = {"supply pins unconnected: 0", "check_power_grid VDD clean", "check_power_grid VSS clean"}
    if not verdicts.issubset(lines):
        failures.append(f"supplies: missing {sorted(verdicts - set(lines))}")
    for line in lines:
        if line not in verdicts and not line.startswith("[INFO"):
            failures.append(f"supplies: {line}")

    # FIGURES
    figures = {}
    for line in need(reports, "figures"):
        match = re.match(r"^figure (\w+) (-?[\d.]+(?:e[+-]?\d+)?)$", line)
        if not match:
            failures.append(f"figures: {line}")
            continue
        figures[match.group(1)] = float(match.group(2))
    for name in ("cells", "cell_area", "utilization", "wns", "tns", "hold"):
        if name not in figures:
            failures.append(f"figures: no {name}")
    print(" ".join(f"{name}={value:g}" for name, value in figures.items()))

    for message in failures:
        print(f"FAIL: {message}")
    print("ci_check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
