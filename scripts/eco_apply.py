#!/usr/bin/env python3
"""A patch description applied to the text of a flat netlist, its gates and flops as new spare-like instances."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_logic as logic  # noqa: E402

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def spelled(net, ports=()):
    """A net as Verilog writes it: plain, a port's bit, or escaped."""
    if SIMPLE.fullmatch(net) or net in ports:
        return net
    return f"\\{net} "


def clock_net(netlist, sibling, domain):
    """The ungated clock net of a domain next to a register: ahead of the sibling's own clock gates."""
    cell, pins = netlist.instances[sibling]
    clock = pins[cell.clocked_on]
    gates, _root = netlist.clock_path(clock)
    # axi_clk is the divider gate's output, so its registers keep that first gate.
    kept = 1 if domain == "axi_clk" else 0
    if len(gates) <= kept:
        return clock
    gate_cell, gate_pins = netlist.instances[gates[kept]]
    return gate_pins[gate_cell.pin_with("clock_gate_clock_pin")]


def apply(patch, netlist, text, prefix):
    ports = set(netlist.inputs) | set(netlist.outputs)
    statements = {}
    for match in logic.INSTANCE.finditer(text):
        if match.group(1) in logic.KEYWORDS:
            continue
        statements[logic.net_name(match.group(2))] = match

    # Rewires, each checked against the net it replaces
    edits = {}
    for rewire in patch["rewires"]:
        name, pin = rewire["inst"], rewire["pin"]
        if name not in statements:
            raise SystemExit(f"rewire: no instance {name}")
        cell, pins = netlist.instances[name]
        if pins.get(pin) != rewire["from"]:
            raise SystemExit(f"rewire: {name}/{pin} is on {pins.get(pin)}, not {rewire['from']}")
        match = statements[name]
        body = edits.get(name, match.group(0))
        connection = re.compile(r"\.(" + re.escape(pin) + r")\s*\(\s*[^()]*?\s*\)")
        body, count = connection.subn(lambda m: f".{pin}({spelled(rewire['to'], ports)})", body)
        if count != 1:
            raise SystemExit(f"rewire: {name}/{pin} found {count} times")
        edits[name] = body

    # Gates and flops as new instances
    added = []
    lo, hi = f"{prefix}lo", f"{prefix}hi"
    added.append(f" sg13g2_tielo {prefix}tielo (.L_LO({lo}));")
    added.append(f" sg13g2_tiehi {prefix}tiehi (.L_HI({hi}));")
    for gate in patch["gates"]:
        connections = ", ".join(f".{pin}({spelled(net, ports)})" for pin, net in gate["pins"].items())
        added.append(f" {gate['cell']} {prefix}{gate['name']} ({connections});")
    for index, flop in enumerate(patch["flops"]):
        sibling = flop["sibling"]
        clock = clock_net(netlist, sibling, flop["clock"])
        reset = hi
        if flop.get("reset_from"):
            reset = netlist.instances[flop["reset_from"]][1]["RESET_B"]
        pins = {"D": flop["pins"]["D"], "Q": flop["pins"]["Q"], "CLK": clock, "RESET_B": reset, "SCD": lo, "SCE": lo}
        connections = ", ".join(f".{pin}({spelled(net, ports)})" for pin, net in pins.items())
        added.append(f" {flop['cell']} {prefix}flop_{index} ({connections});")

    # New text: declarations after the ports, edited statements in place, new instances at the end
    pieces = []
    position = 0
    for name, match in sorted(statements.items(), key=lambda item: item[1].start()):
        if name in edits:
            pieces.append(text[position:match.start()])
            pieces.append(edits[name])
            position = match.end()
    pieces.append(text[position:])
    result = "".join(pieces)
    declarations = "".join(f" wire {spelled(net)};\n" for net in patch["new_nets"] + [lo, hi])
    first = min(match.start() for match in statements.values())
    line_start = result.rfind("\n", 0, first) + 1
    result = result[:line_start] + declarations + result[line_start:]
    end = result.rindex("endmodule")
    result = result[:end] + "\n".join(added) + "\n" + result[end:]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="spare_eco_")
    args = parser.parse_args()
    patch = json.loads(Path(args.patch).read_text())
    library = logic.read_liberty(args.liberty)
    netlist = logic.Netlist(args.netlist, library)
    text = Path(args.netlist).read_text()
    Path(args.output).write_text(apply(patch, netlist, text, args.prefix))
    print(f"{args.output}: {len(patch['gates'])} gates, {len(patch['flops'])} flops, {len(patch['rewires'])} rewires")


if __name__ == "__main__":
    main()
