#!/usr/bin/env python3
"""Port arcs of the top's timing views against flat timing, pin by pin: guard bands, and the check of the banded views."""

import argparse
import math
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
KINDS = ("setup", "hold", "late", "early")
FIGURE = {"setup": "setup", "hold": "hold", "late": "late clock to output", "early": "early clock to output"}
HEADER = "pin\tkind\tclock\tslack\tfigure\tpath"
TAP = ("tdi", "tms", "trst_n", "tdo", "tdo_oe")
GROUPS = (
    ("rx inputs", ("rx",), ("tdata", "tuser", "tvalid")),
    ("tx inputs", ("tx",), ("tdata", "tvalid")),
    ("out tready", ("out",), ("tready",)),
    ("out outputs", ("out",), ("tdata", "tuser", "tvalid")),
    ("rx/tx tready", ("rx", "tx"), ("tready",)),
)


# With the BISTSTAT repair rst_n also resets the TAP's copy of done, so its
# setup may be timed on tck (--tap-reset)
TAP_RESET = False


def expected_arcs():
    """Every (pin, kind) that the views must time, with its clocks."""
    inputs, outputs = [], []
    for band in range(4):
        for stream, fields in (("rx", ("tuser", "tvalid")), ("tx", ("tvalid",))):
            inputs += [f"{stream}{band}_tdata[{bit}]" for bit in range(32)] + [f"{stream}{band}_{field}" for field in fields]
            outputs.append(f"{stream}{band}_tready")
        inputs.append(f"out{band}_tready")
        outputs += [f"out{band}_tdata[{bit}]" for bit in range(32)] + [f"out{band}_tuser", f"out{band}_tvalid"]
    inputs += [f"scan_in[{chain}]" for chain in range(8)] + ["tdi", "tms", "rst_n", "trst_n"]
    outputs += [f"scan_out[{chain}]" for chain in range(8)] + ["tdo", "tdo_oe"]
    arcs = {}
    for pin in inputs:
        # The resets are not held after the edge (functional constraints)
        for kind in ("setup",) if pin in ("rst_n", "trst_n") else ("setup", "hold"):
            arcs[(pin, kind)] = ("tck",) if pin in TAP else ("clk", "tck") if pin == "rst_n" and TAP_RESET else ("clk",)
    for pin in outputs:
        for kind in ("late", "early"):
            arcs[(pin, kind)] = ("tck",) if pin in TAP else ("clk",)
    return arcs


def group_of(pin):
    stream, _, field = pin.partition("_")
    field = field.split("[")[0]
    for name, streams, fields in GROUPS:
        if stream.rstrip("0123456789") in streams and field in fields:
            return name
    return "control"


def round_ns(value):
    """Rounded to 0.001 ns, halves away from zero."""
    return math.copysign(math.floor(abs(value) * 1000 + 0.5), value) / 1000


def read(path, problems):
    """{(pin, kind): (clock, slack, figure, path)} of one TSV written by port_timing.tcl."""
    arcs = {}
    if not path.is_file():
        problems.append(f"{path} is missing")
        return arcs
    lines = path.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        problems.append(f"{path}:1: not the header '{HEADER}'")
        return arcs
    expected = expected_arcs()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            problems.append(f"{path}:{number}: cannot read '{line}'")
            continue
        pin, kind, clock, slack, figure, where = fields
        if (pin, kind) not in expected:
            problems.append(f"{path}:{number}: {pin} {kind} is no arc that the views time")
            continue
        if (pin, kind) in arcs:
            problems.append(f"{path}:{number}: {pin} {kind} stands twice")
            continue
        if slack == "-":
            problems.append(f"{path}:{number}: {pin} has no timed {kind} path")
            continue
        try:
            arcs[(pin, kind)] = (clock, float(slack), float(figure), where)
        except ValueError:
            problems.append(f"{path}:{number}: cannot read '{line}'")
            continue
        if clock not in expected[(pin, kind)]:
            problems.append(f"{path}:{number}: {pin} {kind} is timed on {clock}, not {' or '.join(expected[(pin, kind)])}")
    missing = [f"{pin} {kind}" for pin, kind in expected if (pin, kind) not in arcs]
    if missing:
        problems.append(f"{path}: {len(missing)} arcs missing, among them {', '.join(missing[:3])}")
    return arcs


def excesses(prefix_model, prefix_flat, loads, problems):
    """{corner: {(pin, kind, loads): (excess, model figure, flat figure)}}, the excess positive where the model is optimistic."""
    table = {}
    for corner in CORNERS:
        table[corner] = {}
        for load in loads:
            model = read(Path(f"{prefix_model}.{load}.{corner}.tsv"), problems)
            flat = read(Path(f"{prefix_flat}.{load}.{corner}.tsv"), problems)
            for arc in expected_arcs():
                if arc in model and arc in flat:
                    if model[arc][0] != flat[arc][0]:
                        problems.append(f"{arc[0]} {arc[1]} at {corner}: model on {model[arc][0]}, flat on {flat[arc][0]}")
                    # A larger slack in the model, for any of the four kinds, means that it is less pessimistic
                    table[corner][arc + (load,)] = (model[arc][1] - flat[arc][1], model[arc][2], flat[arc][2])
    return table


def worst(arcs, kind, pins=None):
    """(excess, pin, loads) of the largest excess of one kind."""
    chosen = [(values[0], arc[0], arc[2]) for arc, values in arcs.items()
              if arc[1] == kind and (pins is None or arc[0] in pins)]
    return max(chosen) if chosen else None


def read_bands(path, problems):
    bands = {}
    if not path.is_file():
        problems.append(f"{path} is missing")
        return bands
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "corner\tkind\tband":
        problems.append(f"{path}:1: not the header 'corner\tkind\tband'")
        return bands
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            corner, kind, value = fields
            bands[(corner, kind)] = float(value)
        except ValueError:
            problems.append(f"{path}:{number}: cannot read '{line}'")
    missing = [f"{kind} at {corner}" for corner in CORNERS for kind in KINDS if (corner, kind) not in bands]
    if missing:
        problems.append(f"{path}: no band for {', '.join(missing)}")
    return bands


def finish(problems):
    for problem in dict.fromkeys(problems):
        print(f"port_table: {problem}")
    return 1 if problems else 0


def measure(args):
    """Bands of each corner from the largest excess of flat timing over the views without bands."""
    problems = []
    table = excesses(args.model, args.flat, args.loads, problems)
    if problems:
        return finish(problems)
    lines = ["corner\tkind\tband"]
    for corner in CORNERS:
        for kind in KINDS:
            excess, pin, load = worst(table[corner], kind)
            # Rounded up to 0.001 ns, so that the banded arc comes out at zero or better
            band = math.ceil(excess * 1000 - 1e-6) / 1000 if excess > 0 else 0.0
            lines.append(f"{corner}\t{kind}\t{band:.3f}")
            print(f"{corner:5} {kind:6} largest excess {excess:+.4f} ns at {pin} ({load} loads), band {band:.3f} ns")
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


def rst_table(rows):
    sizes = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * size for size in sizes)
    lines = [rule, " ".join(cell.ljust(size) for cell, size in zip(rows[0], sizes)).rstrip(), rule]
    lines += [" ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip() for row in rows[1:]]
    return lines + [rule]


def text_table(rows):
    sizes = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return ["  ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip() for row in rows]


def check(args):
    """The banded views against flat timing: no arc may be optimistic beyond 0.000 ns."""
    problems = []
    after = excesses(args.model, args.flat, args.loads, problems)
    before = excesses(args.before, args.flat, args.loads, problems)
    bands = read_bands(Path(args.bands), problems)
    if problems:
        return finish(problems)

    summary = [("corner", "arc", "band (ns)", "worst before", "before (ns)", "worst after", "after (ns)")]
    optimistic = 0
    for corner in CORNERS:
        for kind in KINDS:
            first, first_pin, first_loads = worst(before[corner], kind)
            last, last_pin, last_loads = worst(after[corner], kind)
            summary.append((corner, FIGURE[kind], f"{bands[(corner, kind)]:.3f}", f"{first_pin} ({first_loads})",
                            f"{round_ns(first):+.3f}", f"{last_pin} ({last_loads})", f"{round_ns(last):+.3f}"))
            optimistic += sum(1 for arc, values in after[corner].items() if arc[1] == kind and round_ns(values[0]) > 0)
            if round_ns(last) > 0:
                problems.append(f"optimistic {FIGURE[kind]} at {corner}: {last_pin} by {round_ns(last):.3f} ns "
                                f"({last_loads} loads)")

            # Each band moves every arc of its kind by its own size, or it was not applied as derived
            moved = [(abs(before[corner][arc][0] - values[0] - bands[(corner, kind)]), arc)
                     for arc, values in after[corner].items() if arc[1] == kind]
            off, arc = max(moved)
            if off > 0.0005:
                problems.append(f"the {kind} band of {bands[(corner, kind)]:.3f} ns at {corner} moved {arc[0]} "
                                f"({arc[2]} loads) by {before[corner][arc][0] - after[corner][arc][0]:+.4f} ns")

    # Worst arc after the bands in each port group
    groups = [("port group", "corner", "figure", "worst pin", "loads", "model (ns)", "flat (ns)", "excess (ns)")]
    for name in [group[0] for group in GROUPS] + ["control"]:
        for corner in CORNERS:
            pins = {arc[0] for arc in after[corner] if group_of(arc[0]) == name}
            for kind in KINDS:
                found = worst(after[corner], kind, pins)
                if found:
                    excess, pin, load = found
                    _, model, flat = after[corner][(pin, kind, load)]
                    groups.append((name, corner, FIGURE[kind], pin, load, f"{model:.3f}", f"{flat:.3f}",
                                   f"{round_ns(excess):+.3f}"))

    arcs = ["corner\tloads\tpin\tkind\tmodel_ns\tflat_ns\texcess_before_ns\texcess_after_ns"]
    for corner in CORNERS:
        for arc, values in after[corner].items():
            arcs.append(f"{corner}\t{arc[2]}\t{arc[0]}\t{arc[1]}\t{values[1]:.4f}\t{values[2]:.4f}\t"
                        f"{before[corner][arc][0]:+.4f}\t{values[0]:+.4f}")

    count = sum(len(after[corner]) for corner in CORNERS)
    verdict = (f"PASS: none of {count} arcs is optimistic" if not problems
               else f"FAIL: {optimistic} of {count} arcs optimistic")
    lines = text_table(summary) + [""] + text_table(groups) + ["", verdict]
    Path(args.text).write_text("\n".join(lines) + "\n")
    Path(args.rst).write_text("\n".join(rst_table(summary)) + "\n")
    if args.arcs:
        Path(args.arcs).write_text("\n".join(arcs) + "\n")
    print("\n".join(text_table(summary)))
    print(verdict)
    return finish(problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bands = commands.add_parser("bands", help="guard bands from the views without bands")
    checking = commands.add_parser("check", help="the banded views against flat timing")
    for command in (bands, checking):
        command.add_argument("--model", required=True, help="prefix of the views' PREFIX.LOADS.CORNER.tsv")
        command.add_argument("--flat", required=True, help="prefix of flat timing's PREFIX.LOADS.CORNER.tsv")
        command.add_argument("--loads", nargs="+", default=["budget", "limit"], help="drivers and loads timed")
        command.add_argument("--tap-reset", action="store_true",
                             help="rst_n also resets the TAP (the BISTSTAT repair), so its setup may be timed on tck")
    bands.add_argument("--output", required=True)
    checking.add_argument("--before", required=True, help="prefix of the views without bands")
    checking.add_argument("--bands", required=True)
    checking.add_argument("--text", required=True)
    checking.add_argument("--rst", required=True)
    checking.add_argument("--arcs", help="TSV of every arc")
    args = parser.parse_args()
    global TAP_RESET
    TAP_RESET = args.tap_reset
    return measure(args) if args.command == "bands" else check(args)


if __name__ == "__main__":
    sys.exit(main())
