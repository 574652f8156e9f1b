#!/usr/bin/env python3
"""Core utilization of a placed DEF against the floorplan's starting target."""

import argparse
import re
import sys
from pathlib import Path

# The layout swaps every flop for its scan twin, so the start counts the twin's area.
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
FILLER = re.compile(r"fill|decap", re.I)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)\s*$(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", match.group(2))
            masters[match.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "subclass": kind.group(2) if kind and kind.group(2) else "",
            }
    return masters, sites


def read_def(path):
    """Units, rows and the name and master of every component."""
    dbu = None
    rows = []
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if dbu is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    dbu = int(match.group(1))
                continue
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
            if match:
                site, x, y, across, up, step_x, step_y = match.groups()
                rows.append((site, int(x), int(y), int(across), int(up), int(step_x), int(step_y)))
                continue
            if stripped.startswith("COMPONENTS"):
                in_components = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if in_components and stripped.startswith("- "):
                fields = stripped.split()
                components.append((fields[1], fields[2]))
    return dbu, rows, components


def read_synth_masters(path):
    text = Path(path).read_text()
    return re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--synth", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--spares", help="DEF whose spare_* cells count at the start (default: the placed DEF)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, default=0.62)
    parser.add_argument("--tolerance", type=float, default=0.01)
    args = parser.parse_args()

    inputs = [args.def_file] + args.lef + ([args.synth] if args.synth else []) + ([args.spares] if args.spares else [])
    missing = [path for path in inputs if not Path(path).exists()]
    if missing:
        print(f"FAIL  missing {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    masters, sites = read_lefs(args.lef)
    dbu, rows, placed = read_def(args.def_file)
    components = [master for name, master in placed]
    if dbu is None or not rows or not components:
        print(f"FAIL  {args.def_file} has no units, rows or components")
        print("0 passed, 1 failed")
        return 1

    # Core box from the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            print(f"FAIL  no LEF view of site {site}")
            print("0 passed, 1 failed")
            return 1
        width, height = sites[site]
        left = min(left, x / dbu)
        bottom = min(bottom, y / dbu)
        right = max(right, x / dbu + (across - 1) * step_x / dbu + width)
        top = max(top, y / dbu + (up - 1) * step_y / dbu + height)
    core_area = (right - left) * (top - bottom)

    # Placed areas
    unknown = sorted({master for master in components if master not in masters})
    if unknown:
        print(f"FAIL  no LEF view of {', '.join(unknown[:5])}")
        print("0 passed, 1 failed")
        return 1
    macro_area = sum(masters[m]["area"] for m in components if masters[m]["class"] == "BLOCK")
    cell_area = sum(masters[m]["area"] for m in components
                    if masters[m]["class"] == "CORE" and masters[m]["subclass"] != "SPACER" and not FILLER.search(m))
    cell_count = sum(1 for m in components
                     if masters[m]["class"] == "CORE" and masters[m]["subclass"] != "SPACER" and not FILLER.search(m))

    print(f"core {right - left:.2f} x {top - bottom:.2f} um, {core_area / 1e6:.4f} mm2")
    print(f"macros {macro_area / 1e6:.4f} mm2, placed cells {cell_count} of {cell_area / 1e6:.4f} mm2 (no fill or decap)")
    placed_free = cell_area / (core_area - macro_area)
    placed_total = (cell_area + macro_area) / core_area
    print(f"placed: cells over core less macros {100 * placed_free:.1f}%, cells and macros over core {100 * placed_total:.1f}%")

    # Starting utilization, as the floorplan sized the core
    failed = 0
    if args.synth:
        synth = read_synth_masters(args.synth)
        unknown = sorted({master for master in synth if SCAN_TWIN.get(master, master) not in masters})
        if unknown or not synth:
            print(f"FAIL  synthesized netlist: no LEF view of {', '.join(unknown[:5]) or 'any cell'}")
            print("0 passed, 1 failed")
            return 1
        start_cells = sum(masters[SCAN_TWIN.get(m, m)]["area"] for m in synth if masters[SCAN_TWIN.get(m, m)]["class"] != "BLOCK")

        # Spare cells are placed in the layout and never pass synthesis, yet take their room from the start.
        spares = [master for name, master in (read_def(args.spares)[2] if args.spares else placed) if name.startswith("spare_")]
        unknown = sorted({master for master in spares if master not in masters})
        if unknown:
            print(f"FAIL  spare cells: no LEF view of {', '.join(unknown[:5])}")
            print("0 passed, 1 failed")
            return 1
        spare_area = sum(masters[master]["area"] for master in spares)
        print(f"spares: {len(spares)} cells of {spare_area / 1e6:.4f} mm2 in {args.spares or args.def_file}, "
              f"{100 * spare_area / start_cells:.2f}% of the synthesized cells, counted at the start")
        start_cells += spare_area
        start_macros = sum(masters[m]["area"] for m in synth if masters[m]["class"] == "BLOCK")
        start_total = (start_cells + start_macros) / core_area
        start_free = start_cells / (core_area - start_macros)
        print(f"synthesized and spare: cells {start_cells / 1e6:.4f} mm2 with scan flops, "
              f"cells over core less macros {100 * start_free:.1f}%, cells and macros over core {100 * start_total:.1f}%")
        # The core is sized at the target from the netlist, or pinned to the
        # frozen netlist's, so the start lies within the tolerance both ways
        ok = abs(start_total - args.target) <= args.tolerance
        print(f"{'PASS' if ok else 'FAIL'}  starting utilization {100 * start_total:.2f}% against "
              f"{100 * args.target:.0f}% +/- {100 * args.tolerance:.0f} points")
        failed += not ok
        print(f"placement added {(cell_area - start_cells) / 1e6:.4f} mm2 of cells, "
              f"{100 * (placed_total - start_total):+.1f} points over the start")
    else:
        print(f"placed utilization {100 * placed_total:.1f}% against the starting target {100 * args.target:.0f}% "
              f"(no synthesized netlist, so the start is not judged)")
    print(f"{1 - failed if args.synth else 0} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
