#!/usr/bin/env python3
"""Hold a partition's clock arrival at its port registers to a reference, corner by corner."""

import argparse
import json
import re
import sys

ITEM = re.compile(r"port_skew/func/(?P<corner>\w+?)_[0-9p]+V_[0-9m]+C/clk$")
MEAN = re.compile(r"mean (?P<mean>-?[0-9.]+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--reference", required=True, action="append", metavar="CORNER=NS",
                        help="the reference mean arrival at a corner, e.g. slow=0.9886")
    parser.add_argument("--tolerance", type=float, default=0.05)
    args = parser.parse_args()

    reference = {}
    for entry in args.reference:
        corner, _, value = entry.partition("=")
        reference[corner] = float(value)

    with open(f"{args.signoff}/report.json") as file:
        report = json.load(file)
    means = {}
    for item in report["checks"]["clocks"]["items"]:
        match = ITEM.match(item["name"])
        if not match:
            continue
        found = MEAN.search(item["text"])
        if not found:
            sys.exit(f"check_insertion: no mean arrival in '{item['text']}'")
        means[match["corner"]] = float(found["mean"])

    failed = False
    for corner, value in reference.items():
        if corner not in means:
            sys.exit(f"check_insertion: sign-off reports no port-register arrival at the {corner} corner")
        change = means[corner] - value
        verdict = "PASS" if abs(change) <= args.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {corner}: mean port-register arrival {means[corner]:.4f} ns against {value:.4f} ns "
              f"({change:+.4f}, at most {args.tolerance:.2f} either way)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
