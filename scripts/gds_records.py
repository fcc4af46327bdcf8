#!/usr/bin/env python3
"""Compares two GDS files record by record; only the dates of BGNLIB and BGNSTR may differ."""
import argparse
import hashlib
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        yield kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    dates = 0
    count = 0
    try:
        pairs = zip(records(args.first), records(args.second), strict=True)
        for (kind, payload), (other_kind, other_payload) in pairs:
            count += 1
            if kind != other_kind:
                print(f"FAIL record {count}: type {kind:04x} against {other_kind:04x}")
                return 1
            if payload == other_payload:
                continue
            if kind in DATED and len(payload) == len(other_payload) == 24:
                dates += 1
                continue
            print(f"FAIL record {count} ({kind:04x}): contents differ")
            return 1
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    for path in (args.first, args.second):
        with open(path, "rb") as stream:
            print(f"{hashlib.sha256(stream.read()).hexdigest()}  {path}")
    print(f"PASS {count} records, {dates} differ in their dates only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
