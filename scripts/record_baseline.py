import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).absolute().parent.parent
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLACK = re.compile(r"^setup_slack_(\w+)_(SS|TT|FF)_ns$")
FIELDS = ("level", "run", "verdict", "database", "database_sha256", "gds", "gds_sha256", "commit",
          "instances", "slvt_share", "mode", "corner", "setup_slack_ns")

USAGE = """\
Records each level's signed-off A0 layout as the baseline for later
revisions. Run from the repository root:

  openroad -python -exit -no_splash scripts/record_baseline.py \\
    partition=build/signoff/partition top=build/signoff/top doc/a0_baseline.csv

The database and GDS are the ones the sign-off run read (its report.json
inputs), and each must still have the sha256 that the run recorded. Worst
setup slack per mode and corner comes from the run's figures, the instance
count (taps, fill and decap left out) and the SLVT share of the logic cells
from the database. A run that did not pass, a changed file or a missing
figure fails the recording. --any-verdict records a run that did not pass,
with its verdict in the table.
"""


def options():
    parser = argparse.ArgumentParser(prog="record_baseline.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="+", metavar="LEVEL=RUN")
    parser.add_argument("--any-verdict", action="store_true",
                        help="record a run that did not pass, with its verdict")
    parser.add_argument("output")
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.strip()
    return commit + ("+modified" if status else "")


def signed_file(inputs, suffix, level, folder=None):
    # A top's run also reads its blocks' layouts, so the GDS is the one beside the database.
    found = [path for path in inputs if path.endswith(suffix)
             and (folder is None or Path(path).parent == folder)]
    if len(found) != 1:
        sys.exit(f"record_baseline: {level} run read {len(found)} {suffix} files, expected one")
    path = found[0]
    if not Path(path).is_file():
        sys.exit(f"record_baseline: {path} is gone")
    if sha256(path) != inputs[path]:
        sys.exit(f"record_baseline: {path} changed after its sign-off run")
    return path


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    instances = [inst for inst in block.getInsts() if not PHYSICAL.match(inst.getMaster().getName())]
    logic = [inst for inst in instances if not inst.getMaster().isBlock()]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    return len(instances), slvt / len(logic)


def main():
    args = options()
    commit = head()
    rows = []
    for item in args.runs:
        level, separator, run = item.partition("=")
        if not separator:
            sys.exit(f"record_baseline: '{item}' is not LEVEL=RUN")
        report = Path(run) / "report.json"
        if not report.is_file():
            sys.exit(f"record_baseline: no sign-off report {report}")
        judged = json.loads(report.read_text())
        if judged.get("verdict") not in ("PASS", "OPEN") and not args.any_verdict:
            sys.exit(f"record_baseline: {report} says {judged.get('verdict')}, not signed off")
        inputs = judged["inputs"]
        database = signed_file(inputs, ".odb", level)
        gds = signed_file(inputs, ".gds", level, Path(database).parent)
        instances, slvt_share = cells(database)
        slacks = [(SLACK.match(name), value) for name, value in judged["figures"].items()]
        slacks = [(match.group(1), match.group(2), value) for match, value in slacks if match]
        if not slacks:
            sys.exit(f"record_baseline: {report} has no setup slack by mode and corner")
        for mode, corner, value in sorted(slacks):
            rows.append({
                "level": level, "run": run, "verdict": judged["verdict"],
                "database": database, "database_sha256": inputs[database],
                "gds": gds, "gds_sha256": inputs[gds], "commit": commit,
                "instances": instances, "slvt_share": f"{slvt_share:.4f}",
                "mode": mode, "corner": corner, "setup_slack_ns": f"{value:.4f}",
            })
        print(f"record_baseline: {level} {database}, {instances} instances, SLVT {100 * slvt_share:.2f}%")
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w", newline="") as stream:
        stream.write("# Generated by scripts/record_baseline.py from the A0 sign-off runs.\n")
        writer = csv.DictWriter(stream, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record_baseline: {len(rows)} rows to {output}")


if __name__ == "__main__":
    main()
