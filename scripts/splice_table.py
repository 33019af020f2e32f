#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("document")
parser.add_argument("marker")
parser.add_argument("table")
args = parser.parse_args()

begin = f".. {args.marker}: begin"
end = f".. {args.marker}: end"

with open(args.document) as handle:
    lines = handle.read().splitlines()
try:
    with open(args.table) as handle:
        table = handle.read().strip("\n").splitlines()
except FileNotFoundError:
    sys.exit(f"{args.table}: no table, so the check stopped before writing it")

starts = [number for number, line in enumerate(lines) if line.rstrip() == begin]
ends = [number for number, line in enumerate(lines) if line.rstrip() == end]
if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
    sys.exit(f"{args.document}: needs exactly one '{begin}' followed by one '{end}'")

# Blank lines around the table keep both markers plain comments.
lines[starts[0] + 1:ends[0]] = [""] + table + [""]
with open(args.document, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{args.document}: {len(table)} lines between the '{args.marker}' markers")
