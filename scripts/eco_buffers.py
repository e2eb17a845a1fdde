#!/usr/bin/env python3
"""Repeaters from the free spare buffers on the long nets of a spare patch.

The patch's gates are size-1 spares, and some of its nets run a millimetre
or more (the opcode decode lies at rx0, far from the reply register). Each
net of the edits, and each new branch of a base net, that reaches further
than --reach from its driver gets a chain of free spare buffers along the
way to its far loads: one by the driver, then one at most every --reach
um, which also keeps a new Metal3 run within the antenna ratio. The edits file is
written again with the buffers taken and the far loads moved behind them.
"""

import argparse
import collections
import re
import sys

BUFFER = "sg13g2_buf_4"
SPARE = re.compile(r"^spare_(c\d+)_")
TIE = re.compile(r"^spare_c\d+_low_\d+$")


def fail(message):
    sys.exit(f"eco_buffers: FAILED: {message}")


def plain(name):
    return name.replace("\\", "")


def read_base(path):
    insts, pins = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "inst" and len(fields) == 7:
            insts[fields[1]] = (fields[2], int(fields[3]) + int(fields[5]) // 2, int(fields[4]) + int(fields[6]) // 2)
        elif fields[0] == "pin" and len(fields) == 5:
            pins[(fields[1], fields[2])] = (fields[3], fields[4])
        elif fields[0] == "port" and len(fields) == 4:
            continue
        else:
            fail(f"{path}:{number}: unparsed line")
    return insts, pins


def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "take" and len(fields) == 2 or fields[0] == "connect" and len(fields) == 4:
            edits.append(fields)
        else:
            fail(f"{path}:{number}: unparsed line")
    return edits


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="dump of the routed base")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--covered", required=True, help="spare pins under other nets' wiring")
    parser.add_argument("--reach", type=float, required=True, help="um from a driver to its farthest load")
    parser.add_argument("--drive", type=float,
                        help="um from a spare gate beyond which a load is driven through a buffer by the gate "
                             "(default: the reach)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    arguments = parser.parse_args()

    insts, pins = read_base(arguments.base)
    edits = read_edits(arguments.edits)
    covered = {plain(line.split("\t")[0]) for line in list(open(arguments.covered))[1:]}
    reach = arguments.reach * arguments.dbu
    drive = (arguments.drive if arguments.drive is not None else arguments.reach) * arguments.dbu

    # Connectivity after the edits
    taken = {fields[1] for fields in edits if fields[0] == "take"}
    net_of = {key: value[0] for key, value in pins.items()}
    for fields in edits:
        if fields[0] == "connect":
            _, inst, pin, net = fields
            if (inst, pin) not in pins:
                fail(f"edit names {inst}/{pin}, which the base lacks")
            net_of[(inst, pin)] = net
    members = collections.defaultdict(list)
    for key, net in net_of.items():
        if net != "-":
            members[net].append(key)
    base_members = collections.defaultdict(list)
    for key, (net, _) in pins.items():
        if net != "-":
            base_members[net].append(key)

    def where(key):
        return insts[key[0]][1:]

    # Free buffers, away from covered pins
    free = [name for name, (master, _, _) in insts.items()
            if master == BUFFER and SPARE.match(plain(name)) and name not in taken and plain(name) not in covered
            and pins.get((name, "X"), ("-",))[0] == "-" and TIE.match(plain(pins.get((name, "A"), ("-",))[0]))]
    if not free:
        fail("no free spare buffer")

    changed = {fields[3] for fields in edits if fields[0] == "connect"}
    added = []
    record = []
    count = 0
    def span(net):
        points = [where(key) for key in members[net]]
        return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)

    for net in sorted(changed):
        if TIE.match(plain(net)):
            continue
        drivers = [key for key in members[net] if pins[key][1] == "OUTPUT"]
        loads = [key for key in members[net] if pins[key][1] != "OUTPUT"]
        if len(drivers) != 1:
            continue
        new_loads = [key for key in loads if pins[key][0] != net]
        if net in base_members and any(pins[key][0] == net for key in members[net]):
            # A base net: its new loads branch from the nearest pin that it
            # keeps, or from the pin that it lost, where its wire still ends
            anchors = [where(key) for key in base_members[net]]
            far = []
            for key in new_loads:
                start = min(anchors, key=lambda point: manhattan(point, where(key)))
                if manhattan(start, where(key)) > drive:
                    far.append((key, start))
            groups = [([key], start) for key, start in far]
        else:
            start = where(drivers[0])
            far = [key for key in loads if manhattan(start, where(key)) > drive]
            groups = [(far, start)] if far else []
        for keys, start in groups:
            # A chain toward the loads' centre, a buffer at most every reach
            target = (sum(where(k)[0] for k in keys) / len(keys), sum(where(k)[1] for k in keys) / len(keys))
            current_net = net
            point = start
            chain = []
            while manhattan(point, target) > reach or not chain and any(manhattan(point, where(k)) > drive for k in keys):
                remaining = manhattan(point, target)
                # The first buffer stands by the weak driver, so that the
                # long wire is driven by the buffer
                step = 0.0 if not chain else min(reach, remaining) * 0.9
                fraction = step / remaining if remaining else 1.0
                goal = (point[0] + (target[0] - point[0]) * fraction, point[1] + (target[1] - point[1]) * fraction)
                # Clusters stand apart, so a buffer may lie beyond the reach
                # where none lies within it, and each must bring the chain
                # nearer its loads
                for widen in (1.0, 1.3, 1.6, 2.0, 2.5):
                    candidates = [name for name in free if manhattan(insts[name][1:], point) <= widen * reach
                                  and (not chain or manhattan(insts[name][1:], target) < remaining - 0.25 * reach)]
                    if candidates:
                        break
                if not candidates:
                    fail(f"no free spare buffer within {widen * arguments.reach:g} um of "
                         f"({point[0] / arguments.dbu:.1f}, {point[1] / arguments.dbu:.1f}) brings {plain(net)} nearer its loads "
                         f"at ({target[0] / arguments.dbu:.1f}, {target[1] / arguments.dbu:.1f}), after "
                         + (", ".join(plain(name) for name, _ in chain) or "no buffer"))
                choice = min(candidates, key=lambda name: manhattan(insts[name][1:], goal)
                             + manhattan(insts[name][1:], target) * 0.01)
                free.remove(choice)
                count += 1
                next_net = f"cause_eco_r{count}"
                added.append(["take", choice])
                added.append(["connect", choice, "A", current_net])
                added.append(["connect", choice, "X", next_net])
                chain.append((choice, insts[choice][1:]))
                current_net = next_net
                point = insts[choice][1:]
                if len(chain) > 20:
                    fail(f"{net} needs more than 20 buffers")
            for key in keys:
                added.append(["connect", key[0], key[1], current_net])
            record.append(f"{plain(net)}: {len(chain)} buffers " + ", ".join(
                f"{plain(name)} ({x / arguments.dbu:.1f}, {y / arguments.dbu:.1f})" for name, (x, y) in chain)
                + f" to {', '.join(plain(k[0]) + '/' + k[1] for k in keys)}")

    # Later connects override earlier ones of the same pin
    final = {}
    order = []
    for fields in edits + added:
        key = ("take", fields[1]) if fields[0] == "take" else ("connect", fields[1], fields[2])
        if key not in final:
            order.append(key)
        final[key] = fields
    with open(arguments.output, "w") as out:
        takes = [final[key] for key in order if key[0] == "take"]
        connects = [final[key] for key in order if key[0] == "connect"]
        for fields in takes + connects:
            out.write("\t".join(fields) + "\n")
    with open(arguments.record, "w") as out:
        out.write(f"repeaters: {count} spare buffers at most every {arguments.reach:g} um\n")
        for line in record:
            out.write(f"  {line}\n")
    print(f"eco_buffers: {count} spare buffers on {len(record)} long nets")


if __name__ == "__main__":
    main()
