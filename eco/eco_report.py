"""Writes a level's ECO report from the sign-off runs before and after the ECO.

Usage: eco_report.py LABEL BEFORE_RUN AFTER_RUN OUTPUT

BEFORE_RUN is the sign-off run of the start database and AFTER_RUN that of the ECO's result,
whose frozen check lists every instance of both databases (frozen/start.txt, frozen/final.txt).
Fill, decap and tap cells are left out, since the ECO places fill again.
"""
import json
import sys
from pathlib import Path

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def instances(path):
    if not path.is_file():
        sys.exit(f"eco_report: no instance list {path}")
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "inst":
            continue
        if len(fields) != 4 or len(fields[3].split()) != 3:
            sys.exit(f"eco_report: unparsed line in {path}: {line}")
        name, master, place = fields[1:]
        if master.startswith(PHYSICAL):
            continue
        table[name] = (master, place)
    if not table:
        sys.exit(f"eco_report: no instances in {path}")
    return table


def figures(run):
    report = run / "report.json"
    if not report.is_file():
        sys.exit(f"eco_report: no sign-off report {report}")
    judged = json.loads(report.read_text())
    return judged.get("verdict", ""), judged["figures"]


def slack(values, mode, corner):
    key = f"setup_slack_{mode}_{corner}_ns"
    if key not in values:
        sys.exit(f"eco_report: the run has no figure {key}")
    return values[key] * 1000.0


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    label, before_run, after_run, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
    start = instances(after_run / "frozen" / "start.txt")
    final = instances(after_run / "frozen" / "final.txt")
    before_verdict, before = figures(before_run)
    after_verdict, after = figures(after_run)

    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    resized = sorted(name for name in final if name in start and final[name][0] != start[name][0])
    moved = sorted(name for name in final if name in start and final[name][1:] != start[name][1:])

    lines = [f"# {label}: written by eco/eco_report.py from the sign-off runs {before_run} and {after_run}",
             "",
             "## Verdicts",
             f"before  {before_verdict}",
             f"after   {after_verdict}",
             "",
             "## Worst setup slack (ps)",
             "mode   corner  before    after"]
    for mode in MODES:
        for corner in CORNERS:
            lines.append(f"{mode:6} {corner:6} {slack(before, mode, corner):8.1f} {slack(after, mode, corner):8.1f}")
    lines += ["",
              "## Counts",
              f"start instances  {len(start)}",
              f"added            {len(added)}",
              f"resized          {len(resized)}",
              f"moved            {len(moved)}",
              f"removed          {len(removed)}",
              "",
              "## Added (instance, cell)"]
    lines += [f"{name} {final[name][0]}" for name in added]
    lines += ["", "## Resized (instance, from, to)"]
    lines += [f"{name} {start[name][0]} {final[name][0]}" for name in resized]
    lines += ["", "## Moved (instance, cell, from, to)"]
    lines += [f"{name} {final[name][0]} ({start[name][1]}) ({final[name][1]})" for name in moved]
    lines += ["", "## Removed (instance, cell)"]
    lines += [f"{name} {start[name][0]}" for name in removed]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"eco_report: {label}: {len(added)} added, {len(resized)} resized, {len(moved)} moved, "
          f"{len(removed)} removed")


if __name__ == "__main__":
    main()
