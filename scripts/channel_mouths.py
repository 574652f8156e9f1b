#!/usr/bin/env python3
"""Global-route load at the mouth of each macro channel: nets across it, its tracks and its overflow."""

import argparse
import json
import re
import sys
from pathlib import Path

# Tracks that cross a west or east mouth, with their pitch in um and the
# share that global routing leaves after its layer adjustment
HORIZONTAL = {"Metal3": (0.42, 0.6), "Metal5": (0.42, 0.85)}


def mouths(channel, core):
    """Cut lines of a channel: its west and east ends where they lie inside the core."""
    x1, y1, x2, y2 = channel["box"]
    found = []
    if x1 > core[0] + 1.0:
        found.append(("west", x1, y1, y2))
    if x2 < core[2] - 1.0:
        found.append(("east", x2, y1, y2))
    return found


def read_guides(path):
    nets = {}
    name = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line == "(":
                continue
            if line == ")":
                name = None
                continue
            parts = line.split()
            if len(parts) == 1:
                name = parts[0]
                nets[name] = []
            elif name is not None and parts[-1] in HORIZONTAL:
                nets[name].append(tuple(int(value) for value in parts[:4]) + (parts[-1],))
    return nets


def read_overflow(path):
    cells = []
    text = Path(path).read_text()
    for match in re.finditer(r"capacity:(\d+) usage:(\d+).*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        capacity, usage, x1, y1, x2, y2 = match.groups()
        cells.append((float(x1), float(y1), float(x2), float(y2), int(usage) - int(capacity)))
    return cells


def final_total(path):
    """Total overflow of the global router's final congestion table, or None where the log has none."""
    text = Path(path).read_text()
    table = text.split("Final congestion report:")
    if len(table) < 2:
        return None
    match = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", table[-1], re.M)
    return int(match.group(3)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--grt-log", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    if not Path(args.guides).exists():
        print(f"FAIL  no route guides at {args.guides}")
        return 1
    # The router writes its congestion report only where edges overflow, and
    # leaves an earlier route's report in place when none does, so the final
    # table of the global-route log decides, and the report must agree with it.
    if not Path(args.grt_log).exists():
        print(f"FAIL  no global-route log at {args.grt_log}")
        return 1
    total = final_total(args.grt_log)
    if total is None:
        print(f"FAIL  no final congestion table in {args.grt_log}")
        return 1
    if total == 0:
        overflow = []
        if Path(args.congestion).exists() and read_overflow(args.congestion):
            print(f"note  {args.congestion} is from an earlier global route: {args.grt_log} ends with no overflow")
    elif not Path(args.congestion).exists():
        print(f"FAIL  {args.grt_log} ends with {total} tracks of overflow but no congestion report was written")
        return 1
    else:
        overflow = read_overflow(args.congestion)
        reported = sum(cell[4] for cell in overflow)
        if reported != total:
            print(f"FAIL  {args.congestion} holds {reported} tracks of overflow and {args.grt_log} ends with {total}: "
                  "the report is from another global route")
            return 1
    guides = read_guides(args.guides)
    core = plan["core"]

    print(f"{'channel':<10} {'mouth':<6} {'height':>7} {'nets':>6} {'tracks':>7} {'use':>6} {'overflow':>9}")
    worst = 0
    for channel in plan["channels"]:
        for side, x, y1, y2 in mouths(channel, core):
            cut = x * args.dbu
            low, high = y1 * args.dbu, y2 * args.dbu
            crossing = set()
            for net, rects in guides.items():
                for rx1, ry1, rx2, ry2, layer in rects:
                    if rx1 < cut < rx2 and ry1 < high and low < ry2:
                        crossing.add(net)
                        break
            tracks = sum(int((y2 - y1) / pitch * share) for pitch, share in HORIZONTAL.values())
            spill = sum(cell[4] for cell in overflow
                        if cell[0] - 7.5 <= x <= cell[2] + 7.5 and cell[1] < y2 and y1 < cell[3])
            worst = max(worst, spill)
            print(f"{channel['name']:<10} {side:<6} {y2 - y1:7.1f} {len(crossing):6d} {tracks:7d} {len(crossing) / tracks:6.0%} {spill:9d}")
    total = sum(cell[4] for cell in overflow)
    print(f"global-route overflow: {total} tracks over the die, {worst} at the worst mouth")
    # Review finding R5: no mouth may overflow at global route
    if worst > 0:
        print(f"FAIL  a channel mouth overflows by {worst} tracks at global route")
        return 1
    print("PASS  no channel mouth overflows at global route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
