#!/usr/bin/env python3
"""Max and min timing views of the top from the model writer's Liberty, and their guard bands."""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("rising_edge", "falling_edge")
SETUPS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLDS = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
UNBANDED = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
EARLY_MARK = re.compile(r"^[ \t]*sdf_cond\s*:[^;]*;[ \t]*\n", re.M)
WRITER_NOTE = "/* Early times stand in the groups with an sdf_cond. */"


def fail(text):
    raise SystemExit(f"model_views: {text}")


def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("a group is not closed")


def timing_groups(text):
    """(start, end, pin) of every timing() group, end past its closing brace."""
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)]
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        end = closing_brace(text, match.end() - 1) + 1
        owner = [name for start, name in pins if start < match.start()]
        if not owner:
            fail(f"a timing group at offset {match.start()} stands outside every pin")
        groups.append((match.start(), end, owner[-1]))
    return groups


def attribute(body, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return found.group(1).strip() if found else None


def rename_library(text, suffix):
    text, count = re.subn(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)", lambda m: f"library ({m.group(1)}_{suffix})", text, count=1)
    if not count:
        fail("no library group")
    return text


def rebuild(text, groups, keep):
    """The text with each timing group replaced by keep(group text) or dropped where that gives None."""
    pieces = []
    last = 0
    for start, end, pin in groups:
        line_start = text.rfind("\n", 0, start) + 1
        pieces.append(text[last:line_start])
        replaced = keep(text[line_start:end], pin)
        if replaced is not None:
            pieces.append(replaced)
        last = end
        if text[last:last + 1] == "\n" and replaced is None:
            last += 1
    pieces.append(text[last:])
    return "".join(pieces)


def split(args):
    text = Path(args.model).read_text()
    if WRITER_NOTE not in text:
        fail(f"{args.model} does not say where the early times stand ({WRITER_NOTE})")
    groups = timing_groups(text)

    # Every clock-to-output arc needs its late and its early group
    arcs = {}
    for start, end, pin in groups:
        body = text[start:end]
        kind = attribute(body, "timing_type")
        early = EARLY_MARK.search(body) is not None
        if early and kind not in EDGES:
            fail(f"{pin}: a {kind} group carries an sdf_cond")
        if kind in EDGES:
            key = (pin, attribute(body, "related_pin"), kind)
            arcs.setdefault(key, []).append("early" if early else "late")
    for (pin, related, kind), found in sorted(arcs.items()):
        if sorted(found) != ["early", "late"]:
            fail(f"{pin}: {kind} from {related} has groups {found}, not one late and one early")
    if not arcs:
        fail(f"{args.model} has no clock-to-output arc")

    def late(group, pin):
        return None if EARLY_MARK.search(group) else group

    def early(group, pin):
        if attribute(group, "timing_type") not in EDGES:
            return group
        return EARLY_MARK.sub("", group) if EARLY_MARK.search(group) else None

    notes = {
        "max": "/* Max view: clock to output from the late arrival, for setup. */",
        "min": "/* Min view: clock to output from the early arrival, for hold. */",
    }
    for side, keep, target in (("max", late, args.max), ("min", early, args.min)):
        view = rename_library(rebuild(text, groups, keep), side).replace(WRITER_NOTE, notes[side])
        Path(target).parent.mkdir(parents=True, exist_ok=True)
        Path(target).write_text(view)
    print(f"model_views: {len(arcs)} clock-to-output arcs split into {args.max} and {args.min}")
    return 0


def shifted(group, shift):
    """The group with shift added to every value of its tables."""
    def number(match):
        value = float(match.group(0)) + shift
        return f"{value:.6f}".rstrip("0").rstrip(".") if round(value, 6) else "0"

    def row(match):
        return '"' + re.sub(r"[-+.\deE]+", number, match.group(1)) + '"'

    def table(match):
        return match.group(1) + re.sub(r'"([^"]*)"', row, match.group(2)) + match.group(3)
    return re.sub(r"(\bvalues\s*\()([^;]*?)(\)\s*;)", table, group)


def band(args):
    text = Path(args.view).read_text()
    bands = {}
    for line in Path(args.bands).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{args.bands}: cannot read '{line}'")
        corner, kind, value = fields
        if corner == args.corner:
            bands[kind] = float(value)
    if set(bands) != {"setup", "hold", "late", "early"}:
        fail(f"{args.bands} gives {sorted(bands)} at {args.corner}, not setup, hold, late and early")
    if min(bands.values()) < 0:
        fail(f"{args.bands}: a band below zero at {args.corner}")
    edge_shift = bands["late"] if args.side == "max" else -bands["early"]

    counts = {"setup": 0, "hold": 0, "edge": 0}

    def banded(group, pin):
        kind = attribute(group, "timing_type")
        if kind in SETUPS:
            counts["setup"] += 1
            return shifted(group, bands["setup"])
        if kind in HOLDS:
            counts["hold"] += 1
            return shifted(group, bands["hold"])
        if kind in EDGES:
            if EARLY_MARK.search(group):
                fail(f"{args.view}: {pin} still has an early group marked with an sdf_cond")
            counts["edge"] += 1
            return re.sub(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{)([^}]*)(\})",
                          lambda match: match.group(1) + shifted(match.group(2), edge_shift) + match.group(3), group)
        if kind in UNBANDED:
            return group
        fail(f"{args.view}: {pin} has a {kind} group, which no band covers")

    view = rebuild(text, timing_groups(text), banded)
    note = (f"/* Guard bands at {args.corner} (ns): setup +{bands['setup']:.3f}, hold +{bands['hold']:.3f}, "
            + (f"clock to output +{bands['late']:.3f}. */" if args.side == "max"
               else f"clock to output -{bands['early']:.3f}. */"))
    title = "Max" if args.side == "max" else "Min"
    view, count = re.subn(rf"^(\s*/\* {title} view: [^\n]*\*/)$", lambda m: m.group(1) + "\n  " + note, view, count=1, flags=re.M)
    if not count:
        fail(f"{args.view} is not a {args.side} view written by the split")
    if not counts["edge"] or not counts["setup"]:
        fail(f"{args.view}: {counts['edge']} clock-to-output and {counts['setup']} setup groups banded")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(view)
    print(f"model_views: {args.output} with {counts['setup']} setup, {counts['hold']} hold and "
          f"{counts['edge']} clock-to-output groups banded")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splitting = commands.add_parser("split", help="max and min views from the written model")
    splitting.add_argument("--model", required=True)
    splitting.add_argument("--max", required=True)
    splitting.add_argument("--min", required=True)
    banding = commands.add_parser("band", help="a view with the guard bands of its corner")
    banding.add_argument("--view", required=True)
    banding.add_argument("--side", required=True, choices=("max", "min"))
    banding.add_argument("--bands", required=True, help="TSV of corner, kind and band in ns")
    banding.add_argument("--corner", required=True)
    banding.add_argument("--output", required=True)
    args = parser.parse_args()
    return split(args) if args.command == "split" else band(args)


if __name__ == "__main__":
    sys.exit(main())
