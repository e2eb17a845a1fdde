#!/usr/bin/env python3
"""Static IR drop and supply current density of the whole block at 1.25 times the peak load."""

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np

LOAD = 1.25
DROP_LIMIT_MV = 24.0
DENSITY_SHARE = 0.70
SUPPLY_V = 1.2
RAILS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
CURRENT_COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path


def read_table(path, columns):
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if tuple(header) != columns:
            raise CannotRun(f"{path}: expected the columns {', '.join(columns)}, found {', '.join(header)}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append([row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5])]
                            if len(columns) == 6 else
                            [row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])])
            except (IndexError, ValueError):
                raise CannotRun(f"{path}: line {number} is not understood: {','.join(row)}")
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return rows


# LEF

def read_lef(paths):
    """Layers with their DC current limit, vias with their cut count, macros with size and supply pins."""
    layers, vias, macros = {}, {}, {}
    for path in paths:
        block = None
        for line in need(path).read_text().splitlines():
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if ";" in words:
                    continue
                if key == "LAYER":
                    block = ("layer", words[1])
                    layers[words[1]] = {"type": None, "limit": None}
                elif key == "VIA" and len(words) >= 2:
                    block = ("via", words[1])
                    vias[words[1]] = {}
                    via_layer = None
                elif key == "MACRO":
                    block = ("macro", words[1])
                    macros[words[1]] = {"size": None, "class": "", "pins": defaultdict(list)}
                    pin = use = cut_layer = None
                continue
            kind, name = block
            if key == "END" and words[1:2] == [name]:
                block = None
            elif kind == "layer" and key == "TYPE":
                layers[name]["type"] = words[1].upper()
            elif kind == "layer" and key == "DCCURRENTDENSITY" and words[1].upper() == "AVERAGE":
                layers[name]["limit"] = float(words[2])
            elif kind == "via" and key == "LAYER":
                via_layer = words[1]
                vias[name][via_layer] = []
            elif kind == "via" and key == "RECT":
                vias[name][via_layer].append([float(word) for word in words[1:5]])
            elif kind == "macro":
                macro = macros[name]
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN" and (float(words[1]) or float(words[2])):
                    raise CannotRun(f"{path}: macro {name} has its origin away from its corner")
                elif key == "CLASS":
                    macro["class"] = " ".join(words[1:-1]).upper()
                elif key == "PIN":
                    pin, use = words[1], None
                elif key == "USE" and pin:
                    use = words[1].upper()
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
                elif key == "LAYER" and pin:
                    cut_layer = words[1]
                elif key == "RECT" and pin and use in ("POWER", "GROUND"):
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                    macro["pins"][pin].append((cut_layer, *numbers[:4]))
    return layers, vias, macros


# DEF

def place(rect, origin, orient, size):
    """A macro-relative rectangle in the design's coordinates."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise CannotRun(f"a macro placed {orient} is turned by 90 degrees, which this check does not handle")
    return x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]


def from_rects(name, rects, where, stack):
    """A via drawn as rectangles: its three layers from the bottom up, cut count and metal pads.
    The rectangles can come in any layer order (the router writes the cut last), so we sort
    them by the technology's layer stack and insist on metal, cut, metal."""
    if len(rects) != 3 or not all(layer in stack for layer in rects):
        raise CannotRun(f"{where}: via {name} is not drawn on three layers of the technology")
    layers = sorted(rects, key=list(stack).index)
    if [stack[layer]["type"] for layer in layers] != ["ROUTING", "CUT", "ROUTING"]:
        raise CannotRun(f"{where}: via {name} is not a cut between two metal layers")
    pads = {layer: (min(rect[0] for rect in rects[layer]), min(rect[1] for rect in rects[layer]),
                    max(rect[2] for rect in rects[layer]), max(rect[3] for rect in rects[layer]))
            for layer in (layers[0], layers[2])}
    return {"layers": tuple(layers), "cuts": len(rects[layers[1]]), "pads": pads}


def read_def(path, lef_vias, macros, stack):
    text = need(path).read_text()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / unit for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section.group(1), re.M):
        components[name.replace("\\", "")] = (master, (int(x) / unit, int(y) / unit), orient)

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words:
            continue
        name = words[1]
        if "PATTERN" in words:
            raise CannotRun(f"{path}: via {name} has a cut pattern, whose cuts this check cannot count")
        if "VIARULE" in words:
            def numbers(key, count, default=None):
                if key not in words:
                    return default
                return [int(word) / unit for word in words[words.index(key) + 1:words.index(key) + 1 + count]]
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            cut_x, cut_y = numbers("CUTSIZE", 2)
            space_x, space_y = numbers("CUTSPACING", 2)
            rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]) \
                if "ROWCOL" in words else (1, 1)
            bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
            origin_x, origin_y = numbers("ORIGIN", 2, [0.0, 0.0])
            shift = numbers("OFFSET", 4, [0.0] * 4)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            pads = {bottom: (origin_x + shift[0] - half_x - bottom_x, origin_y + shift[1] - half_y - bottom_y,
                             origin_x + shift[0] + half_x + bottom_x, origin_y + shift[1] + half_y + bottom_y),
                    top: (origin_x + shift[2] - half_x - top_x, origin_y + shift[3] - half_y - top_y,
                          origin_x + shift[2] + half_x + top_x, origin_y + shift[3] + half_y + top_y)}
            vias[name] = {"layers": (bottom, cut, top), "cuts": rows * columns, "pads": pads}
        else:
            rects = defaultdict(list)
            for layer, *corners in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
                rects[layer].append([int(value) / unit for value in corners])
            vias[name] = from_rects(name, rects, path, stack)
    for name, via in lef_vias.items():
        if name not in vias:
            vias[name] = from_rects(name, via, "the LEF", stack)

    wires, cell_pins, cuts, pin_nets = defaultdict(list), defaultdict(list), defaultdict(list), {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no SPECIALNETS section")
    if re.search(r"\+ (?:RECT|POLYGON|VIA) | DO \d+ BY ", section.group(1)):
        raise CannotRun(f"{path}: its supply wiring holds rectangles, polygons or via arrays, which this check does not read")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        for pin in re.findall(r"\( \* (\S+) \)", entry):
            pin_nets[pin] = net
        statements = re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ \S+ \S+ )*((?:\( [^)]* \) ?)+(?:\S+)?)", entry)
        if len(statements) != len(re.findall(r"\b(?:ROUTED|NEW) ", entry)):
            raise CannotRun(f"{path}: a supply wire of {net} is not understood")
        for layer, width, points in statements:
            coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            half = int(width) / unit / 2
            x, y = (int(value) / unit for value in coordinates[0])
            tail = points.split(")")[-1].strip()
            if tail:
                if tail not in vias:
                    raise CannotRun(f"{path}: via {tail} of {net} is defined nowhere")
                via = vias[tail]
                pads = {layer: (x + x0, y + y0, x + x1, y + y1) for layer, (x0, y0, x1, y1) in via["pads"].items()}
                wires[net] += [(layer, *pad) for layer, pad in pads.items()]
                box = [min(pad[i] for pad in pads.values()) for i in (0, 1)] + [max(pad[i] for pad in pads.values()) for i in (2, 3)]
                cuts[net].append((via["layers"], box, via["cuts"]))
                continue
            for end in coordinates[1:]:
                x1 = x if end[0] == "*" else int(end[0]) / unit
                y1 = y if end[1] == "*" else int(end[1]) / unit
                wires[net].append((layer, min(x, x1) - half, min(y, y1) - half, max(x, x1) + half, max(y, y1) + half))
                x, y = x1, y1

    for name, (master, origin, orient) in components.items():
        macro = macros.get(master)
        if not macro or not macro["pins"]:
            continue
        shapes = cell_pins if macro["class"].startswith("CORE") else wires
        for pin, rects in macro["pins"].items():
            if pin in pin_nets:
                for layer, *rect in rects:
                    shapes[pin_nets[pin]].append((layer, *place(rect, origin, orient, macro["size"])))

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        net = re.search(r"\+ NET (\S+)", entry)
        if not net or net.group(1) not in RAILS:
            continue
        for port in re.split(r"\+ PORT\b", entry):
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", port)
            rects = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
            if not rects:
                continue
            if not placed or placed.group(3) not in ("N", "S", "E", "W"):
                raise CannotRun(f"{path}: a pin of {net.group(1)} is not placed in a way this check reads")
            x, y = (int(value) / unit for value in placed.groups()[:2])
            for layer, *corners in rects:
                x0, y0, x1, y1 = (int(value) / unit for value in corners)
                turn = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (y0, -x1, y1, -x0), "W": (-y1, x0, -y0, x1)}
                left, low, right, high = turn[placed.group(3)]
                wires[net.group(1)].append((layer, x + left, y + low, x + right, y + high))
    return {"die": die, "components": components, "wires": wires, "cell_pins": cell_pins, "cuts": cuts}


# Current density

class Shapes:
    """Supply shapes and vias of one net, bucketed on a coarse grid for lookup by point."""

    STEP = 20.0
    REACH = 10.0

    def __init__(self, wires, cell_pins, vias):
        self.wires, self.vias, self.via_list = defaultdict(list), defaultdict(list), vias
        for shapes, in_cell in ((wires, False), (cell_pins, True)):
            for layer, *box in shapes:
                for cell in self.cells(box):
                    self.wires[layer, cell].append((*box, in_cell))
        for index, (layers, box, _) in enumerate(vias):
            for cell in self.cells(box):
                self.vias[layers[0], layers[2], cell].append(index)

    def cells(self, box):
        for i in range(int(box[0] // self.STEP), int(box[2] // self.STEP) + 1):
            for j in range(int(box[1] // self.STEP), int(box[3] // self.STEP) + 1):
                yield i, j

    def cell(self, x, y):
        return int(x // self.STEP), int(y // self.STEP)

    @staticmethod
    def holds(box, x0, y0, x1, y1):
        return (box[0] - 1e-3 <= min(x0, x1) and max(x0, x1) <= box[2] + 1e-3
                and box[1] - 1e-3 <= min(y0, y1) and max(y0, y1) <= box[3] + 1e-3)

    def width(self, layer, x0, y0, x1, y1):
        """Width of the widest shape that holds the whole segment, since overlapping shapes conduct
        together, and whether only standard cells' own pins hold it. A segment that crosses from one
        shape into another, as inside a cell's pin, takes the narrower of the widest shapes at its ends."""
        held = []
        for box in self.wires[layer, self.cell((x0 + x1) / 2, (y0 + y1) / 2)]:
            if self.holds(box, x0, y0, x1, y1):
                across_x, across_y = box[2] - box[0], box[3] - box[1]
                held.append((across_y if y0 == y1 and x0 != x1 else across_x if x0 == x1 and y0 != y1 else min(across_x, across_y), box[4]))
        if held:
            return max(width for width, _ in held), all(in_cell for _, in_cell in held)
        ends = [[(min(box[2] - box[0], box[3] - box[1]), box[4]) for box in self.wires[layer, self.cell(x, y)] if self.holds(box, x, y, x, y)]
                for x, y in ((x0, y0), (x1, y1))]
        if not all(ends):
            return None, False
        return min(max(ends[0])[0], max(ends[1])[0]), all(in_cell for _, in_cell in ends[0] + ends[1])

    def via(self, bottom, top, x0, y0, x1, y1):
        """The via nearest to both nodes. The solver joins a via to the nearest node of each
        layer's shape, which can lie a few microns outside the via's own pads."""
        found = []
        for index in set(self.vias[bottom, top, self.cell(x0, y0)] + self.vias[bottom, top, self.cell(x1, y1)]):
            box = self.via_list[index][1]
            off = sum(max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) for x, y in ((x0, y0), (x1, y1)))
            found.append((off, index))
        best = min(found, default=None)
        return best[1] if best and best[0] <= self.REACH else None


def densities(level, layout, tables, layers, scale):
    """Rows of (layer, kind, x0, y0, x1, y1, share of the DC limit) at 1.25 times load."""
    rows, unmatched = [], []
    for net in RAILS:
        shapes = Shapes(layout["wires"][net], layout["cell_pins"][net], layout["cuts"][net])
        through = defaultdict(float)
        for bottom, x0, y0, top, x1, y1, amperes in tables[net]:
            milliamps = abs(amperes) * 1e3 * LOAD * scale
            if bottom == top:
                width, in_cell = shapes.width(bottom, x0, y0, x1, y1)
                if width is None or width <= 0:
                    unmatched.append(f"{net} {bottom} ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                rows.append((bottom, "cell pin" if in_cell else "wire", x0, y0, x1, y1, milliamps / width / layers[bottom]["limit"]))
            else:
                index = shapes.via(bottom, top, x0, y0, x1, y1)
                if index is None:
                    unmatched.append(f"{net} {bottom} to {top} near ({x0}, {y0})")
                    continue
                through[index] += milliamps
        for index, milliamps in through.items():
            cut_layers, box, count = shapes.via_list[index]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            rows.append((cut_layers[1], "via", x, y, x, y, milliamps / count / layers[cut_layers[1]]["limit"]))
    if unmatched:
        raise CannotRun(f"{level}: {len(unmatched)} supply segments lie on no wire or via of the layout, first {unmatched[0]}")
    return rows


# Pictures

def colours(values, top):
    """Blue through green and yellow to red, with red at the limit and above."""
    stops = np.array([[40, 60, 200], [40, 180, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(values / top, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def picture(path, die, panels, top, pixel):
    """Panels stacked from the top down, each point painted with the worst value that falls on its pixel."""
    width, height = int(die[2] / pixel) + 1, int(die[3] / pixel) + 1
    image = np.full((0, width, 3), 255, dtype=np.uint8)
    for points in panels:
        worst = np.full((height, width), -1.0)
        if len(points):
            points = np.asarray(points)
            columns = np.clip((points[:, 0] / pixel).astype(int), 0, width - 1)
            lines = np.clip((points[:, 1] / pixel).astype(int), 0, height - 1)
            np.maximum.at(worst, (lines, columns), points[:, 2])
        panel = colours(worst, top)
        panel[worst < 0] = (235, 235, 235)
        image = np.concatenate([np.full((4, width, 3), 255, dtype=np.uint8), panel, image])
    write_png(path, image)


# Report

def figure(report, key, path):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)) or value <= 0:
        raise CannotRun(f"{path} has no figure {key}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--master", default="ec_band", help="the partition's module")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then macro LEFs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pictures", required=True, help="folder for ir_map.png and em_map.png")
    parser.add_argument("--load-mw", type=float,
                        help="a higher peak in another mode: the functional run's drops and currents are scaled "
                             "by this load over the top's power_mw, an estimate")
    parser.add_argument("--load-name", default="another mode's", help="the mode of --load-mw, for the report")
    args = parser.parse_args()

    layers, lef_vias, macros = read_lef(args.lef)
    for name, layer in layers.items():
        if layer["type"] in ("ROUTING", "CUT") and layer["limit"] is None and re.match(r"(Metal|TopMetal|Via|TopVia)\d", name):
            raise CannotRun(f"{args.lef[0]}: {name} has no DCCURRENTDENSITY")
    top, band = Path(args.top), Path(args.partition)
    top_layout = read_def(top / "layout/final.def", lef_vias, macros, layers)
    band_layout = read_def(band / "layout/final.def", lef_vias, macros, layers)
    copies = sorted(name for name, (master, _, _) in top_layout["components"].items() if master == args.master)
    if not copies:
        raise CannotRun(f"{top}/layout/final.def places no {args.master}")

    # Power of each copy against the partition's own run
    band_report = band / "report.json"
    band_mw = figure(json.loads(need(band_report).read_text()), "power_mw", band_report)
    copy_mw = {}
    with open(need(top / "power/instances.tsv")) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not {"instance", "total_w"} <= set(reader.fieldnames or []):
            raise CannotRun(f"{top}/power/instances.tsv has no instance and total_w columns")
        for row in reader:
            if row.get("instance") in copies:
                copy_mw[row["instance"]] = band_mw + 1e3 * float(row["total_w"])
    if set(copy_mw) != set(copies):
        raise CannotRun(f"{top}/power/instances.tsv lacks {', '.join(sorted(set(copies) - set(copy_mw)))}")
    scale = {name: copy_mw[name] / band_mw for name in copies}

    # Another mode's peak, by scaling the functional run
    global LOAD
    heading = "Loads are 1.25 times the peak-load power."
    if args.load_mw is not None:
        top_report = top / "report.json"
        top_mw = figure(json.loads(need(top_report).read_text()), "power_mw", top_report)
        if args.load_mw <= 0:
            raise CannotRun(f"--load-mw {args.load_mw} is no load")
        LOAD = 1.25 * args.load_mw / top_mw
        heading = (f"Loads are 1.25 times the {args.load_name} peak of {args.load_mw:.2f} mW, an estimate: the "
                   f"functional run's drops and currents ({top_mw:.2f} mW) scaled by {args.load_mw / top_mw:.4f}.")

    # Drops, each level in its own run at 1.0 times load
    lines = [f"{heading} Partition run {band_mw:.2f} mW, copies at the top "
             + ", ".join(f"{name} {copy_mw[name]:.2f} mW" for name in copies) + ".", ""]
    lines.append(f"{'rail':6}{'top cells':>11}{'worst feed':>12}{'partition':>11}{'composed':>10}{'limit':>8}  worst at")
    failed, ir_panels = [], []
    for net in RAILS:
        drop = (lambda volts: SUPPLY_V - volts) if net == "VDD" else (lambda volts: volts)
        top_rows = read_table(top / f"ir/{net}.voltage.csv", VOLTAGE_COLUMNS)
        band_rows = read_table(band / f"ir/{net}.voltage.csv", VOLTAGE_COLUMNS)
        if min(drop(row[5]) for row in top_rows + band_rows) < -1e-6:
            raise CannotRun(f"{net}: a voltage lies beyond the {SUPPLY_V if net == 'VDD' else 0} V supply")
        feed = {name: max((drop(row[5]) for row in top_rows if row[0].replace("\\", "") == name), default=None) for name in copies}
        if None in feed.values():
            raise CannotRun(f"{top}/ir/{net}.voltage.csv has no voltage at {[name for name in copies if feed[name] is None][0]}")
        top_cells = [row for row in top_rows if row[0].replace("\\", "") not in copies]
        top_worst = max(top_cells, key=lambda row: drop(row[5]))
        band_worst = max(band_rows, key=lambda row: drop(row[5]))
        composed = {name: feed[name] + scale[name] * drop(band_worst[5]) for name in copies}
        worst_copy = max(composed, key=composed.get)
        worst = max(drop(top_worst[5]), composed[worst_copy])
        where = (f"{top_worst[0]} ({top_worst[3]:g}, {top_worst[4]:g})" if drop(top_worst[5]) >= composed[worst_copy]
                 else f"{worst_copy}/{band_worst[0]} ({band_worst[3]:g}, {band_worst[4]:g} in the partition)")
        mv = 1e3 * LOAD
        lines.append(f"{net:6}{mv * drop(top_worst[5]):9.2f}mV{mv * feed[worst_copy]:10.2f}mV{mv * scale[worst_copy] * drop(band_worst[5]):9.2f}mV"
                     f"{mv * worst:8.2f}mV{DROP_LIMIT_MV:6.1f}mV  {where}")
        if mv * worst > DROP_LIMIT_MV:
            failed.append(f"{net} drop {mv * worst:.2f} mV over {DROP_LIMIT_MV} mV")

        points = [(row[3], row[4], mv * drop(row[5])) for row in top_cells]
        for name in copies:
            master, origin, orient = top_layout["components"][name]
            size = macros[master]["size"] if master in macros else None
            if size is None:
                raise CannotRun(f"no LEF gives the size of {master}")
            for row in band_rows:
                x, y, _, _ = place((row[3], row[4], row[3], row[4]), origin, orient, size)
                points.append((x, y, mv * (feed[name] + scale[name] * drop(row[5]))))
        ir_panels.append(points)

    # Current density at both levels
    # A standard cell's own pin carries only that cell's current, which the library answers for, so
    # its segments are listed apart and not judged.
    worst_by_layer, em_points = {}, []
    for level, folder, layout, factor in (("top", top, top_layout, 1.0), ("partition", band, band_layout, max(scale.values()))):
        tables = {net: read_table(folder / f"ir/{net}.current.csv", CURRENT_COLUMNS) for net in RAILS}
        for layer, kind, x0, y0, x1, y1, share in densities(level, layout, tables, layers, factor):
            key = (level, layer, kind == "cell pin")
            if key not in worst_by_layer or share > worst_by_layer[key][0]:
                worst_by_layer[key] = (share, kind, x0, y0, x1, y1)
            if kind == "cell pin":
                continue
            if level == "top":
                em_points.append(((x0 + x1) / 2, (y0 + y1) / 2, share))
                continue
            for name in copies:
                master, origin, orient = top_layout["components"][name]
                x, y, _, _ = place(((x0 + x1) / 2, (y0 + y1) / 2) * 2, origin, orient, macros[master]["size"])
                em_points.append((x, y, share * scale[name] / factor))
    lines += ["", f"{'level':11}{'layer':11}{'of limit':>9}{'allowed':>9}  worst at"]
    order = list(layers)
    for (level, layer, in_cell), (share, kind, x0, y0, x1, y1) in sorted(worst_by_layer.items(),
                                                                        key=lambda item: (item[0][0], item[0][2], order.index(item[0][1]))):
        where = f"({x0:g}, {y0:g})" + (f" to ({x1:g}, {y1:g})" if kind != "via" else "")
        allowed = "-" if in_cell else f"{100 * DENSITY_SHARE:.0f}%"
        lines.append(f"{level:11}{layer:11}{100 * share:8.1f}%{allowed:>9}  {kind} {where}")
        if share >= DENSITY_SHARE and not in_cell:
            failed.append(f"{level} {layer} at {100 * share:.1f}% of its DC limit")

    die = top_layout["die"]
    picture(Path(args.pictures) / "ir_map.png", die, ir_panels, DROP_LIMIT_MV, 4.0)
    picture(Path(args.pictures) / "em_map.png", die, [em_points], DENSITY_SHARE, 4.0)
    lines += ["", "ir_map.png: VDD above VSS, each supply pin coloured from 0 to 24 mV.",
              "em_map.png: both levels, each supply segment coloured from 0 to 70% of its DC limit.",
              "Segments inside standard cells' own pins are listed without a limit.", ""]
    lines.append("FAIL: " + "; ".join(failed) if failed else "PASS")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ir_em: cannot run: {error}", file=sys.stderr)
        sys.exit(1)
