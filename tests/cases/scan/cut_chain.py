#!/usr/bin/env python3
"""Copy of a partition netlist whose chain is cut: the chain's first flop takes 0 at its scan input."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch's chain table")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = [line.split("\t") for line in Path(args.chains).read_text().splitlines()[1:]]
    first = next((row[3] for row in rows if row[0] == str(args.chain)), None)
    if first is None:
        sys.exit(f"cut_chain: {args.chains} has no chain {args.chain}")

    text = Path(args.netlist).read_text()
    name = re.escape("\\" + first if re.search(r"[^\w]", first) else first)
    instance = re.compile(rf"(sg13g2_sdfrbpq?_\d+ {name}\s+\([^;]*?\.SCD\()([^)]*)(\))", re.S)
    cut, count = instance.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"cut_chain: found {count} scan flops named {first} in {args.netlist}")
    Path(args.output).write_text(cut)
    print(f"chain {args.chain} cut at the scan input of {first}")


if __name__ == "__main__":
    main()
