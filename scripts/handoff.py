#!/usr/bin/env python3
"""Collect one level's hand-off views into a folder with a manifest, and hold them to the final layout."""

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lef_supply(path, macro):
    """Size of the macro, its supply pins as {net: (use, [(layer, rect)])}, and every layer it names."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        return None, {}, set()
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    supplies = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, tuple(float(v) for v in rect)))
        supplies[name] = (use.group(1), shapes)
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    return (float(size.group(1)), float(size.group(2))) if size else None, supplies, layers


def def_die(path):
    with open(path) as stream:
        head = stream.read(1 << 16)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", head)
    if not units or not die:
        return None
    scale = float(units.group(1))
    x0, y0, x1, y1 = (float(v) / scale for v in die.groups())
    return x1 - x0, y1 - y0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="hand-off folder of the level")
    parser.add_argument("--file", action="append", default=[], metavar="NAME=SOURCE",
                        help="a view to copy under NAME")
    parser.add_argument("--final-def", required=True, help="the level's final DEF, which every view must match")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder, whose extraction is handed off")
    parser.add_argument("--taps", type=int, default=0, help="supply pads of each net that the LEF must give")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--free-layer", default="TopMetal2", help="layer that the abstract must leave free")
    parser.add_argument("--after-signoff", nargs="*", default=[], help="views made from the sign-off run")
    args = parser.parse_args()

    out = Path(args.out)
    problems = []
    views = []
    for entry in args.file:
        name, _, source = entry.partition("=")
        if not name or not source:
            raise SystemExit(f"handoff: --file {entry} is not NAME=SOURCE")
        views.append((name, Path(source)))
    missing = [f"{name} ({source})" for name, source in views if not source.is_file()]
    if missing:
        problems.append(f"{len(missing)} views missing: {', '.join(missing)}")

    final_def = Path(args.final_def)
    report_path = Path(args.signoff) / "report.json"
    if not final_def.is_file():
        problems.append(f"{final_def} is missing")
    if not report_path.is_file():
        problems.append(f"{report_path} is missing")

    # Sign-off's extraction belongs to the final layout
    # Sign-off records the sha256 of each input, so a layout rebuilt after it shows here.
    if final_def.is_file() and report_path.is_file():
        inputs = json.loads(report_path.read_text()).get("inputs", {})
        # The layout's folder is the level's own, or the clear ECO's for release 1.2
        layouts = (f"{args.level}/final.def", f"{final_def.parent.name}/final.def")
        layout = layouts[0]
        recorded = [digest for key, digest in inputs.items() if key.endswith(layouts)]
        if not recorded:
            problems.append(f"{report_path} records no {layout} among its inputs")
        elif sha256(final_def) not in recorded:
            problems.append(f"{final_def} differs from the layout that sign-off ran on ({report_path}); "
                            "run sign-off again before the hand-off")
        for name in args.after_signoff:
            source = dict(views).get(name)
            if source and source.is_file() and source.stat().st_mtime < report_path.stat().st_mtime:
                problems.append(f"{name} ({source}) is older than the sign-off run")

    # Abstract against the layout
    lef = next((source for name, source in views if name.endswith(".lef")), None)
    if lef and lef.is_file() and final_def.is_file():
        size, supplies, layers = lef_supply(lef, args.level)
        die = def_die(final_def)
        if size is None:
            problems.append(f"{lef} has no macro {args.level} with a SIZE")
        elif die is None or abs(size[0] - die[0]) > 1e-3 or abs(size[1] - die[1]) > 1e-3:
            problems.append(f"{lef} is {size[0]} x {size[1]} um, the final DEF {die}")
        if args.free_layer in layers:
            problems.append(f"{lef} uses {args.free_layer}, which must stay free")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            kind, shapes = supplies.get(net, (None, []))
            off_layer = [layer for layer, _ in shapes if layer != args.supply_layer]
            if kind != use or not shapes or off_layer:
                problems.append(f"{lef}: {net} is not a {use} pin on {args.supply_layer} alone "
                                f"({kind}, {len(shapes)} shapes, {len(off_layer)} off the layer)")
            elif args.taps and len(shapes) != args.taps:
                problems.append(f"{lef}: {net} has {len(shapes)} pads, {args.taps} wanted")

    # Copies and manifest
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.iterdir():
        if stale.is_file():
            stale.unlink()
    lines = ["view\tsize_bytes\tsha256\tsource"]
    for name, source in views:
        if source.is_file():
            shutil.copyfile(source, out / name)
            lines.append(f"{name}\t{source.stat().st_size}\t{sha256(out / name)}\t{source}")
    if final_def.is_file():
        lines.append(f"(final DEF)\t{final_def.stat().st_size}\t{sha256(final_def)}\t{final_def}")
    lines += [""] + [f"FAIL: {problem}" for problem in problems] + ([] if problems else ["PASS"])
    (out / "manifest.tsv").write_text("\n".join(lines) + "\n")

    print(f"{args.level}: {sum(1 for _, source in views if source.is_file())} of {len(views)} views in {out}")
    for problem in problems:
        print(f"FAIL {args.level}: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
