#!/usr/bin/env python3
"""Free spares near chosen registers, and the routed wiring of chosen nets, from a DEF."""

import argparse
import collections
import csv
import re
import sys

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_(c\d+)_tie_(\d+)$")
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    sys.exit(f"spare_survey: {message}")


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif master and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def wiring(body, dbu):
    """Length of routed wire by layer, in um, from a net's ROUTED statements."""
    length = collections.Counter()
    vias = collections.Counter()
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                break
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                if point is not None:
                    length[layer] += (abs(x - point[0]) + abs(y - point[1])) / dbu
                point = (x, y)
                index = tokens.index(")", index) + 1
                continue
            if token not in {"+", "SHAPE", "STRIPE", "MASK", "TAPER", "STYLE"} and not token.isdigit() and point is not None:
                vias[token] += 1
            index += 1
    return length, vias


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    dbu = int(units.group(1))
    outline = [int(value) / dbu for value in die.groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        if place:
            components[unescape(match.group(1))] = (match.group(2), int(place.group(1)) / dbu,
                                                     int(place.group(2)) / dbu, place.group(3))

    nets = {}
    pins_of = collections.defaultdict(dict)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    for entry in section.group(1).split(" ;\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            continue
        name = unescape(match.group(1))
        head, _, routes = match.group(2).partition("+ ROUTED")
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
        nets[name] = (pins, "ROUTED" + routes if routes else "")
        for inst, pin in pins:
            pins_of[inst][pin] = name
    return dbu, outline, components, nets, pins_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--covered", help="spare pins that another net's wiring covers (TSV: spare, pin, nets)")
    parser.add_argument("--near", action="append", default=[], metavar="NAME=REGEX",
                        help="registers whose centroid the spares are counted around")
    parser.add_argument("--radius", action="append", type=float, default=[])
    parser.add_argument("--net", action="append", default=[], help="nets whose wiring and loads are listed")
    parser.add_argument("--place", action="append", default=[], metavar="NAME=REGEX",
                        help="cells whose bounding box and centroid are listed")
    args = parser.parse_args()
    radii = args.radius or [200.0, 400.0]

    sizes = lef_sizes(args.lef)
    dbu, outline, components, nets, pins_of = read_def(args.def_path)

    def centre(name):
        master, x, y, orient = components[name]
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if orient in {"E", "W", "FE", "FW"}:
            width, height = height, width
        return x + width / 2, y + height / 2

    def matching(pattern):
        found = sorted(name for name in components if re.fullmatch(pattern, name))
        if not found:
            fail(f"no cell matches {pattern}")
        return found

    print(f"die outline ({outline[0]:.2f}, {outline[1]:.2f}) to ({outline[2]:.2f}, {outline[3]:.2f}) um")

    # Positions
    for entry in args.place + args.near:
        label, pattern = entry.split("=", 1)
        points = [centre(name) for name in matching(pattern)]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        print(f"\n{label}: {len(points)} cells, centres x {min(xs):.2f} to {max(xs):.2f}, y {min(ys):.2f} to {max(ys):.2f}, "
              f"centroid ({sum(xs) / len(xs):.2f}, {sum(ys) / len(ys):.2f}) um")
        if len(points) <= 12:
            for name, (x, y) in zip(matching(pattern), points):
                print(f"  {name:44} ({x:.2f}, {y:.2f})")

    # Free spares
    covered = collections.defaultdict(list)
    if args.covered:
        with open(args.covered) as stream:
            for row in csv.reader(stream, delimiter="\t"):
                if len(row) >= 2 and row[0] != "spare":
                    covered[row[0]].append(f"{row[1]} ({row[2] if len(row) > 2 else ''})")
    tie_nets = {pins_of[name].get("L_LO") for name in components if TIE.match(name)} - {None}
    if not tie_nets:
        fail("no spare tie net found")

    spares = {}
    states = collections.Counter()
    by_kind = collections.defaultdict(collections.Counter)
    for name in components:
        match = SPARE.match(name)
        if not match or TIE.match(name):
            continue
        cluster, kind = match.group(1), match.group(2)
        pins = pins_of.get(name, {})
        outputs = {pin: net for pin, net in pins.items() if pin in OUTPUTS}
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUTS}
        if kind == "flop":
            free = inputs.get("D") in tie_nets
        else:
            loaded = any(len(nets[net][0]) > 1 for net in outputs.values())
            free = not loaded and all(net in tie_nets for net in inputs.values())
        if not free:
            state = "taken"
        elif covered.get(name):
            state = "covered"
        else:
            state = "free"
            spares[name] = (cluster, kind, centre(name))
        states[state] += 1
        by_kind[kind][state] += 1
    print(f"\nspares: {sum(states.values())}, taken {states['taken']}, free with a pin covered {states['covered']}, "
          f"free and uncovered {states['free']}")
    print(f"  {'kind':8} {'cells':>5} {'taken':>5} {'covered':>7} {'free':>5}")
    for kind in sorted(by_kind):
        counts = by_kind[kind]
        print(f"  {kind:8} {sum(counts.values()):5} {counts['taken']:5} {counts['covered']:7} {counts['free']:5}")

    for entry in args.near:
        label, pattern = entry.split("=", 1)
        points = [centre(name) for name in matching(pattern)]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        for radius in radii:
            near = {name: value for name, value in spares.items()
                    if abs(value[2][0] - cx) + abs(value[2][1] - cy) <= radius}
            kinds = collections.Counter(value[1] for value in near.values())
            print(f"\nfree spares, pins uncovered, within {radius:.0f} um of {label} ({cx:.2f}, {cy:.2f}): {len(near)}")
            print("  by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
            clusters = collections.defaultdict(list)
            for name, (cluster, kind, point) in near.items():
                clusters[cluster].append((kind, point, name))
            for cluster in sorted(clusters, key=lambda c: min(abs(p[0] - cx) + abs(p[1] - cy) for _, p, _ in clusters[c])):
                entries = clusters[cluster]
                x = sum(point[0] for _, point, _ in entries) / len(entries)
                y = sum(point[1] for _, point, _ in entries) / len(entries)
                counts = collections.Counter(kind for kind, _, _ in entries)
                print(f"  {cluster} at ({x:.2f}, {y:.2f}), {abs(x - cx) + abs(y - cy):.0f} um: "
                      + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
                if radius == max(radii):
                    for kind, point, name in sorted(entries, key=lambda entry: entry[2]):
                        print(f"    {name:24} ({point[0]:.2f}, {point[1]:.2f}) "
                              f"{abs(point[0] - cx) + abs(point[1] - cy):.0f} um")

    # Nets
    for name in args.net:
        if name not in nets:
            fail(f"no net {name}")
        pins, routes = nets[name]
        length, vias = wiring(routes, dbu)
        total = sum(length.values())
        upper = {layer: value for layer, value in length.items() if LAYERS.index(layer) > LAYERS.index("Metal4")}
        print(f"\nnet {name}: {total:.1f} um routed, "
              + ", ".join(f"{layer} {length[layer]:.1f}" for layer in LAYERS if length[layer])
              + f"; above Metal4: {'yes, ' + ', '.join(upper) if upper else 'no'}; vias "
              + ", ".join(f"{via} {count}" for via, count in sorted(vias.items())))
        for inst, pin in pins:
            where = ""
            if inst in components:
                x, y = centre(inst)
                where = f" {components[inst][0]} at ({x:.2f}, {y:.2f})"
            print(f"  {inst}/{pin}{where}")


if __name__ == "__main__":
    main()
