#!/usr/bin/env python3
"""A rebuilt base against its frozen final DEF hashes."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hashes", required=True, help="file of 'sha256  path' lines, paths below --root")
    parser.add_argument("--root", required=True)
    args = parser.parse_args()

    entries = []
    for number, line in enumerate(open(args.hashes), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"base check: {args.hashes}:{number}: cannot read '{line}'")
        entries.append(fields)
    if not entries:
        sys.exit(f"base check: {args.hashes} names no file")

    faults = 0
    for expected, name in entries:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            print(f"base check: {name}: missing")
            faults += 1
            continue
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        if digest != expected:
            print(f"base check: {name} differs: {digest} against the frozen {expected}")
            faults += 1
        else:
            print(f"base check: {name}: {digest} as frozen")
    if faults:
        sys.exit(f"base check: {faults} of {len(entries)} files differ from the frozen base")


if __name__ == "__main__":
    main()
