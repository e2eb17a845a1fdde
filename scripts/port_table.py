#!/usr/bin/env python3
"""Table of the stream ports' setup and clock-to-output, timing model against flat timing."""

import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
GROUPS = ("rx inputs", "tx inputs", "out tready", "out outputs", "rx/tx tready")
FIGURE = {"setup": "setup", "output": "clock to output"}


def read(path):
    rows = {}
    if not path.is_file():
        raise SystemExit(f"port_table: {path} is missing")
    for line in path.read_text().splitlines():
        group, corner, kind, value, where = line.split("\t")
        rows[group] = (kind, float(value), where)
    if set(rows) != set(GROUPS):
        raise SystemExit(f"port_table: {path} gives {sorted(rows)}, not every port group")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the MODEL.CORNER.tsv files")
    parser.add_argument("--text", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    rows = []
    for group in GROUPS:
        for corner in CORNERS:
            model = read(folder / f"model.{corner}.tsv")[group]
            flat = read(folder / f"flat.{corner}.tsv")[group]
            rows.append((group, corner, FIGURE[model[0]], model[1], flat[1], flat[1] - model[1], flat[2]))

    header = ("port group", "corner", "figure", "model ns", "flat ns", "flat - model", "worst port, flat")
    widths = [max(len(header[i]), *(len(f"{row[i]:.3f}" if isinstance(row[i], float) else row[i]) for row in rows))
              for i in range(len(header))]
    lines = ["  ".join(h.ljust(w) for h, w in zip(header, widths))]
    for row in rows:
        cells = [f"{v:+.3f}" if i == 5 else f"{v:.3f}" if isinstance(v, float) else v for i, v in enumerate(row)]
        lines.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)))
    worst = max(rows, key=lambda row: row[5])
    lines += ["", f"Largest excess of flat over the model: {worst[5]:+.3f} ns, {worst[0]} at {worst[1]}."]
    Path(args.text).write_text("\n".join(lines) + "\n")

    table = [("port group", "corner", "figure", "model (ns)", "flat (ns)", "difference (ns)")]
    table += [(group, corner, figure, f"{model:.3f}", f"{flat:.3f}", f"{difference:+.3f}")
              for group, corner, figure, model, flat, difference, _ in rows]
    sizes = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    rule = " ".join("=" * size for size in sizes)
    rst = [rule, " ".join(cell.ljust(size) for cell, size in zip(table[0], sizes)).rstrip(), rule]
    rst += [" ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip() for row in table[1:]]
    rst.append(rule)
    Path(args.rst).write_text("\n".join(rst) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
