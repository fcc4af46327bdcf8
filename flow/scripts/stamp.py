"""Write a content key for a flow stage, touching the file only when the key changes.

Usage: stamp.py KEY_FILE INPUT_FILE... [-- SETTING...]
"""
import hashlib
import pathlib
import sys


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
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    for setting in settings:
        digest.update(setting.encode() + b"\0")
    key = digest.hexdigest() + "\n"
    if not target.is_file() or target.read_text() != key:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(key)
        print(f"stamp: {target} changed")


if __name__ == "__main__":
    main()
