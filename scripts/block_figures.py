#!/usr/bin/env python3
"""Outline, whole-block utilization counted flat, channels between partitions, and clock figures of each level."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# The outline is fixed from the area measured at RTL freeze. The clock trees,
# hold buffers and late repairs that follow it add a few percent of cell area,
# so the final figure may drift by up to 2 points (4% of the block's content)
# before the outline has to be recomputed.
UTILIZATION_PCT = 52.0
# Spare clusters, counted apart from the function
SPARE = re.compile(r"^spare_c\d+_")
TOLERANCE_PCT = 2.0
CHANNEL_UM = 40.0
ASPECTS = {"wide": (4.5, 5.5), "tall": (2.9, 3.1)}
UNTURNED = {"N", "S", "FN", "FS"}
CLOCK_FIGURES = ("clock_latency_ns", "clock_skew_ns", "port_skew_ns")


class CannotRun(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return path


def read_lef(paths):
    """Size and class of every macro, and the height of every site."""
    macros, sites = {}, {}
    for path in paths:
        text = need(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise CannotRun(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
        for name, width, height in re.findall(r"^\s*SITE\s+(\S+)\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sites[name] = (float(width), float(height))
    return macros, sites


def read_def(path, macros, sites):
    """Placed components, with their lower left corners, and the core as the rows' outline."""
    text = need(path).read_text()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if not found:
            raise CannotRun(f"{path}: component not placed: {entry.split()[1]}")
        name, master, x, y, orient = found.groups()
        if master not in macros:
            raise CannotRun(f"{path}: no LEF gives the size of {master}")
        components.append((name, master, int(x) / unit, int(y) / unit, orient))
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path}: {section.group(1)} components declared, {len(components)} read")

    rows = []
    for site, x, y, orient, across, up, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        if site not in sites:
            raise CannotRun(f"{path}: no LEF gives the size of site {site}")
        width, height = sites[site]
        x, y = int(x) / unit, int(y) / unit
        right = x + (int(across) - 1) * int(step_x) / unit + width
        top = y + (int(up) - 1) * int(step_y) / unit + height
        rows.append((x, y, right, top))
    if not rows:
        raise CannotRun(f"{path} has no rows")
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M)
    if not die:
        raise CannotRun(f"{path} has no rectangular DIEAREA")
    die = tuple(int(v) / unit for v in die.groups())
    return components, core, die


def die_area_goal(path):
    """The specification's die area range, from the top's limits."""
    limits = tomllib.loads(need(path).read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "min" in goal and "max" in goal:
            return float(goal["min"]), float(goal["max"])
    raise CannotRun(f"{path} has no die_area_um2 goal with a min and a max")


def area(components, macros):
    """Standard-cell and macro area, with fill, decap and tap cells left out, and spare cells apart."""
    cells = blocks = spares = 0.0
    for name, master, _, _, _ in components:
        width, height, kind = macros[master]
        if kind[0] == "BLOCK":
            blocks += width * height
        elif kind[0] == "CORE" and not set(kind[1:]) & {"SPACER", "WELLTAP", "ENDCAP"}:
            if SPARE.match(name):
                spares += width * height
            else:
                cells += width * height
    return cells, blocks, spares


def clock_figures(path):
    report = json.loads(need(path).read_text())
    figures = report.get("figures", {})
    missing = [key for key in CLOCK_FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise CannotRun(f"{path} has no {', '.join(missing)}")
    return [figures[key] for key in CLOCK_FIGURES]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--master", default="ec_band", help="the partition's module")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEFs")
    parser.add_argument("--limits", default="signoff/lucerne_ec.limits.toml", help="the top's limits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--floorplan", choices=sorted(ASPECTS), default="wide",
                        help="the outline: 5:1 (wide) or the 3:1 derivative (tall)")
    args = parser.parse_args()
    ASPECT = ASPECTS[args.floorplan]

    macros, sites = read_lef(args.lef)
    if args.master not in macros:
        raise CannotRun(f"no LEF gives the outline of {args.master}")
    area_range = die_area_goal(args.limits)
    top, top_core, top_die = read_def(Path(args.top) / "layout/final.def", macros, sites)
    band, band_core, _ = read_def(Path(args.partition) / "layout/final.def", macros, sites)
    copies = sorted((x, y, name) for name, master, x, y, _ in top if master == args.master)
    if len(copies) < 2:
        raise CannotRun(f"the top places {len(copies)} {args.master}, too few for a channel")
    lines, failed = [], []

    # Outline
    width, height = top_die[2] - top_die[0], top_die[3] - top_die[1]
    aspect = width / height
    die_area = width * height
    lines += ["Outline",
              f"  die                {width:.2f} x {height:.2f} um",
              f"  aspect             {aspect:8.2f} :1 (east-west {ASPECT[0]:g} to {ASPECT[1]:g})",
              f"  die area           {die_area / 1e6:8.4f} mm2 ({area_range[0] / 1e6:g} to {area_range[1] / 1e6:g})", ""]
    if width <= height or not ASPECT[0] <= aspect <= ASPECT[1]:
        failed.append(f"aspect {aspect:.2f}:1 {'east-west' if width > height else 'north-south'} is not "
                      f"{ASPECT[0]:g}:1 to {ASPECT[1]:g}:1 east-west")
    if not area_range[0] <= die_area <= area_range[1]:
        failed.append(f"die area {die_area:.0f} um2 is outside {area_range[0]:.0f} to {area_range[1]:.0f} um2")

    # Utilization, all levels flat
    band_width, band_height, _ = macros[args.master]
    top_cells, top_blocks, top_spares = area([entry for entry in top if entry[1] != args.master], macros)
    band_cells, band_srams, band_spares = area(band, macros)
    core = (top_core[2] - top_core[0]) * (top_core[3] - top_core[1])
    own = (band_core[2] - band_core[0]) * (band_core[3] - band_core[1])
    content = top_cells + top_blocks + len(copies) * (band_cells + band_srams)
    utilization = 100 * content / core
    lines += ["Utilization, counted flat",
              f"  top cells          {top_cells / 1e6:8.4f} mm2",
              f"  top SRAMs          {top_blocks / 1e6:8.4f} mm2",
              f"  partition cells    {band_cells / 1e6:8.4f} mm2 x {len(copies)}",
              f"  partition SRAMs    {band_srams / 1e6:8.4f} mm2 x {len(copies)}",
              f"  core               {core / 1e6:8.4f} mm2 ({top_core[2] - top_core[0]:.2f} x {top_core[3] - top_core[1]:.2f} um)",
              f"  block              {utilization:8.2f} %  (target {UTILIZATION_PCT:g} +- {TOLERANCE_PCT:g})",
              f"  partition alone    {100 * (band_cells + band_srams) / own:8.2f} %  of its own core",
              f"  spares, apart      {top_spares / 1e6:8.4f} mm2 top, {band_spares / 1e6:.4f} mm2 x {len(copies)} partition, "
              f"{100 * (content + top_spares + len(copies) * band_spares) / core:.2f} % with them", ""]
    if abs(utilization - UTILIZATION_PCT) > TOLERANCE_PCT:
        failed.append(f"utilization {utilization:.2f}% is not within {TOLERANCE_PCT:g} points of {UTILIZATION_PCT:g}%")

    # Channels, west to east
    lines.append("Channels between partitions")
    for (x0, y0, west), (x1, y1, east) in zip(copies, copies[1:]):
        if abs(y1 - y0) >= band_height:
            raise CannotRun(f"{west} and {east} do not stand in one row")
        channel = x1 - (x0 + band_width)
        lines.append(f"  {west} to {east}  {channel:7.2f} um")
        if not 0 <= channel <= CHANNEL_UM:
            failed.append(f"channel {west} to {east} is {channel:.2f} um, limit 0 to {CHANNEL_UM:g}")
    lines.append("")

    # Macros of both levels, never turned by 90 degrees
    lines.append("Macro orientation")
    for name, entries in (("top", top), ("partition", band)):
        placed = [(entry[0], entry[1], entry[4]) for entry in entries if "BLOCK" in macros[entry[1]][2]]
        turned = [f"{instance} ({orient})" for instance, _, orient in placed if orient not in UNTURNED]
        counts = ", ".join(sorted({f"{orient} {sum(1 for p in placed if p[2] == orient)}" for _, _, orient in placed}))
        lines.append(f"  {name:11} {len(placed)} macros: {counts}")
        if turned:
            failed.append(f"{name} macros turned by 90 degrees: {', '.join(turned[:4])}")
    lines.append("")

    # Clock figures of each level's sign-off
    lines.append(f"Clocks        {'insertion':>10} {'skew':>8} {'port skew':>10}  (ns, as sign-off reports them)")
    for name, folder in (("top", args.top), ("partition", args.partition)):
        latency, skew, port_skew = clock_figures(Path(folder) / "report.json")
        lines.append(f"  {name:11} {latency:10.3f} {skew:8.3f} {port_skew:10.3f}")
    lines += ["", "FAIL: " + "; ".join(failed) if failed else "PASS"]

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"block_figures: cannot run: {error}", file=sys.stderr)
        sys.exit(1)
