#!/usr/bin/env python3
"""Table of the timing ECO rounds from the files that flow/eco_150.tcl writes."""

import argparse
import math
import re
import sys
from pathlib import Path


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, value = line.split(maxsplit=1)
        figures[key] = value
    return figures


def read_instances(path):
    instances = {}
    for line in path.read_text().splitlines():
        name, master, x, y, orient = line.split()
        instances[name] = (master, int(x), int(y), orient)
    return instances


def touched(start, now):
    added = sum(1 for name in now if name not in start)
    removed = sum(1 for name in start if name not in now)
    resized = 0
    moved = 0
    for name, (master, x, y, orient) in now.items():
        if name not in start:
            continue
        first = start[name]
        if master != first[0]:
            resized += 1
        if (x, y, orient) != first[1:]:
            moved += 1
    return added, removed, resized, moved


def drc_count(path):
    if not path.exists():
        raise SystemExit(f"FAIL  no router DRC report {path}")
    text = path.read_text()
    count = len(re.findall(r"^\s*violation type", text, re.MULTILINE))
    if text.strip() and count == 0:
        raise SystemExit(f"FAIL  unread router DRC report {path}")
    return count


def overflow(log):
    text = log.read_text()
    if "stored no congestion markers" in text:
        return 0
    found = re.findall(r"GRT-9038\] Overflow: (\d+) tracks", text)
    if found:
        return int(found[-1])
    # After an incremental route that reroutes around congestion, laypnr
    # reports the edges over the adjusted capacity and whether they still
    # have free tracks of the real capacity.
    found = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks", text)
    if found:
        return int(found[-1][1])
    raise SystemExit(f"FAIL  no overflow figure in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--share", type=float, default=4.0, help="allowance in percent of the basis")
    args = parser.parse_args()

    rounds = sorted(int(m.group(1)) for p in args.dir.glob("round_*.instances")
                    if (m := re.fullmatch(r"round_(\d+)\.instances", p.name)))
    if not rounds or rounds[0] != 0:
        raise SystemExit(f"FAIL  no instance table of the start in {args.dir}")
    start = read_instances(args.dir / "round_0.instances")
    basis = len(start)
    allowance = math.floor(basis * args.share / 100)

    header = ["Round", "Setup WNS func", "Setup TNS func", "Setup WNS shift", "Setup TNS shift",
              "Hold WNS slow", "Hold WNS fast", "Added", "Removed", "Resized", "Moved", "Touched", "DRC", "Overflow"]
    rows = []
    summary = []
    for number in rounds:
        figures = {}
        for mode in ("func", "shift"):
            path = args.dir / f"round_{number}_{mode}.figures"
            if not path.exists():
                raise SystemExit(f"FAIL  no figures {path}")
            figures[mode] = read_figures(path)
        added, removed, resized, moved = touched(start, read_instances(args.dir / f"round_{number}.instances"))
        count = added + resized + moved
        if number == 0:
            drc = overflow_tracks = "\\-"
        else:
            drc = str(drc_count(args.dir / f"round_{number - 1}_func.drc.rpt"))
            overflow_tracks = str(overflow(args.dir / f"round_{number - 1}_func_repair.log"))
        hold_slow = min(float(figures[mode]["hold_wns_slow"]) for mode in figures)
        hold_fast = min(float(figures[mode]["hold_wns_fast"]) for mode in figures)
        rows.append([
            str(number) if number else "0 (start)",
            f"{float(figures['func']['setup_wns']):+.3f}", f"{float(figures['func']['setup_tns']):.3f}",
            f"{float(figures['shift']['setup_wns']):+.3f}", f"{float(figures['shift']['setup_tns']):.3f}",
            f"{hold_slow:+.3f}", f"{hold_fast:+.3f}",
            str(added), str(removed), str(resized), str(moved), f"{count} of {allowance}", drc, overflow_tracks])
        summary.append(f"round {number}: touched {count} of {allowance}, func setup {figures['func']['setup_wns']}, "
                       f"hold fast {hold_fast:.4f}")
        if count > allowance:
            summary.append(f"FAIL  round {number} touched {count} instances, over the allowance of {allowance}")

    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    lines.append("")
    lines.append(f"Basis: {basis} instances of the start, fill cells aside; {args.share:g}% allows {allowance}.")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("\n".join(summary))
    return 1 if any(line.startswith("FAIL") for line in summary) else 0


if __name__ == "__main__":
    sys.exit(main())
