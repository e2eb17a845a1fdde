#!/usr/bin/env python3
"""Trim, splice and compare the wiring of a routed DEF around a metal-only ECO."""

import argparse
import re
import sys
from collections import Counter, defaultdict

UPPER_LEVEL = 5


# DEF text

class Def:
    """A DEF file as its lines, with the NETS section split into one entry a net."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.start = self.lines.index(next(line for line in self.lines if re.match(r"NETS \d+ ;", line)))
        self.end = self.lines.index("END NETS")
        self.nets = {}
        self.order = []
        entry = []
        for line in self.lines[self.start + 1:self.end]:
            entry.append(line)
            if line.rstrip().endswith(";"):
                net = NetEntry(entry)
                self.nets[net.name] = net
                self.order.append(net.name)
                entry = []
        if entry:
            raise ValueError(f"{path}: unterminated net entry '{entry[0]}'")

    def section(self, name):
        """Lines of a section from its header line to its END line."""
        begin = next(i for i, line in enumerate(self.lines) if re.match(rf"{name} \d+ ;", line))
        finish = self.lines.index(f"END {name}", begin)
        return self.lines[begin:finish + 1]

    def head(self):
        """Every line ahead of the first section that lists objects."""
        first = next(i for i, line in enumerate(self.lines) if re.match(r"COMPONENTS \d+ ;", line))
        return self.lines[:first]

    def tracks(self):
        """Track positions by layer and axis: {(layer, 'X'): (start, step, count)}."""
        found = {}
        for line in self.lines[:self.start]:
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if match:
                axis, start, count, step, layer = match.groups()
                found[layer, axis] = (int(start), int(step), int(count))
        return found

    def vias(self):
        """Layers of the vias that the VIAS section defines."""
        layers = {}
        if not any(re.match(r"VIAS \d+ ;", line) for line in self.lines):
            return layers
        text = " ".join(self.section("VIAS")[1:-1])
        for name, body in re.findall(r"- (\S+)(.*?);", text):
            found = re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", body) + [(layer,) for layer in re.findall(r"\+ RECT (\S+)", body)]
            layers[name] = {layer for group in found for layer in group}
        return layers

    def write(self, path, nets):
        with open(path, "w") as handle:
            out = self.lines[:self.start] + [f"NETS {len(self.order)} ;"]
            for name in self.order:
                out.extend(nets[name].lines if name in nets else self.nets[name].lines)
            out.extend(self.lines[self.end:])
            handle.write("\n".join(out))


class NetEntry:
    """One net of the NETS section: its header lines and one routing element a line."""

    ROUTE = re.compile(r"^\s+(\+ ROUTED|NEW) (.*)$")

    def __init__(self, lines):
        self.lines = list(lines)
        self.name = lines[0].split()[1]
        self.header = []
        self.elements = []
        for line in lines:
            match = self.ROUTE.match(line)
            if match:
                self.elements.append(match.group(2))
            elif self.elements:
                raise ValueError(f"net {self.name}: line after the routing: '{line}'")
            else:
                self.header.append(line)
        last = self.elements if self.elements else self.header
        if not last[-1].endswith(" ;"):
            raise ValueError(f"net {self.name}: no ' ;' at the end")
        last[-1] = last[-1][:-2]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(self.header))
        self.rule = rule.group(1) if rule else None

    def text(self):
        if not self.elements:
            return self.header[:-1] + [self.header[-1] + " ;"]
        lines = list(self.header)
        for index, element in enumerate(self.elements):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
        lines[-1] += " ;"
        return lines

    def replaced(self, elements):
        entry = NetEntry.__new__(NetEntry)
        entry.name = self.name
        entry.header = list(self.header)
        entry.rule = self.rule
        entry.elements = list(elements)
        entry.lines = entry.text()
        return entry


# Geometry

class Kit:
    """Layer widths, non-default rules and via shapes from nets.tsv."""

    def __init__(self, rows):
        self.level = {}
        self.width = {}
        self.spacing = {}
        self.area = {}
        self.rules = defaultdict(dict)
        self.rule_spacing = defaultdict(dict)
        self.vias = defaultdict(list)
        for row in rows:
            if row[0] == "layer":
                self.level[row[1]] = int(row[2])
                self.width[row[1]] = int(row[3])
                self.spacing[row[1]] = int(row[4])
                self.area[row[1]] = int(row[5])
            elif row[0] == "rule":
                self.rules[row[1]][row[2]] = int(row[3])
                self.rule_spacing[row[1]][row[2]] = int(row[4])
            elif row[0] == "via":
                self.vias[row[1]].append((row[2], *map(int, row[3:7])))

    def layer_at(self, level):
        return next((name for name, value in self.level.items() if value == level), None)

    def via_level(self, name):
        if name not in self.vias:
            raise ValueError(f"no shapes for via {name}")
        return max(self.level[shape[0]] for shape in self.vias[name])


def read_table(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def element_shapes(element, kit, rule):
    """Rectangles (layer, x1, y1, x2, y2) of one routing element, and the highest level that it reaches."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    level = kit.level[layer]
    taper = False
    shapes = []
    runs = []
    position = None
    previous = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            taper = True
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            raise ValueError(f"{token} is not handled: '{element}'")
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            x = position[0] if values[0] == "*" else int(values[0])
            y = position[1] if values[1] == "*" else int(values[1])
            point = (x, y, int(values[2]) if len(values) > 2 else None)
            if previous is not None:
                runs.append((layer, previous, point))
            previous = point
            position = (x, y)
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError(f"cannot read RECT in '{element}'")
            dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:index + 6])
            shapes.append((layer, position[0] + dx1, position[1] + dy1, position[0] + dx2, position[1] + dy2))
            index += 7
        else:
            via = kit.vias.get(token)
            if not via:
                raise ValueError(f"no shapes for via {token} in '{element}'")
            for via_layer, x1, y1, x2, y2 in via:
                shapes.append((via_layer, position[0] + x1, position[1] + y1, position[0] + x2, position[1] + y2))
            level = max(level, kit.via_level(token))
            others = [shape[0] for shape in via if shape[0] != layer]
            layer = others[0] if others else layer
            previous = (position[0], position[1], None)
            index += 1
    for run_layer, (x1, y1, start), (x2, y2, finish) in runs:
        width = kit.width[run_layer] if taper or rule is None else kit.rules[rule].get(run_layer, kit.width[run_layer])
        half = width // 2
        start = half if start is None else start
        finish = half if finish is None else finish
        if y1 == y2:
            low, high = (x1 - start, x2 + finish) if x1 <= x2 else (x2 - finish, x1 + start)
            shapes.append((run_layer, low, y1 - half, high, y1 + half))
        elif x1 == x2:
            low, high = (y1 - start, y2 + finish) if y1 <= y2 else (y2 - finish, y1 + start)
            shapes.append((run_layer, x1 - half, low, x1 + half, high))
        else:
            raise ValueError(f"diagonal segment in '{element}'")
        level = max(level, kit.level[run_layer])
    return shapes, level


def element_nodes(element, kit):
    """The points (layer, x, y) at which an element joins others: segment ends, via and patch places."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    nodes = set()
    position = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            position = (position[0] if values[0] == "*" else int(values[0]),
                        position[1] if values[1] == "*" else int(values[1]))
            nodes.add((layer, *position))
            index = close + 1
        elif token == "RECT":
            index += 7
        elif token == "TAPER":
            index += 1
        else:
            via_layers = {shape[0] for shape in kit.vias[token]}
            nodes |= {(via_layer, *position) for via_layer in via_layers}
            layer = next(iter(via_layers - {layer}), layer)
            index += 1
    return nodes


def touching(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def any_touch(shapes, others):
    return any(touching(shape, other) for shape in shapes for other in others)


def overlapping(first, second):
    return (first[0] == second[0] and first[1] < second[3] and second[1] < first[3]
            and first[2] < second[4] and second[2] < first[4])


def over_pins(shapes, pins, kit):
    """True when shapes touch pin shapes on their layer, or overlap them on the layer above."""
    above = [(kit.layer_at(kit.level[pin[0]] + 1), *pin[1:]) for pin in pins]
    return any_touch(shapes, pins) or any(overlapping(shape, other) for shape in shapes for other in above)


class Wiring:
    """The routing elements of one net with their shapes and the pins that they touch."""

    def __init__(self, entry, kit, pins):
        self.entry = entry
        self.shapes = []
        self.levels = []
        for element in entry.elements:
            shapes, level = element_shapes(element, kit, entry.rule)
            self.shapes.append(shapes)
            self.levels.append(level)
        # Wires join where they share a point on a layer, as in the base,
        # whose joints all stand on points
        count = len(self.shapes)
        self.neighbours = [set() for _ in range(count)]
        owners = defaultdict(set)
        for i, element in enumerate(entry.elements):
            for node in element_nodes(element, kit):
                owners[node].add(i)
        for members in owners.values():
            for i in members:
                self.neighbours[i] |= members - {i}
        self.pins = {name: [i for i in range(count) if any_touch(self.shapes[i], shapes)]
                     for name, shapes in pins.items()}

    def components(self, alive, terminals):
        """Connected groups of the live elements, joined also through the named pins."""
        parent = {i: i for i in alive}
        parent.update({("pin", name): ("pin", name) for name in terminals})

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(first, second):
            parent[find(first)] = find(second)

        for i in alive:
            for j in self.neighbours[i]:
                if j in alive:
                    join(i, j)
        for name in terminals:
            for i in self.pins[name]:
                if i in alive:
                    join(("pin", name), i)
        groups = defaultdict(set)
        for item in parent:
            groups[find(item)].add(item)
        return list(groups.values())

    def connected(self, alive, terminals):
        """True when every named pin is in one group with the live wiring."""
        if not terminals:
            return True
        groups = self.components(alive, terminals)
        first = next(group for group in groups if ("pin", terminals[0]) in group)
        return all(("pin", name) in first for name in terminals)


def net_pins(rows):
    """Pins of each changed net by state (kept, added, removed) as shapes, and the pins that drive them."""
    classes = {}
    pins = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
    drivers = defaultdict(set)
    for row in rows:
        if row[0] == "net":
            classes[row[1]] = row[2]
        elif row[0] == "pin":
            net, state, name, layer = row[1:5]
            pins[net][state][name].append((layer, *map(int, row[5:9])))
            if row[9] == "1":
                drivers[net].add(name)
    return classes, pins, drivers


# Trim: the branches to pins that a net lost

def peel(wiring, dropped, terminals, candidates):
    """Peel dead wiring back from the dropped elements: each candidate reached goes if the pins stay joined."""
    everything = set(range(len(wiring.shapes)))
    anchored = {i for name in terminals for i in wiring.pins[name]}
    peeled = set()
    frontier = sorted({j for i in dropped for j in wiring.neighbours[i]} - dropped)
    while frontier:
        i = frontier.pop(0)
        if i in dropped or i in peeled or i in anchored or i not in candidates:
            continue
        if wiring.connected(everything - dropped - peeled - {i}, terminals):
            peeled.add(i)
            frontier.extend(sorted(wiring.neighbours[i] - dropped - peeled))
    return peeled


def union_area(rectangles):
    """Area covered by a few rectangles (x1, y1, x2, y2)."""
    xs = sorted({value for rectangle in rectangles for value in (rectangle[0], rectangle[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered = 0
        reach = None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += covered * (right - left)
    return area


def small_metal(wiring, kit, alive, peeled):
    """Peeled elements to put back because the metal that they joined would fall under the minimum area."""
    restore = set()
    # Metal1 is left out, because its pads stand on pin metal
    for layer in {shape[0] for i in alive for shape in wiring.shapes[i]}:
        if kit.level.get(layer, 0) < 2 or kit.area.get(layer, 0) == 0:
            continue
        pieces = [(i, shape) for i in alive for shape in wiring.shapes[i] if shape[0] == layer]
        groups = []
        for item in pieces:
            joined = [group for group in groups if any(touching(item[1], other[1]) for other in group)]
            merged = [item] + [member for group in joined for member in group]
            groups = [group for group in groups if group not in joined] + [merged]
        for group in groups:
            if union_area([shape[1:] for _, shape in group]) < kit.area[layer]:
                shapes = [shape for _, shape in group]
                restore |= {i for i in peeled if any(touching(shape, other) for shape in wiring.shapes[i]
                                                      for other in shapes)}
    return restore


def trim_net(entry, kit, pins, drivers, peel_back, blocked, peel_lower=False):
    """Elements of a net that serve its kept pins and the kept pins to join again, or None to route it whole.

    What touches a lost pin or a pin that joins another net (blocked), or
    covers it on the layer above, goes first. Of the wiring left, the part
    that holds the driver stays, and kept pins cut off from it are joined to
    it again by the router. That part is then peeled back from the cut, each
    element going if its pins stay joined without it. Without peel_back the
    rest stays for a new branch to join before it is peeled.
    """
    kept = pins["kept"]
    removed = pins["removed"]
    wiring = Wiring(entry, kit, {**kept, **removed})
    everything = set(range(len(entry.elements)))
    if len(kept) <= 1 and peel_back:
        return [], everything, wiring, []
    # Metal right above such a pin would shut its new net out of it
    dropped = {i for i, shapes in enumerate(wiring.shapes) if over_pins(shapes, blocked, kit)}
    anchored = {i for name in kept for i in wiring.pins[name]}
    if dropped & anchored:
        return None, everything, wiring, []
    groups = wiring.components(everything - dropped, sorted(kept))
    held = [group for group in groups if any(("pin", name) in group for name in drivers & set(kept))]
    if not held:
        held = sorted(groups, key=lambda group: sum(1 for item in group if isinstance(item, tuple)))[-1:]
    main = held[0]
    terminals = sorted(name for name in kept if ("pin", name) in main)
    rejoin = sorted(name for name in kept if ("pin", name) not in main)
    dropped |= {i for i in everything if i not in main}
    if not terminals or not any(i in main for i in everything):
        return None, everything, wiring, []
    if peel_back:
        dropped |= peel(wiring, dropped, terminals, everything)
    elif peel_lower:
        # The stub keeps the metal that its wire above Metal4 lands on at
        # the minimum area
        peeled = peel(wiring, dropped, terminals, {i for i in everything if wiring.levels[i] < UPPER_LEVEL})
        peeled -= small_metal(wiring, kit, everything - dropped - peeled, peeled)
        dropped |= peeled
    return [entry.elements[i] for i in sorted(everything - dropped)], dropped, wiring, rejoin


def track_in(layer, box, tracks):
    """True when a box holds a crossing of its layer's tracks."""
    for axis, low, high in (("X", box[0], box[2]), ("Y", box[1], box[3])):
        start, step, count = tracks.get((layer, axis), (0, 1, 0))
        first = max(0, -(-(low - start) // step))
        if first >= count or start + first * step > high:
            return False
    return True


def choose_port(entry, kit, kept, drivers, targets, tracks):
    """The held shape that a net's new branch joins: its layer and box.

    The port is a held segment or via pad on Metal2 to Metal4, and the router
    lands on a crossing of that layer's tracks inside it, so it must hold one.
    Of those, one that reaches a driver through wiring no higher than its own
    layer is preferred, so that the branch joins metal that its driver's
    diffusion already protects and adds no antenna to the gates beyond, then
    segments, whose track crossings give the branch more ways in than a via
    pad, and then the one nearest the new pins.
    """
    if not targets:
        return None
    wiring = Wiring(entry, kit, kept)
    driving = sorted(set(kept) & drivers)
    protected = {}
    for level in (2, 3, 4):
        alive = {i for i in range(len(entry.elements)) if wiring.levels[i] <= level}
        groups = wiring.components(alive, driving)
        protected[level] = {i for group in groups if any(("pin", name) in group for name in driving)
                            for i in group if not isinstance(i, tuple)}
    x = sum((shape[1] + shape[3]) / 2 for shape in targets) / len(targets)
    y = sum((shape[2] + shape[4]) / 2 for shape in targets) / len(targets)
    best = None
    for i, shapes in enumerate(wiring.shapes):
        # Patches have no point that a branch could join
        if " RECT " in entry.elements[i]:
            continue
        for layer, x1, y1, x2, y2 in shapes:
            level = kit.level.get(layer, 0)
            if not 2 <= level <= 4 or not track_in(layer, (x1, y1, x2, y2), tracks):
                continue
            gap = max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)
            cost = gap + (0 if i in protected[level] else 200000) + (5000 if segment(entry.elements[i]) is None else 0)
            if best is None or cost < best[0]:
                best = (cost, layer, x1, y1, x2, y2)
    return best[1:] if best else None


def rule_keepouts(design, kit, replaced):
    """Shapes of the nets under a non-default rule, grown by the spacing that the rule adds.

    Held wires lose their rule in the routing session, so these stand in for
    it. Tapered elements, which keep the default spacing, are left out.
    """
    for name in design.order:
        entry = replaced.get(name, design.nets[name])
        if entry.rule is None:
            continue
        for element in entry.elements:
            if element.split()[1] == "TAPER":
                continue
            for layer, x1, y1, x2, y2 in element_shapes(element, kit, entry.rule)[0]:
                if layer not in kit.rule_spacing[entry.rule]:
                    continue
                grow = kit.rule_spacing[entry.rule][layer] - kit.spacing[layer]
                if grow > 0:
                    yield name, (layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow)


def command_trim(arguments):
    rows = read_table(arguments.nets)
    kit = Kit(rows)
    classes, pins, drivers = net_pins(rows)
    design = Def(arguments.input)
    tracks = design.tracks()
    trimmed = {}
    faults = []
    report = []
    routes = []
    joins = []
    stub_nets = []
    added_shapes = defaultdict(list)
    for net, state in pins.items():
        for shapes in state["added"].values():
            added_shapes[net].extend(shapes)
    for name, kind in sorted(classes.items()):
        net_state = pins[name]
        blocked = [shape for shapes in net_state["removed"].values() for shape in shapes]
        blocked += [shape for net, shapes in added_shapes.items() if net != name for shape in shapes]
        if kind == "removed":
            report.append(f"{name}: lost every pin, removed with its wiring")
            continue
        if kind == "new":
            routes.append(("whole", name))
            report.append(f"{name}: new, routed whole")
            continue
        entry = design.nets[name]
        # A net is trimmed where it lost pins, or where its metal lies on or
        # over a pin that joins another net
        covering = bool(net_state["removed"]) or any(over_pins(element_shapes(element, kit, entry.rule)[0], blocked, kit)
                                                     for element in entry.elements)
        if covering:
            # A net left with its driver alone has no wire that serves a kept
            # pin. It is routed again whole, unless that would change the
            # wiring above Metal4: then its new branch joins the held wiring,
            # which is peeled back to the branch after the splice.
            late_peel = len(net_state["kept"]) <= 1 and bool(net_state["added"]) and \
                any(element_shapes(element, kit, entry.rule)[1] >= UPPER_LEVEL for element in entry.elements)
            elements, dropped, wiring, rejoin = trim_net(entry, kit, net_state, drivers[name], not late_peel, blocked)
            upper = [entry.elements[i] for i in sorted(dropped) if wiring.levels[i] >= UPPER_LEVEL]
            lost = ", ".join(sorted(net_state["removed"])) or "a pin of another net under its wiring"
            if elements is None:
                if any(level >= UPPER_LEVEL for level in wiring.levels):
                    faults.append(f"{name}: the branch to {lost} cannot be cut and the net has wiring above Metal4")
                    continue
                report.append(f"{name}: branch not separable, {len(entry.elements)} elements dropped, routed whole")
                trimmed[name] = entry.replaced([])
                routes.append(("whole", name))
                continue
            kept_stub = False
            if upper and not late_peel:
                # The branch runs above Metal4, which must stay: its dead end
                # is peeled back to its wire there, which stays as an open stub
                retry = trim_net(entry, kit, net_state, drivers[name], False, blocked, peel_lower=True)
                if retry[0] is not None and not any(retry[2].levels[i] >= UPPER_LEVEL for i in retry[1]):
                    elements, dropped, wiring, rejoin = retry
                    upper = []
                    kept_stub = True
                    stub_nets.append(name)
            if upper:
                faults.append(f"{name}: the branch to {lost} holds {len(upper)} elements above Metal4, first '{upper[0]}'")
                continue
            trimmed[name] = entry.replaced(elements)
            report.append(f"{name}: lost {lost}, {len(dropped)} of {len(entry.elements)} elements dropped"
                          + (", the dead end is peeled once the branch is in" if late_peel else "")
                          + (", its dead end kept as an open stub with its wire above Metal4" if kept_stub else "")
                          + (f", {', '.join(rejoin)} cut off and joined again" if rejoin else ""))
        else:
            trimmed[name] = entry
            rejoin = []
            late_peel = False
        if net_state["added"] or rejoin:
            # The router moves held wiring of the nets that it routes, so a
            # net that gains pins keeps its wiring fixed, and its new branch
            # joins it at a port
            kind = "whole" if not trimmed[name].elements else "anchor"
            if kind == "anchor":
                targets = [shape for pin in list(net_state["added"]) + rejoin
                           for shape in net_state["added"].get(pin, net_state["kept"].get(pin, []))]
                port = choose_port(trimmed[name], kit, net_state["kept"], drivers[name], targets, tracks)
                if port is None and any(element_shapes(element, kit, entry.rule)[1] >= UPPER_LEVEL
                                        for element in entry.elements):
                    faults.append(f"{name}: no held shape on Metal2 to Metal4 for its new branch to join, "
                                  "and its wiring above Metal4 forbids routing it whole")
                    continue
            if kind == "anchor" and port is not None:
                routes.append((kind, name, *port))
                joins.extend((name, pin) for pin in rejoin)
            elif kind == "anchor":
                report.append(f"{name}: no held shape on Metal2 to Metal4 for its branch to join, routed whole")
                trimmed[name] = entry.replaced([])
                kind = "whole"
                routes.append((kind, name))
            else:
                routes.append((kind, name))
            if net_state["added"]:
                report.append(f"{name}: gains {', '.join(sorted(net_state['added']))}, "
                              + ("no wiring left, routed whole" if kind == "whole" else "only the branch is routed"))
    # A pin that joins a net must be free of other nets' metal, on its layer
    # and the one above. Nets outside the ECO stay as they are, so their metal
    # there is a fault of the edits (a spare whose open output a wire runs over).
    cell = 20000
    grid = defaultdict(list)
    for net, state in pins.items():
        for pin, shapes in state["added"].items():
            for shape in shapes:
                for column in range(shape[1] // cell, shape[3] // cell + 1):
                    for row in range(shape[2] // cell, shape[4] // cell + 1):
                        grid[column, row].append((net, pin, shape))
    shut = {}
    for name in design.order:
        if name in classes:
            continue
        entry = design.nets[name]
        for element in entry.elements:
            shapes = element_shapes(element, kit, entry.rule)[0]
            for shape in shapes:
                for column in range(shape[1] // cell, shape[3] // cell + 1):
                    for row in range(shape[2] // cell, shape[4] // cell + 1):
                        for net, pin, area in grid.get((column, row), []):
                            if over_pins([shape], [area], kit):
                                shut.setdefault((pin, net, name), element)
    for (pin, net, name), element in shut.items():
        faults.append(f"{pin} joins {net}, but the wiring of {name}, which the ECO leaves alone, "
                      f"lies on it or over it ('{element}')")

    design.write(arguments.output, trimmed)
    if arguments.stubs:
        with open(arguments.stubs, "w") as out:
            out.writelines(f"{name}\n" for name in stub_nets)
    with open(arguments.keepouts, "w") as handle:
        for net, shape in rule_keepouts(design, kit, trimmed):
            handle.write("\t".join([net, *map(str, shape)]) + "\n")
    with open(arguments.routes, "w") as handle:
        for route in routes:
            handle.write("\t".join(map(str, route)) + "\n")
        for name, pin in joins:
            handle.write(f"join\t{name}\t{pin}\n")
    write_report(arguments.report, report, faults)
    return 1 if faults else 0


# Splice: the router's wiring of the changed nets into the patched DEF

def covered(shape, others):
    """True when the rectangles in others, on the shape's layer, cover the shape."""
    parts = []
    for other in others:
        if other[0] == shape[0]:
            x1, y1 = max(shape[1], other[1]), max(shape[2], other[2])
            x2, y2 = min(shape[3], other[3]), min(shape[4], other[4])
            if x1 < x2 and y1 < y2:
                parts.append((x1, y1, x2, y2))
    return bool(parts) and union_area(parts) == (shape[3] - shape[1]) * (shape[4] - shape[2])


def segment(element):
    """Layer, taper and end points of a plain two-point wire element, else None."""
    match = re.fullmatch(r"(\S+)( TAPER)? \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*", element)
    if not match:
        return None
    layer, taper, x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    return layer, bool(taper), (int(x1), int(y1)), (int(x2), int(y2))


def segment_text(layer, taper, first, second):
    """A two-point wire element as DEF writes it."""
    end = f"( {second[0]} * )" if first[1] == second[1] else f"( * {second[1]} )"
    return f"{layer}{' TAPER' if taper else ''} ( {first[0]} {first[1]} ) {end}"


def element_points(element, kit):
    """Points of an element where another wire can end on it: (layer, x, y, is_via)."""
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    position = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            position = (position[0] if values[0] == "*" else int(values[0]),
                        position[1] if values[1] == "*" else int(values[1]))
            points.append((layer, *position, False))
            index = close + 1
        elif token == "RECT":
            points.pop()
            index += 7
        elif token == "TAPER":
            index += 1
        else:
            points.pop()
            for via_layer in {shape[0] for shape in kit.vias[token]}:
                points.append((via_layer, *position, True))
            index += 1
    return points


def on_line(point, held):
    """True when a point lies inside a segment's centre line, short of its ends."""
    layer, taper, first, second = held
    if point[0] != layer:
        return False
    if first[1] == second[1]:
        return point[2] == first[1] and min(first[0], second[0]) < point[1] < max(first[0], second[0])
    return point[1] == first[0] and min(first[1], second[1]) < point[2] < max(first[1], second[1])


def split_at(held, point):
    layer, taper, first, second = held
    middle = (point[1], point[2])
    return [segment_text(layer, taper, first, middle), segment_text(layer, taper, middle, second)]


def join_branch(held, branch, kit, rule):
    """The held and branch elements with their joints on shared points.

    A branch piece that lies along a held segment is cut back to the held
    segment's end, one that held metal covers goes, and a held segment is
    split where the branch ends inside it, so that wires meet only at their
    points. The held metal stays as it was.
    """
    held_shapes = [shape for element in held for shape in element_shapes(element, kit, rule)[0]]
    kept_branch = []
    for element in branch:
        piece = segment(element)
        if piece is not None:
            layer, taper, first, second = piece
            axis = 0 if first[1] == second[1] else 1
            low, high = sorted((first[axis], second[axis]))
            for other in filter(None, map(segment, held)):
                if other[0] != layer or other[2][1 - axis] != first[1 - axis] or other[3][1 - axis] != first[1 - axis]:
                    continue
                other_low, other_high = sorted((other[2][axis], other[3][axis]))
                if other_low <= low and high <= other_high:
                    low = high
                elif other_low <= low < other_high:
                    low = other_high
                elif other_low < high <= other_high:
                    high = other_low
            if low >= high:
                continue
            fixed = first[1 - axis]
            ends = [(low, fixed), (high, fixed)] if axis == 0 else [(fixed, low), (fixed, high)]
            element = segment_text(layer, taper, *ends)
        elif all(any(shape[0] == other[0] and other[1] <= shape[1] and shape[3] <= other[3]
                     and other[2] <= shape[2] and shape[4] <= other[4] for other in held_shapes)
                 for shape in element_shapes(element, kit, rule)[0]):
            continue
        kept_branch.append(element)

    def split_all(elements, points):
        result = []
        for element in elements:
            pieces = [element]
            for point in points:
                next_pieces = []
                for piece_text in pieces:
                    piece = segment(piece_text)
                    next_pieces.extend(split_at(piece, point) if piece and on_line(point, piece) else [piece_text])
                pieces = next_pieces
            result.extend(pieces)
        return result

    # Where the router kept to its track, a branch can end on held metal
    # short of its centre line or of a via's point. It gets a jog onto the
    # centre line of the held segment there, or else onto the nearest point.
    held_nodes = {node for element in held for node in element_nodes(element, kit)}
    held_segments = [piece for piece in map(segment, held) if piece]
    # Branch pieces joined to each other at points, and whether each already
    # meets a held point
    parent = list(range(len(kept_branch)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_node = defaultdict(list)
    for i, element in enumerate(kept_branch):
        for node in element_nodes(element, kit):
            by_node[node].append(i)
    for members in by_node.values():
        for i in members[1:]:
            parent[find(i)] = find(members[0])
    joined = {find(i) for node, members in by_node.items() if node in held_nodes for i in members}
    # Patches hang on their wire and need no joint of their own
    inside = [node for node, members in by_node.items()
              if node not in held_nodes and find(members[0]) not in joined
              and any(" RECT " not in kept_branch[i] for i in members)
              and any(shape[0] == node[0] and shape[1] <= node[1] <= shape[3] and shape[2] <= node[2] <= shape[4]
                      for shape in held_shapes)]
    for layer, x, y in sorted(inside):
        half = kit.width[layer] // 2
        target = None
        for other_layer, taper, first, second in held_segments:
            if other_layer != layer:
                continue
            if first[1] == second[1] and min(first[0], second[0]) <= x <= max(first[0], second[0]) \
                    and abs(y - first[1]) <= half:
                target = (x, first[1])
            elif first[0] == second[0] and min(first[1], second[1]) <= y <= max(first[1], second[1]) \
                    and abs(x - first[0]) <= half:
                target = (first[0], y)
            if target:
                break
        if target is None:
            near = [node for node in held_nodes
                    if node[0] == layer and abs(node[1] - x) + abs(node[2] - y) <= 2 * kit.width[layer]]
            if not near:
                continue
            target = min(near, key=lambda node: abs(node[1] - x) + abs(node[2] - y))[1:]
        px, py = target
        if px != x:
            kept_branch.append(segment_text(layer, False, (x, y), (px, y)))
        if py != y:
            kept_branch.append(segment_text(layer, False, (px, y), (px, py)))

    branch_points = [point for element in kept_branch for point in element_points(element, kit)]
    held_points = [point for element in held for point in element_points(element, kit)]
    return split_all(held, branch_points), split_all(kept_branch, held_points)


def command_splice(arguments):
    rows = read_table(arguments.nets)
    kit = Kit(rows)
    classes, pins, drivers = net_pins(rows)
    patched = Def(arguments.patched)
    edited = Def(arguments.edited)
    routed = Def(arguments.routed)
    routes = [row[:2] for row in read_table(arguments.routes) if row[0] != "join"]
    spliced = {}
    faults = []
    report = []
    stubs = []
    branches = 0
    for kind, name in routes:
        base = patched.nets[name]
        if name not in routed.nets:
            faults.append(f"{name}: not in the routed DEF")
            continue
        new = routed.nets[name].elements
        if kind == "anchor":
            # The held wiring was fixed in the routing session, so the routed
            # DEF holds the new branch alone
            held, added = join_branch(base.elements, new, kit, base.rule)
            if len(held) > len(base.elements):
                report.append(f"{name}: {len(held) - len(base.elements)} held segments split where the branch joins")
            elements = held + added
            branches += 1
            if pins[name]["removed"] and len(pins[name]["kept"]) <= 1:
                cut = list((Counter(edited.nets[name].elements) - Counter(base.elements)).elements())
                terminals = {**pins[name]["kept"], **pins[name]["added"]}
                wiring = Wiring(base.replaced(elements + cut), kit, terminals)
                seeds = set(range(len(elements), len(elements) + len(cut)))
                # Wire above Metal4 stays, so the dead end is peeled back to
                # its first element there and the rest is left on the driver
                # as an open stub
                lower = {i for i in range(len(held)) if wiring.levels[i] < UPPER_LEVEL}
                peeled = peel(wiring, seeds, sorted(terminals), lower)
                peeled -= small_metal(wiring, kit, set(range(len(elements))) - peeled, peeled)
                stub = [i for i in range(len(held)) if i not in peeled and i not in lower]
                elements = [element for i, element in enumerate(elements) if i not in peeled]
                report.append(f"{name}: {len(peeled)} held elements of the dead end peeled after the branch"
                              + (f", the rest kept as a stub from its wire above Metal4" if stub else ""))
                if stub:
                    stubs.append(name)
        else:
            added = list(new)
            elements = added
        for element in added:
            if element_shapes(element, kit, base.rule)[1] >= UPPER_LEVEL:
                faults.append(f"{name}: new wiring above Metal4: '{element}'")
        spliced[name] = base.replaced(elements)
        report.append(f"{name}: {kind}, {len(added)} elements added to {len(elements) - len(added)} held")

    # Every changed net, trimmed ones too, must join all its pins
    for name in sorted(name for name, kind in classes.items() if kind != "removed"):
        entry = spliced.get(name, patched.nets[name])
        terminals = {**pins[name]["kept"], **pins[name]["added"]}
        wiring = Wiring(entry, kit, terminals)
        if len(terminals) > 1 and not wiring.connected(set(range(len(entry.elements))), sorted(terminals)):
            faults.append(f"{name}: its wiring does not join its {len(terminals)} pins")
        elif any(any_touch(shapes, pin) for shapes in wiring.shapes for pin in pins[name]["removed"].values()):
            faults.append(f"{name}: its wiring still touches a pin that it lost")
    report.append(f"nets routed: {len(spliced)}, of them {branches} as branches to held wiring")
    patched.write(arguments.output, spliced)
    if arguments.trim_stubs:
        stubs += [line.strip() for line in open(arguments.trim_stubs) if line.strip() and line.strip() not in stubs]
    with open(arguments.stubs, "w") as out:
        out.writelines(f"{name}\n" for name in stubs)
    write_report(arguments.report, report, faults)
    return 1 if faults else 0


# Compare: the base's DEF against the ECO's

def upper_elements(design, kit, vias):
    """Every element and special wire above Metal4, as text, counted."""
    found = Counter()
    for name in design.order:
        entry = design.nets[name]
        for element in entry.elements:
            layers = [token for token in element.split() if token in kit.level or token in vias or token in kit.vias]
            level = max(element_level(token, kit, vias) for token in layers)
            if level >= UPPER_LEVEL:
                found[f"{name}: {element}"] += 1
    for line in design.section("SPECIALNETS"):
        tokens = line.split()
        if any(element_level(token, kit, vias) >= UPPER_LEVEL for token in tokens
               if token in kit.level or token in vias or token in kit.vias):
            found[f"SPECIALNETS: {line.strip()}"] += 1
    return found


def element_level(token, kit, vias):
    if token in kit.level:
        return kit.level[token]
    if token in vias:
        return max(kit.level[layer] for layer in vias[token] if layer in kit.level)
    return kit.via_level(token)


def command_compare(arguments):
    rows = read_table(arguments.nets)
    kit = Kit(rows)
    classes, _, _ = net_pins(rows)
    base = Def(arguments.base)
    eco = Def(arguments.eco)
    faults = []
    report = []

    for section in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
        same = base.section(section) == eco.section(section)
        report.append(f"{section}: {'identical' if same else 'DIFFERENT'}")
        if not same:
            faults.append(f"{section} differs")
    same = base.head() == eco.head()
    report.append(f"rows, tracks, vias and rules: {'identical' if same else 'DIFFERENT'}")
    if not same:
        faults.append("the lines ahead of COMPONENTS differ")

    # Pins of supply nets come back with the SPECIAL flag from a DEF reader,
    # which changes no shape
    def pin_lines(design):
        return [re.sub(r"(\+ NET (VDD|VSS)) \+ SPECIAL", r"\1", line) for line in design.section("PINS")]
    pins_same = pin_lines(base) == pin_lines(eco)
    flags = sum(1 for line in eco.section("PINS") if re.search(r"\+ NET (VDD|VSS) \+ SPECIAL", line))
    report.append(f"PINS: {'identical' if pins_same else 'DIFFERENT'}"
                  + (f" but for the SPECIAL flag on {flags} supply pins" if pins_same and flags else ""))
    if not pins_same:
        faults.append("PINS differs")

    vias = {**base.vias(), **eco.vias()}
    upper_base = upper_elements(base, kit, vias)
    upper_eco = upper_elements(eco, kit, vias)
    report.append(f"elements above Metal4 (Metal5, TopMetal1, TopMetal2, Via4 and up): "
                  f"{sum(upper_base.values())} in the base, {sum(upper_eco.values())} in the ECO, "
                  f"{sum((upper_base - upper_eco).values())} lost, {sum((upper_eco - upper_base).values())} new")
    for text in sorted((upper_base - upper_eco) + (upper_eco - upper_base))[:20]:
        report.append(f"  changed above Metal4: {text}")
    if upper_base != upper_eco:
        faults.append("wiring above Metal4 differs")

    routed = {row[1]: row[0] for row in read_table(arguments.routes) if row[0] != "join"} if arguments.routes else {}
    names = set(base.order) | set(eco.order)
    changed = []
    for name in sorted(names):
        if name in base.nets and name in eco.nets and base.nets[name].lines == eco.nets[name].lines:
            continue
        changed.append(name)
        if name not in classes:
            faults.append(f"net {name} is not an edited net but differs")
    identical = len(names) - len(changed)
    report.append(f"nets: {len(names)}, identical {identical}, differing {len(changed)}")
    for name in changed:
        before = base.nets[name].elements if name in base.nets else []
        after = eco.nets[name].elements if name in eco.nets else []
        lost = Counter(before) - Counter(after)
        gained = Counter(after) - Counter(before)
        # A held segment split where a branch joins it keeps its metal
        after_shapes = [shape for element in after for shape in element_shapes(element, kit, eco.nets[name].rule)[0]] \
            if name in eco.nets else []
        split = Counter({element: count for element, count in lost.items()
                         if all(covered(shape, after_shapes)
                                for shape in element_shapes(element, kit, base.nets[name].rule)[0])})
        lost -= split
        if name not in eco.nets:
            state = "removed"
        elif name not in base.nets:
            state = "new, routed whole"
        elif routed.get(name) == "whole":
            state = "rerouted whole"
        elif name in routed:
            state = "trimmed, branch added" if lost else "branch added"
        else:
            state = "trimmed" if lost or gained else "pins only"
        report.append(f"  {name}: {state}, {sum(lost.values())} elements removed, {sum(gained.values())} added"
                      + (f", {sum(split.values())} split at a joint" if split else ""))
    write_report(arguments.report, report, faults)
    return 1 if faults else 0


def command_covered(arguments):
    """Spare pins that other nets' wiring touches on their layer or overlaps on the layer above."""
    rows = read_table(arguments.survey)
    kit = Kit(rows)
    pins = defaultdict(list)
    for row in rows:
        if row[0] == "spare":
            inst, pin, net, layer = row[1:5]
            pins[(inst, pin, net)].append((layer, *map(int, row[5:9])))
    if not pins:
        raise SystemExit(f"covered: {arguments.survey} lists no spare pin")
    bucket = 20000
    index = defaultdict(list)
    for key, shapes in pins.items():
        for shape in shapes:
            for bx in range(shape[1] // bucket, shape[3] // bucket + 1):
                for by in range(shape[2] // bucket, shape[4] // bucket + 1):
                    index[(bx, by)].append(key)
    design = Def(arguments.base)
    found = defaultdict(set)
    for name, entry in design.nets.items():
        for element in entry.elements:
            shapes, level = element_shapes(element, kit, entry.rule)
            if min(kit.level.get(shape[0], 99) for shape in shapes) > 3:
                continue
            near = set()
            for shape in shapes:
                for bx in range(shape[1] // bucket, shape[3] // bucket + 1):
                    for by in range(shape[2] // bucket, shape[4] // bucket + 1):
                        near.update(index.get((bx, by), ()))
            for key in near:
                # A cluster's own tie nets are trimmed when one of its spares
                # is taken, so they cover nothing
                own_tie = name.startswith(key[0][:key[0].index("_", len("spare_c"))] + "_low_")
                if key[2] != name and not own_tie and over_pins(shapes, pins[key], kit):
                    found[key].add(name)
    with open(arguments.output, "w") as out:
        out.write("spare\tpin\tnets whose wiring lies on it or over it\n")
        for (inst, pin, net), nets in sorted(found.items()):
            out.write(f"{inst}\t{pin}\t{' '.join(sorted(nets))}\n")
    print(f"covered: {len(found)} of {len(pins)} spare pins lie under other nets' wiring")


def write_report(path, lines, faults):
    text = "\n".join(lines + [f"FAULT {fault}" for fault in faults]
                     + [f"result: {'FAIL' if faults else 'pass'} ({len(faults)} faults)"]) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trim = commands.add_parser("trim", help="cut the branches to lost pins and list the nets to route")
    trim.add_argument("--input", required=True, help="patched DEF with the base's wiring")
    trim.add_argument("--nets", required=True, help="nets.tsv of the edit step")
    trim.add_argument("--output", required=True, help="patched DEF with the branches cut")
    trim.add_argument("--routes", required=True, help="nets to route: whole or branch, a line each")
    trim.add_argument("--keepouts", required=True, help="spacing of the non-default rules as shapes to hold")
    trim.add_argument("--report", required=True)
    trim.add_argument("--stubs", help="nets whose trimmed dead end stays as an open stub of wire above Metal4")
    splice = commands.add_parser("splice", help="take the changed nets' wiring from the routed DEF")
    splice.add_argument("--edited", required=True, help="patched DEF with the base's wiring")
    splice.add_argument("--patched", required=True, help="patched DEF with the branches cut")
    splice.add_argument("--routed", required=True, help="DEF of the routing session")
    splice.add_argument("--routes", required=True)
    splice.add_argument("--nets", required=True)
    splice.add_argument("--output", required=True)
    splice.add_argument("--stubs", required=True, help="nets left with an open stub of wire above Metal4")
    splice.add_argument("--trim-stubs", help="the trim's list of such nets, added to the splice's own")
    splice.add_argument("--report", required=True)
    covered = commands.add_parser("covered", help="list the spare pins that other nets' wiring covers")
    covered.add_argument("--base", required=True, help="the base's final DEF")
    covered.add_argument("--survey", required=True, help="spare pins, layers and vias of the base")
    covered.add_argument("--output", required=True)
    compare = commands.add_parser("compare", help="hold the ECO's DEF to the base's")
    compare.add_argument("--base", required=True)
    compare.add_argument("--eco", required=True)
    compare.add_argument("--nets", required=True)
    compare.add_argument("--routes", help="routes.tsv of the trim step, to tell how each net was routed")
    compare.add_argument("--report", required=True)
    arguments = parser.parse_args()
    handlers = {"trim": command_trim, "splice": command_splice, "compare": command_compare,
                "covered": command_covered}
    sys.exit(handlers[arguments.command](arguments))


if __name__ == "__main__":
    main()
