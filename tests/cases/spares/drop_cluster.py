#!/usr/bin/env python3
"""Takes one spare cluster out of a DEF and its plan, for the spare check's failing case."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--cluster", required=True)
parser.add_argument("--output-def", required=True)
parser.add_argument("--output-plan", required=True)
args = parser.parse_args()

prefix = f"spare_{args.cluster}_"
text = open(args.def_file).read()
head, rest = text.split("\nCOMPONENTS ", 1)
count, rest = rest.split(" ;\n", 1)
body, tail = rest.split("END COMPONENTS", 1)
entries = [entry for entry in body.split(";\n") if entry.strip()]
kept = [entry for entry in entries if not re.match(rf"\s*-\s+{re.escape(prefix)}", entry)]
if len(kept) == len(entries):
    raise SystemExit(f"no component of cluster {args.cluster}")
with open(args.output_def, "w") as out:
    out.write(f"{head}\nCOMPONENTS {len(kept)} ;\n" + ";\n".join(kept) + ";\nEND COMPONENTS" + tail)
with open(args.output_plan, "w") as out:
    for line in open(args.plan):
        fields = line.split("\t")
        if fields[1] != f"spare_{args.cluster}":
            out.write(line)
