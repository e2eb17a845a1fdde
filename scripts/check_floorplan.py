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
# The 5:1 outline of releases 1.0 to 1.2 and the 3:1 derivative, each about
# its ratio
PARTITIONS = 4
ASPECTS = {"wide": (4.5, 5.5), "tall": (2.9, 3.1)}
CHANNEL_MAX = 40.0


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


def check_outline(outline, aspect_range, checks):
    """Aspect of the block, and its width and height as the sum of its regions."""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="placed or routed ec_band DEF")
    parser.add_argument("--settings", default="flow/ec_band/settings.tcl")
    parser.add_argument("--layers", default="flow/common/layers.tcl")
    parser.add_argument("--outline", default="flow/common/outline.tcl")
    parser.add_argument("--top-def", help="lucerne_ec DEF, for its outline and pin order")
    parser.add_argument("--pin-order", default="flow/lucerne_ec/pin_order.csv")
    parser.add_argument("--floorplan", choices=sorted(ASPECTS), default="wide",
                        help="the outline's rules: 5:1 (wide) or the 3:1 derivative (tall)")
    args = parser.parse_args()

    checks = Checks()
    outline = read_settings(args.outline)
    check_outline(outline, ASPECTS[args.floorplan], checks)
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
    srams = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("RM_IHPSG13_2P_256x16"):
            srams.setdefault("power", []).append(name)
        elif master.startswith("RM_IHPSG13_2P_256x32"):
            srams.setdefault("state" if "state" in name.lower() else "weight", []).append(name)
    checks.check("srams", all(len(srams.get(role, [])) == 1 for role in ("state", "weight", "power")),
                 ", ".join(f"{role} {srams.get(role, [])}" for role in ("state", "weight", "power")))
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

    # SRAM places, orientations and grid
    # On the 3:1 derivative the state SRAM leaves the north zone to the pins,
    # flush east, and the power SRAM stands flush east halfway between the
    # weight and state SRAMs.
    if args.floorplan == "wide":
        expected = {"state": ("N", "north-west"), "power": ("N", "east, halfway up"), "weight": ("FS", "south-west")}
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

    # Pin sides and layers
    if all(r in srams for r in ("state", "power", "weight")):
        state_box = macro_box(design["components"][srams["state"]], masters)
        power_box = macro_box(design["components"][srams["power"]], masters)
        weight_box = macro_box(design["components"][srams["weight"]], masters)
        north = (state_box[2], core[2]) if args.floorplan == "wide" else \
            (settings["pin_window_x0"], settings["pin_window_x1"])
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
