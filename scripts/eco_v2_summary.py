#!/usr/bin/env python3
"""Summary of a metal-only ECO run: spares used, nets changed and rerouted, and the touched endpoints' slack before and after routing."""

import argparse
import csv
import glob
import json
import os
import re
import sys


def timing_tables(work, stage, required=True):
    """Rows of every timing report of a stage, by (mode, period)."""
    tables = {}
    for path in sorted(glob.glob(os.path.join(work, f"{stage}_*.tsv"))):
        with open(path) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
        if not rows:
            raise SystemExit(f"summary: {path} holds no rows")
        tables[(rows[0]["mode"], rows[0]["period"])] = rows
    if not tables and required:
        raise SystemExit(f"summary: no timing reports of the {stage} stage in {work}")
    return tables


def worst(rows, check, corner):
    slacks = [(float(row["slack"]), row["endpoint"]) for row in rows if row["check"] == check and row["corner"] == corner]
    if not slacks:
        return None, 0
    return min(slacks), len(slacks)


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the ECO run")
    parser.add_argument("--period", required=True, help="the database's own period, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.work, "map.json")) as source:
        mapping = json.load(source)
    with open(os.path.join(args.work, "wiring.log")) as source:
        wiring = [line.strip() for line in source if line.startswith(("wiring:", "PASS", "FAIL"))]
    with open(os.path.join(args.work, "movable_nets.txt")) as source:
        movable = {line.strip() for line in source if line.strip()}
    with open(os.path.join(args.work, "wiring_differences.txt")) as source:
        text_changed = {line.split(None, 1)[1].strip() for line in source if line.startswith("rerouted ")}
    with open(os.path.join(args.work, "lengths.txt")) as source:
        lengths = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    rerouted = [(float(length), name, int(pins)) for name, pins, length in lengths
                if float(length) > 0 and name not in movable]
    longest = max(rerouted, default=(0.0, "none", 0))
    new_nets = {net["net"] for net in mapping["nets"] if net["new"]}
    longest_new = max(((length, name, pins) for length, name, pins in rerouted if name in new_nets), default=(0.0, "none", 0))
    drc_report = os.path.join(args.work, "drc_check.rpt")
    if not os.path.exists(drc_report):
        raise SystemExit(f"summary: no rule check report {drc_report}")
    with open(drc_report) as source:
        violations = sum(1 for line in source if line.startswith("violation type:"))

    out = []
    used = mapping["spares_used"]
    out.append("Spares used: " + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items()))
               + f" ({sum(used.values())} cells).")
    changed = len(lengths) - len(movable)
    out.append(f"Nets changed: {changed} ({len(new_nets)} new, "
               f"{sum(1 for net in mapping['nets'] if net['tie'])} tie nets); routed again: {len(rerouted)}; "
               f"nets whose wiring differs from the start: {len(text_changed)}, "
               f"{len(movable & text_changed)} of them neighbours moved aside "
               f"(of {len(movable)} left movable beside new pins).")
    out.append(f"Longest changed net: {longest[1]}, {longest[0]:.1f} um of wire, {longest[2]} pins; "
               f"longest new net: {longest_new[1]}, {longest_new[0]:.1f} um.")
    unrepeated = mapping.get("unrepeated", [])
    if unrepeated:
        longest_stretch = max(unrepeated, key=lambda stretch: stretch["um"])
        out.append(f"Stretches over {mapping['max_length_um']:.0f} um left without repeaters, none being free on "
                   f"their way: {len(unrepeated)}, the longest {longest_stretch['um']} um on {longest_stretch['net']}.")
    delays = mapping.get("delays", [])
    if delays:
        out.append(f"Delay cells for hold: {len(delays)} before {len({item['before'] for item in delays})} pins.")
    out.append(f"Router's rule check over the whole layout: {violations} violations.")
    out += wiring
    out.append("")

    flops = [[flop["name"], flop["spare"], flop["sibling"].replace("\\", ""), flop["distance_um"]]
             for flop in mapping["flops"]]
    if flops:
        arrivals = {}
        for (mode, period), rows in timing_tables(args.work, "post").items():
            if mode == "func" and period == args.period:
                for row in rows:
                    if row["check"] == "clock_arrival":
                        arrivals[(row["endpoint"], row["corner"])] = row["slack"]
        lines = []
        for name, spare, sibling, hop in flops:
            late = [arrivals.get((f"{inst}/CLK".replace("\\", ""), "late"), "-") for inst in (spare, sibling)]
            early = [arrivals.get((f"{inst}/CLK".replace("\\", ""), "early"), "-") for inst in (spare, sibling)]
            lines.append([name, spare, sibling, hop, " / ".join(late), " / ".join(early)])
        out.append(table(["New flop", "Spare", "Sibling", "Distance (um)", "Clock late, spare / sibling (ns)",
                          "Clock early, spare / sibling (ns)"], lines))
        out.append("")

    # The patch's own ends before and after routing, then the ends of the
    # neighbours that the router moved, on the start and after.
    checks = (("setup", "slow"), ("setup", "fast"), ("hold", "slow"), ("hold", "fast"))
    pre = timing_tables(args.work, "pre")
    post = timing_tables(args.work, "post")
    lines = []
    failed = 0
    for (mode, period), rows in sorted(post.items()):
        for check, corner in checks:
            if any(float(row["slack"]) < 0 for row in rows if row["check"] == check and row["corner"] == corner) \
                    and (mode == "shift" or float(period) >= float(args.period)):
                failed += 1
    for (mode, period), rows in sorted(pre.items()):
        for check, corner in checks:
            ends = {row["endpoint"] for row in rows if row["check"] == check and row["corner"] == corner}
            after = [row for row in post.get((mode, period), []) if row["endpoint"] in ends]
            for stage, stage_rows in (("before routing", rows), ("after routing", after)):
                found, count = worst(stage_rows, check, corner)
                slack, end = found if found else ("-", "-")
                lines.append([stage, mode, period, check, corner, count,
                              f"{slack:.3f}" if found else slack, end])
    out.append(table(["Patch's ends", "Mode", "Period (ns)", "Check", "Corner", "Ends", "Worst slack (ns)", "Endpoint"],
                     lines))
    out.append("")

    base = timing_tables(args.work, "base", required=False)
    lines = []
    for (mode, period), rows in sorted(base.items()):
        for check, corner in checks:
            before = {row["endpoint"]: float(row["slack"]) for row in rows
                      if row["check"] == check and row["corner"] == corner}
            after = {row["endpoint"]: float(row["slack"]) for row in post.get((mode, period), [])
                     if row["check"] == check and row["corner"] == corner}
            if not before:
                continue
            later = {end: after[end] for end in before if end in after}
            loss = max(((before[end] - later[end], end) for end in later), default=(None, "-"))
            lines.append([mode, period, check, corner, len(before), f"{min(before.values()):.3f}",
                          f"{min(later.values()):.3f}" if later else "-",
                          f"{loss[0]:.3f} at {loss[1]}" if loss[0] is not None else "-"])
    if lines:
        out.append("Ends of the neighbours that the router moved aside, on the start and after:")
        out.append("")
        out.append(table(["Mode", "Period (ns)", "Check", "Corner", "Ends", "Worst on the start (ns)",
                          "Worst after (ns)", "Largest loss at one end (ns)"], lines))
        out.append("")

    electrical = []
    for (mode, period), rows in sorted(timing_tables(args.work, "post").items()):
        if mode == "func" and period == args.period:
            electrical += [[row["endpoint"], row["slack"], row["startpoint"]] for row in rows if row["check"] == "electrical"]
    if electrical:
        out.append(table(["Changed net", "Capacitance, slow (pF)", "Limits at its driver, slow"], electrical))

    with open(args.out, "w") as target:
        target.write("\n".join(out) + "\n")
    print("\n".join(out[:out.index("")]))
    if violations or failed or not any(line.startswith("PASS") for line in wiring):
        print("FAIL  eco summary: violations, negative slack at the database's period or changed held wiring")
        sys.exit(1)


if __name__ == "__main__":
    main()
