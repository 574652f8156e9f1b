#!/usr/bin/env python3
"""Cells and registers of the labeler's flat netlist by structure.

A register belongs to the structure that its name gives. A logic cell is
shared out over the structures whose register, memory or output pins it
reaches, in equal parts.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# First match wins. Names are the flat netlist's, without the escape.
STRUCTURES = [
    ("input FIFO", r"u_input\.|final_ready$"),
    ("label stage", r"u_label\."),
    ("region line", r"u_engine\.slot_"),
    ("region table", r"u_engine\.entry_"),
    ("arm table", r"u_engine\.arm_"),
    ("third stage's registered inputs", r"u_engine\.r2_(same_block|column_block|pair_block|goes_on|root_equal|root_below|item_root)"),
    ("orphan or close stage", r"u_engine\.(os_|last_value|rs_write)"),
    ("EQ queue", r"u_eq_queue\.|u_engine\.eq_(flag|pair)"),
    ("engine stages one and two, carry", r"u_engine\."),
    ("trailer", r"u_trailer\."),
    ("output register", r"out_(valid|data|user|last)"),
    ("memory ports, tile state", r".*"),
]


def structure_of(name):
    for label, pattern in STRUCTURES:
        if re.match(pattern, name):
            return label
    raise ValueError(name)


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        kind, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            pins[pin.group(1)] = pin.group(2).replace(" ", "")
        cells.append((kind, name, pins))
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M):
        outputs.add(match.group(2))
    return cells, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells, outputs = parse(args.netlist)
    if not cells:
        print("no cells found in", args.netlist)
        return 2

    # Loads of each net
    loads = defaultdict(list)
    drivers = {}
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and kind.startswith("sg13g2_"):
                drivers[net] = index
            else:
                loads[net].append(index)

    def is_register(kind):
        return re.match(r"sg13g2_(s?dfrbp|dfrbpq|dllr|dlh|sdfbbp)", kind) is not None

    endpoint = {}
    for index, (kind, name, pins) in enumerate(cells):
        if kind.startswith("RM_"):
            endpoint[index] = "memory ports, tile state"
        elif is_register(kind):
            endpoint[index] = structure_of(name)

    # Structures reached by each cell's output, memoized over the acyclic logic
    reached = {}
    sys.setrecursionlimit(100000)

    def reach_net(net):
        found = set()
        base = re.sub(r"\[\d+\]$", "", net)
        if base in outputs:
            found.add(structure_of(base))
        for load in loads.get(net, []):
            if load in endpoint:
                found.add(endpoint[load])
            else:
                found |= reach_cell(load)
        return found

    def reach_cell(index):
        if index in reached:
            return reached[index]
        reached[index] = set()
        kind, name, pins = cells[index]
        found = set()
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                found |= reach_net(net)
        reached[index] = found
        return found

    counts = defaultdict(float)
    registers = defaultdict(int)
    unreached = 0
    for index, (kind, name, pins) in enumerate(cells):
        if kind.startswith("RM_"):
            continue
        if index in endpoint:
            counts[endpoint[index]] += 1
            registers[endpoint[index]] += 1
            continue
        found = reach_cell(index)
        if not found:
            unreached += 1
            continue
        for label in found:
            counts[label] += 1.0 / len(found)

    total = sum(counts.values())
    print(f"{'structure':<34} {'cells':>8} {'registers':>10}")
    for label, _ in STRUCTURES:
        print(f"{label:<34} {round(counts[label]):8d} {registers[label]:10d}")
    print(f"{'total':<34} {round(total):8d} {sum(registers.values()):10d}")
    if unreached:
        print(f"{unreached} cells reach no register, memory or output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
