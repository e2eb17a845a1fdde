#!/usr/bin/env python3
"""Count the routed nets that cross a horizontal line through the partition's bus corridor."""

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def crossings(path, x0, x1, y, dbu_hint=None):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = int(units.group(1))
    start = text.find("\nNETS ")
    if start < 0:
        raise SystemExit(f"{path}: no NETS section")
    end = text.find("\nEND NETS", start)
    if end < 0:
        raise SystemExit(f"{path}: NETS section has no end")
    line_y = round(y * dbu)
    low, high = round(x0 * dbu), round(x1 * dbu)
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        layers = set()
        for wire in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            tokens = wire.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = POINT.findall(wire)
            previous = None
            for px, py in points:
                if previous is None:
                    if px == "*" or py == "*":
                        raise SystemExit(f"{path}: net {name.group(1)} starts a wire with '*'")
                    current = (int(px), int(py))
                else:
                    current = (previous[0] if px == "*" else int(px), previous[1] if py == "*" else int(py))
                    if current[0] == previous[0] and low <= current[0] <= high:
                        if min(current[1], previous[1]) < line_y < max(current[1], previous[1]):
                            layers.add(layer)
                previous = current
        if layers:
            nets[name.group(1)] = layers
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed partition DEF")
    parser.add_argument("--x0", type=float, required=True, help="west edge of the corridor, um")
    parser.add_argument("--x1", type=float, required=True, help="east edge of the corridor, um")
    parser.add_argument("--y", type=float, required=True, help="the line that the wires cross, um")
    args = parser.parse_args()
    nets = crossings(args.def_file, args.x0, args.x1, args.y)
    by_layer = Counter(layer for layers in nets.values() for layer in layers)
    clocks = sum(1 for name in nets if "clk" in name.lower())
    print(f"corridor x {args.x0:.2f} to {args.x1:.2f} um at y {args.y:.2f} um: {len(nets)} nets cross, "
          f"{clocks} of them clock nets; by layer " + ", ".join(f"{k} {v}" for k, v in sorted(by_layer.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
