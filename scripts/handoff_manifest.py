import argparse
import csv
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent

USAGE = """\
Builds the handoff folders and their manifest. Run from the repository root:

  python3 scripts/handoff_manifest.py copy --level partition --revision A0 \\
    --run build/signoff/partition bmod_partition.odb=build/partition/.../6_final.odb ...
  python3 scripts/handoff_manifest.py manifest build/handoff doc/handoff_manifest.csv

'copy' puts each SOURCE into build/handoff/LEVEL/REVISION under its NAME and
records where it came from. 'manifest' lists every file of every handoff
folder with its size, sha256 (and, for a SPEF, sha256 without its *DATE
line), the sign-off run that judged the revision and the commit. A missing source, a sign-off run without report.json or a copy
whose content differs from its source fails the run.
"""

FIELDS = ("level", "revision", "file", "source", "bytes", "sha256", "sha256_no_date", "run", "verdict", "judged", "commit")
# The sign-off command's extraction writes the time of the run into each SPEF's header, so a SPEF's
# sha256 changes with every run while its content stays; sha256_no_date leaves that one line out
# and is the figure to compare between builds. Other files carry no date and the two agree.
SPEF_DATE = b"*DATE "


def options():
    parser = argparse.ArgumentParser(prog="handoff_manifest.py", description=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("copy")
    copy.add_argument("--output", default="build/handoff")
    copy.add_argument("--level", required=True)
    copy.add_argument("--revision", required=True)
    copy.add_argument("--run", required=True, help="sign-off run folder of this level and revision")
    copy.add_argument("files", nargs="+", metavar="NAME=SOURCE")
    manifest = commands.add_parser("manifest")
    manifest.add_argument("handoff")
    manifest.add_argument("output")
    return parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sha256_no_date(path):
    if not str(path).endswith(".spef"):
        return sha256(path)
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(SPEF_DATE) and dates == 0:
                dates += 1
                continue
            digest.update(line)
    if dates != 1:
        sys.exit(f"handoff_manifest: {path} has no *DATE line in its header")
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def commit_of(source, head):
    # A committed source is named by the last commit that changed it, a built one by the
    # commit checked out now.
    if git("ls-files", source) == "":
        return head
    commit = git("log", "-1", "--format=%h", "--", source)
    if git("status", "--porcelain", "--", source) != "":
        commit += "+modified"
    return commit


def copy(args):
    folder = Path(args.output) / args.level / args.revision
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    rows = []
    for item in args.files:
        name, separator, source = item.partition("=")
        if not separator or not name or not source:
            sys.exit(f"handoff_manifest: '{item}' is not NAME=SOURCE")
        if not Path(source).is_file():
            sys.exit(f"handoff_manifest: missing source {source} for {args.level} {args.revision}")
        shutil.copyfile(source, folder / name)
        rows.append({"file": name, "source": source})
    (folder / "sources.json").write_text(json.dumps({"run": args.run, "files": rows}, indent=1) + "\n")
    print(f"handoff_manifest: {len(rows)} files to {folder}")


def manifest(args):
    head = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no") != "":
        head += "+modified"
    rows = []
    for record in sorted(Path(args.handoff).glob("*/*/sources.json")):
        folder = record.parent
        level, revision = folder.parent.name, folder.name
        sources = json.loads(record.read_text())
        report = Path(sources["run"]) / "report.json"
        if not report.is_file():
            sys.exit(f"handoff_manifest: no sign-off report {report} for {level} {revision}")
        judged = json.loads(report.read_text())
        inputs = set(judged.get("inputs", {}).values())
        for entry in sources["files"]:
            path = folder / entry["file"]
            digest = sha256(path)
            if digest != sha256(entry["source"]):
                sys.exit(f"handoff_manifest: {path} differs from its source {entry['source']}")
            written = Path(entry["source"]).absolute().is_relative_to(Path(sources["run"]).absolute())
            rows.append({
                "level": level,
                "revision": revision,
                "file": entry["file"],
                "source": entry["source"],
                "bytes": path.stat().st_size,
                "sha256": digest,
                "sha256_no_date": sha256_no_date(path),
                "run": sources["run"],
                "verdict": judged.get("verdict", ""),
                "judged": "input" if digest in inputs else "output" if written else "no",
                "commit": commit_of(entry["source"], head),
            })
    if not rows:
        sys.exit(f"handoff_manifest: no handoff folders under {args.handoff}")
    with open(args.output, "w", newline="") as stream:
        stream.write("# Generated by scripts/handoff_manifest.py from the handoff folders.\n")
        writer = csv.DictWriter(stream, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff_manifest: {len(rows)} files to {args.output}")


def main():
    args = options()
    if args.command == "copy":
        copy(args)
    else:
        manifest(args)


if __name__ == "__main__":
    main()
