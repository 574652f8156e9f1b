#!/usr/bin/env python3
"""Outputs of a swept miter: those left open, grouped by register, and any that is always 1."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("aiger")
parser.add_argument("points")
parser.add_argument("map", help="the map that Yosys wrote with the AIGER file")
parser.add_argument("groups")
args = parser.parse_args()

points = Path(args.points).read_text().split()
with open(args.aiger, "rb") as aiger:
    header = aiger.readline().split()
    if header[0] not in (b"aig", b"aag") or int(header[3]) != 0:
        raise SystemExit(f"{args.aiger}: not a combinational AIGER file")
    outputs = [int(aiger.readline()) for _ in range(int(header[4]))]
if len(outputs) != len(points):
    raise SystemExit(f"{args.aiger}: {len(outputs)} outputs for {len(points)} compare points")

# The map names every output that is not constant, by its index
for line in open(args.map):
    fields = line.split()
    if fields[0] == "output" and fields[3] != f"differs:{points[int(fields[1])]}":
        raise SystemExit(f"{args.map}: output {fields[1]} is {fields[3]}, not differs:{points[int(fields[1])]}")

differing = [point for point, literal in zip(points, outputs) if literal == 1]
if differing:
    print(f"{len(differing)} compare points differ always, such as {' '.join(differing[:5])}")
    raise SystemExit(1)

# Bits of one register stand next to each other, since the points are sorted by name.
groups = {}
for index, (point, literal) in enumerate(zip(points, outputs)):
    if literal == 0:
        continue
    name = re.sub(r"\[\d+\]$", "", point)
    first, last = groups.get(name, (index, index))
    groups[name] = (min(first, index), max(last, index))
with open(args.groups, "w") as out:
    for name, (first, last) in groups.items():
        out.write(f"{first} {last - first + 1} {name}\n")
print(f"compare points {len(points)}, open after sweeping {sum(1 for literal in outputs if literal > 1)} "
      f"in {len(groups)} groups")
