#!/usr/bin/env python3
"""Spare cells of a placed or routed level: counts, reach and wiring.

Every function cell must lie within the reach (Manhattan, centre to
centre) of a free spare of each kind. Free combinational spares have every
input on a tie cell and the output open; spare flops take D from a tie
cell, the clock from clk through buffers alone and the reset from the
level's synchronizer. With --start the spares must stand exactly as in the
placed database: same masters, places and orientations.
"""

import argparse
import collections
import re
import sys

KINDS = {
    "sg13g2_inv_1": "inv", "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2",
    "sg13g2_a21oi_1": "aoi21", "sg13g2_o21ai_1": "oai21", "sg13g2_xor2_1": "xor2",
    "sg13g2_mux2_1": "mux2", "sg13g2_buf_4": "buf", "sg13g2_tiehi": "tiehi",
    "sg13g2_tielo": "tielo", "sg13g2_sdfrbp_1": "flop",
}
OUTPUTS = {"sg13g2_inv_1": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_a21oi_1": "Y",
           "sg13g2_o21ai_1": "Y", "sg13g2_xor2_1": "X", "sg13g2_mux2_1": "X", "sg13g2_buf_4": "X",
           "sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO", "sg13g2_sdfrbp_1": "Q"}
# Cells that carry no logic
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
# Cells a clock may pass on its way from clk without being gated
CLOCK_BUFFERS = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv)_")
SPARE = re.compile(r"^spare_(c\d+)_(\w+?)_(\d+)$")
TIE = re.compile(r"^spare_(c\d+)_tie_(\d+)$")


def fail(message):
    sys.exit(f"spare check: {message}")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS line")
    dbu = int(units.group(1))
    sizes = {}
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            fail(f"{path}: cannot read component '{entry[:80]}'")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            fail(f"{path}: component {name} is not placed")
        components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    nets = {}
    pins_of = collections.defaultdict(dict)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            fail(f"{path}: cannot read net '{entry[:80]}'")
        name = unescape(match.group(1))
        body = match.group(2).split("+")[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[name] = pins
        for inst, pin in pins:
            pins_of[inst][pin] = name
    return dbu, components, nets, pins_of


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--plan", required=True, help="reports/spares.tsv of the place stage")
    parser.add_argument("--start", help="placed DEF the spares must still match")
    parser.add_argument("--reach", type=float, default=200.0)
    parser.add_argument("--min-count", type=int, default=1, help="least free spares of each kind")
    parser.add_argument("--reach-reported", action="store_true",
                        help="report the reach without holding it to --reach (after an ECO took spares)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--taken-flops", help="spare flops that hold a change's registers (first column of a TSV)")
    args = parser.parse_args()

    dbu, components, nets, pins_of = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    errors = []

    def centre(name):
        master, _, x, y, orient = components[name]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / dbu + width / 2, y / dbu + height / 2

    # Clusters of the plan
    labels = {}
    for number, line in enumerate(open(args.plan), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cluster" and len(fields) == 6:
            labels[fields[1]] = (fields[5], fields[4] == "1")
        elif fields[0] == "place" and len(fields) == 7:
            if fields[2] not in components:
                errors.append(f"spare {fields[2]} of the plan is missing")
            elif components[fields[2]][0] != fields[3]:
                errors.append(f"spare {fields[2]} is {components[fields[2]][0]}, planned as {fields[3]}")
        else:
            fail(f"{args.plan}:{number}: cannot read '{line.strip()}'")
    if not labels:
        fail(f"{args.plan}: no clusters")

    spares, ties = {}, {}
    for name, (master, status, x, y, orient) in components.items():
        match = SPARE.match(name)
        if TIE.match(name):
            ties[name] = TIE.match(name).group(1)
            if status != "FIXED":
                errors.append(f"tie {name} is {status}, not FIXED")
        elif match:
            if KINDS.get(master) != match.group(2):
                errors.append(f"spare {name} is a {master}")
                continue
            spares[name] = match.group(1)
            if status != "FIXED":
                errors.append(f"spare {name} is {status}, not FIXED")

    # Tie nets and the clock and reset sources
    tie_nets = {}
    for tie, cluster in ties.items():
        net = pins_of[tie].get("L_LO")
        if net is None:
            errors.append(f"tie {tie} drives nothing")
            continue
        tie_nets[net] = cluster
        if len(nets[net]) - 1 > 8:
            errors.append(f"tie net {net} has {len(nets[net]) - 1} loads, above the fanout limit of 8")

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            master = components.get(inst, ("",))[0]
            if pin in ("X", "Y", "Q", "L_LO", "L_HI", "GCLK"):
                return (inst, master)
        return None

    def clock_source(net):
        # Follow buffers back to the port; a gate or any other cell ends it
        for _ in range(64):
            found = driver(net)
            if found is None:
                return f"undriven net {net}"
            inst, master = found
            if inst == "PIN":
                return f"port {master}"
            if not CLOCK_BUFFERS.match(master):
                return f"{master} {inst}"
            net = pins_of[inst].get("A")
            if net is None:
                return f"buffer {inst} without input"
        return "a loop"

    def reset_source(net):
        for _ in range(64):
            found = driver(net)
            if found is None:
                return f"undriven net {net}"
            inst, master = found
            if inst == "PIN" or not re.match(r"^sg13g2_(buf|inv|dlygate)", master):
                return inst
            net = pins_of[inst].get("A")
        return "a loop"

    # Free spares and their wiring
    taken_flops = set()
    if args.taken_flops:
        for number, line in enumerate(open(args.taken_flops), 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 1 or fields[0] not in spares or KINDS[components[fields[0]][0]] != "flop":
                errors.append(f"{args.taken_flops}:{number}: {fields[0]!r} is no spare flop")
            else:
                taken_flops.add(fields[0])
    free = collections.defaultdict(list)
    taken = []
    for name, cluster in sorted(spares.items()):
        master = components[name][0]
        kind = KINDS[master]
        output_net = pins_of[name].get(OUTPUTS[master])
        inputs = {pin: net for pin, net in pins_of[name].items() if pin != OUTPUTS[master] and pin != "Q_N"}
        if kind == "flop":
            label, holds_flop = labels.get(f"spare_{cluster}", ("?", False))
            if not holds_flop:
                errors.append(f"flop {name} in cluster {cluster} ({label}), which holds none")
            held = name in taken_flops
            if inputs.get("D") not in tie_nets and not held:
                errors.append(f"flop {name} D is not tied low")
            elif inputs.get("D") in tie_nets and held:
                errors.append(f"flop {name} holds a register of the change, but its D is still tied low")
            source = clock_source(inputs.get("CLK"))
            if source != "port clk":
                errors.append(f"flop {name} is clocked from {source}, not from clk through buffers")
            if reset_source(inputs.get("RESET_B")) != "u_reset_sync.u_bypass":
                errors.append(f"flop {name} is reset from {reset_source(inputs.get('RESET_B'))}")
            if inputs.get("SCD") is None or output_net is None:
                errors.append(f"flop {name} is not on a scan chain")
            (taken if held else free[kind]).append(name)
            continue
        tied = all(net in tie_nets for pin, net in inputs.items())
        open_output = output_net is None or len(nets[output_net]) == 1
        if tied and open_output:
            free[kind].append(name)
        elif not tied and not open_output:
            taken.append(name)
        else:
            errors.append(f"spare {name} is half connected")

    # Placement against the start
    if args.start:
        _, start, _, _ = read_def(args.start)
        for name in list(spares) + list(ties):
            if name not in start:
                errors.append(f"spare {name} is not in the start")
            elif start[name][0] != components[name][0] or start[name][2:] != components[name][2:]:
                errors.append(f"spare {name} moved or changed from {start[name]} to {components[name]}")
        for name in start:
            if (SPARE.match(name) or TIE.match(name)) and name not in components:
                errors.append(f"spare {name} was removed")

    # Reach of each kind
    function = [name for name, (master, *_rest) in components.items()
                if name not in spares and name not in ties and not PHYSICAL.match(master)
                and master in sizes and master.startswith("sg13g2_")]
    worst = {}
    for kind in sorted(set(KINDS.values())):
        points = [centre(name) for name in free[kind]]
        if len(points) < args.min_count:
            errors.append(f"{len(points)} free spares of kind {kind}")
            continue
        farthest, where = 0.0, None
        for name in function:
            x, y = centre(name)
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            if distance > farthest:
                farthest, where = distance, name
        worst[kind] = (farthest, where)
        if farthest > args.reach and not args.reach_reported:
            errors.append(f"{where} is {farthest:.1f} um from the nearest free {kind}, above {args.reach:.0f}")

    counts = collections.Counter(KINDS[components[name][0]] for name in spares)
    with open(args.report, "w") as out:
        out.write(f"{args.def_file}: {len(function)} function cells, {len(spares)} spares "
                  f"({100.0 * len(spares) / max(1, len(function)):.2f}%) and {len(ties)} tie cells "
                  f"in {len(labels)} clusters, {len(taken)} spares taken\n\n")
        out.write(f"{'kind':8} {'spares':>6} {'free':>6} {'farthest cell, um':>18}  cell\n")
        for kind in sorted(counts):
            distance, where = worst.get(kind, (float('nan'), '-'))
            out.write(f"{kind:8} {counts[kind]:6d} {len(free[kind]):6d} {distance:18.1f}  {where}\n")
        out.write("\nclusters:\n")
        for cluster, (label, holds_flop) in sorted(labels.items()):
            out.write(f"  {cluster} {label}{'' if holds_flop else ' (no flop)'}\n")
        if taken:
            out.write("\ntaken: " + " ".join(sorted(taken)) + "\n")
        for error in errors:
            out.write(f"FAIL {error}\n")
    if errors:
        for error in errors[:20]:
            print(f"spare check: {error}", file=sys.stderr)
        sys.exit(f"spare check: {len(errors)} faults, see {args.report}")
    print(f"spare check: {len(spares)} spares in {len(labels)} clusters, every kind within "
          f"{max(d for d, _ in worst.values()):.1f} um of every function cell")


if __name__ == "__main__":
    main()
