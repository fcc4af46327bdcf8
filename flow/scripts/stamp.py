"""Write a content key for a flow stage, touching the file only when the key changes.

Usage: stamp.py KEY_FILE INPUT_FILE... [-- SETTING...]
"""
import hashlib
import pathlib
import re
import sys

# The sign-off command's extraction writes the time of the run into each SPEF's header, which would
# start every stage that reads a SPEF again after each sign-off run. The key leaves that line out.
SPEF_DATE = re.compile(rb"^\*DATE [^\n]*\n", re.M)


def content(path):
    data = path.read_bytes()
    if path.suffix == ".spef":
        data, dates = SPEF_DATE.subn(b"", data, count=1)
        if dates != 1:
            sys.exit(f"stamp: {path} has no *DATE line in its header")
    return data


def main():
    target = pathlib.Path(sys.argv[1])
    arguments = sys.argv[2:]
    files, settings = arguments, []
    if "--" in arguments:
        split = arguments.index("--")
        files, settings = arguments[:split], arguments[split + 1:]
    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode() + b"\0" + content(path) + b"\0")
    for setting in settings:
        digest.update(setting.encode() + b"\0")
    key = digest.hexdigest() + "\n"
    if not target.is_file() or target.read_text() != key:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(key)
        print(f"stamp: {target} changed")


if __name__ == "__main__":
    main()
