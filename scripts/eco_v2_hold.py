#!/usr/bin/env python3
"""Spare delay cells for the metal-only ECO's endpoints under the hold margin, one more a round where setup has room."""

import argparse
import csv
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", nargs="+", required=True, help="reports of the timing sessions before routing")
    parser.add_argument("--delays", required=True, help="file of endpoint pins and delay cell counts, updated in place")
    parser.add_argument("--margin", type=float, default=0.06, help="hold slack to reach, ns")
    parser.add_argument("--setup-room", type=float, default=1.0, help="setup slack that one more delay cell needs, ns")
    parser.add_argument("--most", type=int, default=4, help="most delay cells before one pin")
    args = parser.parse_args()

    hold = {}
    setup = {}
    for path in args.timing:
        with open(path) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                if row["check"] not in ("setup", "hold"):
                    continue
                table = hold if row["check"] == "hold" else setup
                end = row["endpoint"]
                table[end] = min(table.get(end, float("inf")), float(row["slack"]))

    counts = {}
    if os.path.exists(args.delays):
        with open(args.delays) as source:
            for line in source:
                if line.strip():
                    pin, count = line.rstrip("\n").split("\t")
                    counts[pin] = int(count)

    added = []
    left = []
    for end, slack in sorted(hold.items()):
        if slack >= args.margin:
            continue
        # Ports keep their drivers; only a cell's input takes a delay cell.
        if "/" not in end:
            left.append(f"{end} (a port)")
        elif setup.get(end, float("inf")) < args.setup_room:
            left.append(f"{end} (setup {setup[end]:.3f} ns)")
        elif counts.get(end, 0) >= args.most:
            left.append(f"{end} ({counts[end]} delay cells already)")
        else:
            counts[end] = counts.get(end, 0) + 1
            added.append(f"{end} (hold {slack:.3f} ns, now {counts[end]})")

    with open(args.delays, "w") as out:
        out.writelines(f"{pin}\t{count}\n" for pin, count in sorted(counts.items()))
    for line in added:
        print(f"eco hold: one more delay cell before {line}")
    for line in left:
        print(f"eco hold: no delay cell before {line}")
    print(f"eco hold: {len(added)} pins take one more delay cell, {len(left)} under the margin left")


if __name__ == "__main__":
    main()
