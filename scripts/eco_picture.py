#!/usr/bin/env python3
"""Picture of a metal-only change: its new wiring and taken spares over the die.

Reads the base's and the changed top's final DEFs and the change's edits, and
writes a PNG: the die outline and the macros (partitions and SRAMs) in grey,
the spare clusters as small grey marks, the taken spares as red squares, the
wiring of the change's new nets in blue and the new branches of the base's
nets in green. A DEF without the sections it needs, an edit that names no
placed cell, or a change with no new wiring stops the script.
"""

import argparse
import collections
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_survey import lef_sizes, read_def  # noqa: E402

BLUE = (30, 80, 220)
GREEN = (0, 150, 60)
RED = (220, 30, 30)
GREY = (200, 200, 200)
DARK = (120, 120, 120)
BLACK = (0, 0, 0)


def fail(message):
    sys.exit(f"eco_picture: {message}")


def segments(body, dbu):
    """Wire segments (x1, y1, x2, y2) in um of a net's ROUTED statements; vias as points."""
    found = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        point = None
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                break
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                if point is not None:
                    found.append((tokens[0], point[0] / dbu, point[1] / dbu, x / dbu, y / dbu))
                point = (x, y)
                index = tokens.index(")", index) + 1
                continue
            index += 1
    return found


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the changed top's final DEF")
    parser.add_argument("--edits", required=True, help="the change's edits (take and connect lines)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' and macros' sizes")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    dbu, outline, components, nets, _ = read_def(args.eco)
    _, _, _, base_nets, _ = read_def(args.base)
    taken = []
    for number, line in enumerate(open(args.edits), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "take":
            name = fields[1].replace("\\", "")
            if name not in components:
                fail(f"{args.edits}:{number}: {name} is not placed in {args.eco}")
            taken.append(name)
        elif fields[0] != "connect":
            fail(f"{args.edits}:{number}: unparsed line")

    new_wire, branch_wire = [], []
    for name, (_, body) in nets.items():
        if name not in base_nets:
            new_wire += segments(body, dbu)
        elif body != base_nets[name][1]:
            old = collections.Counter(segments(base_nets[name][1], dbu))
            for segment in segments(body, dbu):
                if old[segment]:
                    old[segment] -= 1
                else:
                    branch_wire.append(segment)
    if not new_wire and not branch_wire:
        fail("the change has no new wiring")

    x0, y0, x1, y1 = outline
    scale = (args.width - 1) / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale) + 1
    pixels = [(255, 255, 255)] * (width * height)

    def spot(x, y, colour, size=0):
        px, py = int((x - x0) * scale), height - 1 - int((y - y0) * scale)
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    pixels[(py + dy) * width + px + dx] = colour

    def line(xa, ya, xb, yb, colour, size=0):
        steps = max(1, int(max(abs(xb - xa), abs(yb - ya)) * scale))
        for step in range(steps + 1):
            t = step / steps
            spot(xa + (xb - xa) * t, ya + (yb - ya) * t, colour, size)

    def box(xa, ya, xb, yb, colour):
        for xa_, ya_, xb_, yb_ in ((xa, ya, xb, ya), (xa, yb, xb, yb), (xa, ya, xa, yb), (xb, ya, xb, yb)):
            line(xa_, ya_, xb_, yb_, colour)

    box(x0, y0, x1, y1, BLACK)
    for name, (master, x, y, orient) in components.items():
        if master in sizes and sizes[master][0] * sizes[master][1] > 2500:
            w, h = sizes[master]
            if orient in {"E", "W", "FE", "FW"}:
                w, h = h, w
            box(x, y, x + w, y + h, GREY)
    for name, (master, x, y, _) in components.items():
        if name.startswith("spare_c") and name not in taken:
            spot(x, y, DARK)
    for _, xa, ya, xb, yb in new_wire:
        line(xa, ya, xb, yb, BLUE, 1)
    for _, xa, ya, xb, yb in branch_wire:
        line(xa, ya, xb, yb, GREEN, 1)
    for name in taken:
        _, x, y, _ = components[name]
        spot(x, y, RED, 3)
    write_png(args.png, width, height, pixels)
    print(f"eco_picture: {len(taken)} spares taken, {len(new_wire)} new and {len(branch_wire)} branch "
          f"segments, {width} x {height} px in {args.png}")


if __name__ == "__main__":
    main()
