#!/usr/bin/env python3
"""Power of one level with each SRAM's clock-pin energy counted from its enable states, cycle by cycle."""

import argparse
import hashlib
import itertools
import json
import re
import shlex
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from power_breakdown import CannotRun, evaluate, need, parse_condition, read_activity, read_instances, \
    read_liberties, read_report

TOLERANCE_MW = 0.01
# Sign-off's instance table against the same sum from Liberty and its own activity
RECOUNT_TOLERANCE = 0.005
# Each enable's high share in the count against sign-off's duty for that pin
DUTY_TOLERANCE = 0.0005
WINDOW_TOLERANCE_NS = 0.001
# The simulation has four states, so registers that the reset leaves alone
# are unknown at the first edges, where sign-off's two-state run draws them
# at random. Such an edge is charged at the dearest state that its known
# pins allow, and more than this share of the window fails.
MAX_UNKNOWN_SHARE = 0.001
MONITOR_SUFFIX = re.compile(r"\.u_power_count\.u_(\w+)$")

REPLACED = ("Replaced: the internal power of every SRAM clock pin (A_CLK, B_CLK and the BIST clocks A_BIST_CLK, "
            "B_BIST_CLK), which Liberty gives per access by the port's MEN, WEN and REN. Sign-off weighs each "
            "condition by the product of the pins' duties; here every rising edge is charged the energy of the "
            "state that the pins hold at that edge.")
KEPT = ("Kept from sign-off: the internal power of every other SRAM pin (address, data in, bit mask, the enables "
        "themselves, BIST_EN and DLY), the switching power of the nets that the SRAM drives, its leakage, and "
        "every other cell as sign-off's instance table gives it.")


# Monitor

def clock_pins(cell):
    """Each clock pin of an SRAM with the pins that its internal power conditions read."""
    clocks = {}
    for name, pin in sorted(cell.pins.items()):
        if not pin.clock or pin.direction != "input":
            continue
        groups = [(when, rise, fall) for related, when, rise, fall in pin.power if not related]
        if not groups:
            raise CannotRun(f"{cell.name}: clock pin {name} has no internal power")
        names = set()
        for when, _, _ in groups:
            if not when:
                raise CannotRun(f"{cell.name}: clock pin {name} has internal power without a condition")
            names.update(parse_condition(when)[0])
        clocks[name] = (sorted(names), groups)
    if not clocks:
        raise CannotRun(f"{cell.name} has no clock pin")
    return clocks


def sram_cells(paths):
    cells = {}
    for path in paths:
        found = [cell for cell in read_liberties([path]).values() if cell.kind == "macro"]
        if len(found) != 1:
            raise CannotRun(f"{path} holds {len(found)} SRAM cells, one wanted")
        cells[found[0].name] = found[0]
    return cells


MONITOR_HEAD = """\
// Enable states of each SRAM clock pin at its rising edges, written by scripts/power_count.py
`timescale 1ns/1ps

package power_count_pkg;
    int file;

    function automatic real from_ns();
        real value = 0.0;
        void'($value$plusargs("power_count_from_ns=%f", value));
        return value;
    endfunction

    function automatic real to_ns();
        real value = 1.0e30;
        void'($value$plusargs("power_count_to_ns=%f", value));
        return value;
    endfunction

    // The first writer opens the file and writes the run's window and arguments
    function automatic void open_file();
        string path;
        string test = "";
        string period = "";
        if (file != 0)
            return;
        if (!$value$plusargs("power_count_file=%s", path))
            $fatal(1, "power count: no +power_count_file");
        file = $fopen(path, "w");
        if (file == 0)
            $fatal(1, "power count: cannot write %s", path);
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("period_ns=%s", period));
        $fwrite(file, "window_ns\\t%.3f\\t%.3f\\n", from_ns(), to_ns() < $realtime ? to_ns() : $realtime);
        $fwrite(file, "test\\t%s\\n", test);
        $fwrite(file, "period_ns\\t%s\\n", period);
        $fwrite(file, "instance\\tcell\\tclock\\tpins\\tstate\\tcycles\\n");
    endfunction
endpackage

module power_count_clock #(
    parameter string CELL = "",
    parameter string CLOCK = "",
    parameter string PINS = "",
    parameter int WIDTH = 1
) (
    input wire             clock,
    input wire [WIDTH-1:0] pins
);
    longint cycles [2 ** WIDTH];
    longint unknown [string];
    real from_ns;
    real to_ns;

    initial begin
        from_ns = power_count_pkg::from_ns();
        to_ns = power_count_pkg::to_ns();
    end

    // An edge counts when from_ns < t <= to_ns, as sign-off counts toggles
    always @(posedge clock)
        if ($realtime > from_ns && $realtime <= to_ns) begin
            if ($isunknown(pins))
                unknown[$sformatf("%b", pins)]++;
            else
                cycles[pins]++;
        end

    final begin
        power_count_pkg::open_file();
        for (int state = 0; state < 2 ** WIDTH; state++)
            $fwrite(power_count_pkg::file, "%m\\t%s\\t%s\\t%s\\t%b\\t%0d\\n", CELL, CLOCK, PINS,
                    state[WIDTH-1:0], cycles[state]);
        foreach (unknown[state])
            $fwrite(power_count_pkg::file, "%m\\t%s\\t%s\\t%s\\t%s\\t%0d\\n", CELL, CLOCK, PINS, state, unknown[state]);
    end
endmodule
"""


def write_monitor(args):
    cells = sram_cells(args.liberty)
    text = [MONITOR_HEAD]
    for name, cell in sorted(cells.items()):
        clocks = clock_pins(cell)
        ports = sorted({clock for clock in clocks} | {pin for pins, _ in clocks.values() for pin in pins})
        text.append(f"\nmodule power_count_{name} (")
        text.append(",\n".join(f"    input wire {port}" for port in ports))
        text.append(");")
        for clock, (pins, _) in clocks.items():
            text.append(f'    power_count_clock #(.CELL("{name}"), .CLOCK("{clock}"), .PINS("{" ".join(pins)}"), '
                        f".WIDTH({len(pins)})) u_{clock} (")
            text.append(f"        .clock({clock}), .pins({{{', '.join(pins)}}}));")
        text.append("endmodule\n")
        connections = ", ".join(f".{port}({port})" for port in ports)
        text.append(f"bind {name} power_count_{name} u_power_count ({connections});")
    Path(args.output).write_text("\n".join(text) + "\n")
    print(f"power_count: monitor for {', '.join(sorted(cells))} in {args.output}")


# Simulated sources

def write_sources(args):
    """The file list of a level's workload run, and a map from the paths that sign-off records to the files."""
    design_path = need(args.design)
    try:
        design = json.loads(design_path.read_text())
        bench = design["bench"]
        files = design["files"] + bench["files"]
        include = design.get("inc", []) + bench.get("inc", [])
    except (ValueError, KeyError) as error:
        raise CannotRun(f"{design_path}: cannot read {error}")
    roots = [root.split("=", 1) for root in args.root]
    if any(len(root) != 2 for root in roots):
        raise CannotRun("--root takes OLD=NEW")

    def actual(path):
        for old, new in roots:
            if path == old or path.startswith(old.rstrip("/") + "/"):
                return new.rstrip("/") + path[len(old.rstrip("/")):]
        return path

    sources = [(path, actual(path)) for path in files] + [(path, path) for path in args.model]
    for _, path in sources:
        need(path)

    # The design's instance in the bench, where the design file names none
    instance = bench.get("instance")
    if instance is None:
        declaration = re.compile(rf"^\s*{re.escape(design['top'])}\s+(\w+)\s*\(", re.M)
        found = {match.group(1) for _, path in sources for match in declaration.finditer(Path(path).read_text())}
        if len(found) != 1:
            raise CannotRun(f"{design_path}: the bench holds {len(found)} instances of {design['top']}, one wanted")
        instance = found.pop()
    folders = list(dict.fromkeys([actual(path) for path in include] + [str(Path(path).parent) for _, path in sources]))
    Path(args.list).write_text("".join(f"+incdir+{folder}\n" for folder in folders)
                               + "".join(f"{path}\n" for _, path in sources))
    Path(args.map).write_text(f"scope\t{bench['top']}.{instance}\n"
                              + f"design\t{args.design}\t{design_path}\n"
                              + "".join(f"source\t{name}\t{path}\n" for name, path in sources))


# Count file

class Counts:
    def __init__(self):
        self.window = None
        self.test = None
        self.period = None
        self.clocks = {}


def read_counts(path):
    counts = Counts()
    header = ["instance", "cell", "clock", "pins", "state", "cycles"]
    seen_header = False
    with need(path).open() as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            try:
                if fields[0] == "window_ns" and len(fields) == 3 and not seen_header:
                    counts.window = (float(fields[1]), float(fields[2]))
                elif fields[0] == "test" and len(fields) == 2 and not seen_header:
                    counts.test = fields[1]
                elif fields[0] == "period_ns" and len(fields) == 2 and not seen_header:
                    counts.period = float(fields[1])
                elif fields == header and not seen_header:
                    seen_header = True
                elif len(fields) == 6 and seen_header:
                    match = MONITOR_SUFFIX.search(fields[0])
                    if not match or match.group(1) != fields[2]:
                        raise ValueError
                    instance = fields[0][:match.start()]
                    pins = fields[3].split()
                    state = fields[4]
                    if not re.fullmatch(f"[01xz]{{{len(pins)}}}", state):
                        raise ValueError
                    cycles = int(fields[5])
                    if cycles < 0:
                        raise ValueError
                    entry = counts.clocks.setdefault((instance, fields[2]), {"cell": fields[1], "pins": pins,
                                                                           "states": {}})
                    if entry["cell"] != fields[1] or entry["pins"] != pins or state in entry["states"]:
                        raise ValueError
                    entry["states"][state] = cycles
                else:
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{where}: unparsed line '{line.rstrip()}'")
    if counts.window is None or counts.test is None or counts.period is None or not seen_header:
        raise CannotRun(f"{path}: the window, test, period or table header is missing")
    if not counts.clocks:
        raise CannotRun(f"{path} holds no SRAM clock pin")
    for (instance, clock), entry in counts.clocks.items():
        if sum(1 for state in entry["states"] if re.fullmatch("[01]+", state)) != 2 ** len(entry["pins"]):
            raise CannotRun(f"{path}: {instance} {clock} lacks some of its {2 ** len(entry['pins'])} states")
    return counts


# Sign-off's run

def signoff_window(folder, report):
    """Start and end of sign-off's power window in ns, and the plusargs of its workload run."""
    command = need(Path(folder) / "activity" / "run.log.cmd").read_text()
    plusargs = {}
    for word in shlex.split(command):
        if word.startswith("+") and "=" in word:
            key, value = word[1:].split("=", 1)
            plusargs[key] = value
    length = report["figures"].get("workload_ns")
    if length is None:
        raise CannotRun(f"{folder}/report.json has no workload_ns")
    start = float(plusargs.get("so_from_ns", 0.0))
    end = float(plusargs["so_to_ns"]) if "so_to_ns" in plusargs else start + length
    if abs(end - start - length) > WINDOW_TOLERANCE_NS:
        raise CannotRun(f"{folder}: the window {start} to {end} ns is not workload_ns {length}")
    return start, end, plusargs


def read_sources(path, report):
    """The level's instance path in the bench, after the simulated files are held to sign-off's recorded hashes."""
    recorded = report.get("inputs", {})
    scope, checked, total = None, 0, 0
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] == "scope" and scope is None:
            scope = fields[1]
        elif len(fields) == 3 and fields[0] in ("design", "source"):
            total += 1
            if fields[1] not in recorded:
                if fields[0] == "design":
                    raise CannotRun(f"sign-off did not run the design {fields[1]} of {path}")
                continue
            if hashlib.sha256(need(fields[2]).read_bytes()).hexdigest() != recorded[fields[1]]:
                raise CannotRun(f"{fields[2]} differs from the {fields[1]} that sign-off ran")
            checked += 1
        else:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
    if scope is None or not any(line.startswith("design\t") for line in need(path).read_text().splitlines()):
        raise CannotRun(f"{path} names no scope or no design")
    if not checked:
        raise CannotRun(f"none of the files in {path} is among sign-off's recorded inputs")
    return scope, f"{checked} of the {total} simulated files are among sign-off's inputs and have its hashes"


# One level

def condition_probability(names, tree, duty):
    total = 0.0
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate(tree, values):
            probability = 1.0
            for name, bit in values.items():
                probability *= duty(name) if bit else 1.0 - duty(name)
            total += probability
    return total


def annotated(activity, key):
    if key not in activity:
        raise CannotRun(f"sign-off's activity has no entry for {key}")
    return activity[key]


def pin_signoff_mw(instance, cell, pin_name, activity):
    """Internal power of one input pin as sign-off computes it: each condition at the product of its pins'
    duties, the mean of rise and fall energy per toggle, at the pin's toggle rate."""
    def duty(name):
        return annotated(activity, f"{instance}.{name}")[1]

    density = annotated(activity, f"{instance}.{pin_name}")[0]
    total = 0.0
    for related, when, rise, fall in cell.pins[pin_name].power:
        if related:
            continue
        energy = ((rise.at(0.0) if rise else 0.0) + (fall.at(0.0) if fall else 0.0)) / 2.0
        probability = condition_probability(*parse_condition(when), duty) if when else 1.0
        total += probability * energy * density * 1e-9
    return total


def level(folder, counts_path, sources, cells):
    report = read_report(folder)
    figures = report["figures"]
    instances = read_instances(folder)
    activity = read_activity(folder)
    counts = read_counts(counts_path)
    start, end, plusargs = signoff_window(folder, report)
    scope, checked = read_sources(sources, report)
    notes = [f"{report.get('name')}: {checked}"]

    # Same run and window
    if abs(counts.window[0] - start) > WINDOW_TOLERANCE_NS or abs(counts.window[1] - end) > WINDOW_TOLERANCE_NS:
        raise CannotRun(f"{counts_path}: window {counts.window[0]:.3f} to {counts.window[1]:.3f} ns does not match "
                        f"sign-off's {start:.3f} to {end:.3f} ns in {folder}")
    if counts.test != plusargs.get("test"):
        raise CannotRun(f"{counts_path}: test={counts.test}, but sign-off ran test={plusargs.get('test')}")
    if "period_ns" not in plusargs or abs(counts.period - float(plusargs["period_ns"])) > 1e-6:
        raise CannotRun(f"{counts_path}: period_ns={counts.period}, but sign-off ran "
                        f"period_ns={plusargs.get('period_ns')}")
    window_ns = end - start

    # SRAM instances
    prefix = scope + "."
    counted = defaultdict(dict)
    for (path, clock), entry in counts.clocks.items():
        if path.startswith(prefix):
            counted[path[len(prefix):]][clock] = entry
    if not counted:
        raise CannotRun(f"{counts_path} holds no SRAM below {scope}")
    srams = sorted(name for name, row in instances.items() if row[0] in cells or row[0].startswith("RM_IHPSG13_"))
    for name in srams:
        if instances[name][0] not in cells:
            raise CannotRun(f"{name} is a {instances[name][0]}, for which no Liberty was given")
        if name not in counted:
            raise CannotRun(f"{name} ({instances[name][0]}) has no count below {scope}")
    for name in list(counted):
        parts = name.split(".")
        # SRAMs inside a hardened block belong to the block's own run
        if any(".".join(parts[:depth]) in instances for depth in range(1, len(parts))):
            del counted[name]
        elif name not in instances:
            raise CannotRun(f"{scope}.{name} of the count is no instance of sign-off's table in {folder}")

    macros = []
    for name in srams:
        cell = cells[instances[name][0]]
        clocks = clock_pins(cell)
        if set(counted[name]) != set(clocks):
            raise CannotRun(f"{name}: counted clock pins {sorted(counted[name])}, Liberty has {sorted(clocks)}")

        rows = []
        for clock, (pins, groups) in clocks.items():
            entry = counted[name][clock]
            if entry["cell"] != cell.name or entry["pins"] != pins:
                raise CannotRun(f"{name} {clock}: counted as {entry['cell']} on {' '.join(entry['pins'])}, Liberty "
                                f"of {cell.name} conditions on {' '.join(pins)}")
            edges = sum(entry["states"].values())
            unknown = sum(cycles for state, cycles in entry["states"].items() if not re.fullmatch("[01]+", state))
            if edges == 0:
                raise CannotRun(f"{name} {clock}: zero cycles counted")
            if unknown > MAX_UNKNOWN_SHARE * edges:
                raise CannotRun(f"{name} {clock}: {unknown} of {edges} edges with an unknown enable in the window")
            density = annotated(activity, f"{name}.{clock}")[0]
            expected = density / 2.0 * window_ns * 1e-9
            if abs(edges - expected) > 2 + 1e-4 * expected:
                raise CannotRun(f"{name} {clock}: {edges} edges counted, sign-off's toggle rate gives "
                                f"{expected:.0f} in {window_ns:.3f} ns")
            for index, pin in enumerate(pins):
                high = sum(cycles for state, cycles in entry["states"].items() if state[index] == "1")
                duty = annotated(activity, f"{name}.{pin}")[1]
                if abs(high / edges - duty) > DUTY_TOLERANCE:
                    raise CannotRun(f"{name}.{pin}: high on {high / edges:.5f} of the counted edges, sign-off's "
                                    f"duty is {duty:.5f}, so the runs differ")

            parsed = [(parse_condition(when), rise, fall) for when, rise, fall in groups]

            def energy(state):
                values = {pin: bit == "1" for pin, bit in zip(pins, state)}
                matched = [(rise.at(0.0) if rise else 0.0) + (fall.at(0.0) if fall else 0.0)
                           for (names, tree), rise, fall in parsed if evaluate(tree, values)]
                if not matched:
                    raise CannotRun(f"{cell.name} {clock}: no Liberty condition holds for "
                                    f"{' '.join(f'{pin}={bit}' for pin, bit in zip(pins, state))}")
                return sum(matched)

            states = []
            energy_pj = 0.0
            for state, cycles in sorted(entry["states"].items()):
                if not cycles:
                    continue
                choices = [bit if bit in "01" else "01" for bit in state]
                per_cycle = max(energy("".join(bits)) for bits in itertools.product(*choices))
                energy_pj += cycles * per_cycle
                states.append((state, cycles, per_cycle))
            signoff_mw = pin_signoff_mw(name, cell, clock, activity)
            rows.append({"clock": clock, "pins": pins, "states": states, "edges": edges,
                         "signoff_mw": signoff_mw, "own_mw": energy_pj / window_ns})

        # Sign-off's whole internal power of the SRAM, recounted
        recount = sum(pin_signoff_mw(name, cell, pin, activity) for pin, data in cell.pins.items()
                      if data.direction == "input" and f"{name}.{pin}" in activity)
        internal = instances[name][1]
        if abs(recount - internal) > RECOUNT_TOLERANCE * max(internal, 1e-3):
            raise CannotRun(f"{name}: Liberty and sign-off's activity give {recount:.4f} mW internal power, its "
                            f"instance table {internal:.4f} mW, so the clock pins cannot be taken out of it")

        instance_mw = sum(instances[name][1:])
        replaced = sum(row["signoff_mw"] for row in rows)
        own = sum(row["own_mw"] for row in rows)
        macros.append({"name": name, "cell": cell.name, "rows": rows, "signoff_mw": instance_mw,
                       "replaced_mw": replaced, "own_mw": instance_mw - replaced + own,
                       "recount_mw": recount, "internal_mw": internal})

    result = {"folder": folder, "name": report.get("name"), "top": report.get("top"), "instances": instances,
              "window": (start, end), "period": counts.period, "test": counts.test, "macros": macros,
              "power_mw": figures["power_mw"], "notes": notes}
    result["own_mw"] = figures["power_mw"] + sum(macro["own_mw"] - macro["signoff_mw"] for macro in macros)
    return result


def partition_share(top, part):
    """Partition instances in the top's table, and check that sign-off counted each at the partition's run."""
    blocks = [name for name, row in top["instances"].items() if row[0] == part["top"]]
    if not blocks:
        raise CannotRun(f"{top['folder']} has no instance of {part['top']}")
    listed = sum(sum(row[1:]) for row in top["instances"].values())
    counted = top["power_mw"] - listed
    if abs(counted - len(blocks) * part["power_mw"]) > TOLERANCE_MW:
        raise CannotRun(f"sign-off counted {counted:.3f} mW for the {len(blocks)} partition instances, not "
                        f"{len(blocks)} x {part['power_mw']:.3f} mW, so {part['folder']} is not its partition run")
    if part["window"] != top["window"] or part["period"] != top["period"] or part["test"] != top["test"]:
        raise CannotRun(f"the partition's run ({part['test']}, {part['window']}) is not the top's "
                        f"({top['test']}, {top['window']})")
    return blocks


# Table

def table(result, part=None, blocks=()):
    start, end = result["window"]
    lines = [
        f"Own power count of {result['name']} from {result['folder']}",
        f"Window {start:.3f} to {end:.3f} ns ({end - start:.3f} ns) of test={result['test']}, "
        f"clk period {result['period']} ns",
        "",
        REPLACED,
        KEPT,
        "An SRAM row's figures are its instance's whole power: sign-off's, and sign-off's with the clock pins "
        "replaced.",
        "",
    ]
    for level_result, label in ((part, "partition"), (result, "level")):
        if level_result is None:
            continue
        lines += [f"SRAMs of the {label} {level_result['name']} ({level_result['folder']})",
                  f"  {'instance and clock pin':<52} {'state':<24} {'cycles':>8} {'pJ/cycle':>9} {'mW':>8}"]
        for macro in level_result["macros"]:
            lines.append(f"  {macro['name']} ({macro['cell']})")
            for row in macro["rows"]:
                lines.append(f"    {row['clock']}: {row['edges']} edges, sign-off {row['signoff_mw']:.4f} mW, "
                             f"own {row['own_mw']:.4f} mW")
                for state, cycles, per_cycle in row["states"]:
                    if not cycles:
                        continue
                    named = " ".join(f"{pin[pin.rfind('_') + 1:]}={bit}" for pin, bit in zip(row["pins"], state))
                    share = cycles * per_cycle / (end - start)
                    lines.append(f"      {'':<48} {named:<24} {cycles:>8} {per_cycle:>9.4f} {share:>8.4f}")
            lines.append(f"    internal power from Liberty and sign-off's activity {macro['recount_mw']:.4f} mW, "
                         f"in sign-off's table {macro['internal_mw']:.4f} mW")
            lines.append(f"    instance: sign-off {macro['signoff_mw']:.4f} mW (clock pins "
                         f"{macro['replaced_mw']:.4f}), own {macro['own_mw']:.4f} mW")
        total_signoff = sum(macro["signoff_mw"] for macro in level_result["macros"])
        total_own = sum(macro["own_mw"] for macro in level_result["macros"])
        lines += [f"  SRAMs together: sign-off {total_signoff:.4f} mW, own {total_own:.4f} mW", ""]

    lines.append(f"{'figure':<60} {'sign-off':>10} {'own':>10}")
    if part is not None:
        own_cells = result["power_mw"] - len(blocks) * part["power_mw"]
        copy_label = f"partition {part['name']}, each copy"
        lines.append(f"{copy_label:<60} {part['power_mw']:>10.3f} {part['own_mw']:>10.3f}")
        lines.append(f"{'top cells, SRAMs included':<60} {own_cells:>10.3f} "
                     f"{own_cells + result['own_mw'] - result['power_mw']:>10.3f}")
        own_total = result["own_mw"] + len(blocks) * (part["own_mw"] - part["power_mw"])
        level_label = f"{result['name']} with {len(blocks)} partition copies"
        lines.append(f"{level_label:<60} {result['power_mw']:>10.3f} {own_total:>10.3f}")
    else:
        own_total = result["own_mw"]
        lines.append(f"{result['name'] + ' power_mw':<60} {result['power_mw']:>10.3f} {own_total:>10.3f}")
    lines.append("")
    lines += [f"Note: {note}" for note in (part["notes"] if part else []) + result["notes"]]
    summary = (f"power_count {result['name']}: own {own_total:.3f} mW, sign-off {result['power_mw']:.3f} mW "
               f"({own_total - result['power_mw']:+.3f})")
    return lines, summary, own_total


def without_blocks(result):
    outside = result["power_mw"] - sum(sum(row[1:]) for row in result["instances"].values())
    if abs(outside) > TOLERANCE_MW:
        raise CannotRun(f"sign-off counted {outside:.3f} mW outside its instance table in {result['folder']}, so "
                        f"the level holds hardened blocks; give their run with --partition")


def power_goal(path):
    """The power_mw goal's maximum in a limits file."""
    limits_file = Path(path)
    if not limits_file.is_file():
        raise CannotRun(f"{path} is missing")
    goals = [goal for goal in tomllib.loads(limits_file.read_text()).get("goal", [])
             if goal.get("figure") == "power_mw"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise CannotRun(f"{path} has no single power_mw goal with a max")
    return float(goals[0]["max"])


def count(args):
    cells = sram_cells(args.liberty)
    result = level(args.signoff, args.counts, args.sources, cells)
    part, blocks = None, ()
    if args.partition:
        if not args.partition_counts or not args.partition_sources:
            raise CannotRun("--partition needs --partition-counts and --partition-sources")
        part = level(args.partition, args.partition_counts, args.partition_sources, cells)
        without_blocks(part)
        blocks = partition_share(result, part)
    else:
        without_blocks(result)
    return table(result, part, blocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    monitor = commands.add_parser("monitor", help="write the simulation monitor that counts the enable states")
    monitor.add_argument("--liberty", action="append", required=True, help="Liberty of an SRAM")
    monitor.add_argument("--output", required=True)

    sources = commands.add_parser("sources", help="write the file list of a level's workload run")
    sources.add_argument("--design", required=True, help="the level's design file (designs/*.json)")
    sources.add_argument("--root", action="append", default=[],
                         help="OLD=NEW: read the design's paths below OLD from NEW")
    sources.add_argument("--model", action="append", default=[], help="an SRAM's simulation model")
    sources.add_argument("--list", required=True, help="the file list to write")
    sources.add_argument("--map", required=True, help="the scope and recorded paths to write")

    level_parser = commands.add_parser("count", help="the level's power with the counted SRAM energy")
    level_parser.add_argument("--signoff", required=True, help="the level's sign-off folder of a power run")
    level_parser.add_argument("--counts", required=True, help="the monitor's file from the same workload")
    level_parser.add_argument("--sources", required=True, help="the map written with the run's file list")
    level_parser.add_argument("--liberty", action="append", required=True, help="Liberty of an SRAM")
    level_parser.add_argument("--partition", help="at the top, the partition's sign-off folder")
    level_parser.add_argument("--partition-counts")
    level_parser.add_argument("--partition-sources")
    level_parser.add_argument("--output", help="write the table here and print only its summary")
    level_parser.add_argument("--limits", help="a limits file whose power_mw goal the own figure must meet")
    args = parser.parse_args()
    try:
        if args.command == "monitor":
            write_monitor(args)
            return 0
        if args.command == "sources":
            write_sources(args)
            return 0
        lines, summary, own_total = count(args)
        goal = power_goal(args.limits) if args.limits else None
    except CannotRun as error:
        print(f"power_count: {error}", file=sys.stderr)
        return 1
    missed = goal is not None and own_total > goal
    if goal is not None:
        summary += (f"; goal {goal:.1f} mW ({args.limits}) "
                    f"{'MISSED' if missed else 'met'} on the own count")
    text = "\n".join(lines + [summary]) + "\n"
    if args.output:
        Path(args.output).write_text(text)
        print(summary)
    else:
        print(text, end="")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
