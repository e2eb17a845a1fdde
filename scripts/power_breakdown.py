#!/usr/bin/env python3
"""Power of one level's sign-off run, taken apart by SRAM, clock network and unit, in rows that add up to its figure."""

import argparse
import itertools
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.01
# Register clock pins are priced at this input transition, a typical leaf
# slew of the trees; their power tables move by a few percent between 0.05
# and 0.2 ns.
CLOCK_PIN_SLEW_NS = 0.1

# Units by instance name, first match wins
UNITS = {
    "ec_band": [
        (r"u_dft\.", "DFT (u_dft)"),
        (r"u_power\.", "power estimate (u_power)"),
        (r"u_product\.", "product and sum (u_product)"),
        (r"u_error\.", "error (u_error)"),
        (r"u_weight\.", "weight update (u_weight)"),
        (r"u_frame_ctrl\.", "frame control (u_frame_ctrl)"),
        (r"u_bist\.", "BIST (u_bist)"),
        (r"u_clear\.", "clear engine (u_clear)"),
        (r"u_result\.", "result buffer (u_result)"),
        (r"(state|power|weight)_read\b|u_gate_(state|power|weight)_read\.", "read registers (*_read)"),
        (r"(received|reference_new|reference_old|step_shift_pin|beta_pin|adapt_pin)\b|u_gate_frame\.",
         "frame pin registers"),
        (r"(step_shift|beta|adapt)\b|u_gate_settings\.", "settings registers"),
        (r"u_(state|weight|power)_sram\.", "SRAM wrappers (u_*_sram)"),
        (r"u_reset_sync\.", "reset synchronizer"),
    ],
    "lucerne_ec": [
        (r"u_decoder\.|stray_stage", "decoder (u_decoder)"),
        (r"u_feeder\d", "feeders (u_feeder*)"),
        (r"u_bist\.|stage_(en|men|wen|ren|port_b|addr|data|clear|hold)\b|(band|line)_fail_stage|idle_stage",
         "BIST (u_bist and its strip)"),
        (r"u_tap\.", "TAP (u_tap)"),
        (r"u_out\d", "output stages (u_out*)"),
        (r"u_(rx|tx)\d", "input stages (u_rx*, u_tx*)"),
        (r"gen_clear", "clear sequencers (gen_clear*)"),
        (r"cfg_stage\d", "configuration strip (cfg_stage*)"),
        (r"u_reset_sync\.", "reset synchronizer"),
        (r"scan_lockup", "scan lockup latches"),
    ],
}

# The unit that each SRAM's functional pins count to; BIST pins count to BIST
SRAM_OWNERS = {
    "ec_band": {"u_state_sram": "DFT (u_dft)", "u_weight_sram": "weight update (u_weight)",
                "u_power_sram": "power estimate (u_power)"},
    "lucerne_ec": {},
}
BIST_UNIT = {"ec_band": "BIST (u_bist)", "lucerne_ec": "BIST (u_bist and its strip)"}
SRAM_NAMES = {"u_state_sram": "state", "u_weight_sram": "weight", "u_power_sram": "power", "u_delay_line": "delay line"}

SCAN_PINS = {"SCD", "SCE"}
REPAIR = re.compile(r"^(rebuffer|fanout|hold|input|output|max_cap|load_slew|wire|split)\d+$")
DRIVE = re.compile(r"_(\d+)$")


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|(?:[^\s{}();:,"\[]|\[[^\]]*\])+|\S', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def first(self, kind):
        return next((group for group in self.groups if group.kind == kind), None)


def parse_liberty(path):
    text = need(path).read_text(errors="replace")
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0

    def fail(message):
        raise CannotRun(f"{path}: {message} near token {position} ({' '.join(tokens[position:position + 6])})")

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced }")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attrs[name] = value.strip('"')
            position += 3
        elif following == "(":
            end = position + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end == len(tokens):
                fail("unclosed (")
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs[name] = args
        else:
            fail(f"cannot read '{name}'")
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    return root


def numbers(values):
    return [[float(field) for field in row.replace("\\", "").split(",") if field.strip()] for row in values]


class Table:
    """A power table of an input pin, indexed by its transition alone."""

    def __init__(self, group):
        self.index = numbers(group.attrs["index_1"])[0] if "index_1" in group.attrs else None
        self.values = [row[0] for row in numbers(group.attrs.get("values", ["0"]))] \
            if len(group.attrs.get("values", [])) > 1 else numbers(group.attrs.get("values", ["0"]))[0]

    def at(self, slew):
        values, index = self.values, self.index
        if index is None or len(values) == 1 or slew <= index[0]:
            return values[0]
        for low, high, value_low, value_high in zip(index, index[1:], values, values[1:]):
            if slew <= high:
                return value_low + (value_high - value_low) * (slew - low) / (high - low)
        return values[-1]


class Pin:
    __slots__ = ("direction", "clock", "function", "power")

    def __init__(self):
        self.direction, self.clock, self.function, self.power = "input", False, None, []


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "logic"
        self.buses = {}

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction in ("output", "inout")]


def read_pin(group, pin):
    if "direction" in group.attrs:
        pin.direction = group.attrs["direction"]
    if group.attrs.get("clock") == "true":
        pin.clock = True
    if "function" in group.attrs:
        pin.function = group.attrs["function"]
    for power in group.groups:
        if power.kind != "internal_power":
            continue
        rise = power.first("rise_power")
        fall = power.first("fall_power")
        pin.power.append((power.attrs.get("related_pin"), power.attrs.get("when"),
                          Table(rise) if rise else None, Table(fall) if fall else None))


def bus_bits(library, group):
    kind = library.get(group.attrs.get("bus_type"))
    if kind is None:
        raise CannotRun(f"bus {group.args[0]} has no bus_type")
    low, high = sorted((int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])))
    return list(range(low, high + 1))


def read_liberties(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.groups:
            types = {group.args[0]: group for group in library.groups if group.kind == "type"}
            for group in library.groups:
                if group.kind != "cell":
                    continue
                cell = Cell(group.args[0])
                for part in group.groups:
                    if part.kind == "pin":
                        for name in part.args:
                            pin = cell.pins.setdefault(name, Pin())
                            read_pin(part, pin)
                    elif part.kind == "bus":
                        name = part.args[0]
                        bits = bus_bits({**types, **{t.args[0]: t for t in group.groups if t.kind == "type"}}, part)
                        cell.buses[name] = bits
                        for bit in bits:
                            pin = cell.pins.setdefault(f"{name}[{bit}]", Pin())
                            read_pin(part, pin)
                        for member in part.groups:
                            if member.kind != "pin":
                                continue
                            for argument in member.args:
                                match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", argument)
                                if not match:
                                    raise CannotRun(f"{path}: cannot read bus pin {argument}")
                                first = int(match.group(2))
                                last = int(match.group(3)) if match.group(3) else first
                                for bit in range(min(first, last), max(first, last) + 1):
                                    read_pin(member, cell.pins.setdefault(f"{name}[{bit}]", Pin()))
                    elif part.kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        cell.kind = "register"
                    elif part.kind == "memory":
                        cell.kind = "macro"
                if "clock_gating_integrated_cell" in group.attrs:
                    cell.kind = "gate"
                elif group.attrs.get("is_macro_cell") == "true" and cell.kind != "macro":
                    cell.kind = "block"
                outputs = cell.outputs()
                if not outputs and cell.kind == "logic":
                    cell.kind = "physical"
                elif cell.kind == "logic" and len(outputs) == 1 and len(cell.inputs()) == 1:
                    function = (cell.pins[outputs[0]].function or "").replace(" ", "")
                    source = cell.inputs()[0]
                    if function in (source, f"!{source}", f"{source}'", f"({source})", f"!({source})"):
                        cell.kind = "buffer"
                cells[cell.name] = cell
    return cells


# Boolean conditions of Liberty, as probabilities from the pins' duty

CONDITION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[()!*&|+^']|[01])")


def parse_condition(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = CONDITION_TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"cannot read the condition '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        # Liberty reads a space between two operands as AND
        if position < len(text) and text[position] == " " and tokens[-1] not in ("(", "!", "*", "&", "|", "+", "^"):
            rest = text[position:].lstrip()
            if rest and (rest[0].isalpha() or rest[0] in "(!_"):
                tokens.append("&")
    names = sorted({token for token in tokens if token[0].isalpha() or token[0] == "_"})
    queue = list(tokens)

    def peek():
        return queue[0] if queue else None

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            operator = queue.pop(0)
            right = term()
            node = ("or" if operator != "^" else "xor", node, right)
        return node

    def term():
        node = factor()
        while peek() in ("*", "&"):
            queue.pop(0)
            node = ("and", node, factor())
        return node

    def factor():
        token = queue.pop(0) if queue else None
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if not queue or queue.pop(0) != ")":
                raise CannotRun(f"unbalanced condition '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("pin", token)
        else:
            raise CannotRun(f"cannot read the condition '{text}'")
        while peek() == "'":
            queue.pop(0)
            node = ("not", node)
        return node

    tree = expression()
    if queue:
        raise CannotRun(f"cannot read the condition '{text}'")
    return names, tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left and right if kind == "and" else left or right if kind == "or" else left != right


CONDITIONS = {}


def condition_cases(text, duty):
    """Each assignment of the condition's pins that makes it true, with its probability."""
    if not text:
        return [({}, 1.0)]
    if text not in CONDITIONS:
        CONDITIONS[text] = parse_condition(text)
    names, tree = CONDITIONS[text]
    cases = []
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        if not evaluate(tree, values):
            continue
        probability = 1.0
        for name, bit in values.items():
            probability *= duty(name) if bit else 1.0 - duty(name)
        if probability > 0.0:
            cases.append((values, probability))
    return cases


# Netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")


class Netlist:
    def __init__(self):
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.vectors = {}


def read_netlist(path, top):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    matches = list(NETLIST_TOKEN.finditer(text))
    tokens = [match.group(0) for match in matches]
    position = 0

    def fail(message):
        line = text.count("\n", 0, matches[min(position, len(matches) - 1)].start()) + 1
        raise CannotRun(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"'{expected}' expected, '{token}' found")
        position += 1
        return token

    def name():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            fail(f"a name expected, '{token}' found")
        return token

    def net_reference():
        if tokens[position][0].isdigit():
            return ["constant"]
        base = name()
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{base}[{high}]"]
        if base in netlist.vectors:
            high, low = netlist.vectors[base]
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]

    def expression():
        if tokens[position] == "{":
            take("{")
            nets = []
            while True:
                nets += net_reference()
                if tokens[position] == ",":
                    take(",")
                    continue
                take("}")
                return nets
        if tokens[position] == ")":
            return []
        return net_reference()

    netlist = None
    while position < len(tokens):
        if take() != "module":
            continue
        module = name()
        if module != top:
            while take() != "endmodule":
                pass
            continue
        netlist = Netlist()
        take("(")
        while take() != ")":
            pass
        take(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                take()
                vector = None
                if tokens[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    vector = (high, low)
                while True:
                    signal = name()
                    if vector:
                        netlist.vectors[signal] = vector
                    bits = [signal] if not vector else \
                        [f"{signal}[{bit}]" for bit in range(min(vector), max(vector) + 1)]
                    if keyword == "input":
                        netlist.inputs += bits
                    elif keyword in ("output", "inout"):
                        netlist.outputs += bits
                    if take() == ";":
                        break
            elif keyword == "assign":
                fail("assign statements are not read; write the netlist without them")
            else:
                cell = name()
                instance = name()
                take("(")
                connections = {}
                while tokens[position] != ")":
                    take(".")
                    pin = name()
                    take("(")
                    connections[pin] = expression()
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                netlist.instances[instance] = (cell, connections)
        take("endmodule")
    if netlist is None:
        raise CannotRun(f"{path} holds no module {top}")
    return netlist


# Sign-off's files

def read_report(folder):
    path = need(Path(folder) / "report.json")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
        if any(key not in figures for key in needed):
            raise KeyError("power figures")
    except (ValueError, KeyError) as error:
        raise CannotRun(f"{path}: cannot read {error}")
    return report


def read_instances(folder):
    path = need(Path(folder) / "power" / "instances.tsv")
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CannotRun(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise CannotRun(f"{path}:{number}: the parts do not add up to total_w")
            rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        raise CannotRun(f"{path} holds no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need(Path(folder) / "activity" / "activity.tcl")
    activity = {}
    closing = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith('set "::so::activity('):
            match = ACTIVITY.match(line)
            if not match or closing:
                raise CannotRun(f"{path}:{number}: cannot read '{line}'")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        elif line.strip():
            # The file ends with the loop that applies the values
            closing = True
    if not activity:
        raise CannotRun(f"{path} holds no activity")
    return activity


def read_spef_caps(path):
    """Total capacitance of each net in pF, and the file's unit."""
    names, caps = {}, {}
    scale = 1.0
    with need(path).open() as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and " " in line and not caps:
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, value = line.split()[:3]
                caps[names.get(key, key.replace("\\", ""))] = float(value) * scale
    if not caps:
        raise CannotRun(f"{path} holds no net")
    return caps


# The breakdown

class Row:
    def __init__(self, label, value=0.0, cells=0, note="", estimate=False):
        self.label, self.value, self.cells, self.note, self.estimate = label, value, cells, note, estimate
        self.children = []

    def add(self, row):
        self.children.append(row)
        return row

    def settle(self):
        """A parent row is the sum of its children."""
        if self.children:
            for child in self.children:
                child.settle()
            self.value = sum(child.value for child in self.children)
            self.cells = self.cells or sum(child.cells for child in self.children)


class Design:
    def __init__(self, netlist, cells, instances, activity, units, owners, bist_unit):
        self.netlist, self.cells, self.instances, self.activity = netlist, cells, instances, activity
        self.units = [(re.compile(pattern), label) for pattern, label in units]
        self.owners, self.bist_unit = owners, bist_unit
        self.drivers, self.sinks = {}, defaultdict(list)
        self.pins = {}
        for instance, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise CannotRun(f"cell {cell_name} of {instance} is in no Liberty file given")
            if instance not in instances:
                raise CannotRun(f"{instance} is in the netlist but not in sign-off's instance table")
            pins = {}
            for pin, nets in connections.items():
                bits = [f"{pin}[{bit}]" for bit in reversed(cell.buses[pin])] if pin in cell.buses else [pin]
                if len(bits) != len(nets) and nets:
                    raise CannotRun(f"{instance}.{pin}: {len(nets)} nets for {len(bits)} pins")
                for bit, net in zip(bits, nets):
                    if bit not in cell.pins:
                        raise CannotRun(f"{instance}: {cell_name} has no pin {bit}")
                    if net == "constant":
                        continue
                    pins[bit] = net
                    if cell.pins[bit].direction in ("output", "inout"):
                        self.drivers[net] = (instance, bit)
                    else:
                        self.sinks[net].append((instance, bit))
            self.pins[instance] = pins
        # The netlist leaves out fill and antenna cells, which the table holds
        self.physical = []
        for name, (cell_name, *_) in instances.items():
            if name in netlist.instances:
                continue
            cell = cells.get(cell_name)
            if cell is None or cell.kind != "physical":
                raise CannotRun(f"{name} of sign-off's instance table is not in the netlist")
            self.physical.append(name)
        for port in netlist.inputs:
            self.drivers[port] = ("", port)
        for port in netlist.outputs:
            self.sinks[port].append(("", port))

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def unit_of(self, instance):
        for pattern, label in self.units:
            if pattern.match(instance):
                return label
        return None

    def density(self, instance, pin):
        key = f"{instance}.{pin}" if instance else pin
        if key not in self.activity:
            raise CannotRun(f"sign-off's activity has no entry for {key}")
        return self.activity[key]

    # Clock network

    def clock_network(self):
        """Tree cells with their clock and level, clock gates, and the clock pins that they reach."""
        roots = []
        for port in self.netlist.inputs:
            seen, queue, clocked = set(), [port], False
            while queue and not clocked:
                net = queue.pop()
                for instance, pin in self.sinks.get(net, []):
                    if not instance or instance in seen:
                        continue
                    cell = self.cell(instance)
                    if cell.pins[pin].clock:
                        clocked = True
                        break
                    if cell.kind == "buffer":
                        seen.add(instance)
                        queue += [self.pins[instance][out] for out in cell.outputs() if out in self.pins[instance]]
            if clocked:
                roots.append(port)
        tree, gates, others = {}, {}, set()
        self.leaf_root = {}
        for root in roots:
            queue = [(root, 0, False)]
            while queue:
                net, level, gated = queue.pop()
                for instance, pin in self.sinks.get(net, []):
                    if not instance or instance in tree or instance in gates:
                        continue
                    cell = self.cell(instance)
                    outputs = [self.pins[instance][out] for out in cell.outputs() if out in self.pins[instance]]
                    if cell.kind == "buffer":
                        tree[instance] = (root, gated, level + 1)
                        queue += [(out, level + 1, gated) for out in outputs]
                    elif cell.kind == "gate" and cell.pins[pin].clock:
                        gates[instance] = root
                        queue += [(out, 0, True) for out in outputs]
                    elif not cell.pins[pin].clock and cell.kind == "logic":
                        others.add(instance)
                    elif cell.pins[pin].clock:
                        self.leaf_root[instance] = root
        return roots, tree, gates, others

    # Units of logic

    def endpoint(self, instance, pin):
        """The unit of a register, clock gate or SRAM pin that logic reaches, and whether the pin is scan only."""
        cell = self.cell(instance)
        scan = pin in SCAN_PINS
        if cell.kind in ("register", "gate"):
            return self.unit_of(instance) or "other registers", scan
        if cell.kind == "macro":
            if "BIST" in pin:
                return self.bist_unit, False
            for prefix, owner in self.owners.items():
                if instance.startswith(prefix + "."):
                    return owner, False
            return self.unit_of(instance) or "other registers", False
        return None, False

    def cone_units(self, logic):
        """For each logic cell, the units of the first registers, gates and SRAM pins that its outputs reach,
        and whether every one of those pins is a scan pin."""
        reach = {}
        for start in logic:
            if start in reach:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if not done:
                    if instance in reach:
                        continue
                    reach[instance] = None
                    stack.append((instance, True))
                    stack += [(sink, False) for net in self.out_nets(instance)
                              for sink, _ in self.sinks.get(net, []) if sink in logic and sink not in reach]
                    continue
                units, scan_only, reached = set(), True, False
                for net in self.out_nets(instance):
                    for sink, pin in self.sinks.get(net, []):
                        if sink in logic:
                            found = reach.get(sink)
                            if found:
                                units |= found[0]
                                scan_only &= found[1]
                                reached = reached or bool(found[0])
                        elif sink:
                            unit, scan = self.endpoint(sink, pin)
                            if unit:
                                units.add(unit)
                                scan_only &= scan
                                reached = True
                reach[instance] = (units, scan_only and reached)
        return reach

    def driver_units(self, logic, start, tree):
        """Units of the registers and SRAMs that drive a cell through logic, for cells that reach none."""
        units, seen, queue = set(), {start}, [start]
        while queue:
            instance = queue.pop()
            for pin, net in self.pins[instance].items():
                if self.cell(instance).pins[pin].direction != "input":
                    continue
                source, _ = self.drivers.get(net, ("", ""))
                if not source or source in seen:
                    continue
                seen.add(source)
                if source in logic:
                    queue.append(source)
                elif source not in tree:
                    unit = self.unit_of(source)
                    if unit:
                        units.add(unit)
        return units

    def out_nets(self, instance):
        cell = self.cell(instance)
        pins = self.pins[instance]
        return [pins[out] for out in cell.outputs() if out in pins]

    # Estimates from Liberty

    def pin_power(self, instance, pin, groups, slew=CLOCK_PIN_SLEW_NS):
        """Internal power of one input pin, in mW, by class of its condition."""
        density, _ = self.density(instance, pin)
        classes = defaultdict(float)
        for related, when, rise, fall in groups:
            if related:
                continue
            cases = condition_cases(when, lambda name: self.density(instance, name)[1])
            energy_rise = rise.at(slew) if rise else 0.0
            energy_fall = fall.at(slew) if fall else 0.0
            for values, probability in cases:
                # pJ per edge times edges per second, in mW
                power = probability * (energy_rise + energy_fall) / 2.0 * density * 1e-9
                classes[sram_class(pin, values)] += power
        return classes

    def register_clock_pin(self, instance):
        cell = self.cell(instance)
        total = 0.0
        for name, pin in cell.pins.items():
            if pin.clock and pin.direction == "input":
                total += sum(self.pin_power(instance, name, pin.power).values())
        return total

    def every_cycle(self, instance, full_rate):
        """Whether a register's clock pin toggles on every edge of the clock that reaches it."""
        cell = self.cell(instance)
        names = [name for name, pin in cell.pins.items() if pin.clock and pin.direction == "input"]
        rate = max((self.density(instance, name)[0] for name in names), default=0.0)
        root = self.leaf_root.get(instance)
        return rate >= 0.99 * (self.activity[root][0] if root else full_rate)


def drive(cell):
    match = DRIVE.search(cell)
    return int(match.group(1)) if match else 1


def sram_class(pin, values):
    """Access, idle or BIST for a clock pin of an SRAM, by the condition's pins."""
    if not pin.endswith("CLK"):
        return "pin"
    if "BIST" in pin:
        return "bist"
    prefix = pin[:-3]
    if not values.get(prefix + "MEN", True):
        return "idle"
    return "write" if values.get(prefix + "WEN", False) else "read"


SRAM_ROWS = [
    ("read", "read accesses, clock pins"),
    ("write", "write accesses, clock pins"),
    ("idle", "idle clock, ports not enabled"),
    ("bist", "BIST clock pins, BIST idle"),
    ("control", "address and control pins"),
    ("data", "data-in pins"),
    ("bistpins", "BIST address, data and control pins"),
]


def sram_pin_kind(pin):
    if "BIST" in pin and not pin.endswith("CLK"):
        return "bistpins"
    if "_DIN" in pin:
        return "data"
    return "control"


def sram_label(instance, cell):
    owner = instance.split(".u_macro")[0].split(".")[-1]
    kind = SRAM_NAMES.get(owner, owner)
    shape = re.search(r"_(\dP)_(\d+x\d+)_", cell)
    return f"{kind} SRAM {instance}" + (f" ({shape.group(1)} {shape.group(2)})" if shape else "")


def breakdown(args):
    report = read_report(args.signoff)
    figures = report["figures"]
    instances = read_instances(args.signoff)
    activity = read_activity(args.signoff)
    cells = read_liberties(args.liberty)
    top = report.get("top")
    if top not in UNITS:
        raise CannotRun(f"no units are known for the design {top}")
    netlist = read_netlist(args.netlist, top)
    design = Design(netlist, cells, instances, activity, UNITS[top], SRAM_OWNERS[top], BIST_UNIT[top])
    dynamic = {name: row[1] + row[2] for name, row in instances.items()}
    leakage = sum(row[3] for row in instances.values())
    rows = Row("total")

    blocks = sorted(name for name in netlist.instances if design.cell(name).kind == "block")
    partition = None
    if blocks:
        if not args.partition:
            raise CannotRun(f"{len(blocks)} hardened blocks need the partition's sign-off folder (--partition)")
        partition = read_report(args.partition)
        if any(netlist.instances[name][0] != partition.get("top") for name in blocks):
            raise CannotRun(f"{args.partition} holds {partition.get('top')}, not the blocks' cell")

    roots, tree, gates, others = design.clock_network()
    if not roots:
        raise CannotRun("no input port reaches a clock pin")
    full_rate = max(activity[root][0] for root in roots)

    # SRAMs
    srams = rows.add(Row("SRAMs, sign-off's figure for each"))
    for instance in sorted(name for name in netlist.instances if design.cell(name).kind == "macro"):
        cell = design.cell(instance)
        parts = defaultdict(float)
        for name, pin in cell.pins.items():
            if pin.direction == "input" and name in design.pins[instance]:
                for kind, power in design.pin_power(instance, name, pin.power).items():
                    parts[sram_pin_kind(name) if kind == "pin" else kind] += power
        row = srams.add(Row(sram_label(instance, cell.name), cells=1))
        for key, label in SRAM_ROWS:
            if key in parts:
                row.add(Row(label, parts[key], estimate=True))
        row.add(Row("internal power that the estimate misses", instances[instance][1] - sum(parts.values())))
        row.add(Row("data-out nets, switching", instances[instance][2]))

    # Clock network
    clock = rows.add(Row("clock network, tree cells and clock gates"))
    levels = defaultdict(lambda: [0, 0.0])
    for instance, key in tree.items():
        levels[key][0] += 1
        levels[key][1] += dynamic[instance]
    for root, gated, level in sorted(levels):
        count, power = levels[(root, gated, level)]
        place = "below a clock gate" if gated else "from the port"
        clock.add(Row(f"{root} tree {place}, level {level}", power, count))
    if gates:
        clock.add(Row("clock gates", sum(dynamic[name] for name in gates), len(gates)))
    if others:
        clock.add(Row("other cells on clock nets", sum(dynamic[name] for name in others), len(others)))

    # Registers and logic by unit
    logic = {name for name in netlist.instances
             if design.cell(name).kind in ("logic", "buffer") and name not in tree and name not in others}
    reach = design.cone_units(logic)
    shares = defaultdict(lambda: defaultdict(lambda: [0.0, 0.0]))
    registers = defaultdict(lambda: {"count": 0, "clock": 0.0, "data": 0.0, "every": 0, "every_mw": 0.0})
    split, backward, repair_kinds = 0.0, 0.0, defaultdict(lambda: [0, 0.0])
    scan_only = [0, 0.0]
    for instance in netlist.instances:
        cell = design.cell(instance)
        if cell.kind == "register" or (cell.kind == "gate" and instance not in gates):
            unit = registers[design.unit_of(instance) or "other registers"]
            estimate = design.register_clock_pin(instance)
            unit["count"] += 1
            unit["clock"] += estimate
            unit["data"] += dynamic[instance] - estimate
            if design.every_cycle(instance, full_rate):
                unit["every"] += 1
                unit["every_mw"] += dynamic[instance]
            continue
        if instance not in logic:
            continue
        repair = REPAIR.match(instance)
        if repair:
            repair_kinds[repair.group(1)][0] += 1
            repair_kinds[repair.group(1)][1] += dynamic[instance]
        found, scan = reach.get(instance) or (set(), False)
        if scan:
            scan_only[0] += 1
            scan_only[1] += dynamic[instance]
        named = design.unit_of(instance)
        if named:
            units = {named}
        elif found:
            units = found
        else:
            units = design.driver_units(logic, instance, tree) or {"ports and unconnected cells"}
            backward += dynamic[instance]
        if len(units) > 1:
            split += dynamic[instance]
        kind = "repair and port buffers" if repair else "logic"
        for unit in units:
            shares[unit][kind][0] += 1 / len(units)
            shares[unit][kind][1] += dynamic[instance] / len(units)

    by_unit = rows.add(Row("registers and logic by unit"))
    order = [label for _, label in design.units]
    order += sorted((set(shares) | set(registers)) - set(order))
    for label in order:
        if label not in shares and label not in registers:
            continue
        row = by_unit.add(Row(label))
        if label in registers:
            unit = registers[label]
            note = f"clocked every cycle: {unit['every']} of {unit['count']}"
            row.add(Row("registers, clock pins", unit["clock"], unit["count"], note=note, estimate=True))
            row.add(Row("registers, the rest of their figure", unit["data"]))
        for kind in ("logic", "repair and port buffers"):
            count, power = shares[label].get(kind, (0.0, 0.0))
            if count:
                row.add(Row(kind, power, round(count)))

    physical = design.physical + [name for name in netlist.instances if design.cell(name).kind == "physical"]
    if physical:
        rows.add(Row("physical cells (fill and antenna diodes)", sum(dynamic[name] for name in physical),
                     len(physical)))

    # Hardened blocks, each at the partition's own run
    own = sum(dynamic.values()) + leakage
    counted = figures["power_mw"] - own
    notes = []
    target = figures["power_mw"]
    if blocks:
        part = partition["figures"]
        count = len(blocks)
        block = rows.add(Row(f"partition instances, each at its own run's {part['power_mw']:.3f} mW", cells=count))
        for key, label in (("macro_power_mw", "their SRAMs"), ("clock_power_mw", "their clock networks"),
                           ("sequential_power_mw", "their registers"), ("combinational_power_mw", "their logic")):
            block.add(Row(label, count * part[key]))
        groups = ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
        rest = part["power_mw"] - sum(part[key] for key in groups)
        if abs(rest) > 1e-9:
            block.add(Row("their pads and the rest", count * rest))
        if abs(counted - count * part["power_mw"]) <= TOLERANCE_MW:
            notes.append(f"Sign-off counted each of the {count} partition instances at {part['power_mw']:.3f} mW, "
                         f"the figure of {args.partition}; its instance table lists them at nothing.")
        elif abs(counted) <= TOLERANCE_MW:
            target = figures["power_mw"] + count * part["power_mw"]
            notes.append(f"Sign-off's {figures['power_mw']:.3f} mW holds the top's own cells alone, as it counted the "
                         f"partitions by their Liberty. The block's figure is formed here as that plus "
                         f"{count} x {part['power_mw']:.3f} mW from {args.partition}.")
        else:
            raise CannotRun(f"sign-off counted {counted:.3f} mW for the {count} partition instances, neither "
                            f"{count} x {part['power_mw']:.3f} mW nor nothing, so {args.partition} is not its run")
    elif abs(counted) > TOLERANCE_MW:
        raise CannotRun(f"power_mw in report.json is {abs(counted):.3f} mW {'above' if counted > 0 else 'below'} "
                        f"the sum of the instance table")

    rows.add(Row("leakage, every cell and SRAM", leakage))
    rows.settle()
    difference = rows.value - target

    # Table
    run = next((item["text"] for item in report["checks"].get("power", {}).get("items", [])
                if item.get("name") == "total"), "")
    lines = [f"Power of {top} from {args.signoff}", f"Sign-off: {run}"]
    lines += [f"Sign-off note: {note}" for note in report["checks"].get("power", {}).get("notes", [])]
    lines += notes
    lines += [
        "",
        "Rows are internal plus switching power at sign-off's corner, with leakage as one row. Rows marked",
        "(est) are worked out here from Liberty and the run's pin activity, taking the pins of a condition as",
        f"independent, as sign-off does, and clock pins at {CLOCK_PIN_SLEW_NS} ns slew. The rest are sign-off's "
        "instance figures.",
        "A register's clock-pin estimate is part of its own figure, and the row below it holds the rest.",
        "Logic cells that carry no unit's name take the units of the first registers, clock gates and SRAM",
        f"pins that their outputs reach through logic, split evenly between units ({split:.3f} mW was split).",
        f"Cells that reach only ports or partition pins take the units of the registers driving them "
        f"({backward:.3f} mW).",
        "SRAM pins count to the unit that owns the SRAM, and BIST pins to BIST. Tree levels count buffers",
        "and inverters from the clock port, or from a clock gate's output.",
        "",
        f"{'row':<70} {'cells':>6} {'mW':>9} {'%':>6}  note",
    ]

    def emit(row, depth):
        label = "  " * depth + row.label + (" (est)" if row.estimate else "")
        cells_text = str(row.cells) if row.cells else ""
        share = 100.0 * row.value / target if target else 0.0
        lines.append(f"{label:<70} {cells_text:>6} {row.value:>9.3f} {share:>6.1f}  {row.note}".rstrip())
        for child in row.children:
            emit(child, depth + 1)

    for row in rows.children:
        emit(row, 0)
    lines += [
        "",
        f"{'sum of the rows':<77} {rows.value:>9.3f}",
        f"{'sign-off power_mw' + (' and the partition instances' if target != figures['power_mw'] else ''):<77} "
        f"{target:>9.3f}",
        f"{'difference':<77} {difference:>9.3f}",
    ]

    # Figures behind the candidate fixes
    clock_pins = sum(unit["clock"] for unit in registers.values())
    every = sum(unit["every"] for unit in registers.values())
    every_mw = sum(unit["every_mw"] for unit in registers.values())
    tree_mw = sum(power for _, power in levels.values())
    lines += [
        "",
        "Figures behind candidate fixes, each a part of the rows above",
        f"  register clock pins, every unit (est): {clock_pins:.3f} mW of sign-off's "
        f"{figures['sequential_power_mw']:.3f} mW sequential power",
        f"  registers clocked on every cycle: {every} of {sum(u['count'] for u in registers.values())}, "
        f"{every_mw:.3f} mW",
    ]
    for label, unit in sorted(registers.items(), key=lambda item: -item[1]["every_mw"]):
        if unit["every"]:
            lines.append(f"    {label}: {unit['every']} registers, {unit['every_mw']:.3f} mW")
    lines.append(f"  clock tree cells: {len(tree)}, {tree_mw:.3f} mW, and {len(gates)} clock gates, "
                 f"{sum(dynamic[name] for name in gates):.3f} mW (sign-off's clock_power_mw "
                 f"{figures['clock_power_mw']:.3f})")
    for root, gated, level in sorted(levels):
        count, power = levels[(root, gated, level)]
        place = "below a clock gate" if gated else "from the port"
        lines.append(f"    {root} {place}, level {level}: {count} cells, "
                     f"{100.0 * power / tree_mw if tree_mw else 0.0:.1f}% of the tree")
    lines.append("  repair and port buffers outside the clock network, by kind:")
    for kind, (count, power) in sorted(repair_kinds.items(), key=lambda item: -item[1][1]):
        lines.append(f"    {kind}: {count} cells, {power:.3f} mW")
    sized = [name for name in logic if not REPAIR.match(name) and drive(netlist.instances[name][0]) > 1]
    lines.append(f"  other logic cells above drive strength 1: {len(sized)} cells, "
                 f"{sum(dynamic[name] for name in sized):.3f} mW")
    lines.append(f"  logic that reaches scan pins (SCD, SCE) alone: {scan_only[0]} cells, {scan_only[1]:.3f} mW")

    if args.spef:
        caps = read_spef_caps(args.spef)
        clock_nets = set(roots)
        for instance in list(tree) + list(gates):
            clock_nets.update(design.out_nets(instance))
        nets = []
        for net, cap in caps.items():
            source = design.drivers.get(net)
            if source is None:
                continue
            key = f"{source[0]}.{source[1]}" if source[0] else source[1]
            if key not in activity:
                continue
            toggles = activity[key][0]
            nets.append((0.5 * cap * 1e-12 * args.volts ** 2 * toggles * 1e3, net, cap, toggles))
        nets.sort(reverse=True)
        signal = [net for net in nets if net[1] not in clock_nets]
        lines += [
            f"  wire capacitance (est: C V^2 / 2 at {args.volts} V per toggle, C of each net from the parasitics): "
            f"{sum(net[0] for net in nets):.3f} mW, of which clock nets "
            f"{sum(net[0] for net in nets if net[1] in clock_nets):.3f} mW",
            "    busiest signal nets:",
        ]
        for power, net, cap, toggles in signal[:args.nets]:
            lines.append(f"    {net:<46} {cap * 1e3:7.1f} fF {toggles / 1e6:7.1f} M/s {power:7.4f} mW")

    parts = ", ".join(f"{re.split(r',| [(]', row.label)[0]} {row.value:.3f}" for row in rows.children)
    summary = f"{top} {args.signoff}: rows {rows.value:.3f} mW against {target:.3f} mW ({difference:+.3f}); {parts}"
    return lines, summary, difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder of a power run")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty at sign-off's corner; every cell of the netlist needs one")
    parser.add_argument("--partition", help="at the top, the partition's sign-off folder over the same mode and window")
    parser.add_argument("--spef", help="parasitics, for the wire capacitance of the busiest nets")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--nets", type=int, default=12)
    parser.add_argument("--output", help="write the table here and print only its summary")
    args = parser.parse_args()
    try:
        lines, summary, difference = breakdown(args)
    except CannotRun as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
        print(summary)
    else:
        print(text, end="")
    if not math.isfinite(difference) or abs(difference) > TOLERANCE_MW:
        print(f"power_breakdown: the rows are {difference:+.3f} mW off sign-off's figure", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
