#!/usr/bin/env python3
"""Hold the block outline, a placed ec_band layout (DEF) and the top's pin order to the floorplan rules."""

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

ROTATED = {"W", "E", "FW", "FE"}
ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FOLLOWED = re.compile(r"sg13g2_(buf_|dlygate4sd\d_|inv_)")
LATCH = "sg13g2_dllrq_1"

# Partitions route signals up to Metal5 and carry their supply pins on TopMetal1
TOP_SIGNAL = "Metal5"

# Block outline
# The 5:1 outline of releases 1.0 to 1.2, the 3:1 derivative and the
# single-port memory derivative, each about its ratio. The single-port
# derivative also holds its die area to the 52% band of its estimate.
PARTITIONS = 4
ASPECTS = {"wide": (4.5, 5.5), "tall": (2.9, 3.1), "sp": (4.5, 5.5)}
DIE_AREAS = {"sp": (3.55, 3.90)}
CHANNEL_MAX = 40.0

# Single-port derivative
# Each role's macro, where its pins must face, and which edges are turned to
# where by each DEF orientation
SP_SRAM = "RM_IHPSG13_1P_64x64"
SP_ROLES = ("state", "power", "weight")
SP_FACING = {"state": "south", "power": "north", "weight": "north"}
TURNED = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "W": {"south": "east", "north": "west", "west": "south", "east": "north"},
    "E": {"south": "west", "north": "east", "west": "north", "east": "south"},
    "FW": {"south": "west", "north": "east", "west": "south", "east": "north"},
    "FE": {"south": "east", "north": "west", "west": "north", "east": "south"},
}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    """Variables of the flow's settings, as Tcl leaves them after sourcing the file."""
    dump = 'source [lindex $argv 0]; foreach name [info globals] { if {![array exists $name]} { puts "$name\t[set $name]" } }'
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=dump, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_lef(paths):
    """Class and size of each macro and size of each site, by name."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return masters


def read_pin_edges(paths):
    """Edges of each macro's outline that its signal pins touch, as placed at R0."""
    edges = {}
    for path in paths:
        macro = None
        size = (0.0, 0.0)
        skipped = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
                edges[macro] = set()
            elif macro and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                skipped = False
            elif macro and words[:1] in (["USE"], ["OBS"]):
                skipped = words[0] == "OBS" or words[1].rstrip(";") in ("POWER", "GROUND")
            elif macro and words[:1] == ["RECT"] and not skipped:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                width, height = size
                edges[macro] |= {edge for edge, touches in (("south", y0 < 1e-3), ("north", y1 > height - 1e-3),
                                                            ("west", x0 < 1e-3), ("east", x1 > width - 1e-3))
                                 if touches}
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return edges


def read_outline(path):
    """The outline's variables. A derivative named by OUTLINE_DERIVATIVE is read
    through outline.tcl beside it, which sources it at its end."""
    derivative = os.environ.get("OUTLINE_DERIVATIVE")
    if derivative and Path(derivative).resolve() == Path(path).resolve():
        path = Path(path).with_name("outline.tcl")
    return read_settings(path)


def sections(text):
    """Statements of each DEF section, as lists of words."""
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(3)
        found[match.group(1)] = [statement.split() for statement in re.split(r";\s*\n", body) if "-" in statement]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    found = sections(text)

    components = {}
    for words in found.get("COMPONENTS", []):
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
        location = (float(words[place + 2]) / units, float(words[place + 3]) / units) if place else None
        components[words[1]] = {
            "master": words[2],
            "status": words[place] if place else "UNPLACED",
            "location": location,
            "orient": words[place + 5] if place else None,
        }

    pins = {}
    for words in found.get("PINS", []):
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        boxes = []
        for i, word in enumerate(words):
            if word == "LAYER":
                boxes.append((words[i + 1], [float(words[i + k]) / units for k in (3, 4, 7, 8)]))
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
        origin = (float(words[place + 2]) / units, float(words[place + 3]) / units) if place else None
        pins[words[1]] = {"net": words[words.index("NET") + 1], "layer": layer, "boxes": boxes,
                          "origin": origin, "special": "SPECIAL" in words}

    blockages = []
    for words in found.get("BLOCKAGES", []):
        if words[1] == "PLACEMENT" and "RECT" in words:
            i = words.index("RECT")
            blockages.append([float(words[i + k]) / units for k in (2, 3, 6, 7)])

    nets = {}
    for words in found.get("NETS", []):
        name = words[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        wired = {w for i, w in enumerate(words) if i and words[i - 1] in ("ROUTED", "NEW", "FIXED", "COVER")}
        nets[name] = {"pins": connections, "layers": wired, "special": False}
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets}


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def covered(box, blockages):
    """True when the union of placement blockages covers box, checked on a fine grid."""
    steps = 40
    for i in range(steps):
        for j in range(steps):
            x = box[0] + (i + 0.5) * (box[2] - box[0]) / steps
            y = box[1] + (j + 0.5) * (box[3] - box[1]) / steps
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


def macro_box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return [x, y, x + width, y + height]


def trace_chains(design, masters, count):
    """Follow each chain from scan_in[i] to scan_out[i]; returns lengths and problems."""
    loads = {}
    drivers = {}
    for net, data in design["nets"].items():
        for instance, pin in data["pins"]:
            loads.setdefault(net, []).append((instance, pin))
            drivers[(instance, pin)] = net
    port_net = {name: data["net"] for name, data in design["pins"].items()}

    def next_elements(net, seen):
        """Chain inputs and ports reached from a net through buffers, delay cells and inverters."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("port", pin))
                continue
            master = design["components"].get(instance, {}).get("master", "")
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(("flop", instance))
            elif master == LATCH and pin == "D":
                found.append(("latch", instance))
            elif FOLLOWED.match(master) and pin == "A" and instance not in seen:
                seen.add(instance)
                out = drivers.get((instance, "Y" if "_inv_" in master else "X"))
                if out:
                    found.extend(next_elements(out, seen))
        return found

    lengths = []
    problems = []
    chained = set()
    for index in range(count):
        start = port_net.get(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if start is None or end not in port_net:
            problems.append(f"chain {index} has no scan_in or scan_out port")
            lengths.append(0)
            continue
        net = start
        length = 0
        while True:
            elements = [e for e in next_elements(net, set()) if e != ("port", f"scan_in[{index}]")]
            chain_inputs = [e for e in elements if e[0] in ("flop", "latch")]
            if ("port", end) in elements and not chain_inputs:
                break
            if len(chain_inputs) != 1:
                problems.append(f"chain {index} branches or breaks after {length} flops (net {net})")
                break
            kind, instance = chain_inputs[0]
            if instance in chained:
                problems.append(f"chain {index} meets {instance} twice")
                break
            chained.add(instance)
            length += kind == "flop"
            net = drivers.get((instance, "Q"))
            if net is None:
                problems.append(f"chain {index} stops at {instance}, whose Q drives nothing")
                break
        lengths.append(length)
    flops = {n for n, c in design["components"].items() if c["master"].startswith("sg13g2_sdf")}
    left = flops - chained
    if left:
        problems.append(f"{len(left)} scan flops are in no chain, {sorted(left)[0]} among them")
    return lengths, problems


def check_outline(outline, aspect_range, checks, die_range=None):
    """Aspect of the block, its width and height as the sum of its regions, and its die area where bounded."""
    names = ("block_width", "block_height", "west_width", "channel_width", "partition_width", "partition_height",
             "north_strip", "south_strip")
    missing = [name for name in names if not isinstance(outline.get(name), float)]
    if missing:
        raise SystemExit(f"check_floorplan: cannot run: the outline gives no {', '.join(missing)}")
    width, height = outline["block_width"], outline["block_height"]
    aspect = width / height
    checks.check("block aspect", width > height and aspect_range[0] <= aspect <= aspect_range[1],
                 f"{width:.2f} x {height:.2f} um, {aspect:.2f}:1 with the long axis "
                 f"{'east-west' if width > height else 'north-south'}, wanted east-west from "
                 f"{aspect_range[0]:g}:1 to {aspect_range[1]:g}:1")

    channel = outline["channel_width"]
    total = outline["west_width"] + PARTITIONS * outline["partition_width"] + (PARTITIONS - 1) * channel
    checks.check("block width", abs(total - width) < 1e-3 and 0 <= channel <= CHANNEL_MAX,
                 f"west region {outline['west_width']:.2f} + {PARTITIONS} x {outline['partition_width']:.2f} + "
                 f"{PARTITIONS - 1} channels of {channel:.2f} = {total:.2f} um against {width:.2f}, "
                 f"channels at most {CHANNEL_MAX:g} um")

    total = outline["north_strip"] + outline["partition_height"] + outline["south_strip"]
    checks.check("block height", abs(total - height) < 1e-3,
                 f"north strip {outline['north_strip']:.2f} + partition {outline['partition_height']:.2f} + "
                 f"south strip {outline['south_strip']:.2f} = {total:.2f} um against {height:.2f}")

    if die_range:
        area = width * height / 1e6
        checks.check("block die area", die_range[0] <= area <= die_range[1],
                     f"{width:.2f} x {height:.2f} um is {area:.3f} mm2, wanted {die_range[0]:.2f} to "
                     f"{die_range[1]:.2f} mm2")


def check_pin_order(path, order_path, outline, checks):
    """Every top pin on its edge, in the listed order: west to east on north and south, north to south on west."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    ok = (abs(die[2] - die[0] - outline["block_width"]) < 1e-3
          and abs(die[3] - die[1] - outline["block_height"]) < 1e-3)
    checks.check("top outline", ok,
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um in {path}, the outline's "
                 f"{outline['block_width']:.2f} x {outline['block_height']:.2f} um")

    pins = {}
    for words in sections(text).get("PINS", []):
        if "SPECIAL" in words or "POWER" in words or "GROUND" in words or "LAYER" not in words:
            continue
        i = words.index("LAYER")
        box = [float(words[i + k]) / units for k in (3, 4, 7, 8)]
        place = next((j for j, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
        if place is None:
            pins[words[1]] = None
            continue
        x, y = float(words[place + 2]) / units, float(words[place + 3]) / units
        pins[words[1]] = (x + box[0], y + box[1], x + box[2], y + box[3])

    with open(order_path, newline="") as stream:
        order = list(csv.DictReader(stream))
    wrong, unknown, previous = [], [], {}
    for row in order:
        edge, name = row["edge"], row["pin"]
        box = pins.get(name)
        if box is None:
            unknown.append(name)
            continue
        on_edge = {"north": abs(box[3] - die[3]) < 1e-3, "south": abs(box[1] - die[1]) < 1e-3,
                   "west": abs(box[0] - die[0]) < 1e-3}.get(edge, False)
        position = (box[0] + box[2]) / 2 if edge in ("north", "south") else -(box[1] + box[3]) / 2
        if not on_edge:
            wrong.append(f"{name} off the {edge} edge")
        elif edge in previous and position <= previous[edge][1]:
            wrong.append(f"{name} before {previous[edge][0]} on the {edge} edge")
        previous[edge] = (name, position)
    unlisted = sorted(set(pins) - {row["pin"] for row in order})
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in order)}" for edge in ("north", "south", "west"))
    problems = ([f"misplaced: {', '.join(wrong[:4])}"] if wrong else []) + \
               ([f"missing or unplaced in the layout: {', '.join(unknown[:4])}"] if unknown else []) + \
               ([f"not in {order_path}: {', '.join(unlisted[:4])}"] if unlisted else [])
    checks.check("pin order", not problems,
                 f"{len(order)} pins of {order_path} ({counts}), north and south west to east, west north to south"
                 + (f"; {'; '.join(problems)}" if problems else ""))


def check_stack(design, masters, srams, boxes, cells, core, settings, checks):
    """Orientation, pin edges, channels and corridor of the single-port derivative's stacked SRAMs.
    Returns the corridor's west edge."""
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    edges = read_pin_edges(sorted(kit.glob(f"{SP_SRAM}_*.lef")))
    components = {role: design["components"][srams[role]] for role in SP_ROLES if role in srams}

    # Orientation
    # A turn by 90 degrees would lay the macros' Metal4 supply pins along the
    # Metal5 straps instead of across them.
    named = [f"{role} {srams[role]} {ORIENTATION.get(c['orient'], c['orient'])}" for role, c in components.items()]
    checks.check("sram orientation", all(c["orient"] in ("N", "FS") for c in components.values()),
                 f"{', '.join(named)}, wanted R0 or MX only")

    # Pin edges
    # Each pin edge must face the band of logic that its data feeds: the
    # distance to the next SRAM or core edge in front of it must be more than
    # a channel, and placed cells must stand there.
    facing = {}
    for role, component in components.items():
        box = boxes[role]
        facing[role] = {TURNED[component["orient"]][edge] for edge in edges.get(component["master"], set())}
        if len(facing[role]) != 1:
            checks.check(f"pin edge {role}", False,
                         f"{srams[role]} has pins on {sorted(facing[role]) or 'no'} edges, wanted one edge facing "
                         f"{SP_FACING[role]}")
            continue
        edge = next(iter(facing[role]))
        axis, sign = {"north": (1, 1), "south": (1, -1), "east": (0, 1), "west": (0, -1)}[edge]
        start = box[axis + 2] if sign > 0 else box[axis]
        limit = core[axis + 2] if sign > 0 else core[axis]
        obstacle = f"the {edge} core edge"
        across = 1 - axis
        for other, other_box in boxes.items():
            shared = min(box[across + 2], other_box[across + 2]) - max(box[across], other_box[across])
            if other == role or shared <= 1e-6:
                continue
            near = other_box[axis] if sign > 0 else other_box[axis + 2]
            if (near - start) * sign >= -1e-6 and (near - limit) * sign < 0:
                limit, obstacle = near, srams[other]
        depth = (limit - start) * sign
        band = list(box)
        band[axis], band[axis + 2] = sorted((start, limit))
        count = sum(overlap(band, [c["location"][0], c["location"][1],
                                   c["location"][0] + masters[c["master"]]["size"][0],
                                   c["location"][1] + masters[c["master"]]["size"][1]]) for _, c in cells)
        ok = edge == SP_FACING[role] and depth > CHANNEL_MAX and count > 0
        checks.check(f"pin edge {role}", ok,
                     f"{srams[role]} {ORIENTATION.get(component['orient'], component['orient'])} with its pins "
                     f"facing {edge}, {depth:.2f} um to {obstacle} with {count} cells between, wanted facing "
                     f"{SP_FACING[role]} into a band of logic over {CHANNEL_MAX:g} um deep")

    # Channels
    # Sides that no pin faces stand against the west edge, the core's north
    # and south edges or each other, so any gap there is a plain channel.
    gaps = [(f"west edge to {role}", boxes[role][0] - core[0], "west" in facing[role]) for role in components]
    stack = sorted(boxes, key=lambda role: boxes[role][1])
    below = [("south edge", core[1], False)] + [(role, boxes[role][3], "north" in facing[role]) for role in stack]
    above = [(role, boxes[role][1], "south" in facing[role]) for role in stack] + [("north edge", core[3], False)]
    for (lower, top, lower_faces), (upper, bottom, upper_faces) in zip(below, above):
        gaps.append((f"{lower} to {upper}", bottom - top, lower_faces or upper_faces))
    channels = [(name, gap) for name, gap, faced in gaps if not faced]
    too_wide = [name for name, gap in channels if gap > CHANNEL_MAX + 1e-6]
    overlapping = [name for name, gap, _ in gaps if gap < -1e-6]
    checks.check("sram channels", not too_wide and not overlapping,
                 ", ".join(f"{name} {gap:.2f}" + (" (a pin side)" if faced else "") for name, gap, faced in gaps)
                 + f" um, plain channels at most {CHANNEL_MAX:g} um"
                 + (f"; too wide: {', '.join(too_wide)}" if too_wide else "")
                 + (f"; overlapping: {', '.join(overlapping)}" if overlapping else ""))

    # Corridor
    # The strip east of every SRAM, halo and placement blockage carries the
    # buses between north and south, and the north pin window must lie above it.
    sram_east = max(box[2] for box in boxes.values())
    corridor_x0 = max([sram_east + settings["halo_side"]] + [b[2] for b in design["blockages"]])
    width = core[2] - corridor_x0
    needed = settings["pin_window_min"] + settings["pin_inset"]
    north_x = [p["origin"][0] for n, p in design["pins"].items()
               if not p["special"] and p["origin"] and not n.startswith("result_")]
    window = (min(north_x), max(north_x)) if north_x else None
    above_corridor = window is not None and corridor_x0 <= window[0] and window[1] <= core[2] \
        and window[1] - window[0] <= settings["pin_window_min"] + 1e-6
    checks.check("corridor", width >= needed - 1e-6 and above_corridor,
                 f"{width:.2f} um wide from x {corridor_x0:.2f} to the core edge at {core[2]:.2f} (SRAMs end at "
                 f"{sram_east:.2f}), at least {needed:.2f} wanted; north pin window "
                 + (f"{window[0]:.2f} to {window[1]:.2f} um ({window[1] - window[0]:.2f} um of at most "
                    f"{settings['pin_window_min']:g})" if window else "empty")
                 + ("" if above_corridor else ", not above the corridor"))
    return corridor_x0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="placed or routed ec_band DEF")
    parser.add_argument("--settings", default="flow/ec_band/settings.tcl")
    parser.add_argument("--layers", default="flow/common/layers.tcl")
    parser.add_argument("--outline", default="flow/common/outline.tcl")
    parser.add_argument("--top-def", help="lucerne_ec DEF, for its outline and pin order")
    parser.add_argument("--pin-order", default="flow/lucerne_ec/pin_order.csv")
    parser.add_argument("--floorplan", choices=sorted(ASPECTS), default="wide",
                        help="the outline's rules: 5:1 (wide), the 3:1 derivative (tall) or the single-port "
                             "memory derivative (sp)")
    args = parser.parse_args()

    checks = Checks()
    outline = read_outline(args.outline)
    check_outline(outline, ASPECTS[args.floorplan], checks, DIE_AREAS.get(args.floorplan))
    if args.top_def:
        check_pin_order(args.top_def, args.pin_order, outline, checks)
    if not args.def_file:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1 if checks.failed else 0

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + sorted((kit / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
    masters = read_lef(lefs)
    settings = read_settings(args.settings)
    settings.update(outline)
    settings["partition_utilization"] = (settings["band_cell_area"] + settings["band_sram_area"]) / (
        settings["partition_core_width"] * settings["partition_core_height"])
    design = read_def(args.def_file)

    die = design["die"]
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), 0.0]
    site_width, row_height = masters["CoreSite"]["size"]
    core[3] = max(r[1] for r in design["rows"]) + row_height

    # SRAMs by master and name
    # The derivative's three macros are alike, so only the instance name tells
    # their roles apart, and any other macro is out of place.
    srams = {}
    strangers = []
    for name, component in design["components"].items():
        master = component["master"]
        if args.floorplan == "sp":
            role = next((r for r in SP_ROLES if r in name.lower()), None)
            if master.startswith(SP_SRAM) and role:
                srams.setdefault(role, []).append(name)
            elif master.startswith("RM_") or masters.get(master, {}).get("class", "").startswith("BLOCK"):
                strangers.append(f"{name} ({master})")
        elif master.startswith("RM_IHPSG13_2P_256x16"):
            srams.setdefault("power", []).append(name)
        elif master.startswith("RM_IHPSG13_2P_256x32"):
            srams.setdefault("state" if "state" in name.lower() else "weight", []).append(name)
    checks.check("srams", all(len(srams.get(role, [])) == 1 for role in ("state", "weight", "power")) and not strangers,
                 ", ".join(f"{role} {srams.get(role, [])}" for role in ("state", "weight", "power"))
                 + (f"; not a {SP_SRAM} of one role: {', '.join(strangers)}" if strangers else ""))
    srams = {role: names[0] for role, names in srams.items() if names}

    # Utilization
    # Standard cells without fill, decap, taps or antenna cells, plus SRAMs, over the core.
    cell_area = 0.0
    sram_area = 0.0
    unplaced = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        if component["location"] is None:
            unplaced += 1
        if master["class"].startswith("BLOCK"):
            sram_area += width * height
        elif master["class"] == "CORE":
            cell_area += width * height
    checks.check("placed", unplaced == 0, f"{unplaced} components without a place")
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]
    ratio = (cell_area + sram_area) / (core_w * core_h)
    target = settings["partition_utilization"]
    tolerance = settings["utilization_tolerance"]
    checks.check("utilization", abs(ratio - target) <= tolerance,
                 f"{100 * ratio:.1f}% of the {core_w:.2f} x {core_h:.2f} um core ({cell_area:.0f} um2 of cells, "
                 f"{sram_area:.0f} um2 of SRAMs), the outline's {100 * target:.1f}% within {100 * tolerance:.0f} points")

    # The whole block, flat, with this partition's cells in all four places
    block_cells = 4 * cell_area + settings["top_cell_area"] + settings["sram_area"]
    block_core = settings["block_width"] * settings["block_height"]
    block_ratio = block_cells / block_core
    outline_ok = (abs(die[2] - die[0] - settings["partition_width"]) < 1e-3
                  and abs(die[3] - die[1] - settings["partition_height"]) < 1e-3)
    checks.check("block utilization", abs(block_ratio - settings["utilization"]) <= tolerance and outline_ok,
                 f"{100 * block_ratio:.1f}% of the {settings['block_width']:.2f} x {settings['block_height']:.2f} um "
                 f"block core, target {100 * settings['utilization']:.0f}%; partition outline "
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, the block's slot "
                 f"{settings['partition_width']:.2f} x {settings['partition_height']:.2f} um")

    # The outline must count the SRAMs that the layout holds, or the targets
    # above come from another floorplan's figures.
    if args.floorplan == "sp":
        checks.check("sram area", abs(sram_area - settings["band_sram_area"]) < 1.0,
                     f"{sram_area:.0f} um2 of SRAMs in the layout, {settings['band_sram_area']:.0f} um2 in the "
                     f"outline {args.outline}")

    # SRAM places, orientations and grid
    # On the 3:1 derivative the state SRAM leaves the north zone to the pins,
    # flush east, and the power SRAM stands flush east halfway between the
    # weight and state SRAMs.
    # The single-port derivative stacks its three against the west edge.
    if args.floorplan == "wide":
        expected = {"state": ("N", "north-west"), "power": ("N", "east, halfway up"), "weight": ("FS", "south-west")}
    elif args.floorplan == "sp":
        expected = {"state": ("N", "north-west"), "power": ("FS", "west, halfway up"), "weight": ("FS", "south-west")}
    else:
        expected = {"state": ("N", "east, below the north zone"), "power": ("N", "east, between weight and state"),
                    "weight": ("FS", "south-west")}
    boxes = {role: macro_box(design["components"][name], masters) for role, name in srams.items()}
    for role, (orient, corner) in expected.items():
        if role not in srams:
            continue
        component = design["components"][srams[role]]
        box = boxes[role]
        if corner == "east, below the north zone":
            at_corner = (abs(box[2] - core[2]) < 1e-3
                         and 0 <= core[3] - settings["north_zone"] - box[3] <= row_height + 1e-3)
        elif corner == "east, between weight and state":
            middle = (boxes.get("weight", box)[3] + boxes.get("state", box)[1]) / 2
            at_corner = abs(box[2] - core[2]) < 1e-3 and abs((box[1] + box[3]) / 2 - middle) <= row_height
        else:
            at_corner = {
                "north-west": abs(box[0] - core[0]) < 1e-3 and abs(box[3] - core[3]) < 1e-3,
                "east, halfway up": abs(box[2] - core[2]) < 1e-3
                                    and abs((box[1] + box[3]) / 2 - (core[1] + core[3]) / 2) <= row_height,
                "west, halfway up": abs(box[0] - core[0]) < 1e-3
                                    and abs((box[1] + box[3]) / 2 - (core[1] + core[3]) / 2) <= row_height,
                "south-west": abs(box[0] - core[0]) < 1e-3 and abs(box[1] - core[1]) < 1e-3,
            }[corner]
        on_grid = all(abs(v * 200 - round(v * 200)) < 1e-6 for v in component["location"])
        ok = component["orient"] == orient and at_corner and on_grid and component["status"] in ("FIXED", "FIRM")
        checks.check(f"sram {role}", ok,
                     f"{srams[role]} {ORIENTATION.get(component['orient'], component['orient'])} at "
                     f"({box[0]:.3f}, {box[1]:.3f}) {component['status']}, wanted {ORIENTATION[orient]} flush "
                     f"{corner} on the 0.005 um grid")

    # Halos: a blockage over the pin side, no rows beside, no cell inside either
    cells = [(n, c) for n, c in design["components"].items()
             if c["location"] and not masters[c["master"]]["class"].startswith("BLOCK")]
    for role, name in srams.items():
        box = macro_box(design["components"][name], masters)
        pins_up = design["components"][name]["orient"] in ("FS", "S")
        pin_side = ([box[0], box[3], box[2], box[3] + settings["halo_pin"]] if pins_up
                    else [box[0], box[1] - settings["halo_pin"], box[2], box[1]])
        side = settings["halo_side"]
        grown = [box[0] - side, box[1] - side, box[2] + side, box[3] + side]
        rows_inside = sum(overlap(grown, [r[0], r[1], r[2], r[1] + row_height]) for r in design["rows"])
        keep_out = [[pin_side[0] - side, pin_side[1], pin_side[2] + side, pin_side[3]], grown]
        intruders = [n for n, c in cells
                     if any(overlap(k, [c["location"][0], c["location"][1],
                                        c["location"][0] + masters[c["master"]]["size"][0],
                                        c["location"][1] + masters[c["master"]]["size"][1]]) for k in keep_out)]
        ok = covered(pin_side, design["blockages"]) and rows_inside == 0 and not intruders
        checks.check(f"halo {role}", ok,
                     f"pin side {settings['halo_pin']:.0f} um blocked: {covered(pin_side, design['blockages'])}, "
                     f"rows within {side:.0f} um: {rows_inside}, cells inside: {len(intruders)}"
                     + (f" ({intruders[0]})" if intruders else ""))

    if args.floorplan == "sp" and srams:
        corridor_x0 = check_stack(design, masters, srams, boxes, cells, core, settings, checks)

    # Pin sides and layers
    if all(r in srams for r in ("state", "power", "weight")):
        state_box = macro_box(design["components"][srams["state"]], masters)
        power_box = macro_box(design["components"][srams["power"]], masters)
        weight_box = macro_box(design["components"][srams["weight"]], masters)
        if args.floorplan == "wide":
            north = (state_box[2], core[2])
        elif args.floorplan == "sp":
            north = (corridor_x0, core[2])
        else:
            north = (settings["pin_window_x0"], settings["pin_window_x1"])
        south = (weight_box[2], core[2])
        wrong = []
        for name, pin in design["pins"].items():
            if pin["special"]:
                continue
            x, y = pin["origin"] if pin["origin"] else (None, None)
            if x is None:
                wrong.append(f"{name} unplaced")
                continue
            top = max(y + b[1][3] for b in pin["boxes"])
            bottom = min(y + b[1][1] for b in pin["boxes"])
            if name.startswith("result_"):
                ok = abs(bottom - die[1]) < 1e-3 and south[0] < x < south[1]
            else:
                ok = abs(top - die[3]) < 1e-3 and north[0] < x < north[1]
            if not ok:
                wrong.append(f"{name} at ({x:.2f}, {y:.2f})")
        checks.check("pin sides", not wrong,
                     f"result ports on the south edge from x {south[0]:.2f} to {south[1]:.2f}, the rest on the north "
                     f"edge from {north[0]:.2f} to {north[1]:.2f}" + (f"; misplaced: {', '.join(wrong[:5])}" if wrong else ""))

    limit = LAYERS.index(TOP_SIGNAL)
    high_pins = [n for n, p in design["pins"].items()
                 if not p["special"] and any(LAYERS.index(b[0]) > limit for b in p["boxes"] if b[0] in LAYERS)]
    supply_pins = [n for n, p in design["pins"].items()
                   if p["special"] and any(b[0] != "TopMetal1" for b in p["boxes"])]
    high_wires = [n for n, data in design["nets"].items()
                  if any(layer in LAYERS and LAYERS.index(layer) > limit for layer in data["layers"])]
    flow_layers = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", Path(args.layers).read_text())
    flow_top = flow_layers.group(2) if flow_layers else None
    checks.check("layers", not high_pins and not high_wires and not supply_pins and flow_top == TOP_SIGNAL,
                 f"signal routing up to {flow_top} in {args.layers}, {len(high_pins)} signal pins and "
                 f"{len(high_wires)} signal nets above {TOP_SIGNAL}, {len(supply_pins)} supply pins off TopMetal1"
                 + ("" if any(d["layers"] for d in design["nets"].values()) else "; nets not routed yet"))

    # Scan chains
    count = int(settings["scan_chains"])
    lengths, problems = trace_chains(design, masters, count)
    balanced = lengths and max(lengths) - min(lengths) <= max(2, max(lengths) // 20)
    checks.check("scan chains", not problems and balanced,
                 f"{count} chains of {lengths} flops" + (f"; {'; '.join(problems[:3])}" if problems else ""))

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
