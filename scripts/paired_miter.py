#!/usr/bin/env python3
"""Combinational miter of two flat netlists, with registers paired by name and macros compared at their pins."""

import argparse
import functools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_logic as logic  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("candidate")
parser.add_argument("output")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--clock", required=True)
parser.add_argument("--constant", action="append", default=[], help="INPUT=0|1")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--points", help="list of compare points, one a line")
args = parser.parse_args()

library = logic.read_liberty(args.liberty)
constants = {}
for item in args.constant:
    name, value = item.split("=")
    constants[name] = value
removed = set(args.remove_port)


def escaped(net):
    if net in ("1'b0", "1'b1"):
        return net
    return f"\\{net} "


liberty_texts = [open(path).read() for path in args.liberty]


@functools.cache
def preset_free(cell):
    """Flops with a preset would need a compare point of their own."""
    for text in liberty_texts:
        start = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell.name) + r"\"?\s*\)", text, re.M)
        if start:
            end = text.find("\n  cell (", start.end())
            block = text[start.end():end if end > 0 else len(text)]
            return not re.search(r"^\s*preset\s*:", block, re.M)
    return False


def verilog_function(text, pins, netlist, name):
    expression, names = logic.function_expression(text)
    missing = [pin for pin in names if pin not in pins]
    if missing:
        raise SystemExit(f"{netlist.path}: {name} leaves {' '.join(missing)} open")

    def replace(match):
        token = match.group(0)
        if token == "M":
            return "1'b1"
        return escaped(netlist.assigns.get(pins[token], pins[token]))
    return re.sub(r"\b[A-Za-z_]\w*\b", replace, expression)


def is_buffer(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    return cell.kind == "logic" and len(inputs) == 1 and list(cell.functions.values()) == [inputs[0]]


def cut(netlist, module):
    """The netlist as a module of logic alone: register outputs and macro outputs become inputs,
    next states, clears and macro inputs become outputs."""
    lines = []
    inputs = []
    outputs = []
    wires = set()
    gate_enables = {}

    def clock_enable(net, where):
        """The enable of a clock net as an expression: the product of its clock gates' enables."""
        terms = []
        seen = set()
        while True:
            net = netlist.assigns.get(net, net)
            if net in seen:
                raise SystemExit(f"{netlist.path}: clock loop at {net} ({where})")
            seen.add(net)
            if net == args.clock:
                return " & ".join(terms) if terms else "1'b1"
            driver = netlist.drivers.get(net)
            if driver is None:
                raise SystemExit(f"{netlist.path}: {where} is clocked by {net}, not by {args.clock}")
            name, _pin = driver
            cell, pins = netlist.instances[name]
            if cell.kind == "gate":
                if name not in gate_enables:
                    enable = [pins[cell.pin_with("clock_gate_enable_pin")]]
                    enable += [pins[pin] for pin, roles in cell.roles.items() if "clock_gate_test_pin" in roles]
                    wire = f"enable:{name}"
                    gate_enables[name] = wire
                    wires.add(wire)
                    lines.append(f"  assign {escaped(wire)} = {' | '.join(escaped(netlist.assigns.get(n, n)) for n in enable)};")
                terms.append(escaped(gate_enables[name]))
                net = pins[cell.pin_with("clock_gate_clock_pin")]
            elif is_buffer(cell):
                net = next(n for p, n in pins.items() if cell.directions.get(p) == "input")
            else:
                raise SystemExit(f"{netlist.path}: {where} is clocked through {cell.name} {name}")

    def clock_net(net):
        """True for a net that carries the clock, through buffers and clock gates."""
        while True:
            net = netlist.assigns.get(net, net)
            driver = netlist.drivers.get(net)
            if driver is None:
                return net == args.clock
            cell, pins = netlist.instances[driver[0]]
            if cell.kind == "gate":
                return True
            if not is_buffer(cell):
                return False
            net = next(n for p, n in pins.items() if cell.directions.get(p) == "input")

    # Ports of the block
    for net in netlist.inputs:
        base = net.split("[")[0]
        if net in constants or base in constants:
            value = constants.get(net, constants.get(base))
            wires.add(net)
            lines.append(f"  assign {escaped(net)} = 1'b{value};")
        elif net != args.clock:
            inputs.append(net)
    for net in netlist.outputs:
        if net.split("[")[0] in removed or net in removed:
            continue
        port = f"port:{net}"
        outputs.append(port)
        if clock_net(net):
            lines.append(f"  assign {escaped(port)} = {clock_enable(net, 'port ' + net)};")
        else:
            lines.append(f"  assign {escaped(port)} = {escaped(netlist.assigns.get(net, net))};")

    # Registers and macros
    for name, (cell, pins) in netlist.instances.items():
        kind = cell.kind
        if kind == "latch":
            raise SystemExit(f"{netlist.path}: latch {name} ({cell.name})")
        if kind == "flop":
            if not preset_free(cell):
                raise SystemExit(f"{netlist.path}: {cell.name} has a preset")
            key = logic.register_key(name)
            state = f"state:{key}"
            inputs.append(state)
            for pin, function in cell.functions.items():
                if cell.directions.get(pin) != "output" or pin not in pins:
                    continue
                if function == "IQ":
                    lines.append(f"  assign {escaped(pins[pin])} = {escaped(state)};")
                elif function == "IQN":
                    lines.append(f"  assign {escaped(pins[pin])} = ~{escaped(state)};")
                else:
                    raise SystemExit(f"{netlist.path}: {name}.{pin} has function {function}")
            clock_pin = cell.clocked_on
            if clock_pin not in pins:
                raise SystemExit(f"{netlist.path}: {name} has no clock ({cell.clocked_on})")
            enable = clock_enable(pins[clock_pin], name)
            next_value = verilog_function(cell.next_state, pins, netlist, name)
            outputs += [f"next:{key}", f"clear:{key}"]
            lines.append(f"  assign {escaped('next:' + key)} = ({enable}) ? ({next_value}) : {escaped(state)};")
            clear = verilog_function(cell.clear, pins, netlist, name) if cell.clear else "1'b0"
            lines.append(f"  assign {escaped('clear:' + key)} = {clear};")
        elif kind == "macro":
            for pin, net in sorted(pins.items()):
                point = f"box:{name}/{pin}"
                if cell.directions.get(pin.split("[")[0]) == "output":
                    inputs.append(point)
                    lines.append(f"  assign {escaped(net)} = {escaped(point)};")
                elif net not in ("1'b0", "1'b1") and clock_net(net):
                    outputs.append(point)
                    lines.append(f"  assign {escaped(point)} = {clock_enable(net, name + '/' + pin)};")
                else:
                    outputs.append(point)
                    lines.append(f"  assign {escaped(point)} = {escaped(netlist.assigns.get(net, net))};")
        elif kind == "gate":
            continue
        elif kind == "logic":
            connections = []
            for pin, net in pins.items():
                if cell.directions.get(pin) == "input" and net not in ("1'b0", "1'b1") and clock_net(net) \
                        and not is_buffer(cell):
                    raise SystemExit(f"{netlist.path}: clock net {net} reaches logic at {name}/{pin}")
                connections.append(f".{pin}({escaped(net)})")
            lines.append(f"  {cell.name} {escaped(name)} ({', '.join(connections)});")
        else:
            outputs_of_cell = [pin for pin, direction in cell.directions.items() if direction == "output"]
            if outputs_of_cell:
                raise SystemExit(f"{netlist.path}: {name} ({cell.name}) has outputs but no function")

    # Nets read but driven by nothing
    driven = set(netlist.drivers) | set(netlist.inputs) | set(netlist.assigns) | set(constants)
    undriven = sorted(net for net in netlist.loads if net not in driven and net not in ("1'b0", "1'b1"))
    if undriven:
        raise SystemExit(f"{netlist.path}: {len(undriven)} nets read but not driven, such as {' '.join(undriven[:5])}")

    for left, right in netlist.assigns.items():
        lines.append(f"  assign {escaped(left)} = {escaped(right)};")
    nets = set(netlist.drivers) | set(netlist.loads) | set(netlist.assigns) | set(netlist.inputs) | set(netlist.outputs)
    wires |= {net for net in nets if net not in ("1'b0", "1'b1")}
    wires -= set(inputs)
    header = [f"module {module} ("]
    header.append(",\n".join(f"  {escaped(port)}" for port in [args.clock] + inputs + outputs) + ");")
    header.append(f"  input {escaped(args.clock)};")
    header += [f"  input {escaped(port)};" for port in inputs]
    header += [f"  output {escaped(port)};" for port in outputs]
    header += [f"  wire {escaped(wire)};" for wire in sorted(wires)]
    return header + lines + ["endmodule", ""], inputs, outputs, len(netlist.registers), len(gate_enables)


reference = logic.Netlist(args.reference, library)
candidate = logic.Netlist(args.candidate, library)
reference_text, reference_inputs, reference_outputs, reference_registers, reference_gates = cut(reference, "reference")
candidate_text, candidate_inputs, candidate_outputs, candidate_registers, candidate_gates = cut(candidate, "candidate")

# Pairing
mismatch = False
for what, first, second in (("inputs", reference_inputs, candidate_inputs), ("outputs", reference_outputs, candidate_outputs)):
    only_reference = sorted(set(first) - set(second))
    only_candidate = sorted(set(second) - set(first))
    for side, names in (("reference", only_reference), ("candidate", only_candidate)):
        if names:
            mismatch = True
            print(f"{len(names)} {what} only in the {side}, such as {' '.join(names[:5])}")
if mismatch:
    raise SystemExit(1)

points = sorted(reference_outputs)
miter = ["module miter ("]
miter.append(",\n".join(f"  {escaped(port)}" for port in [args.clock] + sorted(reference_inputs))
             + ",\n" + ",\n".join(f"  {escaped('differs:' + point)}" for point in points) + ");")
miter.append(f"  input {escaped(args.clock)};")
miter += [f"  input {escaped(port)};" for port in sorted(reference_inputs)]
miter += [f"  output {escaped('differs:' + point)};" for point in points]
for side in ("reference", "candidate"):
    miter += [f"  wire {escaped(side + ':' + point)};" for point in points]
    connections = [f".{escaped(port)}({escaped(port)})" for port in [args.clock] + sorted(reference_inputs)]
    connections += [f".{escaped(point)}({escaped(side + ':' + point)})" for point in points]
    miter.append(f"  {side} {escaped('u_' + side)} (" + ", ".join(connections) + ");")
miter += [f"  assign {escaped('differs:' + point)} = {escaped('reference:' + point)} ^ {escaped('candidate:' + point)};"
          for point in points]
miter.append("endmodule")

Path(args.output).write_text("\n".join(reference_text + candidate_text + miter) + "\n")
if args.points:
    Path(args.points).write_text("\n".join(points) + "\n")
print(f"paired registers {reference_registers}, clock gates {reference_gates} and {candidate_gates}, "
      f"free inputs {len(reference_inputs)}, compare points {len(points)}")
