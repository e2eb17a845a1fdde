#!/usr/bin/env python3
"""Spares inside given boxes, added to the list of spares that a patch leaves alone.

The list is the one that scripts/def_splice.py covered writes (spare, pin,
nets over it); a spare inside a box gets a row of its own, so that the patch
and its repeaters pass it over as they pass over a covered one. A box that
holds no spare, an unparsed box and an unparsed line of the dump or the list
stop the script.
"""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_c\d+_[a-z0-9]+_\d+$")


def fail(message):
    sys.exit(f"spare_avoid: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="dump of the routed base")
    parser.add_argument("--covered", required=True, help="covered spare pins (scripts/def_splice.py covered)")
    parser.add_argument("--box", action="append", required=True, metavar="X1,Y1,X2,Y2",
                        help="um; a spare whose centre lies inside is left alone")
    parser.add_argument("--output", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    arguments = parser.parse_args()

    boxes = []
    for text in arguments.box:
        fields = text.split(",")
        try:
            x1, y1, x2, y2 = (float(f) * arguments.dbu for f in fields)
        except ValueError:
            fail(f"unparsed box {text!r}")
        if len(fields) != 4 or x1 >= x2 or y1 >= y2:
            fail(f"unparsed box {text!r}")
        boxes.append((text, x1, y1, x2, y2))

    rows = list(open(arguments.covered))
    if not rows or not rows[0].startswith("spare\t"):
        fail(f"{arguments.covered} has no header")
    for number, row in enumerate(rows[1:], 2):
        if len(row.rstrip("\n").split("\t")) != 3:
            fail(f"{arguments.covered}:{number}: unparsed line")

    inside = {box[0]: [] for box in boxes}
    for number, line in enumerate(open(arguments.base), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "inst":
            continue
        if len(fields) != 7:
            fail(f"{arguments.base}:{number}: unparsed inst line")
        name = fields[1].replace("\\", "")
        if not SPARE.match(name):
            continue
        x, y, width, height = (int(f) for f in fields[3:7])
        cx, cy = x + width / 2, y + height / 2
        for text, x1, y1, x2, y2 in boxes:
            if x1 <= cx <= x2 and y1 <= cy <= y2:
                inside[text].append(name)
    for text, names in inside.items():
        if not names:
            fail(f"box {text} holds no spare")

    with open(arguments.output, "w") as out:
        out.writelines(rows)
        for text, names in inside.items():
            for name in sorted(names):
                out.write(f"{name}\t-\tinside the box {text} um, left alone\n")
    for text, names in inside.items():
        print(f"spare_avoid: {len(names)} spares inside {text} um left alone")


if __name__ == "__main__":
    main()
