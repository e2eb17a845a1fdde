#!/usr/bin/env python3
"""Write the generated vias of a DEF as plain shapes, so that no reader needs their generate rule."""

import argparse
import re
import sys
from pathlib import Path

PARAMETERS = re.compile(
    r"\+ VIARULE (?P<rule>\S+)\s+\+ CUTSIZE (?P<cut>\d+ \d+)\s+\+ LAYERS (?P<layers>\S+ \S+ \S+)\s+"
    r"\+ CUTSPACING (?P<spacing>\d+ \d+)\s+\+ ENCLOSURE (?P<enclosure>\d+ \d+ \d+ \d+)"
    r"(?P<rest>(?:\s+\+ (?:ROWCOL|ORIGIN|OFFSET) [-\d ]+?)*)\s*;"
)


def numbers(text):
    return [int(value) for value in text.split()]


def shapes(match):
    """RECT statements for one generated via, in DEF's own convention: the cut array centred on the origin."""
    cut_w, cut_h = numbers(match["cut"])
    bottom, cut_layer, top = match["layers"].split()
    space_x, space_y = numbers(match["spacing"])
    bottom_x, bottom_y, top_x, top_y = numbers(match["enclosure"])
    rows, columns = 1, 1
    origin = (0, 0)
    offsets = (0, 0, 0, 0)
    for keyword, values in re.findall(r"\+ (ROWCOL|ORIGIN|OFFSET) ([-\d ]+)", match["rest"]):
        if keyword == "ROWCOL":
            rows, columns = numbers(values)
        elif keyword == "ORIGIN":
            origin = tuple(numbers(values))
        else:
            offsets = tuple(numbers(values))
    width = columns * cut_w + (columns - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    if width % 2 or height % 2:
        raise ValueError(f"cut array of {width} x {height} has no centre on the grid")
    x0 = origin[0] - width // 2
    y0 = origin[1] - height // 2

    def rect(layer, box):
        return f"\n      + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"

    text = rect(bottom, (x0 - bottom_x + offsets[0], y0 - bottom_y + offsets[1],
                         x0 + width + bottom_x + offsets[0], y0 + height + bottom_y + offsets[1]))
    text += rect(top, (x0 - top_x + offsets[2], y0 - top_y + offsets[3],
                       x0 + width + top_x + offsets[2], y0 + height + top_y + offsets[3]))
    for row in range(rows):
        for column in range(columns):
            x = x0 + column * (cut_w + space_x)
            y = y0 + row * (cut_h + space_y)
            text += rect(cut_layer, (x, y, x + cut_w, y + cut_h))
    return text + " ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rule", action="append", required=True, help="generate rule whose vias are written out")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.input).read_text()
    start = text.find("\nVIAS ")
    end = text.find("\nEND VIAS", start)
    if start < 0 or end < 0:
        sys.exit(f"{args.input} has no VIAS section")
    section = text[start:end]

    count = 0

    def replace(match):
        nonlocal count
        if match["rule"] not in args.rule:
            return match.group(0)
        count += 1
        return shapes(match).lstrip()

    section = PARAMETERS.sub(replace, section)
    left = [rule for rule in args.rule if f"VIARULE {rule} " in section]
    if left:
        sys.exit(f"vias of {left[0]} are left in a form this script does not read")
    Path(args.output).write_text(text[:start] + section + text[end:])
    print(f"{count} vias of {', '.join(args.rule)} written as shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
