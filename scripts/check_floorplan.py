#!/usr/bin/env python3
"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")
OUTPUT_PIN = {"buf": "X", "dlygate": "X", "inv": "Y"}
RESET_PORTS = ("core_rst_n", "s_axil_aresetn")
CHAIN_COUNT = 16
CHAIN_REACH_UM = 1000.0
TOLERANCE_UM = 1.0


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    """Die, components, pins, net connections and special-net layers of a DEF."""
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(int), "wire_layers": defaultdict(int)}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    layout["dbu"] = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    layout["die"] = [int(value) for value in match.groups()]
                match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    layout["components"][name] = (master, status, int(x), int(y), orient)
                else:
                    name, master = text.split()[1:3]
                    layout["components"][name] = (master, "UNPLACED", 0, 0, "N")
            elif section == "PINS":
                name = text.split()[1]
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                net = re.search(r"\+ NET (\S+)", text)
                layout["pins"][name] = {
                    "net": net.group(1) if net else None,
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                }
            elif section == "NETS":
                head, _, routing = text.partition(" + ")
                name = head.split()[1]
                connections = re.findall(r"\( (\S+) (\S+) \)", head)
                layout["nets"][name] = connections
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", routing):
                    layout["wire_layers"][layer] += 1
            elif section == "SPECIALNETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
                    layout["special_layers"][layer] += 1
    return layout


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/results/3_place.def")
    parser.add_argument("--floorplan", default="build/flow/floorplan/floorplan.json")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", help="default: the kit's technology, cell and SRAM views")
    parser.add_argument("--max-utilization", type=float, default=0.80)
    args = parser.parse_args()
    if not args.lef:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
        srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
        args.lef = [str(platform / "sg13g2_tech.lef"), str(platform / "sg13g2_stdcell.lef")]
        args.lef += [str(srams / f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("256x64", "64x64", "256x16", "256x48")]
    for path in [args.def_file, args.floorplan, args.config] + args.lef:
        if not Path(path).exists():
            print(f"FAIL  {path} is missing")
            print("0 passed, 1 failed")
            return 1

    result = Result()
    plan = json.loads(Path(args.floorplan).read_text())
    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    settings = read_make_settings(args.config)
    dbu = layout["dbu"]

    def um(value):
        return value / dbu

    # Outline and utilization
    die = [um(value) for value in layout["die"]]
    result.check("die", all(abs(a - b) < 0.01 for a, b in zip(die, plan["die"])), f"{die[2]:.2f} x {die[3]:.2f} um")
    core = plan["core"]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    result.check("aspect 2:1", abs(core_width / core_height - 2.0) < 0.02, f"core {core_width:.2f} x {core_height:.2f} um")
    # Spare cells never pass synthesis, so the floorplan's netlist area lacks them.
    spares = [item[0] for name, item in layout["components"].items() if name.startswith("spare_")]
    spare_area = sum(sizes[master][0] * sizes[master][1] for master in spares if master in sizes)
    start = (plan["cell_area_um2"] + spare_area + plan["macro_area_um2"]) / (core_width * core_height)
    # The core is sized at the target from the netlist, or pinned to the
    # frozen netlist's, so the start lies within a point of it both ways
    result.check("starting utilization", abs(start - plan["utilization"]) <= 0.01,
                 f"{100 * start:.2f}% against {100 * plan['utilization']:.0f}% +/- 1 point, "
                 f"{len(spares)} spare cells of {spare_area:.0f} um2 among the cells")

    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        width, height, kind = sizes.get(master, (0.0, 0.0, "CORE"))
        if kind == "BLOCK":
            macro_area += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
        if status == "UNPLACED":
            unplaced.append(name)
    placed_utilization = (cell_area + macro_area) / (core_width * core_height)
    result.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "")
    result.check("placed utilization", placed_utilization <= args.max_utilization,
                 f"{100 * placed_utilization:.1f}% (at most {100 * args.max_utilization:.0f}%)")

    # Macros
    macro_boxes = {}
    wrong = []
    for name, target in plan["macros"].items():
        found = layout["components"].get(name) or layout["components"].get(re.sub(r"([\[\]])", r"\\\1", name))
        if found is None:
            wrong.append(f"{name} missing")
            continue
        master, status, x, y, orient = found
        width, height, _ = sizes[master]
        x, y = um(x), um(y)
        macro_boxes[name] = (x, y, x + width, y + height)
        if ORIENT.get(orient) != target["orient"]:
            wrong.append(f"{name} {ORIENT.get(orient, orient)} instead of {target['orient']}")
        if abs(x - target["x"]) > TOLERANCE_UM or abs(y - target["y"]) > TOLERANCE_UM:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) instead of ({target['x']}, {target['y']})")
        if status != "FIXED":
            wrong.append(f"{name} {status}")
        if x < core[0] - 0.01 or y < core[1] - 0.01 or x + width > core[2] + 0.01 or y + height > core[3] + 0.01:
            wrong.append(f"{name} outside the core")
    names = sorted(macro_boxes)
    for index, first in enumerate(names):
        a = macro_boxes[first]
        for second in names[index + 1:]:
            b = macro_boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                wrong.append(f"{first} overlaps {second}")
    result.check("macro places and orientations", not wrong, "; ".join(wrong[:5]))

    # Keep-outs
    boxes = [tuple(item["box"]) for item in plan["keep_outs"]] + list(macro_boxes.values())
    intruders = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        width, height, kind = sizes.get(master, (0.0, 0.0, "CORE"))
        if kind == "BLOCK" or status == "UNPLACED":
            continue
        x1, y1 = um(x), um(y)
        x2, y2 = x1 + width, y1 + height
        for box in boxes:
            if x1 < box[2] - 0.001 and box[0] < x2 - 0.001 and y1 < box[3] - 0.001 and box[1] < y2 - 0.001:
                intruders.append(unescape(name))
                break
    result.check("keep-outs and macros clear of cells", not intruders,
                 f"{len(intruders)} cells, such as {intruders[0]}" if intruders else f"{len(plan['keep_outs'])} keep-outs")

    # Pins
    misplaced = []
    for name, side in plan["pins"].items():
        pin = layout["pins"].get(name)
        if pin is None or pin["x"] is None:
            misplaced.append(f"{name} missing")
            continue
        x, y = um(pin["x"]), um(pin["y"])
        on_side = {"N": abs(y - die[3]) < 2.0, "S": abs(y - die[1]) < 2.0, "E": abs(x - die[2]) < 2.0, "W": abs(x - die[0]) < 2.0}
        low, high = plan["pin_windows"][side]
        along = x if side in "NS" else y
        if not on_side[side] or not low - 0.5 <= along <= high + 0.5:
            misplaced.append(f"{name} at ({x:.1f}, {y:.1f}) not in the {side} window")
    extra = sorted(set(layout["pins"]) - set(plan["pins"]) - {"VDD", "VSS"})
    misplaced += [f"{name} has no side" for name in extra]
    result.check("pin sides", not misplaced, "; ".join(misplaced[:5]) or f"{len(plan['pins'])} pins")

    # Scan chains
    loads = defaultdict(list)
    driver_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            loads[net].append((instance, pin))
            driver_net[(instance, pin)] = net
    scan_flops = {name for name, item in layout["components"].items() if SCAN_FLOP.match(item[0])}
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}

    def next_in_chain(net):
        """The SCD pins and scan outputs that a net reaches through buffers, with the inversions on the way."""
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in layout["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, inverted))
                    continue
                master = layout["components"][instance][0]
                through = PASS_THROUGH.match(master)
                if pin == "SCD" and instance in scan_flops:
                    found.append((instance, pin, inverted))
                elif through and pin == "A":
                    kind = through.group(1)
                    pending.append((driver_net.get((instance, OUTPUT_PIN[kind])), inverted ^ (kind == "inv")))
        return found

    def reset_driven(flop):
        net = driver_net.get((flop, "D"))
        for _ in range(6):
            if net is None:
                return False
            if any(instance == "PIN" and pin in RESET_PORTS for instance, pin in layout["nets"].get(net, [])):
                return True
            sources = [(instance, pin) for instance, pin in layout["nets"][net]
                       if instance != "PIN" and PASS_THROUGH.match(layout["components"][instance][0]) and pin in ("X", "Y")]
            if not sources:
                return False
            net = driver_net.get((sources[0][0], "A"))
        return False

    south_pins = [(um(pin["x"]), um(pin["y"])) for name, pin in layout["pins"].items()
                  if name.startswith(("scan_in", "scan_out")) and pin["x"] is not None]

    def reach(flop):
        _, _, x, y, _ = layout["components"][flop]
        return min(math.hypot(um(x) - px, um(y) - py) for px, py in south_pins)

    chains = []
    problems = []
    visited = set()
    for index in range(CHAIN_COUNT):
        start = port_net.get(f"scan_in[{index}]")
        chain = []
        net = start
        while True:
            reached = next_in_chain(net)
            if len(reached) != 1:
                problems.append(f"chain {index} forks or breaks after {len(chain)} flops ({len(reached)} successors)")
                break
            instance, pin, inverted = reached[0]
            if inverted:
                problems.append(f"chain {index} inverted after {len(chain)} flops")
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if instance in visited:
                problems.append(f"chain {index} meets {unescape(instance)} twice")
                break
            visited.add(instance)
            chain.append(instance)
            net = driver_net.get((instance, "Q"))
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    # Spare flops stay off the chains until a patch stitches one in.
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    missing = scan_flops - visited - spare_flops
    flops = [name for name, item in layout["components"].items() if re.match(r"sg13g2_(s?)df", item[0])]
    unscanned = [name for name in flops if name not in scan_flops]
    result.check("every flop a scan flop", not unscanned, f"{len(unscanned)} plain flops" if unscanned else f"{len(scan_flops)} scan flops")
    result.check("16 whole chains", not problems and not missing,
                 "; ".join(problems[:3]) + (f"; {len(missing)} flops on no chain" if missing else "")
                 + f"{'; ' if problems or missing else ''}{len(spare_flops & visited)} of {len(spare_flops)} spare flops on them")
    if lengths and min(lengths) > 0:
        spread = max(lengths) - min(lengths)
        result.check("near-equal chain lengths", spread <= max(2, 0.02 * max(lengths)), f"{min(lengths)} to {max(lengths)} flops")
    ends = [max(reach(chain[0]), reach(chain[-1])) for chain in chains if chain]
    result.check("chain ends near the test pins", ends and max(ends) <= CHAIN_REACH_UM,
                 f"farthest end {max(ends):.0f} um (at most {CHAIN_REACH_UM:.0f})" if ends else "no chain")
    first_stages = [chain[-1] for chain in chains if chain and reset_driven(chain[-1])]
    result.check("no chain ends on a synchronizer's first stage", not first_stages, ", ".join(unescape(name) for name in first_stages))

    # Routing layers
    low_layer = settings.get("MIN_ROUTING_LAYER")
    high_layer = settings.get("MAX_ROUTING_LAYER")
    result.check("signal layers Metal2 to Metal5", (low_layer, high_layer) == ("Metal2", "Metal5"), f"{low_layer} to {high_layer}")
    above = {layer: count for layer, count in layout["wire_layers"].items() if layer.startswith("TopMetal")}
    result.check("no signal wire above Metal5", not above, str(above) if above else f"{sum(layout['wire_layers'].values())} wire segments read")
    result.check("no supply wire on TopMetal2", layout["special_layers"].get("TopMetal2", 0) == 0,
                 f"{layout['special_layers'].get('TopMetal1', 0)} TopMetal1 shapes")

    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
