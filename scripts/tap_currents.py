#!/usr/bin/env python3
"""Current through each supply pad of the top, from sign-off's grid analysis, at peak load and 1.25 times."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LOAD = 1.25
SUPPLY_V = 1.2
RAILS = ("VDD", "VSS")


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path


def pads(lef, macro, layer):
    """Pad rectangles of each supply net, west to east."""
    text = need(lef).read_text()
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.M | re.S)
    if not body:
        raise CannotRun(f"{lef} has no macro {macro}")
    found = {}
    for net in RAILS:
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", body.group(1), re.M | re.S)
        if not pin:
            raise CannotRun(f"{lef} has no {net} pin")
        rects = []
        for name, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin.group(1), re.S):
            if name == layer:
                rects += [tuple(float(v) for v in rect) for rect in
                          re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes)]
        if not rects:
            raise CannotRun(f"{lef}: {net} has no {layer} pad")
        found[net] = sorted(rects)
    return found


def inside(rect, x, y):
    return rect[0] - 1e-3 <= x <= rect[2] + 1e-3 and rect[1] - 1e-3 <= y <= rect[3] + 1e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the top's abstract")
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--macro", default="lucerne_ec")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = json.loads(need(Path(args.signoff) / "report.json").read_text())
    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)):
        raise CannotRun(f"{args.signoff}/report.json has no power_mw")
    rail_ma = power_mw / SUPPLY_V

    # A pad's current is the sum over the segments that leave it
    lines = [f"Peak-load power {power_mw:.1f} mW at {SUPPLY_V} V, {rail_ma:.1f} mA a rail.", "",
             f"{'pad':6}{'x from':>10}{'x to':>10}{'peak mA':>10}{f'{LOAD:g} x mA':>10}"]
    for net, rects in pads(args.lef, args.macro, args.layer).items():
        currents = [0.0] * len(rects)
        with open(need(Path(args.signoff) / f"ir/{net}.current.csv"), newline="") as stream:
            reader = csv.reader(stream)
            next(reader, None)
            for row in reader:
                try:
                    ends = ((row[0].strip(), float(row[1]), float(row[2])), (row[3].strip(), float(row[4]), float(row[5])))
                    amps = abs(float(row[6]))
                except (IndexError, ValueError):
                    raise CannotRun(f"{args.signoff}/ir/{net}.current.csv: a row is not understood: {','.join(row)}")
                for index, rect in enumerate(rects):
                    within = [layer == args.layer and inside(rect, x, y) for layer, x, y in ends]
                    if within[0] != within[1]:
                        currents[index] += amps
        for index, (rect, amps) in enumerate(zip(rects, currents)):
            if amps <= 0:
                raise CannotRun(f"{net} pad {index} at x {rect[0]:g} carries no current in the grid analysis")
            lines.append(f"{net}{index:<3}{rect[0]:10.2f}{rect[2]:10.2f}{1e3 * amps:10.2f}{1e3 * LOAD * amps:10.2f}")
        total = 1e3 * sum(currents)
        lines.append(f"{net} all{'':17}{total:10.2f}{LOAD * total:10.2f}")
        if abs(total - rail_ma) > 0.02 * rail_ma:
            raise CannotRun(f"{net} pads carry {total:.2f} mA, the load {rail_ma:.2f} mA")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"tap_currents: cannot run: {error}", file=sys.stderr)
        sys.exit(1)
