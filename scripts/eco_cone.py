#!/usr/bin/env python3
"""Functional ECO of a routed database from a patched netlist.

Every endpoint (register and clock-gate input, macro input, output port) of
the patched netlist is compared with the same endpoint of the routed design
by random simulation from the start points that both share: registers by
their RTL name, ports and macro pins. Where the function differs, the
endpoint's cone is rebuilt in the routed design from the patched netlist,
reusing every routed net that already carries the same function, so only new
logic is added. Cells left without loads are removed. The result is a list
of edits for the layout script, a placement for the new cells and a record.
"""

import argparse
import collections
import math
import random
import re
import subprocess
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1
SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
SCAN_PINS = {"SCD", "SCE"}
# Scan wiring that the stitch adds after synthesis, compared by the scan check
INSERTED = re.compile(r"^(scan_out|scan_in)\[\d+\]$")
BIG_NET = 24
FANOUT_LIMIT = 8


# Liberty: direction and function of every pin
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:index]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        outputs = {}
        inputs = []
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            pin_name, pin_body = pin.group(1), pin.group(2)
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == "output":
                outputs[pin_name] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                inputs.append(pin_name)
        functions = [f for f in outputs.values()]
        if any(f is None or re.search(r"IQ|int_", f) for f in functions):
            sequential = True
        kind = "sequential" if sequential else "combinational"
        if not sequential and outputs and all(f in ("0", "1") for f in functions):
            kind = "tie"
        cells[name] = {"kind": kind, "outputs": outputs, "inputs": inputs}
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    code = compile(expression, function, "eval")
    return lambda values: eval(code, {"ZERO": 0, "ONE": MASK}, values) & MASK


class Design:
    """Connectivity from a dump of the layout tool (flow/lucerne_ec_clear/dump.tcl)."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                name, net, direction = fields[1:4]
                self.ports[name] = (net, direction)
                if net != "-":
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
            elif fields[0] == "inst":
                name, master, x, y, width, height = fields[1:7]
                self.insts[name] = {"master": master, "x": int(x) + int(width) // 2,
                                    "y": int(y) + int(height) // 2, "pins": {}}
            elif fields[0] == "pin":
                inst, pin, net, direction = fields[1:5]
                self.insts[inst]["pins"][pin] = (net, direction)
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.by_register = {}
        for name, inst in self.insts.items():
            if self.kind(name) == "sequential":
                self.by_register[register_name(name)] = name
        self.functions = {}
        self.values = {}

    def kind(self, inst):
        master = self.insts[inst]["master"]
        if master in self.cells:
            if not self.insts[inst]["pins"]:
                return "physical"
            return self.cells[master]["kind"]
        return "macro" if self.insts[inst]["pins"] else "physical"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = leaf(("undriven", current))
                stack.pop()
                continue
            inst, pin = source
            if inst == "port":
                self.values[current] = leaf(("port", pin))
                stack.pop()
                continue
            kind = self.kind(inst)
            if kind == "sequential":
                self.values[current] = start_value(inst, pin)
                stack.pop()
                continue
            if kind == "macro":
                self.values[current] = leaf(("macro", plain(inst), pin))
                stack.pop()
                continue
            pins = self.insts[inst]["pins"]
            master = self.insts[inst]["master"]
            waiting = [pins[p][0] for p in self.cells[master]["inputs"]
                       if p in pins and pins[p][0] != "-" and pins[p][0] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: (self.values[pins[p][0]] if p in pins and pins[p][0] != "-" else 0)
                      for p in self.cells[master]["inputs"]}
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.cells[master]["outputs"][pin])
            self.values[current] = self.functions[key](values)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        found = {}
        for name, inst in self.insts.items():
            kind = self.kind(name)
            if kind not in ("sequential", "macro"):
                continue
            for pin, (net, direction) in inst["pins"].items():
                if direction == "INPUT" and pin not in SCAN_PINS and not INSERTED.match(pin):
                    key = (register_name(name) if kind == "sequential" else plain(name), pin)
                    found[key] = (name, pin, net)
        for name, (net, direction) in self.ports.items():
            if direction == "OUTPUT" and not INSERTED.match(name):
                found[("port", name)] = ("port", name, net)
        return found


def plain(name):
    return name.replace("\\", "")


def register_name(name):
    return plain(name).split("$")[0]


LEAVES = {}


def leaf(key):
    if key not in LEAVES:
        LEAVES[key] = random.Random(repr(key)).getrandbits(WIDTH)
    return LEAVES[key]


def start_value(inst, pin):
    if pin == "Q_N":
        return ~leaf(("register", register_name(inst), "Q")) & MASK
    return leaf(("register", register_name(inst), pin))


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", plain(name)).strip("_")


def parse_function(function):
    """A Liberty function as an SMT-LIB expression over its pin names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return ("pin", token)

    def conjunction():
        terms = [unary()]
        while peek() == "*":
            take()
            terms.append(unary())
        return ("and", *terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return ("xor", *terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return ("or", *terms) if len(terms) > 1 else terms[0]

    return disjunction()


class Smt:
    """Cones of both designs as SMT-LIB definitions over shared start points."""

    def __init__(self, cells):
        self.cells = cells
        self.lines = ["(set-logic QF_UF)"]
        self.names = {}
        self.leaves = {}
        self.parsed = {}

    def leaf(self, key):
        if key not in self.leaves:
            name = f"l{len(self.leaves)}"
            self.leaves[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return self.leaves[key]

    def net(self, design, tag, net):
        """Name of the definition of a net, written with everything it needs."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            source = design.driver.get(current)
            expression = None
            if source is None:
                expression = self.leaf(("undriven", current))
            elif source[0] == "port":
                expression = self.leaf(("port", source[1]))
            else:
                inst, pin = source
                kind = design.kind(inst)
                if kind == "sequential":
                    if pin == "Q_N":
                        expression = "(not " + self.leaf(("register", register_name(inst), "Q")) + ")"
                    else:
                        expression = self.leaf(("register", register_name(inst), pin))
                elif kind == "macro":
                    expression = self.leaf(("macro", plain(inst), pin))
                else:
                    master = design.insts[inst]["master"]
                    pins = design.insts[inst]["pins"]
                    waiting = [pins[p][0] for p in self.cells[master]["inputs"]
                               if p in pins and pins[p][0] != "-" and (tag, pins[p][0]) not in self.names]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    key = (master, pin)
                    if key not in self.parsed:
                        self.parsed[key] = parse_function(self.cells[master]["outputs"][pin])
                    inputs = {p: (self.names[(tag, pins[p][0])] if p in pins and pins[p][0] != "-" else "false")
                              for p in self.cells[master]["inputs"]}
                    expression = self.render(self.parsed[key], inputs)
            name = f"{tag}{len(self.names)}"
            self.names[(tag, current)] = name
            self.lines.append(f"(define-fun {name} () Bool {expression})")
            stack.pop()
        return self.names[(tag, net)]

    def render(self, tree, inputs):
        if isinstance(tree, str):
            return tree
        if tree[0] == "pin":
            return inputs[tree[1]]
        return "(" + tree[0] + " " + " ".join(self.render(t, inputs) for t in tree[1:]) + ")"


def differ_formally(cells, routed, patched, pairs):
    """The pairs of (routed net, patched net) that can differ, by z3."""
    smt = Smt(cells)
    names = [(smt.net(routed, "r", a), smt.net(patched, "p", b)) for a, b in pairs]
    for first, second in names:
        smt.lines.append(f"(push)(assert (not (= {first} {second})))(check-sat)(pop)")
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(smt.lines), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        raise SystemExit(f"eco: the formal comparison gave no answer for every endpoint: {result.stdout[:300]} {result.stderr[:300]}")
    return [answer == "sat" for answer in answers]


class Eco:
    def __init__(self, routed, patched, cells):
        self.routed = routed
        self.patched = patched
        self.cells = cells
        self.edits = []
        self.new_insts = {}
        self.new_nets = set()
        self.built = {}
        self.by_value = collections.defaultdict(list)
        for net, source in routed.driver.items():
            if source[0] != "port" and routed.kind(source[0]) == "tie":
                continue
            self.by_value[routed.value(net)].append(net)
        self.pending = []
        self.connections = collections.defaultdict(dict)
        self.reconnected = []

    def new_net(self, name):
        base = "eco_" + safe(name)
        candidate = base
        count = 1
        while candidate in self.new_nets or candidate in self.routed.loads or candidate in self.routed.driver:
            count += 1
            candidate = f"{base}_{count}"
        self.new_nets.add(candidate)
        return candidate

    def new_inst(self, name, master):
        if name in self.routed.insts or name in self.new_insts:
            raise SystemExit(f"eco: instance {name} exists already")
        self.new_insts[name] = {"master": master, "pins": {}}
        return name

    def connect(self, inst, pin, net):
        self.connections[inst][pin] = net

    def build(self, net):
        """A routed net, existing or new, that carries the patched net's function."""
        if net in self.built:
            return self.built[net]
        value = self.patched.value(net)
        source = self.patched.driver.get(net)
        if value not in (0, MASK) and value in self.by_value:
            result = ("reuse", value)
        elif value not in (0, MASK) and (~value & MASK) in self.by_value:
            inverter = self.new_inst("eco_inv_" + safe(net), "sg13g2_inv_1")
            output = self.new_net(net)
            self.connect(inverter, "A", ("reuse", ~value & MASK))
            self.connect(inverter, "Y", output)
            result = output
        elif source is None or source[0] == "port":
            raise SystemExit(f"eco: patched net {net} has no routed counterpart")
        else:
            inst, pin = source
            kind = self.patched.kind(inst)
            master = self.patched.insts[inst]["master"]
            if kind == "macro":
                raise SystemExit(f"eco: macro pin {inst}/{pin} has no routed counterpart")
            if kind == "sequential":
                if register_name(inst) in self.routed.by_register:
                    raise SystemExit(f"eco: register {inst} exists but its output differs")
                name = inst
                if name not in self.new_insts:
                    self.new_inst(name, SCAN_MASTERS.get(master, master))
                    self.pending.append(inst)
                output = self.new_net(net)
                self.built[net] = output
                self.connect(name, pin, output)
                return output
            name = self.new_inst("eco_" + safe(inst), master)
            output = self.new_net(net)
            self.built[net] = output
            pins = self.patched.insts[inst]["pins"]
            for input_pin in self.cells[master]["inputs"]:
                if input_pin in pins and pins[input_pin][0] != "-":
                    self.connect(name, input_pin, self.build(pins[input_pin][0]))
            self.connect(name, pin, output)
            return output
        self.built[net] = result
        return result

    def finish_registers(self):
        """Inputs of the new registers, built once every output exists."""
        done = set()
        while self.pending:
            inst = self.pending.pop()
            if inst in done:
                continue
            done.add(inst)
            for pin, (net, direction) in self.patched.insts[inst]["pins"].items():
                if direction != "INPUT" or net == "-":
                    continue
                if pin == "CLK":
                    if self.patched.value(net) != leaf(("port", "clk")):
                        raise SystemExit(f"eco: new register {inst} is not on the ungated clock")
                    self.connect(inst, pin, ("clock", None))
                    continue
                self.connect(inst, pin, self.build(net))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="dump of the routed database")
    parser.add_argument("--patched", required=True, help="dump of the patched netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the routed database")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--chains-out", required=True, help="scan chain table after the ECO")
    parser.add_argument("--frozen", required=True, help="sign-off's [frozen] table for the ECO")
    parser.add_argument("--start", required=True, help="start database of the [frozen] table")
    parser.add_argument("--behind-ports", action="store_true",
                        help="take a port's function from the net behind its input buffer where one exists, so that "
                        "no new load sits on a port's own net")
    parser.add_argument("--frozen-target", default="clear-frozen", help="make target that compares the [frozen] table")
    parser.add_argument("--frozen-reason", default="the cells in except drove only the cones that the patched netlist "
                        "rebuilt (the decoder's reply value and code, the feeders' clear, hold and pointer logic, the "
                        "strip's idle chain and the TAP's IDCODE bits) and were left without loads; every other start "
                        "cell stays where it stood", help="reason of the [frozen] table")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    routed = Design(args.routed, cells)
    patched = Design(args.patched, cells)

    # Changed endpoints
    routed_ends = routed.endpoints()
    patched_ends = patched.endpoints()
    gone = [key for key in routed_ends if key not in patched_ends and key[0] in routed.by_register
            and not key[0].startswith("scan_lockup_")]
    if gone:
        raise SystemExit(f"eco: registers of the routed design missing from the patched one: {gone[:10]}")
    eco = Eco(routed, patched, cells)
    changed = []
    agreeing = []
    for key, (inst, pin, net) in sorted(patched_ends.items()):
        if inst != "port" and patched.kind(inst) == "sequential" and register_name(inst) not in routed.by_register:
            continue
        if key not in routed_ends:
            raise SystemExit(f"eco: endpoint {key} of the patched netlist has no routed counterpart")
        routed_net = routed_ends[key][2]
        new_value = patched.value(net) if net != "-" else None
        old_value = routed.value(routed_net) if routed_net != "-" else None
        if new_value != old_value:
            changed.append(key)
        elif net != "-" and routed_net != "-":
            agreeing.append((key, routed_net, net))
    # Random simulation misses wide conditions such as an address decode, so
    # every endpoint that it found equal is proved equal or found changed
    verdicts = differ_formally(cells, routed, patched, [(a, b) for _, a, b in agreeing])
    changed += [key for (key, _, _), differs in zip(agreeing, verdicts) if differs]
    print(f"eco: {len(agreeing)} endpoints compared formally, {sum(verdicts)} of them changed")
    for key in changed:
        inst, pin, net = patched_ends[key]
        target = eco.build(net)
        routed_inst, routed_pin, old_net = routed_ends[key]
        if routed_inst == "port":
            source = routed.driver.get(old_net)
            if source is None or routed.insts[source[0]]["master"] not in ("sg13g2_buf_1", "sg13g2_buf_2",
                                                                           "sg13g2_buf_4", "sg13g2_buf_8"):
                raise SystemExit(f"eco: output port {routed_pin} is not driven by a buffer")
            routed_inst, routed_pin = source[0], "A"
            old_net = routed.insts[source[0]]["pins"]["A"][0]
        eco.reconnected.append((routed_inst, routed_pin, old_net, target))
    eco.finish_registers()

    # Placement of the new cells: each at the mean of the pins it joins,
    # solved by repeated averaging
    def net_members(net):
        members = []
        if net in routed.driver and routed.driver[net][0] != "port":
            members.append(routed.driver[net][0])
        members += [inst for inst, _ in routed.loads.get(net, []) if inst != "port"]
        return members

    position = {}
    anchors = collections.defaultdict(list)
    links = collections.defaultdict(list)
    for inst, pins in eco.connections.items():
        for pin, net in pins.items():
            if isinstance(net, tuple):
                if net[0] == "reuse":
                    candidates = eco.by_value[net[1]]
                    if len(candidates) == 1 and len(net_members(candidates[0])) <= BIG_NET:
                        anchors[inst] += [(routed.insts[m]["x"], routed.insts[m]["y"])
                                          for m in net_members(candidates[0])]
                continue
            for other, other_pins in eco.connections.items():
                if other != inst and net in other_pins.values():
                    links[inst].append(other)
    for routed_inst, routed_pin, old_net, target in eco.reconnected:
        if isinstance(target, str):
            for inst, pins in eco.connections.items():
                if target in pins.values():
                    anchors[inst].append((routed.insts[routed_inst]["x"], routed.insts[routed_inst]["y"]))
    all_anchors = [point for points in anchors.values() for point in points]
    if not all_anchors:
        raise SystemExit("eco: no new cell joins the routed design")
    middle = (sum(p[0] for p in all_anchors) / len(all_anchors), sum(p[1] for p in all_anchors) / len(all_anchors))
    for inst in eco.new_insts:
        points = anchors.get(inst)
        position[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else middle
    for _ in range(50):
        for inst in eco.new_insts:
            points = list(anchors.get(inst, [])) + [position[other] for other in links.get(inst, [])]
            if points:
                position[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Loads of each net, for the clock and scan enable leaves below
    fanout = collections.Counter({net: len(items) for net, items in routed.loads.items()})

    def nearest(candidates, point):
        if args.behind_ports:
            candidates = [net for net in candidates if routed.driver[net][0] != "port"] or candidates
        chosen = min(candidates, key=lambda net: min(
            (math.hypot(routed.insts[m]["x"] - point[0], routed.insts[m]["y"] - point[1]) for m in net_members(net)),
            default=math.inf))
        fanout[chosen] += 1
        return chosen

    # Reused nets: the copy nearest to each new pin
    for inst, pins in eco.connections.items():
        for pin, net in list(pins.items()):
            if isinstance(net, tuple) and net[0] == "reuse":
                pins[pin] = nearest(eco.by_value[net[1]], position[inst])
    eco.reconnected = [(i, p, old, (target if isinstance(target, str)
                                    else nearest(eco.by_value[target[1]], (routed.insts[i]["x"], routed.insts[i]["y"]))))
                       for i, p, old, target in eco.reconnected]

    # New registers: clock, scan enable and chain from the nearest top register
    # on the ungated clock, which they join in its chain ahead of it
    chains = {}
    order = {}
    current = None
    for line in open(args.chains):
        match = re.match(r"chain (\d+), from", line)
        if match:
            current = int(match.group(1))
            chains[current] = []
            continue
        if current is not None and line.startswith("  "):
            chains[current].append(line.strip())
            order[line.strip()] = current
    clock_value = leaf(("port", "clk"))
    hosts = [name for name in routed.insts
             if routed.kind(name) == "sequential" and "SCD" in routed.insts[name]["pins"]
             and plain(name) in order and routed.value(routed.insts[name]["pins"]["CLK"][0]) == clock_value]
    scan_edits = []
    for inst in sorted(eco.new_insts):
        master = eco.new_insts[inst]["master"]
        if master not in SCAN_MASTERS.values():
            continue
        point = position[inst]
        # The clock tree's leaves are held to the kit's fanout of 8 as well
        roomy = [name for name in hosts if fanout[routed.insts[name]["pins"]["CLK"][0]] < FANOUT_LIMIT
                 and fanout[routed.insts[name]["pins"]["SCE"][0]] < FANOUT_LIMIT]
        if not roomy:
            raise SystemExit(f"eco: no clock leaf with room for {inst}")
        host = min(roomy, key=lambda name: math.hypot(routed.insts[name]["x"] - point[0], routed.insts[name]["y"] - point[1]))
        fanout[routed.insts[host]["pins"]["CLK"][0]] += 1
        fanout[routed.insts[host]["pins"]["SCE"][0]] += 1
        pins = routed.insts[host]["pins"]
        eco.connections[inst]["CLK"] = pins["CLK"][0]
        eco.connections[inst]["SCE"] = pins["SCE"][0]
        scan_edits.append((inst, host))
    # Chained in order: each new register takes its host's scan input and
    # hands its own output on to the host
    host_input = {}
    for inst, host in scan_edits:
        previous = host_input.get(host, routed.insts[host]["pins"]["SCD"][0])
        if "Q" not in eco.connections[inst]:
            eco.connections[inst]["Q"] = eco.new_net(inst + "_scan")
        q_net = eco.connections[inst]["Q"]
        eco.connections[inst]["SCD"] = previous
        host_input[host] = q_net
        chain = order[plain(host)]
        chains[chain].insert(chains[chain].index(plain(host)), plain(inst))

    # Cells left without loads, counted on the design after the edits
    pin_net = {}
    for name, inst in routed.insts.items():
        for pin, (net, direction) in inst["pins"].items():
            pin_net[(name, pin)] = (net, direction)
    for inst, pins in eco.connections.items():
        master = eco.new_insts[inst]["master"]
        outputs = cells[master]["outputs"] if master in cells else {}
        for pin, net in pins.items():
            pin_net[(inst, pin)] = (net, "OUTPUT" if pin in outputs else "INPUT")
    for routed_inst, routed_pin, old_net, target in eco.reconnected:
        pin_net[(routed_inst, routed_pin)] = (target, "INPUT")
    for host, net in host_input.items():
        pin_net[(host, "SCD")] = (net, "INPUT")
    loads = collections.Counter(net for (inst, pin), (net, direction) in pin_net.items() if direction == "INPUT")
    for name, (net, direction) in routed.ports.items():
        if direction == "OUTPUT":
            loads[net] += 1
    removed = []
    queue = [old for _, _, old, _ in eco.reconnected] + [routed.insts[h]["pins"]["SCD"][0] for h in host_input]
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net not in routed.driver or routed.driver[net][0] == "port":
            continue
        inst = routed.driver[net][0]
        if inst in removed or routed.kind(inst) not in ("combinational", "tie"):
            continue
        outputs = [n for p, (n, d) in routed.insts[inst]["pins"].items() if d == "OUTPUT" and n != "-"]
        if any(loads[n] > 0 for n in outputs):
            continue
        removed.append(inst)
        for p, (n, d) in routed.insts[inst]["pins"].items():
            if d == "INPUT" and n != "-":
                loads[n] -= 1
                queue.append(n)

    # Edits
    with open(args.edits, "w") as out:
        for net in sorted(eco.new_nets):
            out.write(f"net\t{net}\n")
        for inst in sorted(eco.new_insts):
            x, y = position[inst]
            out.write(f"inst\t{inst}\t{eco.new_insts[inst]['master']}\t{int(x)}\t{int(y)}\n")
        for inst in sorted(eco.connections):
            for pin, net in sorted(eco.connections[inst].items()):
                if not isinstance(net, str):
                    raise SystemExit(f"eco: {inst}/{pin} left without a net")
                out.write(f"connect\t{inst}\t{pin}\t{net}\n")
        for routed_inst, routed_pin, old_net, target in eco.reconnected:
            out.write(f"connect\t{routed_inst}\t{routed_pin}\t{target}\n")
        for host, net in host_input.items():
            out.write(f"connect\t{host}\tSCD\t{net}\n")
        for inst in removed:
            out.write(f"remove\t{inst}\n")
        # Clock leaves on the ungated clock with their loads, from which the
        # layout script takes each new register's once it is placed
        leaves = sorted({routed.insts[name]["pins"]["CLK"][0] for name in hosts})
        for net in leaves:
            out.write(f"leaf\t{net}\t{fanout[net]}\n")

    with open(args.chains_out, "w") as out:
        out.write("chain\tlength\tlatches\tfirst\tlast\n")
        for line in open(args.chains.replace(".rpt", ".tsv")).readlines()[1:]:
            index, length, latches, first, last = line.rstrip("\n").split("\t")
            added = sum(1 for inst, host in scan_edits if order[plain(host)] == int(index))
            top = [name for name in chains[int(index)] if "(lockup latch)" not in name and " chain " not in name]
            out.write(f"{index}\t{int(length) + added}\t{latches}\t{top[0] if top else first}\t{last}\n")

    with open(args.record, "w") as out:
        out.write(f"changed endpoints: {len(changed)}\n")
        for key in changed:
            out.write(f"  {key[0]}/{key[1]}\n")
        out.write(f"cells added: {len(eco.new_insts)}\n")
        counts = collections.Counter(item["master"] for item in eco.new_insts.values())
        for master, count in sorted(counts.items()):
            out.write(f"  {master} {count}\n")
        out.write(f"new registers: {len(scan_edits)}\n")
        for inst, host in scan_edits:
            out.write(f"  {plain(inst)} ahead of {plain(host)} in chain {order[plain(host)]}\n")
        out.write(f"cells removed: {len(removed)}\n")
        for inst in removed:
            out.write(f"  {plain(inst)} {routed.insts[inst]['master']}\n")
        out.write(f"routed nets reused: {sum(1 for i in eco.connections.values() for n in i.values() if n in routed.driver)}\n")
    with open(args.frozen, "w") as out:
        out.write("# Generated by scripts/eco_cone.py from the routed top and the patched netlist\n")
        out.write(f"# (make {args.frozen_target}); the ECO's [frozen] table against the routed database\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["pins", "pin_order", "outline", "placement"]\n')
        out.write("except = [\n")
        for inst in sorted(removed, key=plain):
            out.write(f'    "{plain(inst)}",\n')
        out.write("]\n")
        out.write(f'reason = "{args.frozen_reason}"\n')
    print(open(args.record).read())


if __name__ == "__main__":
    main()
