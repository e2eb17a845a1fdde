#!/usr/bin/env python3
"""Metal-only ECO of a routed top onto its spare cells, from a patched netlist."""

import argparse
import collections
import itertools
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cone import INSERTED, SCAN_PINS, Smt, parse_function, plain, read_liberty, register_name, safe  # noqa: E402

SPARE_KINDS = {
    "sg13g2_inv_1": "inv",
    "sg13g2_nand2_1": "nand2",
    "sg13g2_nor2_1": "nor2",
    "sg13g2_a21oi_1": "a21oi",
    "sg13g2_o21ai_1": "o21ai",
    "sg13g2_xor2_1": "xor2",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_buf_4": "buf",
    "sg13g2_tiehi": "tiehi",
    "sg13g2_tielo": "tielo",
}
SPARE_NAME = re.compile(r"^spare_c(\d+)_")
DELAY_MASTERS = re.compile(r"^sg13g2_dlygate")
PATCH_TOP = "spare_patch"
SPARE_FLOP = re.compile(r"^spare_c\d+_flop_\d+$")
# Taken spare flops under the names of the patched registers that they hold,
# and back
ALIAS = {}
REVERSE = {}
# Registers that an earlier ECO put on spare flops of the base
HELD = {}
COPIES = 3
BASE_TERMS = 5
RELAX_TRIALS = 400
EXHAUSTIVE = 256

# Vectors
# Decodes of wide fields (an address equal to 0, an opcode of 1) are almost
# never met by even random bits, so most blocks draw sparse or dense ones, and
# the last block takes the counterexamples that z3 returns.
BLOCK = 256
DENSITIES = [(1, "and"), (1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]
RANDOM_BITS = BLOCK * len(DENSITIES)
MODEL_SLOTS = 512
WIDTH = RANDOM_BITS + MODEL_SLOTS
MASK = (1 << WIDTH) - 1


class Vectors:
    def __init__(self):
        self.cache = {}
        self.models = []
        self.added = 0
        self.version = 0

    def leaf(self, key):
        if key not in self.cache:
            generator = random.Random(repr(key))
            value = 0
            for index, (count, joiner) in enumerate(DENSITIES + [(1, "and")] * (MODEL_SLOTS // BLOCK)):
                word = generator.getrandbits(BLOCK)
                for _ in range(count - 1):
                    other = generator.getrandbits(BLOCK)
                    word = word & other if joiner == "and" else word | other
                value |= word << (index * BLOCK)
            for slot, model in self.models:
                if key in model:
                    value = value | (1 << slot) if model[key] else value & ~(1 << slot)
            self.cache[key] = value
        return self.cache[key]

    def add(self, model):
        slot = RANDOM_BITS + self.added % MODEL_SLOTS
        self.added += 1
        self.models = [(s, m) for s, m in self.models if s != slot] + [(slot, model)]
        for key, value in list(self.cache.items()):
            if key in model:
                self.cache[key] = value | (1 << slot) if model[key] else value & ~(1 << slot)
        self.version += 1


VECTORS = Vectors()


def start_value(inst, pin):
    if pin == "Q_N":
        return ~VECTORS.leaf(("register", register_name(inst), "Q")) & MASK
    return VECTORS.leaf(("register", register_name(inst), pin))


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    code = compile(expression, function, "eval")
    return lambda values: eval(code, {"ZERO": 0, "ONE": MASK}, values) & MASK


def fail(message):
    raise SystemExit(f"eco_spares: FAILED: {message}")


# Dumps of a database or netlist, one record a line
def read_dump(path):
    records = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        expected = {"port": 4, "inst": 7, "pin": 5}.get(fields[0])
        if expected is None or len(fields) != expected:
            fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
        if fields[0] == "inst" and not all(re.fullmatch(r"-?\d+", f) for f in fields[3:7]):
            fail(f"{path}:{number}: unparsed position: {line.strip()[:120]}")
        if fields[0] != "inst" and fields[-1] not in ("INPUT", "OUTPUT", "INOUT"):
            fail(f"{path}:{number}: unparsed direction: {line.strip()[:120]}")
        records.append(fields)
    if not records:
        fail(f"{path} is empty")
    return records


class Design:
    """Connectivity, positions and vector values of one netlist."""

    def __init__(self, records, cells, label):
        self.cells = cells
        self.label = label
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for fields in records:
            if fields[0] == "port":
                name, net, direction = fields[1:4]
                self.ports[name] = (net, direction)
                if net == "-":
                    continue
                if direction == "INPUT":
                    self.add_driver(net, ("port", name))
                else:
                    self.loads[net].append(("port", name))
            elif fields[0] == "inst":
                name, master, x, y, width, height = fields[1:7]
                self.insts[name] = {"master": master, "x": int(x) + int(width) // 2,
                                    "y": int(y) + int(height) // 2, "pins": {}}
            else:
                inst, pin, net, direction = fields[1:5]
                if inst not in self.insts:
                    fail(f"{label}: pin {pin} of {inst} comes before its instance")
                self.insts[inst]["pins"][pin] = (net, direction)
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.add_driver(net, (inst, pin))
                else:
                    self.loads[net].append((inst, pin))
        for name, inst in self.insts.items():
            master = inst["master"]
            if master in cells and self.kind(name) in ("combinational", "tie"):
                for pin in inst["pins"]:
                    if pin not in cells[master]["outputs"] and pin not in cells[master]["inputs"]:
                        fail(f"{label}: pin {pin} of {name} is not in the Liberty cell {master}")
                for pin, function in cells[master]["outputs"].items():
                    if inst["pins"].get(pin, ("-",))[0] != "-":
                        try:
                            compile_function(function)
                            parse_function(function)
                        except (SyntaxError, IndexError) as error:
                            fail(f"unparsed Liberty function {function!r} of {master}/{pin}: {error}")
        self.by_register = {register_name(name): name for name in self.insts if self.kind(name) == "sequential"}
        self.values = {}
        self.version = VECTORS.version
        self.functions = {}

    def add_driver(self, net, source):
        if net in self.driver:
            fail(f"{self.label}: net {net} has two drivers, {self.driver[net]} and {source}")
        self.driver[net] = source

    def kind(self, inst):
        master = self.insts[inst]["master"]
        if not self.insts[inst]["pins"]:
            return "physical"
        if master in self.cells:
            return self.cells[master]["kind"]
        return "macro"

    def inputs(self, inst):
        master = self.insts[inst]["master"]
        pins = self.insts[inst]["pins"]
        return {p: pins.get(p, ("-",))[0] for p in self.cells[master]["inputs"]}

    def value(self, net):
        if self.version != VECTORS.version:
            self.values = {}
            self.version = VECTORS.version
        if net in self.values:
            return self.values[net]
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = VECTORS.leaf(("undriven", current))
            elif source[0] == "port":
                self.values[current] = VECTORS.leaf(("port", source[1]))
            elif self.kind(source[0]) == "sequential":
                self.values[current] = start_value(source[0], source[1])
            elif self.kind(source[0]) == "macro":
                self.values[current] = VECTORS.leaf(("macro", plain(source[0]), source[1]))
            else:
                inst, pin = source
                inputs = self.inputs(inst)
                waiting = [n for n in inputs.values() if n != "-" and n not in self.values]
                if waiting:
                    if current in open_nets:
                        fail(f"{self.label}: combinational loop through {current}")
                    open_nets.add(current)
                    stack.extend(waiting)
                    continue
                master = self.insts[inst]["master"]
                if (master, pin) not in self.functions:
                    self.functions[(master, pin)] = compile_function(self.cells[master]["outputs"][pin])
                values = {p: (self.values[n] if n != "-" else 0) for p, n in inputs.items()}
                self.values[current] = self.functions[(master, pin)](values)
            open_nets.discard(current)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Register, clock-gate and macro inputs and output ports, by their shared names."""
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

    def members(self, net, leaving=()):
        """Positions of the cells on a net; partitions and macros count only where nothing else is."""
        cells = []
        others = []
        items = list(self.loads.get(net, []))
        if net in self.driver:
            items.append(self.driver[net])
        for inst, pin in items:
            if (inst, pin) in leaving or inst == "port":
                continue
            point = (self.insts[inst]["x"], self.insts[inst]["y"])
            (cells if self.kind(inst) != "macro" else others).append(point)
        return cells or others


def read_sexpressions(text):
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|\(|\)|[^\s()"]+', text)
    position = 0

    def expression():
        nonlocal position
        token = tokens[position]
        position += 1
        if token != "(":
            return token
        items = []
        while tokens[position] != ")":
            items.append(expression())
        position += 1
        return items

    result = []
    while position < len(tokens):
        result.append(expression())
    return result


class Prover:
    """Batches of validity questions for z3 over the shared start points."""

    def __init__(self, cells, timeout_ms):
        self.smt = Smt(cells)
        self.timeout_ms = timeout_ms
        self.questions = []
        self.runs = 0
        self.asked = 0
        self.counterexamples = 0

    def net(self, design, tag, net):
        return self.smt.net(design, tag, net)

    def ask(self, label, formula, model=False):
        self.questions.append((label, formula, model))

    def run(self):
        """Verdicts by label: True where proved. A refuted question with a
        model adds its counterexample to the vectors."""
        if not self.questions:
            return {}
        leaves = {name: key for key, name in self.smt.leaves.items()}
        names = " ".join(leaves)
        lines = list(self.smt.lines)
        for _, formula, model in self.questions:
            query = f"(push)(assert (not {formula}))(check-sat)"
            if model and names:
                query += f"(get-value ({names}))"
            lines.append(query + "(pop)")
        try:
            result = subprocess.run(["z3", "-in", "-smt2", f"-t:{self.timeout_ms}"], input="\n".join(lines),
                                    capture_output=True, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"z3 did not run: {error}")
        answers = read_sexpressions(result.stdout)
        verdicts = {}
        position = 0
        for label, _, model in self.questions:
            if position >= len(answers) or not isinstance(answers[position], str):
                fail(f"z3 gave no answer for {label}: {result.stdout[-300:]} {result.stderr[-300:]}")
            answer = answers[position]
            position += 1
            if answer not in ("sat", "unsat"):
                fail(f"proof undecided ({answer}): {label}")
            verdicts[label] = answer == "unsat"
            if model and names:
                if position >= len(answers) or not isinstance(answers[position], list):
                    fail(f"z3 gave no model line for {label}")
                values = answers[position]
                position += 1
                if answer == "sat":
                    if not all(isinstance(v, list) and len(v) == 2 and v[1] in ("true", "false") for v in values):
                        fail(f"unparsed z3 model for {label}")
                    VECTORS.add({leaves[v[0]]: v[1] == "true" for v in values})
                    self.counterexamples += 1
        if position != len(answers):
            fail(f"z3 gave {len(answers) - position} answers more than asked: {result.stderr[-300:]}")
        self.runs += 1
        self.asked += len(self.questions)
        self.questions = []
        return verdicts


def equal_formula(first, second, inverted=False):
    return f"(= {first} (not {second}))" if inverted else f"(= {first} {second})"


def verilog_expression(tree, inputs):
    if tree == "true":
        return "1'b1"
    if tree == "false":
        return "1'b0"
    if tree[0] == "pin":
        return inputs[tree[1]]
    if tree[0] == "not":
        return "~" + verilog_expression(tree[1], inputs)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[tree[0]]
    return "(" + operator.join(verilog_expression(t, inputs) for t in tree[1:]) + ")"


class Patch:
    """Cuts, cones and variants of the changed endpoints."""

    def __init__(self, base, patched, cells, prover):
        self.base = base
        self.patched = patched
        self.cells = cells
        self.prover = prover
        self.cuts = {}
        self.constants = {}
        self.no_cut = set()
        self.refuted = set()
        self.tainted = set()
        self.usable = []
        self.by_value = {}
        self.index_version = None
        self.formulas = 0
        self.reach = float("inf")
        # Cones whose cuts the pattern restricts (the new registers' and the
        # OR terms'), and the base nets that it allows them
        self.scoped = set()
        self.scoped_nets = set()

    # Base nets that may carry a cut
    def index_base(self, rewired, pattern=None):
        spare_nets = {net for name, inst in self.base.insts.items() if SPARE_NAME.match(plain(name))
                      for net, direction in inst["pins"].values() if direction == "OUTPUT" and net != "-"}
        # A rewired pin of a gate or partition changes the nets behind it
        queue = []
        for inst, pin in rewired:
            if inst != "port" and self.base.kind(inst) in ("combinational", "macro"):
                queue += [net for net, d in self.base.insts[inst]["pins"].values() if d == "OUTPUT" and net != "-"]
        while queue:
            net = queue.pop()
            if net in self.tainted:
                continue
            self.tainted.add(net)
            for inst, pin in self.base.loads.get(net, []):
                if inst != "port" and self.base.kind(inst) in ("combinational", "macro"):
                    queue += [n for n, d in self.base.insts[inst]["pins"].values() if d == "OUTPUT" and n != "-"]
        for net, source in self.base.driver.items():
            if net in spare_nets or net in self.tainted:
                continue
            if source[0] != "port" and self.base.kind(source[0]) == "tie":
                continue
            self.usable.append(net)
            if pattern and (re.search(pattern, plain(net)) or source[0] in REVERSE):
                self.scoped_nets.add(net)
        if pattern and not self.scoped_nets:
            fail(f"no base net matches the cut pattern {pattern!r}")

    def values(self):
        if self.index_version != VECTORS.version:
            self.by_value = collections.defaultdict(list)
            for net in self.usable:
                self.by_value[self.base.value(net)].append(net)
            self.index_version = VECTORS.version
        return self.by_value

    def preference(self, net, point):
        source = self.base.driver[net]
        delayed = source[0] != "port" and bool(DELAY_MASTERS.match(self.base.insts[source[0]]["master"]))
        members = self.base.members(net)
        distance = min((abs(x - point[0]) + abs(y - point[1]) for x, y in members), default=10 ** 12)
        return (delayed, distance, net)

    # Cone of a patched net up to the cuts
    def walk(self, root, point, scoped=False):
        by_value = self.values()
        cone = []
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.cuts or net in self.constants:
                continue
            if net not in self.no_cut:
                value = self.patched.value(net)
                if value in (0, MASK):
                    self.constants[net] = {"value": value == MASK, "proved": False}
                    continue
                candidates = [(b, False) for b in by_value.get(value, [])] + \
                             [(b, True) for b in by_value.get(~value & MASK, [])]
                candidates = [c for c in candidates if (net, c) not in self.refuted
                              and (self.preference(c[0], point)[1] <= self.reach
                                   or self.base.driver[c[0]][0] in REVERSE)
                              and (not scoped or c[0] in self.scoped_nets)]
                if candidates:
                    candidates.sort(key=lambda c: (c[1],) + self.preference(c[0], point))
                    self.cuts[net] = {"candidates": candidates[:COPIES], "copies": [], "inverted": None}
                    continue
            source = self.patched.driver.get(net)
            if source is None:
                fail(f"patched net {net} has no driver and no equal base net")
            if source[0] == "port" or self.patched.kind(source[0]) in ("sequential", "macro"):
                where = f"input port {source[1]}" if source[0] == "port" else \
                    f"{self.patched.kind(source[0])} pin {plain(source[0])}/{source[1]}"
                fail(f"patched net {net} ({where}) cannot be built from cut nets: no base net is proved equal to it")
            cone.append(source[0])
            stack += [n for n in self.patched.inputs(source[0]).values() if n != "-"]
        return cone

    def prove_cuts(self):
        """Proofs of the cuts that the last walks proposed; True if any failed."""
        pending = []
        for net, cut in self.cuts.items():
            if cut["inverted"] is None:
                for candidate in cut["candidates"]:
                    label = ("cut", net, candidate)
                    self.prover.ask(label, equal_formula(self.prover.net(self.patched, "p", net),
                                                         self.prover.net(self.base, "r", candidate[0]), candidate[1]),
                                    model=True)
                    pending.append((net, candidate, label))
        for net, constant in self.constants.items():
            if not constant["proved"]:
                label = ("constant", net)
                self.prover.ask(label, equal_formula(self.prover.net(self.patched, "p", net),
                                                     "true" if constant["value"] else "false"), model=True)
                pending.append((net, None, label))
        verdicts = self.prover.run()
        again = False
        for net, candidate, label in pending:
            if candidate is None:
                if verdicts[label]:
                    self.constants[net]["proved"] = True
                else:
                    del self.constants[net]
                    self.no_cut.add(net)
                    again = True
            elif verdicts[label]:
                self.cuts[net]["copies"].append(candidate)
            else:
                self.refuted.add((net, candidate))
        for net in list(self.cuts):
            cut = self.cuts[net]
            if cut["inverted"] is not None:
                continue
            if not cut["copies"]:
                del self.cuts[net]
                again = True
                continue
            cut["inverted"] = cut["copies"][0][1]
            cut["copies"] = [c for c in cut["copies"] if c[1] == cut["inverted"]]
        return again

    def cones(self, roots, points):
        """Cones of the given patched nets, walked again until every cut is proved."""
        while True:
            result = {key: self.walk(net, points[key], key in self.scoped) for key, net in roots.items()}
            if not self.prove_cuts():
                return result

    def subcone(self, net):
        cells = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in self.cuts or current in self.constants:
                continue
            seen.add(current)
            source = self.patched.driver[current]
            cells.append(current)
            stack += [n for n in self.patched.inputs(source[0]).values() if n != "-"]
        return cells

    # Values of a cone with some of its nets held constant
    def forced_value(self, root, forced):
        memo = {}
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net in forced:
                memo[net] = forced[net]
            elif net in self.cuts or net in self.constants:
                memo[net] = self.patched.value(net)
            else:
                inst, pin = self.patched.driver[net]
                inputs = self.patched.inputs(inst)
                waiting = [n for n in inputs.values() if n != "-" and n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                master = self.patched.insts[inst]["master"]
                key = (master, pin)
                if key not in self.patched.functions:
                    self.patched.functions[key] = compile_function(self.cells[master]["outputs"][pin])
                memo[net] = self.patched.functions[key]({p: (memo[n] if n != "-" else 0) for p, n in inputs.items()})
            stack.pop()
        return memo[root], memo

    def live_nets(self, root, forced):
        """Nets of the cone that still count, cut nets among them, largest fan-in first."""
        _, memo = self.forced_value(root, forced)
        order = []
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in forced or net in self.constants or memo[net] in (0, MASK):
                continue
            seen.add(net)
            order.append(net)
            if net not in self.cuts:
                stack += [n for n in self.patched.inputs(self.patched.driver[net][0]).values() if n != "-"]
        sizes = {net: len([n for n in self.subcone(net) if n in seen]) for net in order}
        return sorted((n for n in order if n != root), key=lambda n: -sizes[n])

    def relax(self, root, operation, old_net):
        """Nets of the cone held constant while its value stays between lower and upper.

        The vectors only propose a constant, because a rare condition (a
        write to one address, say) may be missing from them, and z3 decides.
        """
        new_name = self.prover.net(self.patched, "p", root)
        old_name = self.prover.net(self.base, "r", old_net)
        forced = {}
        rounds = 0
        while True:
            rounds += 1
            new = self.patched.value(root)
            old = self.base.value(old_net)
            lower, upper = (new & ~old & MASK, new) if operation == "or" else (new, new | ~old & MASK)
            trials = []
            for net in self.live_nets(root, forced):
                for constant in (0, MASK):
                    trial = dict(forced)
                    trial[net] = constant
                    value, _ = self.forced_value(root, trial)
                    if not value & ~upper & MASK and not lower & ~value & MASK:
                        trials.append(trial)
                if len(trials) >= RELAX_TRIALS:
                    break
            if not trials:
                return forced
            for index, trial in enumerate(trials):
                term = self.cone_formula(root, trial)
                if operation == "or":
                    formula = f"(and (=> (and {new_name} (not {old_name})) {term}) (=> {term} {new_name}))"
                else:
                    formula = f"(and (=> {new_name} {term}) (=> {term} (or {new_name} (not {old_name}))))"
                self.prover.ask(("relax", root, rounds, index), formula, model=True)
            verdicts = self.prover.run()
            proved = [trial for index, trial in enumerate(trials) if verdicts[("relax", root, rounds, index)]]
            if not proved:
                return forced
            forced = min(proved, key=lambda trial: len(self.live_nets(root, trial)))

    # Old D net with one new term
    def variants(self, patched_net, old_net, point):
        found = []
        for operation in ("or", "and", "xor"):
            new = self.patched.value(patched_net)
            old = self.base.value(old_net)
            if operation == "xor":
                lower = upper = new ^ old
            elif operation == "or":
                if old & ~new & MASK:
                    continue
                lower, upper = new & ~old & MASK, new
            else:
                if new & ~old & MASK:
                    continue
                lower, upper = new, new | ~old & MASK
            if operation != "xor" and patched_net not in self.cuts and patched_net not in self.constants:
                forced = self.relax(patched_net, operation, old_net)
                if forced:
                    found.append((operation, ("forced", patched_net, forced, False)))
            nets = []
            for value, candidates in self.values().items():
                for inverted in (False, True):
                    term = ~value & MASK if inverted else value
                    if not term & ~upper & MASK and not lower & ~term & MASK:
                        nets += [(inverted, self.preference(net, point), net) for net in candidates]
            for inverted, _, net in sorted(nets)[:BASE_TERMS]:
                found.append((operation, ("base", net, inverted)))
        return found

    def complement(self, net, point):
        """A base net proved to be the complement of net, or None."""
        candidates = sorted(self.values().get(~self.base.value(net) & MASK, []),
                            key=lambda n: self.preference(n, point))[:COPIES]
        for candidate in candidates:
            self.prover.ask(("complement", net, candidate),
                            equal_formula(self.prover.net(self.base, "r", net),
                                          self.prover.net(self.base, "r", candidate), True), model=True)
        verdicts = self.prover.run()
        for candidate in candidates:
            if verdicts[("complement", net, candidate)]:
                return candidate
        return None

    def cone_formula(self, root, forced):
        """SMT name of a forced cone over the cut nets' base definitions."""
        self.formulas += 1
        prefix = f"f{self.formulas}_"
        names = {}
        stack = [root]
        while stack:
            net = stack[-1]
            if net in names:
                stack.pop()
                continue
            if net in forced:
                names[net] = "true" if forced[net] == MASK else "false"
            elif net in self.constants:
                names[net] = "true" if self.constants[net]["value"] else "false"
            elif net in self.cuts:
                cut = self.cuts[net]
                base_name = self.prover.net(self.base, "r", cut["copies"][0][0])
                names[net] = f"(not {base_name})" if cut["inverted"] else base_name
            else:
                inst, pin = self.patched.driver[net]
                inputs = self.patched.inputs(inst)
                waiting = [n for n in inputs.values() if n != "-" and n not in names]
                if waiting:
                    stack.extend(waiting)
                    continue
                master = self.patched.insts[inst]["master"]
                mapping = {p: (names[n] if n != "-" else "false") for p, n in inputs.items()}
                name = f"{prefix}{len(names)}"
                expression = self.prover.smt.render(parse_function(self.cells[master]["outputs"][pin]), mapping)
                self.prover.smt.lines.append(f"(define-fun {name} () Bool {expression})")
                names[net] = name
            stack.pop()
        return names[root]

    def term_formula(self, term):
        if term[0] == "forced":
            name = self.cone_formula(term[1], term[2])
        else:
            name = self.prover.net(self.base, "r", term[1])
        return f"(not {name})" if term[-1] else name


# Patch logic as a small Verilog module
class Module:
    def __init__(self, patch, keep=None):
        self.patch = patch
        # Patched nets kept as nets of their own in the mapping, so that the
        # logic on either side of them is mapped apart
        self.keep = keep
        self.kept = set()
        self.inputs = {}
        self.input_copies = {}
        self.wires = {}
        self.lines = []
        self.written = set()
        self.outputs = []

    def input_for(self, copies):
        if copies[0] not in self.inputs:
            self.inputs[copies[0]] = f"in{len(self.inputs)}"
            self.input_copies[self.inputs[copies[0]]] = copies
        return self.inputs[copies[0]]

    def build(self, root, forced=None, context=None):
        patch = self.patch
        forced = forced or {}
        affected = {}

        # Nets behind a held net get names of their own, so equal logic is still shared
        def is_affected(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in affected:
                    stack.pop()
                    continue
                if current in forced:
                    affected[current] = True
                elif current in patch.cuts or current in patch.constants:
                    affected[current] = False
                else:
                    nets = [n for n in patch.patched.inputs(patch.patched.driver[current][0]).values() if n != "-"]
                    waiting = [n for n in nets if n not in affected]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    affected[current] = any(affected[n] for n in nets)
                stack.pop()
            return affected[net]

        def name_of(net):
            if net == "-":
                return "1'b0"
            if net in forced:
                return "1'b1" if forced[net] == MASK else "1'b0"
            if net in patch.constants:
                return "1'b1" if patch.constants[net]["value"] else "1'b0"
            if net in patch.cuts:
                cut = patch.cuts[net]
                port = self.input_for([c[0] for c in cut["copies"]])
                return f"~{port}" if cut["inverted"] else port
            key = (net, context) if is_affected(net) else net
            if key not in self.wires:
                self.wires[key] = f"w{len(self.wires)}"
                if self.keep and re.search(self.keep, plain(net)):
                    self.kept.add(self.wires[key])
            return self.wires[key]

        stack = [root]
        while stack:
            current = stack.pop()
            if current in forced or current in patch.cuts or current in patch.constants:
                continue
            key = (current, context) if is_affected(current) else current
            if key in self.written:
                continue
            self.written.add(key)
            inst, pin = patch.patched.driver[current]
            connections = patch.patched.inputs(inst)
            inputs = {p: name_of(n) for p, n in connections.items()}
            stack += [n for n in connections.values() if n != "-"]
            tree = parse_function(patch.cells[patch.patched.insts[inst]["master"]]["outputs"][pin])
            self.lines.append(f"    assign {name_of(current)} = {verilog_expression(tree, inputs)};")
        return name_of(root)

    def add_or(self, key, first, second):
        output = f"out{len(self.outputs)}"
        self.outputs.append((output, key))
        self.lines.append(f"    assign {output} = {self.input_for([first])} | {self.input_for([second])};")

    def add(self, key, net, plan, old_net):
        output = f"out{len(self.outputs)}"
        self.outputs.append((output, key))
        if plan is None:
            expression = self.build(net)
        else:
            operation, term, complement = plan
            if term[0] == "forced":
                name = self.build(term[1], term[2], key)
            else:
                name = self.input_for([term[1]])
            if term[-1]:
                name = f"~{name}"
            joiner = {"or": " | ", "and": " & ", "xor": " ^ "}[operation]
            old = f"~{self.input_for([complement])}" if complement else self.input_for([old_net])
            expression = old + joiner + name
        self.lines.append(f"    assign {output} = {expression};")

    def text(self):
        ports = list(self.input_copies) + [o for o, _ in self.outputs]
        body = [f"module {PATCH_TOP} ({', '.join(ports)});"]
        body += [f"    input {name};" for name in self.input_copies]
        body += [f"    output {name};" for name, _ in self.outputs]
        body += [f"    {'(* keep *) ' if name in self.kept else ''}wire {name};" for name in self.wires.values()]
        body += self.lines + ["endmodule", ""]
        return "\n".join(body)


def read_mapped(path):
    """Cells and assignments of the mapped patch, every statement accounted for."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    gates = []
    assigns = {}
    module_seen = False
    for statement in (s.strip() for s in text.split(";")):
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "module":
            if not re.fullmatch(rf"module\s+{PATCH_TOP}\s*\(([\w\s,]*)\)", statement):
                fail(f"{path}: unparsed module header: {statement[:100]}")
            module_seen = True
            continue
        if word in ("input", "output", "wire"):
            if not all(re.fullmatch(r"\w+", n.strip()) for n in statement[len(word):].split(",")):
                fail(f"{path}: unparsed declaration: {statement[:100]}")
            continue
        match = re.fullmatch(r"assign\s+(\w+)\s*=\s*(\w+|1'b[01])", statement)
        if match:
            assigns[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"(\w+)\s+(\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:100]}")
        master, name, body = match.groups()
        if master not in SPARE_KINDS:
            fail(f"{path}: cell {name} is a {master}, which no spare kind gives")
        pins = {}
        for item in (i.strip() for i in body.split(",")):
            pin = re.fullmatch(r"\.(\w+)\s*\(\s*(\w+|1'b[01])\s*\)", item)
            if not pin:
                fail(f"{path}: unparsed connection {item!r} of {name}")
            pins[pin.group(1)] = pin.group(2)
        gates.append({"name": name, "master": master, "pins": pins})
    if not module_seen:
        fail(f"{path}: no module {PATCH_TOP}")
    return gates, assigns


def map_module(module, command, folder, name):
    source = os.path.join(folder, f"{name}.v")
    netlist = os.path.join(folder, f"{name}_mapped.v")
    log = os.path.join(folder, f"{name}.log")
    with open(source, "w") as out:
        out.write(module.text())
    if os.path.exists(netlist):
        os.remove(netlist)
    words = [w.format(source=source, netlist=netlist, top=PATCH_TOP) for w in shlex.split(command)]
    with open(log, "w") as out:
        status = subprocess.run(words, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"mapping of {source} failed (exit {status}), see {log}")
    return read_mapped(netlist)


# Spares
def free_spares(base, covered=()):
    """Free spares by kind: output open, every input on a tie net of its own cluster.

    A spare with a pin under another net's wiring is left out, since taking
    it would mean routing that net again.
    """
    clusters = collections.defaultdict(list)
    for name in base.insts:
        match = SPARE_NAME.match(plain(name))
        if match:
            clusters[match.group(1)].append(name)
    spares = collections.defaultdict(list)
    for cluster, names in sorted(clusters.items()):
        ties = set()
        for name in names:
            if base.insts[name]["master"] == "sg13g2_tielo":
                ties.update(net for net, d in base.insts[name]["pins"].values() if d == "OUTPUT" and net != "-")
        for name in names:
            inst = base.insts[name]
            if inst["master"] not in SPARE_KINDS:
                continue
            outputs = [net for net, d in inst["pins"].values() if d == "OUTPUT"]
            inputs = [net for net, d in inst["pins"].values() if d == "INPUT"]
            if any(net != "-" for net in outputs) or any(net not in ties for net in inputs):
                continue
            if plain(name) in covered:
                continue
            spares[SPARE_KINDS[inst["master"]]].append({"name": name, "master": inst["master"], "cluster": cluster,
                                                        "x": inst["x"], "y": inst["y"]})
    return spares, len(clusters)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def bounding(points):
    if len(points) < 2:
        return 0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


class Infeasible(Exception):
    """A mapping that the free spares cannot hold."""


class Assignment:
    """Mapped gates on free spares of their kind, by total Manhattan wire."""

    def __init__(self, base, gates, nets, endpoints_at, spares, home_weight=0.0, home_reach=None):
        self.base = base
        self.gates = gates
        self.nets = nets
        self.endpoints_at = endpoints_at
        self.spares = spares
        self.place = {}
        self.members = {}
        self.home_weight = home_weight
        self.home_reach = home_reach
        self.homes = self.find_homes() if home_weight or home_reach else {}
        # Base nets that may take no further branch (their fanout limit)
        self.full = set()

    def allowed(self, gate, spare):
        home = self.homes.get(gate)
        return self.home_reach is None or home is None or manhattan((spare["x"], spare["y"]), home) <= self.home_reach

    def find_homes(self):
        """Centre of the endpoints that each gate's output reaches."""
        driven = collections.defaultdict(list)
        for info in self.nets.values():
            if info["driver"] is not None:
                driven[info["driver"]].append(info)
        reached = {}

        def reach(gate, trail=()):
            if gate in reached:
                return reached[gate]
            keys = set()
            for info in driven[gate]:
                keys.update(info["endpoints"])
                # A kept net bounds the logic before it, which has a home
                # only by the endpoints on its own side
                if info.get("kept"):
                    continue
                for load in info["loads"]:
                    if load not in trail:
                        keys |= reach(load, trail + (gate,))
            reached[gate] = keys
            return keys

        homes = {}
        for gate in self.gates:
            keys = sorted(reach(gate["name"]))
            if keys:
                points = [self.endpoints_at[key] for key in keys]
                homes[gate["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return homes

    def branch(self, copies, point, leaving):
        """Distance from a new pin to the nearest cell of a base net, and that net.

        A pin that leaves the net still has the net's wire up to it, so a
        branch may start there too.
        """
        best = None
        open_copies = [net for net in copies if net not in self.full]
        if not open_copies:
            raise Infeasible(f"every copy of base net {copies[0]} is at its fanout limit")
        for net in open_copies:
            if (net, tuple(leaving)) not in self.members:
                ends = [(self.base.insts[inst]["x"], self.base.insts[inst]["y"]) for inst, pin in leaving
                        if inst in self.base.insts and self.base.insts[inst]["pins"].get(pin, ("-",))[0] == net]
                self.members[(net, tuple(leaving))] = self.base.members(net, leaving) + ends
            for member in self.members[(net, tuple(leaving))]:
                distance = manhattan(member, point)
                if best is None or distance < best[0]:
                    best = (distance, net)
        if best is None:
            fail(f"base net {copies[0]} has no placed cell to branch from")
        return best

    def lengths(self, only=None):
        for info in self.nets.values():
            if only is not None and not info["gates"] & only:
                continue
            if info["base"] is not None:
                for gate in info["loads"]:
                    if gate in self.place:
                        yield self.branch(info["base"], self.place[gate], info["leaving"])[0]
                continue
            points = [self.place[g] for g in info["gates"] if g in self.place]
            points += [self.endpoints_at[e] for e in info["endpoints"]]
            yield bounding(points)
        # Each gate is drawn toward the endpoints that it serves, so that the
        # patch is built where its endpoints are, not where its inputs run
        for gate, home in self.homes.items():
            if self.home_weight and gate in self.place and (only is None or gate in only):
                yield self.home_weight * manhattan(self.place[gate], home)

    def cost(self, only=None):
        return sum(self.lengths(only))

    def score(self):
        """Total wire first; among equal totals, the shorter longest net."""
        lengths = list(self.lengths())
        return (sum(lengths), max(lengths, default=0))

    def solve(self):
        by_kind = collections.Counter(gate["kind"] for gate in self.gates)
        for kind, count in sorted(by_kind.items()):
            if count > len(self.spares.get(kind, [])):
                raise Infeasible(f"spare kind {kind} runs out: the patch needs {count}, "
                                 f"{len(self.spares.get(kind, []))} are free")
        by_name = {s["name"]: s for kind in self.spares.values() for s in kind}

        # Greedy, gates with most base anchors first
        taken = {}
        spare_of = {}
        for gate in sorted(self.gates, key=lambda g: (-g["anchors"], g["name"])):
            best = None
            for spare in self.spares[gate["kind"]]:
                if spare["name"] in taken or not self.allowed(gate["name"], spare):
                    continue
                self.place[gate["name"]] = (spare["x"], spare["y"])
                value = self.cost({gate["name"]})
                if best is None or value < best[0]:
                    best = (value, spare["name"])
            if best is None:
                raise Infeasible(f"no free {gate['kind']} lies within {self.home_reach / 1000:g} um of the endpoints that "
                     f"{gate['name']} serves")
            taken[best[1]] = gate["name"]
            spare_of[gate["name"]] = best[1]
            self.place[gate["name"]] = (by_name[best[1]]["x"], by_name[best[1]]["y"])

        # Moves to free spares and swaps of like gates, while the total falls
        rounds = 0
        improved = True
        while improved and rounds < 100:
            improved = False
            rounds += 1
            for gate in self.gates:
                name = gate["name"]
                current = self.score()
                for spare in self.spares[gate["kind"]]:
                    if spare["name"] == spare_of[name]:
                        continue
                    other = taken.get(spare["name"])
                    old = by_name[spare_of[name]]
                    if not self.allowed(name, spare) or other is not None and not self.allowed(other, old):
                        continue
                    self.place[name] = (spare["x"], spare["y"])
                    if other is not None:
                        self.place[other] = (old["x"], old["y"])
                    value = self.score()
                    if value < current:
                        del taken[old["name"]]
                        taken[spare["name"]] = name
                        spare_of[name] = spare["name"]
                        if other is not None:
                            taken[old["name"]] = other
                            spare_of[other] = old["name"]
                        current = value
                        improved = True
                    else:
                        self.place[name] = (old["x"], old["y"])
                        if other is not None:
                            self.place[other] = (spare["x"], spare["y"])
        return {gate: by_name[spare] for gate, spare in spare_of.items()}, rounds


def read_edits(path, base):
    edits = []
    taken = set()
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        real = fields[1] if len(fields) > 1 else ""
        if len(fields) > 1:
            fields[1] = ALIAS.get(fields[1], fields[1])
        if fields[0] == "take" and len(fields) == 2:
            if fields[1] not in base.insts or not SPARE_NAME.match(plain(real)):
                fail(f"{path}:{number}: {fields[1]} is no spare of the base")
            if fields[1] in taken:
                fail(f"{path}:{number}: {fields[1]} is taken twice")
            taken.add(fields[1])
        elif fields[0] == "connect" and len(fields) == 4:
            inst, pin = fields[1], fields[2]
            if inst not in base.insts or pin not in base.insts[inst]["pins"]:
                fail(f"{path}:{number}: the base has no pin {inst}/{pin}")
            if (SPARE_NAME.match(plain(inst)) or inst in REVERSE) and inst not in taken:
                fail(f"{path}:{number}: spare {inst} is connected but not taken")
        else:
            fail(f"{path}:{number}: unparsed edit: {line.strip()}")
        edits.append(fields)
    return edits, taken


def apply_edits(records, edits):
    """The base's records with the edits' connections in place."""
    index = {(f[1], f[2]): i for i, f in enumerate(records) if f[0] == "pin"}
    result = [list(f) for f in records]
    for edit in edits:
        if edit[0] == "connect":
            result[index[(edit[1], edit[2])]][3] = edit[3]
    return result


def describe(term):
    if term[0] == "forced":
        held = ", ".join(f"{net}={int(value == MASK)}" for net, value in sorted(term[2].items()))
        return f"{'not ' if term[3] else ''}patched net {term[1]} with {held} held"
    return f"{'not ' if term[2] else ''}base net {term[1]}"


def name_of_key(key):
    return f"{key[0]}/{key[1]}"


def verify(arguments, base_records, base, patched, cells):
    """The base with the edits applied against the patched netlist at every
    endpoint, by the vectors and by z3."""
    written, taken = read_edits(arguments.edits, base)
    rewired = {pin for _, _, _, loads in rewire_specs(base, arguments.rewire) for pin in loads}
    for _, inst, _, _, scan, _, _ in driver_specs(base, arguments.rewire_driver, None, arguments.driver_keeps_scan):
        rewired |= {(inst, "Q")} | set(scan)
    for edit in written:
        if edit[0] != "connect" or edit[1] in taken or (edit[1], edit[2]) in rewired:
            continue
        inst, pin = edit[1], edit[2]
        kind = base.kind(inst)
        outputs = [n for n, d in base.insts[inst]["pins"].values() if d == "OUTPUT" and n != "-"]
        port_buffer = kind == "combinational" and any(load[0] == "port" for net in outputs
                                                      for load in base.loads.get(net, []))
        if base.insts[inst]["pins"][pin][1] != "INPUT" or not (kind in ("sequential", "macro") or port_buffer):
            fail(f"edit moves {plain(inst)}/{pin}, which is neither a taken spare nor an endpoint")
    edited = Design(apply_edits(base_records, written), cells, "patched base")
    for inst in sorted(taken):
        for pin, (net, direction) in edited.insts[inst]["pins"].items():
            if direction == "INPUT" and net == "-":
                fail(f"taken spare {inst} leaves {pin} floating")
        if all(net == "-" for net, d in edited.insts[inst]["pins"].values() if d == "OUTPUT"):
            fail(f"taken spare {inst} drives nothing")
    edited_ends = edited.endpoints()
    patched_ends = patched.endpoints()
    misses = sorted(key for key, (_, _, net) in patched_ends.items()
                    if key not in edited_ends or edited.value(edited_ends[key][2]) != patched.value(net))
    if misses:
        fail(f"the patched base differs from the patched netlist by the vectors at "
             f"{', '.join(name_of_key(k) for k in misses[:10])}")
    check = Prover(cells, arguments.timeout_ms)
    for key in sorted(patched_ends):
        check.ask(("check", key), equal_formula(check.net(edited, "e", edited_ends[key][2]),
                                                check.net(patched, "p", patched_ends[key][2])))
    verdicts = check.run()
    unproved = [key for key in sorted(patched_ends) if not verdicts[("check", key)]]
    if unproved:
        fail(f"z3 finds the patched base different from the patched netlist at "
             f"{', '.join(name_of_key(k) for k in unproved[:10])}")
    base_ends = base.endpoints()
    moved = sorted(key for key in patched_ends if edited_ends[key][2] != base_ends[key][2])
    with open(arguments.check, "w") as out:
        out.write(f"patched base: {arguments.base} with {arguments.edits} ({len(taken)} spares taken, "
                  f"{sum(1 for e in written if e[0] == 'connect')} connections)\n")
        out.write(f"patched netlist: {arguments.patched}\n")
        out.write(f"endpoints equal on {WIDTH} vectors: {len(patched_ends)} of {len(patched_ends)}\n")
        out.write(f"endpoints proved equal by z3: {len(patched_ends)} of {len(patched_ends)}\n")
        out.write(f"endpoints on a new net: {len(moved)}\n")
        for key in moved:
            out.write(f"  {name_of_key(key)}: {edited_ends[key][2]}\n")
    print(f"eco_spares: the patched base equals the patched netlist at all {len(patched_ends)} endpoints "
          f"(vectors and z3)")
    return edited, written


# Registers of the patch on spare flops
def free_flops(base, covered=()):
    """Spare flops whose D is still on a tie net of their cluster."""
    found = []
    for name, inst in base.insts.items():
        if not SPARE_FLOP.match(plain(name)) or plain(name) in covered:
            continue
        net = inst["pins"].get("D", ("-",))[0]
        if re.fullmatch(r"spare_c\d+_low_\d+", plain(net)):
            found.append(name)
    return found


def choose_flops(base, patched, added, pattern, covered):
    """The free spare flops nearest the cells that the pattern names, one a register."""
    near = [(inst["x"], inst["y"]) for name, inst in base.insts.items() if re.search(pattern, plain(name))]
    if not near:
        fail(f"no base cell matches {pattern!r}")
    centre = (sum(p[0] for p in near) // len(near), sum(p[1] for p in near) // len(near))
    flops = sorted(free_flops(base, covered), key=lambda n: (manhattan((base.insts[n]["x"], base.insts[n]["y"]), centre), n))
    if len(flops) < len(added):
        fail(f"the patch adds {len(added)} registers and {len(flops)} spare flops are free")
    return dict(zip(flops, added)), centre


def rename_records(records, aliases):
    result = []
    for fields in records:
        fields = list(fields)
        if fields[0] in ("inst", "pin") and fields[1] in aliases:
            fields[1] = aliases[fields[1]]
        result.append(fields)
    return result


def read_registers(path):
    aliases = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line")
        aliases[fields[0]] = fields[1]
    return aliases


def rewire_specs(base, specs):
    """Rewired loads: each FIRST=SECOND moves the function loads of FIRST's Q
    net to a new net carrying FIRST's Q or SECOND's Q."""
    result = []
    for spec in specs or []:
        if spec.count("=") != 1:
            fail(f"unparsed rewire {spec!r}")
        first, second = spec.split("=")
        nets = []
        for register in (first, second):
            inst = base.by_register.get(register)
            if inst is None:
                fail(f"rewire {spec!r}: the base has no register {register}")
            net = base.insts[inst]["pins"].get("Q", ("-",))[0]
            if net == "-":
                fail(f"rewire {spec!r}: {register} has no Q net")
            nets.append(net)
        loads = sorted((inst, pin) for inst, pin in base.loads.get(nets[0], [])
                       if inst != "port" and pin not in SCAN_PINS)
        if not loads:
            fail(f"rewire {spec!r}: {first}'s Q has no function load")
        result.append(((first, "Q"), nets[0], nets[1], loads))
    return result


def driver_specs(base, specs, patched=None, keep_scan=False):
    """ORs at a register's output: each FIRST=SECOND moves FIRST's Q, with its
    scan loads, to a new net, and a spare OR of that net and SECOND's Q
    drives FIRST's old Q net, whose wiring and function loads stay.

    A SECOND of @NET names a net of the patched netlist, whose cone the patch
    builds as the OR's second input. With keep_scan the scan loads stay on
    the old net with the function loads, and only the Q pin moves; the
    patched design must then hold the second input low in scan shift.
    """
    result = []
    for spec in specs or []:
        if spec.count("=") != 1:
            fail(f"unparsed driver rewire {spec!r}")
        first, second = spec.split("=")
        inst = base.by_register.get(first)
        if inst is None:
            fail(f"driver rewire {spec!r}: the base has no register {first}")
        old_net = base.insts[inst]["pins"].get("Q", ("-",))[0]
        term = None
        if second.startswith("@"):
            other = None
            if patched is not None:
                found = [net for net in set(patched.driver) if plain(net) == second[1:]]
                if len(found) != 1:
                    fail(f"driver rewire {spec!r}: the patched netlist has {len(found)} nets named {second[1:]}")
                term = found[0]
        else:
            source = base.by_register.get(second)
            if source is None:
                fail(f"driver rewire {spec!r}: the base has no register {second}")
            other = base.insts[source]["pins"].get("Q", ("-",))[0]
            if other == "-":
                fail(f"driver rewire {spec!r}: {second} has no Q net")
        if old_net == "-":
            fail(f"driver rewire {spec!r}: {first} has no Q net")
        loads = base.loads.get(old_net, [])
        scan = sorted((i, pin) for i, pin in loads if i != "port" and pin in SCAN_PINS and not keep_scan)
        function = sorted((i, pin) for i, pin in loads if i == "port" or pin not in SCAN_PINS or keep_scan)
        if not function:
            fail(f"driver rewire {spec!r}: {first}'s Q has no function load")
        result.append(((first, "Q"), inst, old_net, other, scan, function, term))
    return result


def fanout_endpoints(base, pins):
    """Endpoint keys behind the given input pins, through combinational cells."""
    keys = set()
    stack = list(pins)
    seen = set()
    while stack:
        inst, pin = stack.pop()
        if (inst, pin) in seen:
            continue
        seen.add((inst, pin))
        if inst == "port":
            keys.add(("port", pin))
            continue
        kind = base.kind(inst)
        if kind in ("sequential", "macro"):
            keys.add((register_name(inst) if kind == "sequential" else plain(inst), pin))
            continue
        for net, direction in base.insts[inst]["pins"].values():
            if direction == "OUTPUT" and net != "-":
                stack += base.loads.get(net, [])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="dump of the routed base")
    parser.add_argument("--patched", required=True, help="dump of the resynthesized patched netlist")
    parser.add_argument("--liberty", required=True, help="Liberty file for the cell functions")
    parser.add_argument("--map-command",
                        help="command that maps {source} (module {top}) onto the spare kinds into {netlist}")
    parser.add_argument("--work", help="folder for the patch module and its mappings")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--record")
    parser.add_argument("--check", required=True, help="record of the patched base against the patched netlist")
    parser.add_argument("--covered", help="spare pins under other nets' wiring (scripts/def_splice.py covered)")
    parser.add_argument("--prefix", default="eco_spare", help="start of the new nets' names")
    parser.add_argument("--timeout-ms", type=int, default=60000, help="z3 limit for each question")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per micron")
    parser.add_argument("--verify", action="store_true", help="only check the edits file against the patched netlist")
    parser.add_argument("--registers", help="spare flops and the patched registers that they hold (written, or "
                        "read with --verify)")
    parser.add_argument("--held-registers", help="spare flops to which an earlier ECO of the base gave registers, "
                        "with those registers, as --registers writes them")
    parser.add_argument("--register-near", help="pattern of the base cells whose spare flops the new registers take")
    parser.add_argument("--cut-reach", type=float,
                        help="um from an endpoint within which a cut net must have a cell, so that the patch's "
                             "inputs are taken where its endpoint is")
    parser.add_argument("--home-weight", type=float, default=0.0,
                        help="weight of each gate's distance to the endpoints that it serves, against wire")
    parser.add_argument("--home-reach", type=float,
                        help="um from the endpoints that a gate serves within which its spare must lie")
    parser.add_argument("--rewire-driver", action="append", default=[],
                        help="FIRST=SECOND: FIRST's Q net is driven by a spare OR of FIRST's Q and SECOND's Q")
    parser.add_argument("--map-bar", action="append", default=[],
                        help="a cell that a further mapping bars; the mapping whose spares lie closest is taken")
    parser.add_argument("--or-cell", choices=("nor2", "mux2", "nand2"), default="nor2",
                        help="cells of each --rewire-driver OR: nor2 and inv, one mux2, or (for a second input "
                             "that comes inverted) inv and nand2")
    parser.add_argument("--max-fanout", type=int,
                        help="a base net takes new branches only while its loads stay within this count")
    parser.add_argument("--or-buffer", action="store_true",
                        help="each --rewire-driver OR drives the old net through a spare buffer")
    parser.add_argument("--driver-keeps-scan", action="store_true",
                        help="with --rewire-driver, the scan loads stay on the ORed net and only the Q pin moves")
    parser.add_argument("--cut-nets", help="pattern of the base nets that may carry a cut in the cones of the new "
                        "registers and of the OR terms (full names, brackets plain); the taken spare flops' Q nets "
                        "always may")
    parser.add_argument("--keep-nets", help="pattern of the patched nets that the mapping keeps as nets of their own "
                        "(full names, brackets plain)")
    parser.add_argument("--rewire", action="append", default=[],
                        help="FIRST=SECOND: FIRST's Q loads move to a new net of FIRST's Q or SECOND's Q")
    arguments = parser.parse_args()
    dbu = arguments.dbu

    cells = read_liberty(arguments.liberty)
    covered = set()
    if arguments.covered:
        for number, line in enumerate(open(arguments.covered), 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                continue
            if len(fields) != 3:
                fail(f"{arguments.covered}:{number}: unparsed line")
            covered.add(plain(fields[0]))
    if arguments.held_registers:
        held = read_registers(arguments.held_registers)
        ALIAS.update(held)
        HELD.update({name: real for real, name in held.items()})
        raw_records = rename_records(read_dump(arguments.base), held)
    else:
        raw_records = read_dump(arguments.base)
    patched = Design(read_dump(arguments.patched), cells, "patched")
    aliases = {}
    register_centre = None
    if arguments.verify:
        if arguments.registers:
            aliases = read_registers(arguments.registers)
    else:
        probe = Design(raw_records, cells, "base")
        added = [patched.by_register[name] for name in sorted(patched.by_register) if name not in probe.by_register]
        if added:
            if not (arguments.register_near and arguments.registers):
                fail(f"the patched netlist adds registers ({', '.join(plain(n) for n in added[:5])}), and "
                     "--register-near and --registers are needed to put them on spare flops")
            aliases, register_centre = choose_flops(probe, patched, added, arguments.register_near, covered)
            with open(arguments.registers, "w") as out:
                for real, name in aliases.items():
                    out.write(f"{real}\t{name}\n")
        del probe
    ALIAS.update(aliases)
    REVERSE.update({name: real for real, name in aliases.items()})
    base_records = rename_records(raw_records, aliases)
    base = Design(base_records, cells, "base")
    if arguments.verify:
        verify(arguments, base_records, base, patched, cells)
        return
    if not (arguments.map_command and arguments.work and arguments.record):
        parser.error("--map-command, --work and --record are needed unless --verify is given")
    os.makedirs(arguments.work, exist_ok=True)

    # Changed endpoints, by the vectors and then by z3
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    missing = sorted(key for key in base_ends if key[0] in base.by_register and key not in patched_ends
                     and not key[0].startswith("scan_lockup_") and not SPARE_NAME.match(key[0]))
    if missing:
        fail(f"registers of the base missing from the patched netlist: {missing[:10]}")
    added = sorted(name for name in patched.by_register if name not in base.by_register)
    if added:
        fail(f"the patched netlist adds registers, which no spare kind gives: {added[:10]}")
    changed = {}
    agreeing = []
    for key, (inst, pin, net) in sorted(patched_ends.items()):
        if key not in base_ends:
            fail(f"endpoint {name_of_key(key)} of the patched netlist has no base counterpart")
        base_net = base_ends[key][2]
        if net == "-":
            fail(f"endpoint {name_of_key(key)} is open in the patched netlist")
        if base_net == "-" or patched.value(net) != base.value(base_net):
            changed[key] = net
        else:
            agreeing.append(key)
    # The sweep has a prover of its own, so that the cut's models stay small
    sweep = Prover(cells, arguments.timeout_ms)
    for key in agreeing:
        sweep.ask(("endpoint", key), equal_formula(sweep.net(base, "r", base_ends[key][2]),
                                                  sweep.net(patched, "p", patched_ends[key][2])))
    verdicts = sweep.run()
    formal_changes = [key for key in agreeing if not verdicts[("endpoint", key)]]
    for key in formal_changes:
        changed[key] = patched_ends[key][2]
    rewires = rewire_specs(base, arguments.rewire)
    drivers = driver_specs(base, arguments.rewire_driver, patched, arguments.driver_keeps_scan)
    behind = set()
    for _, _, _, loads in rewires:
        behind |= fanout_endpoints(base, loads)
    for _, _, _, _, _, function, _ in drivers:
        behind |= fanout_endpoints(base, function)
    covered_by_rewire = sorted(key for key in changed if key in behind)
    for key in covered_by_rewire:
        del changed[key]
    if not changed and not rewires and not drivers:
        fail("no endpoint differs, so there is nothing to patch")
    print(f"eco_spares: {len(patched_ends)} endpoints, {len(agreeing)} equal by the vectors and "
          f"{len(agreeing) - len(formal_changes)} of them proved by z3, {len(changed)} changed")

    # Pins that the edits move
    targets = {}
    for key in sorted(changed):
        inst, pin, old_net = base_ends[key]
        if inst == "port":
            source = base.driver.get(old_net)
            if source is None or source[0] == "port" or not base.insts[source[0]]["master"].startswith("sg13g2_buf_"):
                fail(f"output port {pin} is not driven by a buffer of the base")
            inst, pin = source[0], "A"
            old_net = base.insts[inst]["pins"]["A"][0]
        targets[key] = (inst, pin, old_net)
    points = {key: (base.insts[t[0]]["x"], base.insts[t[0]]["y"]) for key, t in targets.items()}
    old_nets = {key: targets[key][2] for key in changed}
    rewire_loads = {}
    for key, first, second, loads in rewires:
        rewire_loads[key] = loads
        places = [(base.insts[inst]["x"], base.insts[inst]["y"]) for inst, _ in loads]
        points[key] = (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))

    prover = Prover(cells, arguments.timeout_ms)
    patch = Patch(base, patched, cells, prover)
    if arguments.cut_reach:
        patch.reach = arguments.cut_reach * dbu
    patch.index_base([(t[0], t[1]) for t in targets.values()] + [p for loads in rewire_loads.values() for p in loads]
                     + [p for driver in drivers for p in driver[5]], arguments.cut_nets)
    # A net that a spare OR comes to drive is no cut for its old value
    patch.usable = [net for net in patch.usable if net not in {driver[2] for driver in drivers}]
    # Counterexamples of the endpoints that only z3 found changed
    for key in formal_changes:
        prover.ask(("model", key), equal_formula(prover.net(base, "r", old_nets[key]),
                                                 prover.net(patched, "p", changed[key])), model=True)
    prover.run()
    # The second inputs of the ORs that drive old Q nets, built like endpoints
    terms = {}
    for key, inst, _, _, _, _, term in drivers:
        if term is not None:
            terms[(key[0], "term")] = term
            points[(key[0], "term")] = (base.insts[inst]["x"], base.insts[inst]["y"])
    if arguments.cut_nets:
        new_registers = {register_name(name) for name in REVERSE}
        patch.scoped = set(terms) | {key for key in changed if key[0] in new_registers}
    patch.cones({**changed, **terms}, points)

    # Variants: the direct cone, or the old D net with one new term
    options = {}
    for key in sorted(changed):
        tie = base.driver.get(old_nets[key])
        if old_nets[key] == "-" or old_nets[key] in patch.tainted or \
                tie and tie[0] != "port" and base.kind(tie[0]) == "tie":
            options[key] = []
            continue
        options[key] = patch.variants(changed[key], old_nets[key], points[key])
    for key in sorted(options):
        new = prover.net(patched, "p", changed[key])
        old = prover.net(base, "r", old_nets[key])
        for index, (operation, term) in enumerate(options[key]):
            prover.ask(("variant", key, index), f"(= {new} ({operation} {old} {patch.term_formula(term)}))")
    verdicts = prover.run()
    options = {key: [plan for index, plan in enumerate(plans) if verdicts[("variant", key, index)]]
               for key, plans in options.items()}
    complements = {}
    for key, plans in options.items():
        # One base net of each operation is enough, since they all cost the same
        kept = []
        for plan in plans:
            if plan[1][0] == "base" and any(k[0] == plan[0] and k[1][0] == "base" for k in kept):
                continue
            kept.append(plan + (None,))
        # The old D net's complement, where the base has one, may save the
        # mapping an inverter
        complements[key] = patch.complement(old_nets[key], points[key]) if kept else None
        if complements[key]:
            kept += [(operation, term, complements[key]) for operation, term, _ in kept]
        options[key] = kept

    # Mapping of every combination, or endpoint by endpoint where they are many
    trials = []

    def trial(choice):
        module = Module(patch, arguments.keep_nets)
        for key, first, second, _ in rewires:
            module.add_or(key, first, second)
        for key in sorted(changed):
            module.add(key, changed[key], choice[key], old_nets[key])
        for key in sorted(terms):
            module.add(key, terms[key], None, None)
        gates, assigns = map_module(module, arguments.map_command, arguments.work, f"trial{len(trials)}")
        trials.append((f"trial{len(trials)}", dict(choice), len(gates)))
        return len(gates), module

    keys = sorted(changed)
    combinations = 1
    for key in keys:
        combinations *= 1 + len(options[key])
    best = None
    if combinations <= EXHAUSTIVE:
        for plans in itertools.product(*[[None] + options[key] for key in keys]):
            choice = dict(zip(keys, plans))
            count, module = trial(choice)
            if best is None or count < best[0]:
                best = (count, choice, module)
    else:
        choice = {key: None for key in keys}
        count, module = trial(choice)
        best = (count, choice, module)
        for key in keys:
            for plan in options[key]:
                candidate = dict(best[1])
                candidate[key] = plan
                count, module = trial(candidate)
                if count < best[0]:
                    best = (count, candidate, module)
    _, choice, module = best

    def place_mapping(command, label):
        """The chosen patch mapped by one command, its nets, and their spares."""
        gates, assigns = map_module(module, command, arguments.work, label)

        # Nets of the mapped patch
        def resolve(name):
            seen = set()
            while name in assigns and name not in seen:
                seen.add(name)
                name = assigns[name]
            return name

        kept_names = {resolve(name) for name in module.kept}

        leaving_of = collections.defaultdict(list)
        for key in changed:
            leaving_of[targets[key][2]].append((targets[key][0], targets[key][1]))
        for key, first, _, loads in rewires:
            leaving_of[first] += loads
        nets = {}
        gate_list = []
        for gate in gates:
            outputs = cells[gate["master"]]["outputs"]
            for pin in cells[gate["master"]]["inputs"]:
                if pin not in gate["pins"]:
                    fail(f"mapped gate {gate['name']} leaves its input {pin} open")
            anchors = 0
            pins = {}
            for pin, name in gate["pins"].items():
                name = resolve(name)
                pins[pin] = name
                if name in ("1'b0", "1'b1"):
                    fail(f"mapped gate {gate['name']} has the constant {name} on {pin}")
                if name not in nets:
                    copies = module.input_copies.get(name)
                    leaving = sorted({p for net in (copies or []) for p in leaving_of.get(net, [])})
                    nets[name] = {"base": copies, "gates": set(), "loads": [], "endpoints": [], "leaving": leaving,
                                  "driver": None, "kept": name in kept_names}
                nets[name]["gates"].add(gate["name"])
                if pin in outputs:
                    if nets[name]["driver"] is not None or nets[name]["base"] is not None:
                        fail(f"mapped net {name} has two drivers")
                    nets[name]["driver"] = gate["name"]
                else:
                    nets[name]["loads"].append(gate["name"])
                    anchors += nets[name]["base"] is not None
            gate_list.append({"name": gate["name"], "kind": SPARE_KINDS[gate["master"]], "master": gate["master"],
                              "pins": pins, "anchors": anchors})
        direct = {}
        for output, key in module.outputs:
            source = resolve(output)
            if source in ("1'b0", "1'b1"):
                fail(f"endpoint {name_of_key(key)} becomes the constant {source[-1]}, which takes a tie cell "
                     "that this script does not assign")
            if source in module.input_copies:
                if key in terms:
                    fail(f"the OR term of {key[0]} is the base net {module.input_copies[source][0]}, which "
                         "this script does not join to the OR")
                direct[key] = module.input_copies[source][0]
                continue
            if source not in nets or nets[source]["driver"] is None:
                fail(f"mapped output {output} has no driver")
            nets[source]["endpoints"].append(key)
        new_names = {}
        for name, info in nets.items():
            if info["base"] is None:
                if info["driver"] is None:
                    fail(f"mapped net {name} has no driver")
                if info["endpoints"]:
                    key = info["endpoints"][0]
                    new_names[name] = f"{arguments.prefix}_{safe(key[0])}_{key[1]}"
                else:
                    new_names[name] = f"{arguments.prefix}_n{len(new_names)}"
        for index, (key, inst, old_net, other, scan, _, term) in enumerate(drivers):
            # The OR is a nor2 and an inv, or one mux2 selecting its second input
            # by that input itself (S = A1 = second, A0 = the register's Q)
            nor, inv = f"driver{index}_nor", f"driver{index}_inv"
            if arguments.or_cell == "mux2":
                nor = inv = f"driver{index}_mux"
            elif arguments.or_cell == "nand2":
                # The second input comes inverted: Q or not it, as a nand2 of
                # Q's inverse and it
                nor, inv = f"driver{index}_inv", f"driver{index}_nand"
            own, joined, middle, out = (f"driver{index}_{part}" for part in ("q", "other", "or", "out"))
            leaving = [(inst, "Q")] + scan
            nets[own] = {"base": None, "gates": {nor}, "loads": [nor], "endpoints": [key], "leaving": [], "driver": None}
            if term is None:
                nets[joined] = {"base": [other], "gates": {nor}, "loads": [nor], "endpoints": [], "leaving": [],
                                "driver": None}
            else:
                # The mapped term's net ends at the OR instead of at a pin
                joined = next(name for name, info in nets.items() if (key[0], "term") in info["endpoints"])
                # Its endpoint stays for the homes, with no pin to connect
                rewire_loads[(key[0], "term")] = []
                nets[joined]["gates"].add(nor)
                nets[joined]["loads"].append(nor)
            nets[out] = {"base": [old_net], "gates": {inv}, "loads": [inv], "endpoints": [], "leaving": leaving,
                         "driver": None}
            if arguments.or_buffer:
                # A spare buffer drives the old net's wiring in the OR's place
                buffer, driven = f"driver{index}_buf", f"driver{index}_drive"
                nets[out] = {"base": [old_net], "gates": {buffer}, "loads": [buffer], "endpoints": [],
                             "leaving": leaving, "driver": None}
                nets[driven] = {"base": None, "gates": {inv, buffer}, "loads": [buffer], "endpoints": [],
                                "leaving": [], "driver": inv}
                gate_list.append({"name": buffer, "kind": "buf", "master": "sg13g2_buf_4",
                                  "pins": {"A": driven, "X": out}, "anchors": 1})
                new_names[driven] = f"{arguments.prefix}_{safe(key[0])}_drive"
                out = driven
            if arguments.or_cell == "mux2":
                gate_list.append({"name": nor, "kind": "mux2", "master": "sg13g2_mux2_1",
                                  "pins": {"A0": own, "A1": joined, "S": joined, "X": out}, "anchors": 1})
            elif arguments.or_cell == "nand2":
                nets[joined]["gates"].discard(nor)
                nets[joined]["gates"].add(inv)
                nets[joined]["loads"] = [inv if g == nor else g for g in nets[joined]["loads"]]
                nets[middle] = {"base": None, "gates": {nor, inv}, "loads": [inv], "endpoints": [], "leaving": [],
                                "driver": nor}
                gate_list.append({"name": nor, "kind": "inv", "master": "sg13g2_inv_1",
                                  "pins": {"A": own, "Y": middle}, "anchors": 1})
                gate_list.append({"name": inv, "kind": "nand2", "master": "sg13g2_nand2_1",
                                  "pins": {"A": middle, "B": joined, "Y": out}, "anchors": 1})
                new_names[middle] = f"{arguments.prefix}_{safe(key[0])}_qn"
            else:
                nets[middle] = {"base": None, "gates": {nor, inv}, "loads": [inv], "endpoints": [], "leaving": [],
                                "driver": nor}
                gate_list.append({"name": nor, "kind": "nor2", "master": "sg13g2_nor2_1",
                                  "pins": {"A": own, "B": joined, "Y": middle}, "anchors": 1})
                gate_list.append({"name": inv, "kind": "inv", "master": "sg13g2_inv_1",
                                  "pins": {"A": middle, "Y": out}, "anchors": 1})
                new_names[middle] = f"{arguments.prefix}_{safe(key[0])}_or"
            new_names[own] = f"{arguments.prefix}_{safe(key[0])}_q"
            rewire_loads[key] = leaving
            points[key] = (base.insts[inst]["x"], base.insts[inst]["y"])
        for net in new_names.values():
            if net in base.driver or net in base.loads:
                fail(f"new net {net} exists in the base")

        # Spares, near the drivers and loads of each gate
        spares, clusters = free_spares(base, covered)
        if not spares:
            fail("the base holds no free spare cell")
        # A base net that would pass the fanout limit with its new branches
        # takes none, and the spares are placed again
        full = set()
        for _ in range(20):
            assignment = Assignment(base, gate_list, nets, points, spares, arguments.home_weight,
                                    arguments.home_reach * dbu if arguments.home_reach else None)
            assignment.full = set(full)
            placed, rounds = assignment.solve()
            if not arguments.max_fanout:
                break
            gained = collections.Counter()
            for gate in gate_list:
                for pin, name in gate["pins"].items():
                    if nets[name]["base"] is not None and pin not in cells[gate["master"]]["outputs"]:
                        gained[assignment.branch(nets[name]["base"], assignment.place[gate["name"]],
                                                 nets[name]["leaving"])[1]] += 1
            over = {net for net, count in gained.items()
                    if len([p for p in base.loads.get(net, []) if p[0] != "port"]) + count > arguments.max_fanout}
            if not over:
                break
            full |= over
        else:
            raise Infeasible(f"the fanout limit of {arguments.max_fanout} is still passed on {sorted(over)[:5]}")
        return nets, gate_list, new_names, direct, assignment, placed, rounds, spares, clusters

    # The mapping as given, and with each further kind barred, since the
    # clusters by a patch may hold too few of the kinds that it leans on; the
    # one whose spares lie closest wins
    mappings = [(arguments.map_command, "patch", None)] + \
        [(f"{arguments.map_command} --dont-use {kind}", f"patch_no_{kind}", kind) for kind in arguments.map_bar]
    placements = []
    refused = []
    for command, label, kind in mappings:
        try:
            placements.append((place_mapping(command, label), label, kind))
        except Infeasible as error:
            refused.append((label, str(error)))
    if not placements:
        fail("no mapping fits the free spares: " + "; ".join(f"{label}: {error}" for label, error in refused))
    scores = [(result[4].score(), index) for index, (result, _, _) in enumerate(placements)]
    best_index = min(scores)[1]
    (nets, gate_list, new_names, direct, assignment, placed, rounds, spares, clusters), map_label, map_kind = \
        placements[best_index]
    map_scores = [(placements[i][1], score) for score, i in scores]

    # Edits
    edits = [("take", real) for real in aliases] + [("take", placed[gate["name"]]["name"]) for gate in gate_list]
    branches = []
    for gate in gate_list:
        spare = placed[gate["name"]]
        for pin, name in sorted(gate["pins"].items()):
            info = nets[name]
            if info["base"] is not None:
                distance, net = assignment.branch(info["base"], (spare["x"], spare["y"]), info["leaving"])
                branches.append((net, spare["name"], pin, distance))
            else:
                net = new_names[name]
            edits.append(("connect", spare["name"], pin, net))
    for name, info in nets.items():
        for key in info["endpoints"]:
            for inst, pin in rewire_loads.get(key, [targets.get(key, (None, None))[:2]]):
                edits.append(("connect", inst, pin, new_names[name]))
    for key, net in direct.items():
        edits.append(("connect", targets[key][0], targets[key][1], net))
    with open(arguments.edits, "w") as out:
        for edit in edits:
            out.write("\t".join([edit[0], REVERSE.get(edit[1], HELD.get(edit[1], edit[1]))] + list(edit[2:])) + "\n")

    # Check: the base with the edits as written against the patched netlist
    edited, written = verify(arguments, base_records, base, patched, cells)

    # Record
    gains = collections.defaultdict(list)
    losses = collections.defaultdict(list)
    pin_net = {(f[1], f[2]): f[3] for f in base_records if f[0] == "pin"}
    for edit in written:
        if edit[0] != "connect":
            continue
        _, inst, pin, net = edit
        old = pin_net[(inst, pin)]
        if old != "-" and old != net:
            losses[old].append(f"{plain(inst)}/{pin}")
        if net in base.driver:
            gains[net].append(f"{plain(inst)}/{pin}")
    lengths = []
    for name, info in nets.items():
        if info["base"] is None:
            pins = [assignment.place[g] for g in info["gates"]] + [points[e] for e in info["endpoints"]]
            lengths.append((new_names[name], bounding(pins), len(pins)))
    for net, spare, pin, distance in branches:
        lengths.append((f"{net} (branch to {plain(spare)}/{pin})", distance, 2))
    for key, net in direct.items():
        distance = min((manhattan(p, points[key]) for p in base.members(net)), default=0)
        lengths.append((f"{net} (branch to {name_of_key(key)})", distance, 2))
    lengths.sort(key=lambda item: -item[1])
    kinds = collections.Counter(gate["kind"] for gate in gate_list)
    used = {net for copies in module.input_copies.values() for net in copies}

    with open(arguments.record, "w") as out:
        out.write(f"base: {arguments.base}\npatched: {arguments.patched}\n")
        out.write(f"vectors: {WIDTH}, {prover.counterexamples} of them counterexamples from z3\n\n")
        out.write(f"changed endpoints: {len(changed)} of {len(patched_ends)}\n")
        for key in sorted(changed):
            inst, pin, old = targets[key]
            how = "z3" if key in formal_changes else "the vectors"
            out.write(f"  {name_of_key(key)}: base pin {plain(inst)}/{pin} on {old}, found by {how}\n")
        if aliases:
            out.write(f"\nnew registers on the free spare flops nearest ({register_centre[0] / dbu:.2f}, "
                      f"{register_centre[1] / dbu:.2f}), the centre of {arguments.register_near}:\n")
            for real, name in aliases.items():
                inst = base.insts[name]
                out.write(f"  {register_name(name)} on {plain(real)} at ({inst['x'] / dbu:.2f}, {inst['y'] / dbu:.2f})\n")
        for key, first, second, loads in rewires:
            out.write(f"\nrewired: the loads of {first} ({', '.join(plain(i) + '/' + p for i, p in loads)}) move to "
                      f"a new net of {first} or {second}\n")
        for key, inst, old_net, other, scan, function, term in drivers:
            second = other if term is None else f"the patch's net for {plain(term)}"
            out.write(f"\nrewired driver: {key[0]}'s Q and its scan loads ({', '.join(plain(i) + '/' + p for i, p in scan)}) "
                      f"move to a new net, and {old_net}, with its wiring and its loads "
                      f"({', '.join(plain(i) + '/' + p for i, p in function)}), is driven by a spare OR of it and {second}\n")
        if covered_by_rewire:
            out.write(f"endpoints changed behind the rewired loads, left to them and proved by the check: "
                      f"{', '.join(name_of_key(k) for k in covered_by_rewire)}\n")
        reach = f", each with a cell within {arguments.cut_reach:g} um of its endpoint" if arguments.cut_reach else ""
        out.write(f"\ncut nets (patched net = base net{reach}), each proved by z3 over the shared start points:\n")
        for net in sorted(patch.cuts):
            cut = patch.cuts[net]
            copies = ", ".join(c[0] for c in cut["copies"])
            mark = "" if any(c[0] in used for c in cut["copies"]) else "  (not in the chosen patch)"
            out.write(f"  {net} = {'not ' if cut['inverted'] else ''}{copies}{mark}\n")
        for net in sorted(patch.constants):
            out.write(f"  {net} = constant {int(patch.constants[net]['value'])}\n")
        out.write("\nproved variants per endpoint:\n")
        for key in sorted(options):
            out.write(f"  {name_of_key(key)}: direct cone\n")
            for operation, term, complement in options[key]:
                if complement is None:
                    out.write(f"  {name_of_key(key)}: old D {operation.upper()} {describe(term)}\n")
            if complements.get(key):
                out.write(f"  {name_of_key(key)}: each of these also with not {complements[key]} (proved) for the old D\n")
        out.write("\nmapped gates of each combination:\n")
        for name, plans, count in trials:
            text = ", ".join(f"{name_of_key(k)} {p[0]}" + (" (cone" if p[1][0] == "forced" else " (base net")
                             + (", complement)" if p[2] else ")")
                             for k, p in sorted(plans.items()) if p is not None) or "all direct"
            out.write(f"  {name}: {count}  {text}\n")
        out.write("\nchosen:\n")
        for key in sorted(changed):
            plan = choice[key]
            if plan is None:
                out.write(f"  {name_of_key(key)}: its cone, cut at base nets\n")
            else:
                old = f"not {plan[2]}" if plan[2] else old_nets[key]
                out.write(f"  {name_of_key(key)}: old D net ({old}) {plan[0].upper()} {describe(plan[1])}\n")
        if len(map_scores) + len(refused) > 1:
            out.write("\nmappings tried (total new wire and longest new net of their spares, um):\n")
            for label, score in map_scores:
                out.write(f"  {label}: {score[0] / dbu:.1f}, {score[1] / dbu:.1f}{'  (taken)' if label == map_label else ''}\n")
        for label, error in refused:
            out.write(f"  {label}: does not fit, {error}\n")
        out.write(f"\nmapped gates: {len(gate_list)} ({', '.join(f'{k} {n}' for k, n in sorted(kinds.items()))})\n")
        for gate in gate_list:
            pins = " ".join(f"{p}={n}" for p, n in sorted(gate["pins"].items()))
            out.write(f"  {gate['name']} {gate['kind']}  {pins}\n")
        out.write("  inputs:\n")
        for name, copies in module.input_copies.items():
            out.write(f"    {name} = {' or '.join(copies)}\n")
        out.write(f"\nspares taken by kind (of those free in {clusters} clusters):\n")
        for kind in sorted(set(spares) | set(kinds)):
            out.write(f"  {kind}: {kinds.get(kind, 0)} of {len(spares.get(kind, []))}\n")
        out.write(f"\nassignment after {rounds} rounds of moves and swaps, positions in um:\n")
        for gate in gate_list:
            spare = placed[gate["name"]]
            out.write(f"  {gate['name']} {gate['kind']} on {plain(spare['name'])} at "
                      f"({spare['x'] / dbu:.2f}, {spare['y'] / dbu:.2f})\n")
        for key in sorted(changed):
            out.write(f"  endpoint {name_of_key(key)} at ({points[key][0] / dbu:.2f}, {points[key][1] / dbu:.2f})\n")
        out.write(f"\nnew wiring, total {assignment.cost() / dbu:.1f} um (Manhattan bounding box of a new net, or "
                  "the distance from a new pin to the nearest cell of a base net):\n")
        for name, length, count in lengths:
            out.write(f"  {name}: {length / dbu:.1f} um, {count} pins\n")
        if lengths:
            out.write(f"longest new net: {lengths[0][0]}, {lengths[0][1] / dbu:.1f} um\n")
        out.write("\nnets touched:\n")
        for net in sorted(gains):
            out.write(f"  {net} gains {', '.join(gains[net])}\n")
        for net in sorted(losses):
            if SPARE_NAME.match(net):
                out.write(f"  {net} loses {len(losses[net])} inputs of the spares taken\n")
                continue
            note = "  (now without loads; its driver's output is left open)" if not edited.loads.get(net) else ""
            out.write(f"  {net} loses {', '.join(losses[net])}{note}\n")
        out.write(f"\nz3: {prover.asked + sweep.asked} questions in {prover.runs + sweep.runs} runs before the "
                  f"check, which {arguments.check} records\n")
    print(open(arguments.record).read())


if __name__ == "__main__":
    main()
