#!/usr/bin/env python3
"""Spare cluster places for one level, from its first global placement.

Clusters go first beside the logic named as likely to change, then by
greedy cover until every standard cell and every free stretch of a row
lies within the reach (less a margin for a cluster's own width) of a
cluster. Each cluster is one
row of abutted cells on a free stretch of a row, away from where the first
placement packs the rows densely unless nothing else reaches.
"""

import argparse
import collections
import re
import sys

import numpy

# Cluster make-up, west to east: kind, master
SPARES = [
    ("inv", "sg13g2_inv_1"), ("inv", "sg13g2_inv_1"),
    ("nand2", "sg13g2_nand2_1"), ("nand2", "sg13g2_nand2_1"),
    ("nor2", "sg13g2_nor2_1"), ("aoi21", "sg13g2_a21oi_1"), ("oai21", "sg13g2_o21ai_1"),
    ("xor2", "sg13g2_xor2_1"), ("mux2", "sg13g2_mux2_1"), ("buf", "sg13g2_buf_4"),
    ("tiehi", "sg13g2_tiehi"), ("tielo", "sg13g2_tielo"),
]
FLOP = ("flop", "sg13g2_sdfrbp_1")
TIE = "sg13g2_tielo"
# Loads of one tie cell, the kit's fanout limit
TIE_FANOUT = 8


def read_dump(path, widths):
    rows, obstacles, cells = [], [], []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "dbu":
                dbu = int(fields[1])
            elif kind == "row":
                x, y, site, count, height = map(int, fields[1:6])
                rows.append((x, y, site, count, height, fields[6]))
            elif kind == "obstacle":
                obstacles.append(tuple(map(int, fields[1:5])))
            elif kind == "cell":
                cells.append((int(fields[1]), int(fields[2]), fields[3], int(fields[4])))
            elif kind == "master":
                widths[fields[1]] = int(fields[2])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            sys.exit(f"spare plan: {path}:{number}: cannot read '{line.strip()}'")
    return dbu, rows, obstacles, cells


def free_spans(row, obstacles):
    x, y, site, count, height, orient = row
    spans = [(x, x + site * count)]
    for x0, y0, x1, y1 in obstacles:
        if y1 <= y or y0 >= y + height:
            continue
        cut = []
        for low, high in spans:
            if x1 <= low or x0 >= high:
                cut.append((low, high))
                continue
            if x0 > low:
                cut.append((low, x0))
            if x1 < high:
                cut.append((x1, high))
        spans = cut
    return spans


def snap_up(value, origin, site):
    return origin + -(-(value - origin) // site) * site


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--margin", type=float, required=True, help="um kept for later moves")
    parser.add_argument("--cover", choices=("rows", "cells"), default="rows",
                        help="cover every free stretch of the rows, or the cells alone")
    parser.add_argument("--density-limit", type=float, default=1.0,
                        help="no cluster where the first placement fills more of the rows than this")
    parser.add_argument("--density-window", type=float, default=60.0, help="um, the square that the density is taken over")
    parser.add_argument("--step", type=float, default=10.0, help="um between candidate places")
    parser.add_argument("--hot", action="append", default=[],
                        help="NAME:REGEX:COUNT:FLOPS, extra clusters at the centroid of the matching cells")
    parser.add_argument("--no-flop", default="", help="regex of cells beside which clusters hold no flop")
    parser.add_argument("--no-flop-reach", type=float, default=0.0,
                        help="um: a cover cluster this close to a no-flop cell holds no flop either")
    args = parser.parse_args()

    widths = {}
    dbu, rows, obstacles, cells = read_dump(args.dump, widths)
    if not rows or not cells:
        sys.exit("spare plan: no rows or no cells in the dump")
    for _, master in SPARES + [FLOP, ("tie", TIE)]:
        if master not in widths:
            sys.exit(f"spare plan: no width for {master}")

    def cluster_width(flop):
        ties = -(-loads(flop) // TIE_FANOUT)
        return sum(widths[m] for _, m in SPARES) + (widths[FLOP[1]] if flop else 0) + ties * widths[TIE]

    pins = {"sg13g2_inv_1": 1, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_a21oi_1": 3,
            "sg13g2_o21ai_1": 3, "sg13g2_xor2_1": 2, "sg13g2_mux2_1": 3, "sg13g2_buf_4": 1}

    def loads(flop):
        return sum(pins.get(m, 0) for _, m in SPARES) + (1 if flop else 0)

    # Candidate places: the west end of a free stretch of each row, every step
    step = int(args.step * dbu)
    taken = list(obstacles)
    names = [name for _, _, name, _ in cells]
    # Cells move after this first placement, sparse ones most, so every free
    # stretch of every row is covered, not only where the cells stand now.
    points = [(x, y) for x, y, _, _ in cells]
    for row in rows if args.cover == "rows" else []:
        x, y, site, count, height, orient = row
        for low, high in free_spans(row, obstacles):
            position = low
            while position < high:
                points.append((position, y + height / 2))
                position += step
            points.append((high, y + height / 2))
    xy = numpy.array(points, dtype=float)

    # Cell density of the first placement on a grid of windows
    window = args.density_window * dbu
    area = collections.Counter()
    for x, y, _, cell_area in cells:
        area[(int(x // window), int(y // window))] += cell_area
    free_area = collections.Counter()
    for row in rows:
        x, y, site, count, height, orient = row
        for low, high in free_spans(row, obstacles):
            position = low
            while position < high:
                end = min(high, (position // window + 1) * window)
                free_area[(int(position // window), int((y + height / 2) // window))] += (end - position) * height
                position = end

    def crowded(x, y, width, height):
        for cx in range(int(x // window), int((x + width) // window) + 1):
            key = (cx, int((y + height / 2) // window))
            if free_area[key] and area[key] > args.density_limit * free_area[key]:
                return True
        return False

    def candidates(width, dense=False):
        found = []
        for row in rows:
            x, y, site, count, height, orient = row
            for low, high in free_spans(row, taken):
                start = snap_up(low, x, site)
                position = start
                while position + width <= high:
                    if dense or not crowded(position, y, width, height):
                        found.append((position, y, row))
                    position = snap_up(position + step, x, site)
        return found

    clusters = []

    def place(name, target_x, target_y, flop, why, dense=False):
        width = cluster_width(flop)
        places = candidates(width, dense)
        if not places:
            sys.exit(f"spare plan: no free stretch of {width / dbu:.2f} um for cluster {name}")
        best = min(places, key=lambda p: abs(p[0] + width / 2 - target_x) + abs(p[1] + p[2][4] / 2 - target_y))
        x, y, row = best
        clusters.append((name, x, y, row, flop, why, width))
        taken.append((x, y, x + width, y + row[4]))
        return x + width / 2, y + row[4] / 2

    reach = (args.reach - args.margin) * dbu
    covered = numpy.zeros(len(xy), dtype=bool)
    no_flop = re.compile(args.no_flop) if args.no_flop else None
    no_flop_xy = xy[[i for i, n in enumerate(names) if no_flop.search(n)]] if no_flop else xy[:0]

    flop_covered = numpy.zeros(len(xy), dtype=bool)

    def cover(center, flop=True):
        distance = numpy.abs(xy[:, 0] - center[0]) + numpy.abs(xy[:, 1] - center[1])
        covered[distance <= reach] = True
        if flop:
            flop_covered[distance <= reach] = True

    # Clusters beside the logic most likely to change
    # Each goes to the nearest place that is not crowded.
    index = 0
    for entry in args.hot:
        try:
            label, pattern, count, flops = entry.split(":")
            count, flops = int(count), int(flops)
        except ValueError:
            sys.exit(f"spare plan: cannot read --hot {entry}")
        members = [i for i, n in enumerate(names) if re.search(pattern, n)]
        if not members:
            sys.exit(f"spare plan: no cell matches {pattern} for {label}")
        center = xy[members].mean(axis=0)
        for _ in range(count):
            cover(place(f"c{index:02d}", center[0], center[1], bool(flops), label), bool(flops))
            index += 1

    # Greedy cover of the rest
    # Crowded places are taken only for what no other place reaches.
    dense = False
    while not (covered & flop_covered).all():
        width = cluster_width(True)
        places = candidates(width, dense)
        if not places:
            sys.exit(f"spare plan: {int((~covered).sum())} cells beyond reach and no free stretch left")
        centers = numpy.array([(x + width / 2, y + row[4] / 2) for x, y, row in places])
        open_xy = xy[~(covered & flop_covered)]
        gain = numpy.zeros(len(centers))
        for start in range(0, len(centers), 256):
            part = centers[start:start + 256]
            distance = (numpy.abs(part[:, None, 0] - open_xy[None, :, 0]) +
                        numpy.abs(part[:, None, 1] - open_xy[None, :, 1]))
            gain[start:start + 256] = (distance <= reach).sum(axis=1)
        best = int(gain.argmax())
        if gain[best] == 0 and not dense:
            dense = True
            continue
        if gain[best] == 0:
            # What no free place reaches (pins, a cell that this first
            # placement left over a macro) is left to the check of the final
            # placement.
            print(f"spare plan: {int((~(covered & flop_covered)).sum())} pins, cells or stretches of rows out of every cluster's reach")
            break
        center = centers[best]
        flop = True
        if len(no_flop_xy):
            nearest = (numpy.abs(no_flop_xy[:, 0] - center[0]) + numpy.abs(no_flop_xy[:, 1] - center[1])).min()
            flop = nearest > args.no_flop_reach * dbu
        cover(place(f"c{index:02d}", center[0], center[1], flop, "cover", dense), flop)
        index += 1

    # Clusters that the later ones made redundant
    # A cover cluster goes when every point it reaches is still reached by
    # another cluster, and by another flop where it held the flop.
    centres = numpy.array([(x + width / 2, y + row[4] / 2) for _, x, y, row, _, _, width in clusters])
    reach_of = [(numpy.abs(xy[:, 0] - cx) + numpy.abs(xy[:, 1] - cy)) <= reach for cx, cy in centres]
    count = numpy.sum(reach_of, axis=0)
    flop_count = numpy.sum([r for r, c in zip(reach_of, clusters) if c[4]], axis=0)
    kept = [True] * len(clusters)
    for index in reversed(range(len(clusters))):
        name, x, y, row, flop, why, width = clusters[index]
        if why != "cover":
            continue
        mine = reach_of[index]
        if (count[mine] >= 2).all() and (not flop or (flop_count[mine] >= 2).all()):
            kept[index] = False
            count -= mine
            if flop:
                flop_count -= mine
    pruned = len(clusters) - sum(kept)
    clusters = [cluster for cluster, keep in zip(clusters, kept) if keep]

    # Cells of each cluster, abutted west to east
    with open(args.output, "w") as out:
        for name, x, y, row, flop, why, width in clusters:
            orient = row[5]
            out.write(f"cluster\tspare_{name}\t{x}\t{y}\t{int(flop)}\t{why}\n")
            position = x
            members = []
            counts = {}
            for kind, master in SPARES + ([FLOP] if flop else []):
                k = counts.get(kind, 0)
                counts[kind] = k + 1
                members.append((f"spare_{name}_{kind}_{k}", master))
            ties = -(-loads(flop) // TIE_FANOUT)
            members += [(f"spare_{name}_tie_{k}", TIE) for k in range(ties)]
            for inst, master in members:
                out.write(f"place\tspare_{name}\t{inst}\t{master}\t{position}\t{y}\t{orient}\n")
                position += widths[master]
    print(f"spare plan: {len(clusters)} clusters, {sum(1 for c in clusters if c[4])} with a flop, {pruned} redundant ones left out")


if __name__ == "__main__":
    main()
