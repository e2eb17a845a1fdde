#!/usr/bin/env python3
"""Fingerprint of a level's floorplan from its DEF, and a DEF held to such a fingerprint."""

import argparse
import hashlib
import json
import os
import re
import shlex
import sys
from collections import Counter

GENERATOR = "scripts/floorplan_fingerprint.py"

# Sections that end with END NAME
SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT",
}
READ = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
REQUIRED = ("COMPONENTS", "PINS", "SPECIALNETS")

# Macros are the SRAMs and the partition. The kit has no tap cell, so a
# master is taken as one only by its name; the supply pins are the taps.
MACRO_MASTERS = r"^(RM_IHPSG13_\w+|ec_band)$"
TAP_MASTERS = r"(?i)tap"

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_KEYS = {
    "EEQMASTER", "GENERATE", "SOURCE", "FOREIGN", "PLACED", "FIXED", "COVER", "UNPLACED", "MASKSHIFT",
    "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY",
}
PIN_KEYS = {
    "NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PORT",
    "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER", "ANTENNAPINPARTIALMETALAREA",
    "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
    "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
}
NET_SKIPPED = {"SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "VOLTAGE"}


class Fault(Exception):
    pass


def strip_comment(line):
    return re.sub(r"(^|\s)#.*$", "", line)


def statements(path, entries, section):
    """Split (line, words) entries into statements, each with its first line."""
    found = []
    words = []
    start = None
    for number, line_words in entries:
        for word in line_words:
            if start is None:
                start = number
            if word == ";":
                found.append((start, words))
                words = []
                start = None
            else:
                words.append(word)
    if words and words != ["END", "DESIGN"]:
        raise Fault(f"{path}:{start}: unterminated statement in {section}")
    return found


def read_sections(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    top = []
    sections = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = strip_comment(line).split()
            if not words:
                continue
            if current is None:
                if words[0] in SECTIONS and (len(words) == 1 or words[1] == ";" or words[1].isdigit()):
                    current = words[0]
                    if current in sections:
                        raise Fault(f"{path}:{number}: a second {current} section")
                    count = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    sections[current] = {"line": number, "count": count, "entries": []}
                else:
                    top.append((number, words))
            elif words[:2] == ["END", current]:
                current = None
            elif current in READ:
                sections[current]["entries"].append((number, words))
    if current is not None:
        raise Fault(f"{path}: section {current} from line {sections[current]['line']} has no END {current}")
    for name in READ & set(sections):
        section = sections[name]
        section["statements"] = statements(path, section["entries"], name)
        if section["count"] is not None and len(section["statements"]) != section["count"]:
            raise Fault(f"{path}:{section['line']}: {name} says {section['count']}, "
                        f"{len(section['statements'])} statements read")
    return statements(path, top, "the design"), sections


class Cursor:
    """Words of one statement, read in order."""

    def __init__(self, path, line, words, section):
        self.where = f"{path}:{line}"
        self.words = words
        self.section = section
        self.index = 0

    def done(self):
        return self.index >= len(self.words)

    def peek(self, offset=0):
        index = self.index + offset
        return self.words[index] if index < len(self.words) else None

    def take(self):
        if self.done():
            self.fail("ends early")
        word = self.words[self.index]
        self.index += 1
        return word

    def expect(self, word):
        if self.take() != word:
            self.fail(f"wanted '{word}' at word {self.index}")

    def number(self):
        word = self.take()
        if not re.fullmatch(r"-?\d+", word):
            self.fail(f"'{word}' is not a whole number")
        return int(word)

    def point(self, previous=None):
        self.expect("(")
        values = []
        for axis in range(2):
            word = self.peek()
            if word == "*":
                if previous is None:
                    self.fail("'*' with no point before it")
                self.take()
                values.append(previous[axis])
            else:
                values.append(self.number())
        if self.peek() != ")":
            values.append(self.number())
        self.expect(")")
        return values

    def points(self):
        found = []
        while self.peek() == "(":
            found.append(self.point(found[-1] if found else None))
        return found

    def skip_clause(self):
        while not self.done() and self.peek() != "+":
            self.take()

    def fail(self, detail):
        text = " ".join(self.words[:12])
        raise Fault(f"{self.where}: unparsed {self.section} statement ({detail}): {text} ...")


def read_top(path, top):
    design = {"design": None, "units": None, "die_area": None, "rows": []}
    for line, words in top:
        if words[0] == "DESIGN" and len(words) == 2:
            design["design"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 4:
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            cursor = Cursor(path, line, words, "DIEAREA")
            cursor.take()
            design["die_area"] = cursor.points()
            if len(design["die_area"]) < 2 or not cursor.done():
                cursor.fail("wanted two or more points")
        elif words[0] == "ROW":
            cursor = Cursor(path, line, words, "ROW")
            cursor.take()
            cursor.take()
            site = cursor.take()
            x = cursor.number()
            y = cursor.number()
            orient = cursor.take()
            if orient not in ORIENTS:
                cursor.fail(f"'{orient}' is no orientation")
            count = [1, 1]
            step = [0, 0]
            if cursor.peek() == "DO":
                cursor.take()
                count[0] = cursor.number()
                cursor.expect("BY")
                count[1] = cursor.number()
                if cursor.peek() == "STEP":
                    cursor.take()
                    step = [cursor.number(), cursor.number()]
            if not cursor.done() and cursor.peek() != "+":
                cursor.fail("unexpected words after the row's step")
            design["rows"].append(f"{site} {x} {y} {orient} DO {count[0]} BY {count[1]} STEP {step[0]} {step[1]}")
    for key, label in (("design", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die_area", "DIEAREA")):
        if design[key] is None:
            raise Fault(f"{path} has no {label} statement")
    design["rows"].sort()
    return design


def rectangle(cursor):
    first, second = cursor.point(), cursor.point()
    return [min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1])]


# Vias
# A via generated from a rule and the same via written as rectangles give
# the same shapes, in half database units because a cut array may be centred
# on a half unit.
def via_shapes(path, line, words):
    cursor = Cursor(path, line, words, "VIAS")
    cursor.expect("-")
    name = cursor.take()
    shapes = []
    rule = {}
    while not cursor.done():
        cursor.expect("+")
        key = cursor.take()
        if key == "RECT":
            layer = cursor.take()
            if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                cursor.take()
                cursor.take()
                layer += f" MASK {cursor.take()}"
            shapes.append([layer] + [2 * value for value in rectangle(cursor)])
        elif key == "POLYGON":
            layer = cursor.take()
            shapes.append([layer, "POLYGON"] + [2 * value for point in cursor.points() for value in point])
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            values = []
            while not cursor.done() and cursor.peek() != "+":
                values.append(cursor.take())
            rule[key] = values
        else:
            cursor.fail(f"via key {key}")
    if rule:
        try:
            cut_w, cut_h = (int(value) for value in rule["CUTSIZE"])
            bottom, cut, top = rule["LAYERS"]
            space_x, space_y = (int(value) for value in rule["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
            rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in rule.get("OFFSET", ["0"] * 4)]
        except (KeyError, ValueError):
            cursor.fail("incomplete via rule parameters")
        width = columns * cut_w + (columns - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        x0, y0 = 2 * origin_x - width, 2 * origin_y - height
        x1, y1 = 2 * origin_x + width, 2 * origin_y + height
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                         (top, top_x, top_y, offsets[2], offsets[3])):
            shapes.append([layer, x0 - 2 * grow_x + 2 * shift_x, y0 - 2 * grow_y + 2 * shift_y,
                           x1 + 2 * grow_x + 2 * shift_x, y1 + 2 * grow_y + 2 * shift_y])
        for row in range(rows):
            for column in range(columns):
                cx = x0 + 2 * column * (cut_w + space_x)
                cy = y0 + 2 * row * (cut_h + space_y)
                shapes.append([cut, cx, cy, cx + 2 * cut_w, cy + 2 * cut_h])
    if not shapes:
        cursor.fail("no shapes")
    return name, sorted(shapes, key=json.dumps)


def read_components(path, section, macro_masters, tap_masters):
    macros = {}
    taps = []
    for line, words in section["statements"]:
        cursor = Cursor(path, line, words, "COMPONENTS")
        cursor.expect("-")
        name = cursor.take()
        master = cursor.take()
        place = None
        halo = None
        while not cursor.done():
            cursor.expect("+")
            key = cursor.take()
            if key not in COMPONENT_KEYS:
                cursor.fail(f"component key {key}")
            if key in PLACEMENTS:
                x, y = cursor.point()
                orient = cursor.take()
                if orient not in ORIENTS:
                    cursor.fail(f"'{orient}' is no orientation")
                place = [x, y, orient]
            elif key == "HALO":
                halo = []
                while not cursor.done() and cursor.peek() != "+":
                    halo.append(cursor.take())
            else:
                cursor.skip_clause()
        if macro_masters.search(master):
            macros[name] = {"master": master, "place": place}
            if halo:
                macros[name]["halo"] = " ".join(halo)
        elif tap_masters.search(master):
            taps.append(["cell", name, master] + (place or [None, None, None]))
    return macros, taps


def read_pins(path, section):
    pins = {}
    for line, words in section["statements"]:
        cursor = Cursor(path, line, words, "PINS")
        cursor.expect("-")
        name = cursor.take()
        pin = {"net": None, "direction": None, "use": None, "ports": []}
        port = None
        while not cursor.done():
            cursor.expect("+")
            key = cursor.take()
            if key not in PIN_KEYS:
                cursor.fail(f"pin key {key}")
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = cursor.take()
            elif key == "PORT" or (port is None and key in {"LAYER", "POLYGON", "VIA"} | PLACEMENTS):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                if key == "PORT":
                    continue
            if key in ("LAYER", "POLYGON"):
                layer = cursor.take()
                while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    layer += f" {cursor.take()} {cursor.take()}"
                if key == "LAYER":
                    port["shapes"].append([layer] + rectangle(cursor))
                else:
                    port["shapes"].append([layer, "POLYGON"] + [value for point in cursor.points() for value in point])
            elif key == "VIA":
                via = cursor.take()
                if cursor.peek() == "MASK":
                    via += f" {cursor.take()} {cursor.take()}"
                port["shapes"].append(["VIA " + via] + cursor.point())
            elif key in PLACEMENTS:
                x, y = cursor.point()
                orient = cursor.take()
                if orient not in ORIENTS:
                    cursor.fail(f"'{orient}' is no orientation")
                port["place"] = [x, y, orient]
            elif key not in ("NET", "DIRECTION", "USE"):
                cursor.skip_clause()
        if pin["net"] is None:
            cursor.fail("no NET")
        for port in pin["ports"]:
            port["shapes"].sort(key=json.dumps)
        pin["ports"].sort(key=json.dumps)
        pins[name] = pin
    return pins


def turned(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def supply_taps(pins):
    """Every shape of the supply pins, where the level's own grid is fed."""
    taps = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            if port["place"] is None:
                raise Fault(f"supply pin {name} has a port with no placement")
            x, y, orient = port["place"]
            for shape in port["shapes"]:
                if len(shape) != 5:
                    taps.append(["pin", pin["net"], shape[0], "shape"] + shape[1:])
                    continue
                first = turned(orient, shape[1], shape[2])
                second = turned(orient, shape[3], shape[4])
                taps.append(["pin", pin["net"], shape[0], min(first[0], second[0]) + x, min(first[1], second[1]) + y,
                             max(first[0], second[0]) + x, max(first[1], second[1]) + y])
    return taps


# Power grid
# Every wire and via of the special nets, by net, layer or via, and shape.
# A group's hash covers its elements in the order the DEF gives them, sorted.
def read_grid(path, section, via_definitions):
    groups = {}
    used_vias = set()

    def add(key, record, points):
        group = groups.setdefault(key, {"records": [], "points": []})
        group["records"].append(json.dumps(record))
        group["points"].extend(points)

    for line, words in section["statements"]:
        cursor = Cursor(path, line, words, "SPECIALNETS")
        cursor.expect("-")
        net = cursor.take()
        connections = []
        while cursor.peek() == "(":
            cursor.take()
            pair = []
            while cursor.peek() != ")":
                pair.append(cursor.take())
            cursor.take()
            connections.append(" ".join(pair))
            if cursor.peek() == "+" and cursor.peek(1) == "SYNTHESIZED":
                cursor.take()
                cursor.take()
        use = None
        status = None
        shape = None
        while not cursor.done():
            cursor.expect("+")
            key = cursor.take()
            if key == "USE":
                use = cursor.take()
            elif key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                status = key
                if key == "SHIELD":
                    status += " " + cursor.take()
                if cursor.peek() == "+" or cursor.done():
                    continue
                while True:
                    layer = cursor.take()
                    width = cursor.number()
                    options = {}
                    while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
                        cursor.take()
                        option = cursor.take()
                        options[option] = cursor.take()
                    sequence = []
                    points = []
                    previous = None
                    while not cursor.done() and cursor.peek() not in ("NEW", "+"):
                        if cursor.peek() == "(":
                            previous = cursor.point(previous)
                            sequence.append(previous)
                            points.append(previous[:2])
                        elif cursor.peek() == "MASK":
                            cursor.take()
                            sequence.append(["MASK", cursor.take()])
                        else:
                            via = cursor.take()
                            if previous is None:
                                cursor.fail(f"via {via} before any point")
                            element = [via]
                            if cursor.peek() in ORIENTS:
                                element.append(cursor.take())
                            if cursor.peek() == "DO":
                                for word in ("DO", "BY", "STEP"):
                                    cursor.expect(word)
                                    element += [word, cursor.take()]
                                    if word == "STEP":
                                        element.append(cursor.take())
                            sequence.append(element)
                            used_vias.add(via)
                    if not points:
                        cursor.fail(f"a {layer} wire with no point")
                    vias = [element[0] for element in sequence if isinstance(element[0], str) and element[0] != "MASK"]
                    kind = options.get("SHAPE", "unshaped")
                    if len(points) == 1 and len(vias) == 1:
                        key_name = f"{net} {vias[0]} {kind} vias"
                    elif not vias:
                        key_name = f"{net} {layer} {kind} wires"
                    else:
                        key_name = f"{net} {layer} {kind} paths"
                    add(key_name, [status, layer, width, sorted(options.items()), sequence], points)
                    if cursor.peek() != "NEW":
                        break
                    cursor.take()
            elif key == "SHAPE":
                shape = cursor.take()
            elif key == "MASK":
                cursor.take()
            elif key in ("RECT", "POLYGON"):
                layer = cursor.take()
                points = [rectangle(cursor)] if key == "RECT" else cursor.points()
                flat = [value for point in points for value in point]
                add(f"{net} {layer} {shape or 'unshaped'} {key.lower()}s", [status, layer, shape, flat],
                    [flat[i:i + 2] for i in range(0, len(flat), 2)])
            elif key == "VIA":
                via = cursor.take()
                orient = cursor.take() if cursor.peek() in ORIENTS else "N"
                points = cursor.points()
                used_vias.add(via)
                add(f"{net} {via} {shape or 'unshaped'} vias", [status, via, orient, shape, points], points)
            elif key in NET_SKIPPED:
                cursor.skip_clause()
            else:
                cursor.fail(f"special net key {key}")
        add(f"{net} net", [use, sorted(connections)], [])

    digests = {}
    for key, group in sorted(groups.items()):
        records = sorted(group["records"])
        entry = {"count": len(records), "sha256": hashlib.sha256("\n".join(records).encode()).hexdigest()}
        if group["points"]:
            xs = [point[0] for point in group["points"]]
            ys = [point[1] for point in group["points"]]
            entry["extent"] = [min(xs), min(ys), max(xs), max(ys)]
        digests[key] = entry
    vias = {}
    for name in sorted(used_vias):
        shapes = via_definitions.get(name, "defined in the LEF")
        vias[name] = hashlib.sha256(json.dumps(shapes).encode()).hexdigest()
    total = hashlib.sha256(json.dumps([digests, vias], sort_keys=True).encode()).hexdigest()
    return {"sha256": total, "groups": digests, "vias": vias}


def fingerprint(path, macro_pattern=MACRO_MASTERS, tap_pattern=TAP_MASTERS):
    top, sections = read_sections(path)
    for name in REQUIRED:
        if name not in sections:
            raise Fault(f"{path} has no {name} section")
    design = read_top(path, top)
    via_definitions = dict(via_shapes(path, line, words) for line, words in sections.get("VIAS", {}).get("statements", []))
    macros, tap_cells = read_components(path, sections["COMPONENTS"], re.compile(macro_pattern), re.compile(tap_pattern))
    pins = read_pins(path, sections["PINS"])
    grid = read_grid(path, sections["SPECIALNETS"], via_definitions)
    taps = sorted(tap_cells + supply_taps(pins), key=json.dumps)
    result = {
        "design": design["design"],
        "units": design["units"],
        "die_area": design["die_area"],
        "macro_masters": macro_pattern,
        "tap_masters": tap_pattern,
        "macros": dict(sorted(macros.items())),
        "pins": dict(sorted(pins.items())),
        "taps": taps,
        "rows": design["rows"],
        "grid": grid,
    }
    empty = [label for key, label in (("macros", f"macros (masters {macro_pattern})"), ("pins", "pins"),
                                     ("taps", "taps (tap cells or supply pins)"), ("rows", "rows"))
             if not result[key]]
    if not any(key.endswith(("wires", "paths", "rects", "polygons")) for key in grid["groups"]):
        empty.append("power grid wires")
    if empty:
        raise Fault(f"{path} has no {', no '.join(empty)}")
    return result


# Output
# One entry a line below the first levels, so that a change reads as a
# short diff.
EXPANDED = {(), ("macros",), ("pins",), ("taps",), ("rows",), ("grid",), ("grid", "groups"), ("grid", "vias")}


def dump(value, trail=(), depth=0):
    if trail not in EXPANDED or not value:
        return json.dumps(value)
    pad = " " * (depth + 1)
    if isinstance(value, dict):
        items = [f"{pad}{json.dumps(key)}: {dump(item, trail + (key,), depth + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "}"
    return "[\n" + ",\n".join(f"{pad}{dump(item, trail + ('',), depth + 1)}" for item in value) + "]"


def write(args):
    result = fingerprint(args.def_path)
    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
    source = "/".join(os.path.normpath(args.def_path).split(os.sep)[-2:])
    command = args.command or "python3 " + shlex.join([GENERATOR] + sys.argv[1:])
    generated = (f"Generated by {GENERATOR} from {source} (sha256 {digest}) with '{command}'. "
                 "Do not edit; write it again with that command.")
    text = dump(result)
    text = "{" + json.dumps("generated") + ": " + json.dumps(generated) + ",\n" + text[2:] + "\n"
    json.loads(text)
    temporary = args.output + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.output)
    print(f"floorplan fingerprint: {summary(result)} from {args.def_path} written to {args.output}")


def summary(result):
    units = result["units"]
    die = result["die_area"]
    return (f"{result['design']} die {(die[-1][0] - die[0][0]) / units:.2f} x {(die[-1][1] - die[0][1]) / units:.2f} um, "
            f"{len(result['pins'])} pins, {len(result['macros'])} macros, {len(result['taps'])} tap shapes, "
            f"{len(result['rows'])} rows, grid sha256 {result['grid']['sha256'][:12]}")


# Comparison
def microns(value, units):
    return f"{value / units:.3f}"


def place_text(place, units):
    if place is None:
        return "unplaced"
    x, y, orient = place
    return f"({microns(x, units)}, {microns(y, units)}) {orient}"


def shape_text(shape, units):
    layer = shape[0]
    values = shape[1:]
    if values and values[0] == "POLYGON":
        layer += " polygon"
        values = values[1:]
    return f"{layer} " + " ".join(microns(value, units) for value in values)


def tap_text(tap, units):
    if tap[0] == "cell":
        return f"tap cell {tap[1]} ({tap[2]}) at {place_text(tap[3:] if tap[3] is not None else None, units)}"
    if tap[3] == "shape":
        return f"tap {tap[1]} {tap[2]} " + " ".join(str(value) for value in tap[4:])
    x0, y0, x1, y1 = (microns(value, units) for value in tap[3:])
    return f"tap {tap[1]} {tap[2]} ({x0}, {y0}) to ({x1}, {y1})"


def compare_sets(found, wanted, describe, faults):
    found_count = Counter(json.dumps(item) for item in found)
    wanted_count = Counter(json.dumps(item) for item in wanted)
    for item in sorted(wanted_count - found_count):
        faults.append(f"{describe(json.loads(item))} is missing from the DEF")
    for item in sorted(found_count - wanted_count):
        faults.append(f"{describe(json.loads(item))} is not in the fingerprint")


def extent_text(entry, units):
    if "extent" not in entry:
        return f"{entry['count']}"
    x0, y0, x1, y1 = (microns(value, units) for value in entry["extent"])
    return f"{entry['count']} in x {x0} to {x1}, y {y0} to {y1}"


def compare_pin(name, have, want, units, faults):
    for key in ("net", "direction", "use"):
        if have[key] != want[key]:
            faults.append(f"pin {name} {key} {have[key]}, fingerprint {want[key]}")
    if have["ports"] == want["ports"]:
        return
    if len(have["ports"]) == 1 and len(want["ports"]) == 1:
        port, wanted_port = have["ports"][0], want["ports"][0]
        if port["place"] != wanted_port["place"]:
            faults.append(f"pin {name} at {place_text(port['place'], units)}, "
                          f"fingerprint {place_text(wanted_port['place'], units)}")
        if port["shapes"] != wanted_port["shapes"]:
            faults.append(f"pin {name} shapes {'; '.join(shape_text(shape, units) for shape in port['shapes'])}, "
                          f"fingerprint {'; '.join(shape_text(shape, units) for shape in wanted_port['shapes'])}")
        return

    def describe(port):
        count = len(port["shapes"])
        return f"pin {name} port at {place_text(port['place'], units)} with {count} shape{'s' if count != 1 else ''}"

    compare_sets(have["ports"], want["ports"], describe, faults)


def differences(found, wanted):
    faults = []
    units = wanted["units"]
    if found["design"] != wanted["design"]:
        faults.append(f"design {found['design']}, fingerprint {wanted['design']}")
    if found["units"] != units:
        faults.append(f"units {found['units']} a micron, fingerprint {units}")
    if found["die_area"] != wanted["die_area"]:
        die = [" ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in area)
               for area in (found["die_area"], wanted["die_area"])]
        faults.append(f"die area {die[0]}, fingerprint {die[1]}")

    # Macros
    for name in sorted(set(found["macros"]) | set(wanted["macros"])):
        have = found["macros"].get(name)
        want = wanted["macros"].get(name)
        if have is None:
            faults.append(f"macro {name} ({want['master']}) at {place_text(want['place'], units)} is missing from the DEF")
        elif want is None:
            faults.append(f"macro {name} ({have['master']}) at {place_text(have['place'], units)} is not in the fingerprint")
        else:
            if have["master"] != want["master"]:
                faults.append(f"macro {name} is a {have['master']}, fingerprint {want['master']}")
            if have["place"] != want["place"]:
                faults.append(f"macro {name} ({have['master']}) at {place_text(have['place'], units)}, "
                              f"fingerprint {place_text(want['place'], units)}")
            if have.get("halo") != want.get("halo"):
                faults.append(f"macro {name} halo {have.get('halo')}, fingerprint {want.get('halo')}")

    # Pins
    for name in sorted(set(found["pins"]) | set(wanted["pins"])):
        have = found["pins"].get(name)
        want = wanted["pins"].get(name)
        if have is None:
            faults.append(f"pin {name} is missing from the DEF")
        elif want is None:
            places = ", ".join(place_text(port["place"], units) for port in have["ports"])
            faults.append(f"pin {name} at {places} is not in the fingerprint")
        else:
            compare_pin(name, have, want, units, faults)

    # Taps and rows
    compare_sets(found["taps"], wanted["taps"], lambda tap: tap_text(tap, units), faults)
    compare_sets(found["rows"], wanted["rows"], lambda row: f"row {row}", faults)

    # Power grid
    have_grid = found["grid"]
    want_grid = wanted["grid"]
    for key in sorted(set(have_grid["groups"]) | set(want_grid["groups"])):
        have = have_grid["groups"].get(key)
        want = want_grid["groups"].get(key)
        if have == want:
            continue
        if have is None:
            faults.append(f"grid {key}: none in the DEF, fingerprint {extent_text(want, units)}")
        elif want is None:
            faults.append(f"grid {key}: {extent_text(have, units)}, none in the fingerprint")
        elif have["count"] != want["count"] or have.get("extent") != want.get("extent"):
            faults.append(f"grid {key}: {extent_text(have, units)}, fingerprint {extent_text(want, units)}")
        else:
            faults.append(f"grid {key}: {extent_text(have, units)} as in the fingerprint, but placed or sized "
                          f"otherwise (sha256 {have['sha256'][:12]} against {want['sha256'][:12]})")
    for name in sorted(set(have_grid["vias"]) | set(want_grid["vias"])):
        have = have_grid["vias"].get(name)
        want = want_grid["vias"].get(name)
        if have is None:
            faults.append(f"grid via {name} is not used in the DEF")
        elif want is None:
            faults.append(f"grid via {name} is not in the fingerprint")
        elif have != want:
            faults.append(f"grid via {name} has other shapes than in the fingerprint")
    if have_grid["sha256"] != want_grid["sha256"] and not any(fault.startswith("grid") for fault in faults):
        faults.append(f"grid sha256 {have_grid['sha256']}, fingerprint {want_grid['sha256']}")
    return faults


def compare(args):
    if not os.path.isfile(args.fingerprint):
        raise Fault(f"{args.fingerprint} is missing")
    try:
        wanted = json.load(open(args.fingerprint))
    except json.JSONDecodeError as error:
        raise Fault(f"{args.fingerprint}: unparsed fingerprint ({error})")
    keys = ("generated", "design", "units", "die_area", "macro_masters", "tap_masters", "macros", "pins", "taps",
            "rows", "grid")
    missing = [key for key in keys if key not in wanted]
    if missing or not str(wanted.get("generated")).startswith(f"Generated by {GENERATOR}"):
        raise Fault(f"{args.fingerprint} is no fingerprint of {GENERATOR}" + (f" (no {', '.join(missing)})" if missing else ""))
    empty = [key for key in ("macros", "pins", "taps", "rows") if not wanted[key]]
    if empty or not wanted["grid"].get("groups"):
        raise Fault(f"{args.fingerprint} holds no {', no '.join(empty or ['grid'])}")
    found = fingerprint(args.def_path, wanted["macro_masters"], wanted["tap_masters"])
    faults = differences(found, wanted)
    name = os.path.basename(args.fingerprint)
    for fault in faults:
        print(f"FAIL floorplan {found['design']}: {fault}")
    if faults:
        raise Fault(f"{len(faults)} difference{'s' if len(faults) > 1 else ''} between {args.def_path} and {name}")
    print(f"PASS floorplan {found['design']}: {args.def_path} matches {name}: {summary(found)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="write the fingerprint of a DEF")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--output", required=True)
    writer.add_argument("--command", help="command to name in the file's first line, as a user would type it")
    checker = modes.add_parser("compare", help="compare a DEF with a fingerprint")
    checker.add_argument("--def", dest="def_path", required=True)
    checker.add_argument("--fingerprint", required=True)
    args = parser.parse_args()
    try:
        if args.mode == "write":
            write(args)
        else:
            compare(args)
    except Fault as fault:
        sys.exit(f"floorplan fingerprint: {fault}")


if __name__ == "__main__":
    main()
