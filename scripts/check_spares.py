#!/usr/bin/env python3
"""Hold the spare-cell islands of a DEF to the spare plan: count, kinds, ties, clocks, pitch, clear areas, reach and share."""

import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Result, read_def  # noqa: E402

# Cells of one island
ISLAND_MIX = {
    "sg13g2_tiehi": 1,
    "sg13g2_tielo": 1,
    "sg13g2_sdfrbpq_1": 2,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_inv_1": 2,
    "sg13g2_and2_1": 1,
    "sg13g2_or2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_buf_2": 1,
    "sg13g2_dlygate4sd1_1": 2,
}
SPARE_NAME = re.compile(r"^spare_([^_]+)_([^_]+)_(\w+)$")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
TIE_LOW = ("sg13g2_tielo", "L_LO")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
FLOP_LOW = ("D", "SCD", "SCE")
FLOP_HIGH = ("RESET_B",)
CLOCK_REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SAMPLE_UM = 10.0
ITEMS = ["spare cells present", "island names", "island count", "island kinds and counts", "gate ties",
         "flop ties", "flop clocks", "flop clock by place", "tie nets within their island", "pitch",
         "clear of mouths, macros and keep-outs", "reach", "share of standard-cell area"]


def read_lefs(paths):
    """Size, class and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def box_of(component, masters, dbu):
    master, status, x, y, orient = component
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlaps(a, b, margin=0.001):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def summary(faults, limit=4):
    return "; ".join(faults[:limit]) + (f" and {len(faults) - limit} more" if len(faults) > limit else "")


def read_used(args):
    used = set(args.used or [])
    if args.used_file:
        used |= {line.split("#")[0].strip() for line in Path(args.used_file).read_text().splitlines()} - {""}
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pitch", type=float, default=180.0, help="grid pitch in um")
    parser.add_argument("--pitch-tolerance", type=float, default=0.10,
                        help="share of the pitch by which the median nearest-island distance may differ from it")
    parser.add_argument("--islands", type=int, help="exact island count; by default about one per pitch squared")
    parser.add_argument("--count-tolerance", type=float, default=0.15)
    parser.add_argument("--max-reach", type=float, default=225.0, help="um from any standard-cell point to its nearest island")
    parser.add_argument("--share", type=float, nargs=2, default=(0.01, 0.02), metavar=("LOW", "HIGH"))
    parser.add_argument("--axi-reach", type=float, default=300.0, help="um from the axi_clk registers' middle within which islands hold an axi_clk flop")
    parser.add_argument("--used", action="append", help="spare instance that a patch connected (repeatable)")
    parser.add_argument("--used-file", help="file of the spare instances that a patch connected, one a line")
    args = parser.parse_args()

    result = Result()
    inputs = [args.def_file, args.floorplan] + args.lef + ([args.used_file] if args.used_file else [])
    missing = [path for path in inputs if not Path(path).exists()]
    if missing:
        print(f"FAIL  missing {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    masters = read_lefs(args.lef)
    plan = json.loads(Path(args.floorplan).read_text())
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    components = layout["components"]
    nets = layout["nets"]
    used = read_used(args)

    unknown = sorted({item[0] for item in components.values() if item[0] not in masters})
    if unknown:
        print(f"FAIL  no LEF view of {', '.join(unknown[:5])}")
        print("0 passed, 1 failed")
        return 1

    # Spare instances and their islands
    spares = {name: item for name, item in components.items() if name.startswith("spare_")}
    if not spares:
        result.check(ITEMS[0], False, f"no spare_* instance in {args.def_file}, so the layout has no islands")
        for item in ITEMS[1:]:
            result.check(item, False, "not judged without islands")
        print(f"{result.passed} passed, {result.failed} failed")
        return 1
    islands = defaultdict(list)
    unparsed = []
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            islands[(match.group(1), match.group(2))].append(name)
        else:
            unparsed.append(name)
    spare_area = sum(masters[item[0]]["width"] * masters[item[0]]["height"] for item in spares.values())
    unknown_used = sorted(used - set(spares))
    result.check(ITEMS[0], not unknown_used,
                 f"{len(spares)} cells of {spare_area:.0f} um2"
                 + (f"; the patch's list names {len(unknown_used)} instances that are no spares, such as {unknown_used[0]}"
                    if unknown_used else ""))
    result.check(ITEMS[1], not unparsed,
                 f"{len(unparsed)} names outside spare_COLUMN_ROW_*, such as {unparsed[0]}" if unparsed
                 else f"{len(islands)} islands named spare_COLUMN_ROW_*")

    # Standard-cell area: the core without macros and keep-outs, sampled at cell centres
    core = plan["core"]
    macro_boxes = {name: box_of(item, masters, dbu) for name, item in components.items()
                   if masters[item[0]]["class"] == "BLOCK"}
    blocked = list(macro_boxes.values()) + [tuple(item["box"]) for item in plan["keep_outs"]]
    points = []
    x = core[0] + SAMPLE_UM / 2
    while x < core[2]:
        across = [box for box in blocked if box[0] < x < box[2]]
        y = core[1] + SAMPLE_UM / 2
        while y < core[3]:
            if not any(box[1] < y < box[3] for box in across):
                points.append((x, y))
            y += SAMPLE_UM
        x += SAMPLE_UM
    cell_region_area = len(points) * SAMPLE_UM ** 2

    # Island count
    expected = args.islands if args.islands else cell_region_area / args.pitch ** 2
    if args.islands:
        count_ok = len(islands) == args.islands
        detail = f"{len(islands)} islands against {args.islands}"
    else:
        count_ok = abs(len(islands) - expected) <= args.count_tolerance * expected
        detail = (f"{len(islands)} islands against {expected:.0f} +/- {100 * args.count_tolerance:.0f}%, "
                  f"one per {args.pitch:.0f} um squared of {cell_region_area / 1e6:.3f} mm2 standard-cell area")
    result.check(ITEMS[2], count_ok, detail)

    # Kinds and counts
    wrong_mix = []
    for key, names in sorted(islands.items()):
        have = Counter(components[name][0] for name in names)
        if have != Counter(ISLAND_MIX):
            short = [f"{ISLAND_MIX[m] - have[m]} {m} missing" for m in ISLAND_MIX if have[m] < ISLAND_MIX[m]]
            extra = [f"{have[m] - ISLAND_MIX.get(m, 0)} {m} extra" for m in have if have[m] > ISLAND_MIX.get(m, 0)]
            wrong_mix.append(f"island {key[0]}_{key[1]}: {', '.join(short + extra)}")
    result.check(ITEMS[3], not wrong_mix, summary(wrong_mix) if wrong_mix
                 else f"every island {sum(ISLAND_MIX.values())} cells: " + ", ".join(f"{count} {master[7:]}" for master, count in ISLAND_MIX.items()))

    # Pin nets
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pin_net[(instance, pin)] = net

    def loads_besides(net, instance):
        return [connection for connection in nets.get(net, []) if connection[0] != instance] if net else []

    def direction(instance, pin):
        return masters[components[instance][0]]["pins"].get(pin) if instance != "PIN" else None

    def driver(net):
        """The instance output on a net, or else its port."""
        connections = nets.get(net, [])
        for instance, pin in connections:
            if instance != "PIN" and direction(instance, pin) == "OUTPUT":
                return instance, pin
        ports = [(instance, pin) for instance, pin in connections if instance == "PIN"]
        return ports[0] if ports else None

    def describe(instance, pin):
        net = pin_net.get((instance, pin))
        return f"{pin} on {net}" if net else f"{pin} open"

    # Clock roots: the core_clk port, and the axi_clk gate that drives s_axil_aclk through buffers
    def trace_root(net):
        """First driver that is no buffer, inverter or delay cell, the repeaters passed and their inversion."""
        repeaters = 0
        inverted = False
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None, repeaters, inverted
            instance, pin = source
            if instance == "PIN":
                return source, repeaters, inverted
            master = components[instance][0]
            if not CLOCK_REPEATER.match(master):
                return source, repeaters, inverted
            repeaters += 1
            inverted ^= master.startswith("sg13g2_inv")
            net = pin_net.get((instance, "A"))
        return None, repeaters, inverted

    roots = {("PIN", "core_clk"): "core_clk"}
    axi_net = layout["pins"].get("s_axil_aclk", {}).get("net")
    axi_source = trace_root(axi_net)[0] if axi_net else None
    if axi_source:
        roots[axi_source] = "axi_clk"

    # Ties and clocks, per island
    tie_nets = {}
    all_tie_nets = set()
    for key, names in islands.items():
        high = [pin_net.get((name, TIE_HIGH[1])) for name in names if components[name][0] == TIE_HIGH[0]]
        low = [pin_net.get((name, TIE_LOW[1])) for name in names if components[name][0] == TIE_LOW[0]]
        tie_nets[key] = {"high": high[0] if high else None, "low": low[0] if low else None}
        all_tie_nets |= {net for net in high + low if net}

    gate_faults = []
    flop_faults = []
    clock_faults = []
    used_faults = []
    island_clocks = {}
    for key, names in sorted(islands.items()):
        high, low = tie_nets[key]["high"], tie_nets[key]["low"]
        for name in sorted(names):
            master = components[name][0]
            if master in (TIE_HIGH[0], TIE_LOW[0]):
                continue
            pins = masters[master]["pins"]
            inputs = [pin for pin, way in pins.items() if way == "INPUT" and pin != "CLK"]
            outputs = [pin for pin, way in pins.items() if way == "OUTPUT"]
            loaded = [pin for pin in outputs if loads_besides(pin_net.get((name, pin)), name)]

            # A patch's spare drives a load, and an input that a constant
            # holds stays on its own island's tie net
            if name in used:
                foreign = [pin for pin in inputs if not pin_net.get((name, pin))
                           or (pin_net.get((name, pin)) in all_tie_nets and pin_net.get((name, pin)) not in (high, low))]
                if foreign or not loaded:
                    used_faults.append(f"{name} " + ("has " + ", ".join(foreign) + " open or on another island's tie net"
                                                     if foreign else "drives nothing"))
            elif master == SPARE_FLOP:
                wrong = [describe(name, pin) for pin in FLOP_LOW if not low or pin_net.get((name, pin)) != low]
                wrong += [describe(name, pin) for pin in FLOP_HIGH if not high or pin_net.get((name, pin)) != high]
                wrong += [f"{pin} drives a load" for pin in loaded]
                if wrong:
                    flop_faults.append(f"{name}: {', '.join(wrong)}")
            else:
                wrong = [describe(name, pin) for pin in inputs
                         if not pin_net.get((name, pin)) or pin_net.get((name, pin)) not in (high, low)]
                wrong += [f"{pin} drives a load" for pin in loaded]
                if wrong:
                    gate_faults.append(f"{name}: {', '.join(wrong)}")

            # Spare flops are sinks of the core_clk or axi_clk tree, never of a functional clock gate
            if master == SPARE_FLOP:
                clock_net = pin_net.get((name, "CLK"))
                source, repeaters, inverted = trace_root(clock_net) if clock_net else (None, 0, False)
                domain = roots.get(source)
                if domain is None or repeaters == 0 or inverted:
                    reason = ("no clock net" if not clock_net else
                              f"on {clock_net}, which no tree buffer drives" if domain and repeaters == 0 else
                              f"on {clock_net}, inverted" if domain else
                              f"on {clock_net}, from {source[0]} {source[1]}" if source else f"on {clock_net}, undriven")
                    clock_faults.append(f"{name} {reason}")
                else:
                    island_clocks.setdefault(key, set()).add(domain)

    flop_names = {name for name, item in spares.items() if item[0] == SPARE_FLOP}
    gate_names = {name for name, item in spares.items() if item[0] not in (TIE_HIGH[0], TIE_LOW[0], SPARE_FLOP)}
    result.check(ITEMS[4], not gate_faults, summary(gate_faults) if gate_faults else
                 f"{len(gate_names - used)} unused gates with inputs on their island's tie nets and outputs open")
    result.check(ITEMS[5], not flop_faults, summary(flop_faults) if flop_faults else
                 f"{len(flop_names - used)} unused flops with D, SCD and SCE low, RESET_B high and Q open")
    domains = Counter(domain for clocks in island_clocks.values() for domain in clocks)
    result.check(ITEMS[6], not clock_faults and bool(axi_source),
                 summary(clock_faults) if clock_faults else
                 ("no axi_clk root found behind s_axil_aclk" if not axi_source else
                  f"{len(flop_names)} flops on tree nets, islands on core_clk {domains['core_clk']}, on axi_clk {domains['axi_clk']}"))
    if used or args.used_file:
        result.check("patch's spares connected", not used_faults,
                     summary(used_faults) if used_faults else f"{len(used)} spares with an output loaded and no input open")

    # Island places
    centers = {}
    extents = {}
    for key, names in islands.items():
        boxes = [box_of(components[name], masters, dbu) for name in names]
        left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
        right, top = max(b[2] for b in boxes), max(b[3] for b in boxes)
        centers[key] = ((left + right) / 2, (bottom + top) / 2)
        extents[key] = (right - left, top - bottom)

    # Clock by place: the islands within the reach of the axi_clk registers'
    # middle hold a flop on each clock, every other island two on core_clk,
    # with half a pitch either way
    axi_places = []
    for instance, item in components.items():
        if instance.startswith("spare_") or not masters.get(item[0], {}).get("pins", {}).get("CLK"):
            continue
        clock_net = pin_net.get((instance, "CLK"))
        if clock_net and roots.get(trace_root(clock_net)[0]) == "axi_clk":
            axi_places.append(box_of(item, masters, dbu)[:2])
    misplaced = []
    if axi_places:
        middle = (statistics.median(p[0] for p in axi_places), statistics.median(p[1] for p in axi_places))
        for key, clocks in sorted(island_clocks.items()):
            distance = abs(centers[key][0] - middle[0]) + abs(centers[key][1] - middle[1])
            if "axi_clk" in clocks and (distance > args.axi_reach + args.pitch / 2 or "core_clk" not in clocks):
                misplaced.append(f"island {key[0]}_{key[1]} on {'+'.join(sorted(clocks))} {distance:.0f} um from the axi_clk registers")
            if "axi_clk" not in clocks and distance < args.axi_reach - args.pitch / 2:
                misplaced.append(f"island {key[0]}_{key[1]} on core_clk alone {distance:.0f} um from the axi_clk registers")
    result.check(ITEMS[7], bool(axi_places) and not misplaced,
                 "no register on axi_clk found" if not axi_places else summary(misplaced) if misplaced else
                 f"a flop on each clock within {args.axi_reach:.0f} um of the {len(axi_places)} axi_clk registers' middle "
                 f"({middle[0]:.0f}, {middle[1]:.0f}), core_clk alone elsewhere, +/- {args.pitch / 2:.0f} um")

    # Tie nets reach their own island alone
    foreign = []
    for key, ties in sorted(tie_nets.items()):
        if not ties["high"] or not ties["low"]:
            foreign.append(f"island {key[0]}_{key[1]} has no {'high' if not ties['high'] else 'low'} tie net")
            continue
        own = set(islands[key])
        for net in (ties["high"], ties["low"]):
            strangers = [instance for instance, pin in nets[net] if instance not in own]
            if strangers:
                foreign.append(f"{net} reaches {strangers[0]}" + (f" and {len(strangers) - 1} more" if len(strangers) > 1 else ""))
    result.check(ITEMS[8], not foreign, summary(foreign) if foreign else f"{2 * len(tie_nets)} tie nets")

    # Pitch
    keys = sorted(centers)
    nearest = {}
    for key in keys:
        others = [math.dist(centers[key], centers[other]) for other in keys if other != key]
        nearest[key] = min(others) if others else math.inf
    values = sorted(nearest.values())
    median = statistics.median(values) if values else math.inf
    outliers = [f"island {key[0]}_{key[1]} {distance:.0f} um" for key, distance in sorted(nearest.items(), key=lambda item: item[1])
                if distance > 1.5 * args.pitch]
    pitch_ok = abs(median - args.pitch) <= args.pitch_tolerance * args.pitch and not outliers
    result.check(ITEMS[9], pitch_ok,
                 f"nearest island {values[0]:.0f} to {values[-1]:.0f} um, median {median:.0f} um against {args.pitch:.0f} um "
                 f"+/- {100 * args.pitch_tolerance:.0f}%, none more than one and a half pitches from its nearest "
                 f"(the channels' islands stand closer); "
                 f"islands up to {max(w for w, h in extents.values()):.0f} by {max(h for w, h in extents.values()):.0f} um"
                 + (f"; outside: {summary(outliers)}" if outliers else ""))

    # Mouths, macros and keep-outs
    zones = [(f"mouth {zone['name']}", tuple(zone["box"])) for zone in plan["mouth_zones"]]
    zones += [(f"macro {name}", box) for name, box in macro_boxes.items()]
    zones += [(f"keep-out of {item['macro']} {item['side']}", tuple(item["box"])) for item in plan["keep_outs"]]
    intruders = defaultdict(int)
    for name, item in sorted(spares.items()):
        island = "island " + "_".join(SPARE_NAME.match(name).groups()[:2]) if SPARE_NAME.match(name) else name
        if item[1] == "UNPLACED":
            intruders[f"{island} unplaced"] += 1
            continue
        box = box_of(item, masters, dbu)
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            intruders[f"{island} outside the core"] += 1
        for label, zone in zones:
            if overlaps(box, zone):
                intruders[f"{island} on {label}"] += 1
                break
    faults = [f"{place} ({count} cells)" for place, count in intruders.items()]
    result.check(ITEMS[10], not faults, summary(faults) if faults else
                 f"{len(plan['mouth_zones'])} mouths, {len(macro_boxes)} macros, {len(plan['keep_outs'])} keep-outs")

    # Reach
    farthest = 0.0
    farthest_point = None
    sites = [centers[key] for key in keys]
    for px, py in points:
        distance = min((px - sx) ** 2 + (py - sy) ** 2 for sx, sy in sites)
        if distance > farthest:
            farthest = distance
            farthest_point = (px, py)
    farthest = math.sqrt(farthest)
    result.check(ITEMS[11], farthest <= args.max_reach,
                 f"farthest standard-cell point ({farthest_point[0]:.0f}, {farthest_point[1]:.0f}) is {farthest:.0f} um "
                 f"from its nearest island, sampled every {SAMPLE_UM:.0f} um (at most {args.max_reach:.0f} um)")

    # Share
    cell_area = sum(masters[item[0]]["width"] * masters[item[0]]["height"] for item in components.values()
                    if masters[item[0]]["class"] == "CORE" and not item[0].startswith(("sg13g2_fill", "sg13g2_decap")))
    share = spare_area / cell_area
    low, high = args.share
    result.check(ITEMS[12], low <= share <= high,
                 f"{100 * share:.2f}% ({spare_area / 1e6:.4f} of {cell_area / 1e6:.4f} mm2 placed standard cells) "
                 f"against {100 * low:.0f} to {100 * high:.0f}%")

    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
