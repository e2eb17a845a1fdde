#!/usr/bin/env python3
"""Copy of a SPEF that keeps only its first nets."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--nets", type=int, default=10)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    count = 0
    keep = True
    with open(args.input) as source, open(args.output, "w") as copy:
        for line in source:
            if line.startswith("*D_NET"):
                count += 1
                keep = count <= args.nets
            if keep:
                copy.write(line)
    print(f"{min(count, args.nets)} of {count} nets kept")


if __name__ == "__main__":
    main()
