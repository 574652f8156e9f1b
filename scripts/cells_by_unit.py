#!/usr/bin/env python3
"""Cells by unit from synthesis's per-module report, buffers and tie cells aside."""

import re
import sys
from collections import defaultdict

ASIDE = re.compile(r"sg13g2_(buf_\d+|tiehi|tielo)$")
UNITS = {
    "sdd_tile_loader": "loader",
    "sdd_tile_store": "tile store",
    "sdd_sequencer": "sequencer",
    "sdd_row_surface": "row surface",
    "sdd_lane": "lanes",
    "sdd_moment_reduce": "reducer",
    "sdd_solver": "solver",
    "sdd_labeler": "labeler",
    "sdd_output": "output",
    "sdd_axil_regs": "control",
    "sdd_clock_divider": "clock and reset",
    "sdd_reset_sync": "clock and reset",
    "rubavu_sdd": "top level",
}


def main():
    if len(sys.argv) != 2:
        print("usage: cells_by_unit.py SYNTHESIS_LOG")
        return 2
    counts = defaultdict(lambda: [0, 0, 0])
    module = None
    for line in open(sys.argv[1]):
        match = re.match(r"=== (\S+) ===", line)
        if match:
            name = match.group(1)
            module = None if name == "design" else re.sub(r"(__\w+|\$\d+)$", "", name)
            continue
        match = re.match(r"\s+(\d+)\s+[\d.]+\s+(sg13g2_\w+|RM_\w+)$", line)
        if match and module in UNITS:
            count, cell = int(match.group(1)), match.group(2)
            entry = counts[UNITS[module]]
            if cell.startswith("RM_"):
                continue
            if ASIDE.match(cell):
                entry[1] += count
            else:
                entry[0] += count
            if re.match(r"sg13g2_s?dfrbp", cell):
                entry[2] += count
        if line.startswith("=== design hierarchy"):
            break
    total = [0, 0, 0]
    print(f"{'unit':<16} {'cells':>8} {'flops':>7} {'buffers, ties':>14}")
    for unit, (cells, aside, flops) in sorted(counts.items(), key=lambda item: -item[1][0]):
        print(f"{unit:<16} {cells:8d} {flops:7d} {aside:14d}")
        total = [total[0] + cells, total[1] + aside, total[2] + flops]
    print(f"{'total':<16} {total[0]:8d} {total[2]:7d} {total[1]:14d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
