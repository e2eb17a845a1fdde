#!/usr/bin/env python3
"""Copy of both sign-off runs' supply analysis with one partition segment carrying a thousand times its current."""

import argparse
import csv
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--factor", type=float, default=1000.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Everything but the doctored table is a link to the real run
    out = Path(args.output)
    for level, source in (("top", Path(args.top)), ("partition", Path(args.partition))):
        folder = out / level
        (folder / "ir").mkdir(parents=True, exist_ok=True)
        for name in ("layout", "power", "report.json"):
            link = folder / name
            if link.is_symlink():
                link.unlink()
            link.symlink_to((source / name).resolve())
        for table in (source / "ir").glob("*.csv"):
            link = folder / "ir" / table.name
            if link.is_symlink() or link.exists():
                link.unlink()
            if level == "top" or table.name != "VDD.current.csv":
                link.symlink_to(table.resolve())

    source = Path(args.partition) / "ir/VDD.current.csv"
    with open(source, newline="") as stream:
        rows = list(csv.reader(stream))
    on_layer = [i for i, row in enumerate(rows[1:], 1) if row[0].strip() == row[3].strip() == args.layer]
    if not on_layer:
        sys.exit(f"over_limit: {source} has no {args.layer} segment")
    worst = max(on_layer, key=lambda i: abs(float(rows[i][6])))
    rows[worst][6] = f"{float(rows[worst][6]) * args.factor:.6e}"
    with open(out / "partition/ir/VDD.current.csv", "w", newline="") as stream:
        csv.writer(stream).writerows(rows)
    print(f"{args.layer} segment at ({rows[worst][1]}, {rows[worst][2]}) carries {args.factor:g} times its current")


if __name__ == "__main__":
    main()
