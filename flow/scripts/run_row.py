"""Print one row of runs/runs.csv from a placed level's reports.

Usage: run_row.py RUN LEVEL STAGE PLACE_REPORT_LOG GLOBAL_PLACE_LOG
"""
import datetime
import re
import sys


def main():
    run, level, stage, report, placer_log = sys.argv[1:6]
    figures = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^figure (\w+) (-?[\d.]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    overflow = None
    with open(placer_log) as handle:
        for line in handle:
            match = re.match(r"^\s*\d+\s*\|\s*([\d.]+)\s*\|", line)
            if match:
                overflow = float(match.group(1))
    for name in ("wns", "tns", "hold", "cell_area", "cells", "utilization"):
        if name not in figures:
            sys.exit(f"run_row: no figure {name} in {report}")
    if overflow is None:
        sys.exit(f"run_row: no overflow in {placer_log}")
    date = datetime.date.today().isoformat()
    print(f"{run},{date},{level},{stage},{figures['wns']:.1f},{figures['tns']:.1f},{figures['hold']:.1f},"
          f"{overflow:.3f},n/a,{figures['cell_area']:.1f},{int(figures['cells'])},{figures['utilization']:.3f}")


if __name__ == "__main__":
    main()
