#!/usr/bin/env python3
"""Global-route overflow of the top by band and strip, and a picture of it, from the router's congestion report."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path


def read_report(path):
    """Congested gcells: (x0, y0, x1, y1, capacity, usage, direction)."""
    cells = []
    text = Path(path).read_text()
    pattern = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)"
                         r".*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    for match in pattern.finditer(text):
        direction, capacity, usage, _, x0, y0, x1, y1 = match.groups()
        cells.append((float(x0), float(y0), float(x1), float(y1), int(capacity), int(usage), direction))
    if "violation type" in text and not cells:
        raise SystemExit(f"congestion_map: cannot read the gcells of {path}")
    return cells


def read_floorplan(path):
    """Die size, partition places and strip heights from the floorplan stage's report."""
    text = Path(path).read_text()
    die = re.search(r"^die\s+([\d.]+) x ([\d.]+) um", text, re.M)
    partition = re.search(r"^partition\s+([\d.]+) x ([\d.]+) um", text, re.M)
    places = re.search(r"^partitions\s+x ([\d. ]+), y ([\d.]+)", text, re.M)
    if not (die and partition and places):
        raise SystemExit(f"congestion_map: {path} gives no die, partition size or partition places")
    return {"die": (float(die.group(1)), float(die.group(2))),
            "partition": (float(partition.group(1)), float(partition.group(2))),
            "band_x": [float(v) for v in places.group(1).split()], "band_y": float(places.group(2))}


def region(cell, plan):
    """Band (or west) and strip of a gcell's centre."""
    x = (cell[0] + cell[2]) / 2
    y = (cell[1] + cell[3]) / 2
    width, height = plan["partition"]
    band = "west"
    for index, band_x in enumerate(plan["band_x"]):
        if x >= band_x - 10.0:
            band = f"band {index}"
    if y >= plan["band_y"] + height:
        strip = "north"
    elif y < plan["band_y"]:
        strip = "south"
    else:
        strip = "partition"
    return band, strip


def write_png(path, cells, plan, scale):
    """Overflowed gcells in red (darker is worse), the partitions outlined in grey."""
    die_w, die_h = plan["die"]
    width = int(die_w * scale) + 1
    height = int(die_h * scale) + 1
    pixels = [[(16, 16, 16)] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[height - 1 - row][column] = colour

    part_w, part_h = plan["partition"]
    for band_x in plan["band_x"]:
        paint(band_x, plan["band_y"], band_x + part_w, plan["band_y"] + part_h, (60, 60, 60))
    for x0, y0, x1, y1, capacity, usage, _ in sorted(cells, key=lambda c: c[5] / max(c[4], 1)):
        ratio = usage / max(capacity, 1)
        level = min(1.0, (ratio - 1.0) / 1.0)
        paint(x0, y0, x1, y1, (255, int(200 * (1 - level)), 0) if ratio > 1.0 else (90, 90, 160))
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--congestion", required=True, help="the router's congestion report")
    parser.add_argument("--floorplan", required=True, help="the top's floorplan report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    args = parser.parse_args()

    cells = read_report(args.congestion)
    plan = read_floorplan(args.floorplan)
    totals = {}
    for cell in cells:
        key = region(cell, plan)
        entry = totals.setdefault(key, [0, 0, 0.0])
        entry[0] += 1
        entry[1] += max(0, cell[5] - cell[4])
        entry[2] = max(entry[2], cell[5] / max(cell[4], 1))
    lines = [f"{'band':8s} {'strip':10s} {'gcells':>7s} {'overflow':>9s} {'worst':>7s}"]
    for band in ["west"] + [f"band {i}" for i in range(len(plan["band_x"]))]:
        for strip in ("north", "partition", "south"):
            count, overflow, worst = totals.get((band, strip), [0, 0, 0.0])
            lines.append(f"{band:8s} {strip:10s} {count:7d} {overflow:9d} {100 * worst:6.0f}%")
    lines.append(f"total {len(cells)} congested gcells, {sum(max(0, c[5] - c[4]) for c in cells)} tracks over")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.picture:
        write_png(args.picture, cells, plan, args.scale)
    return 0


if __name__ == "__main__":
    sys.exit(main())
