#!/usr/bin/env python3
"""Macro places, supply shapes and scan chain order of two layouts' DEF files, which an ECO must keep."""

import argparse
import hashlib
import re
import sys

# Cells that a chain may pass on its way from one flop to the next, by their input and output pin
REPEATERS = [(re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X"),
             (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y")]
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
GATE_REPEATER = re.compile(r"^sg13g2_(and2|or2)_\d+$")


def sections(path):
    """Yields (section, statement) for COMPONENTS, PINS, SPECIALNETS and NETS."""
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in wanted:
                    section = word
                continue
            if word == "END":
                section = None
                statement = []
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, "".join(statement)
                statement = []


def read_def(path, macro_masters):
    macros = {}
    masters = {}
    port_nets = {}
    supply = {}
    pins = {}
    for section, text in sections(path):
        if section == "COMPONENTS":
            fields = text.split()
            name, master = fields[1], fields[2]
            masters[name] = master
            if master in macro_masters:
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                macros[name] = (master, place.groups() if place else None)
        elif section == "PINS":
            found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            if found:
                port_nets[found.group(1)] = found.group(2)
        elif section == "SPECIALNETS":
            name = text.split()[1]
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                wiring = text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""
                shapes = [" ".join(part.split()) for part in re.split(r"\bNEW\b|\+ ROUTED", wiring) if part.strip()]
                supply[name] = shapes
        elif section == "NETS":
            head = re.split(r"\s\+\s", text, maxsplit=1)[0]
            fields = head.split()
            name = fields[1]
            pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return macros, masters, port_nets, supply, pins


def scan_chains(masters, port_nets, pins):
    """Flop order of each chain, from scan_in[i] to scan_out[i]."""
    loads = {}
    net_of_output = {}
    for net, connections in pins.items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
    output_pins = {"Q", "X"} | {out for _, _, out in REPEATERS}
    net_of_input = {}
    for net, connections in pins.items():
        for inst, pin in connections:
            if inst != "PIN" and pin in output_pins:
                net_of_output[(inst, pin)] = net
            if inst != "PIN" and pin == "B":
                net_of_input[(inst, pin)] = net

    def repeater(inst):
        for pattern, input_pin, output_pin in REPEATERS:
            if pattern.match(masters.get(inst, "")):
                return input_pin, output_pin
        return None

    def next_stops(net):
        stops = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("port", pin))
                elif pin == "SCD" and SCAN_FLOP.match(masters.get(inst, "")):
                    stops.append(("flop", inst))
                else:
                    pins_of = repeater(inst)
                    if pins_of and pin == pins_of[0] and (inst, pins_of[1]) in net_of_output:
                        pending.append(net_of_output[(inst, pins_of[1])])
                    elif (GATE_REPEATER.match(masters.get(inst, "")) and pin == "A"
                          and (inst, "B") in net_of_input and net_of_input[(inst, "B")] == current
                          and (inst, "X") in net_of_output):
                        # An and2 or or2 with both inputs on one net, as a
                        # metal-only change uses for a repeater
                        pending.append(net_of_output[(inst, "X")])
        return stops

    chains = {}
    faults = []
    for port in sorted(p for p in port_nets if p.startswith("scan_in")):
        order = []
        stops = next_stops(port_nets[port])
        while True:
            if len(stops) != 1:
                faults.append(f"{port}: after {order[-1] if order else port}, {len(stops)} next stops {stops[:4]}")
                break
            kind, name = stops[0]
            if kind == "port":
                order.append(name)
                break
            if name in order:
                faults.append(f"{port}: loop at {name}")
                break
            order.append(name)
            stops = next_stops(net_of_output.get((name, "Q"), ""))
        chains[port] = order
    return chains, faults


def digest(shapes):
    return hashlib.sha256("\n".join(sorted(shapes)).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; their CLASS BLOCK macros are compared")
    parser.add_argument("--patched", action="store_true",
                        help="a metal-only patch, whose chains may hold spare_* flops that the start's do not")
    args = parser.parse_args()

    macro_masters = set()
    for lef in args.lef:
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.MULTILINE):
                macro_masters.add(name)
    if not macro_masters:
        print("FAIL  no macro of class BLOCK in the LEF files")
        return 1

    start = read_def(args.start, macro_masters)
    final = read_def(args.final, macro_masters)
    failures = []

    # Macros
    if not start[0]:
        failures.append("no macro in the start layout")
    for name, entry in start[0].items():
        if final[0].get(name) != entry:
            failures.append(f"macro {name}: {entry} became {final[0].get(name)}")
    for name in final[0]:
        if name not in start[0]:
            failures.append(f"macro {name} is new")
    print(f"macros: {len(start[0])} in the start, {len(final[0])} after")

    # Supply nets
    if not start[3]:
        failures.append("no supply net in the start layout")
    for name, shapes in start[3].items():
        after = final[3].get(name)
        if after is None:
            failures.append(f"supply net {name} is gone")
            continue
        print(f"supply net {name}: {len(shapes)} shapes in the start, {len(after)} after")
        if digest(shapes) != digest(after):
            lost = len(set(shapes) - set(after))
            gained = len(set(after) - set(shapes))
            failures.append(f"supply net {name}: {lost} shapes lost, {gained} new")
    for name in final[3]:
        if name not in start[3]:
            failures.append(f"supply net {name} is new")

    # Scan chains
    chains_start, faults_start = scan_chains(start[1], start[2], start[4])
    chains_final, faults_final = scan_chains(final[1], final[2], final[4])
    failures += [f"start {fault}" for fault in faults_start] + [f"after {fault}" for fault in faults_final]
    if not chains_start:
        failures.append("no scan chain in the start layout")
    # A patch stitches spare flops in, which leaves the start's order otherwise unchanged.
    inserted = []
    for port, order in chains_start.items():
        after = chains_final.get(port) or []
        added = [stop for stop in after if stop.startswith("spare_") and stop not in order]
        if args.patched:
            after = [stop for stop in after if stop not in added]
            inserted += added
        if after != order:
            failures.append(f"chain {port}: {len(order)} stops in the start, order differs after"
                            + (f" ({len(added)} spare flops inserted)" if added and not args.patched else ""))
    used_spares = {stop for order in chains_start.values() for stop in order if stop.startswith("spare_")}
    flops = sum(1 for name, master in start[1].items()
                if SCAN_FLOP.match(master) and (not name.startswith("spare_") or name in used_spares))
    on_chains = sum(len(order) - 1 for order in chains_start.values())
    if on_chains != flops:
        failures.append(f"{on_chains} of the start's {flops} scan flops outside the unused spares lie on the chains")
    lengths = sorted(len(order) - 1 for order in chains_start.values())
    print(f"scan chains: {len(chains_start)}, {lengths[0] if lengths else 0} to {lengths[-1] if lengths else 0} flops"
          + (f", {len(inserted)} spare flops inserted" + (f" ({', '.join(inserted)})" if inserted else "") if args.patched else ""))

    for failure in failures:
        print(f"FAIL  {failure}")
    print("frozen parts: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
