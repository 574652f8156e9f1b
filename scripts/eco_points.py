#!/usr/bin/env python3
"""Compare points that a functional change moves, found by simulating the frozen and the new netlist."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_logic as logic  # noqa: E402

CONSTANTS = {"scan_en": 0}
SCAN_PORTS = ("scan_out",)
# Spare flops of the layout hold no register of the design.
SPARE_PREFIX = "spare_"


class Points:
    """Both netlists simulated on one set of random words, with every compare point judged."""

    def __init__(self, frozen, changed, width=8192, seed=1, constants=CONSTANTS):
        self.frozen = frozen
        self.changed = changed
        self.width = width
        self.mask = (1 << width) - 1
        self.constants = constants
        keys = frozen.free_variables(constants) | changed.free_variables(constants)
        self.words = logic.random_words(keys, width, seed)
        self.frozen_values = frozen.simulate(self.words, width, constants)
        self.changed_values = changed.simulate(self.words, width, constants)
        self.rows = []
        self.judge()

    def differing(self, left, right):
        return bin(left ^ right).count("1")

    def enable(self, netlist, values, gates):
        word = self.mask
        for gate in gates:
            word &= logic.gate_enable(netlist, values, gate)
        return word

    def add(self, kind, name, change, detail=""):
        self.rows.append((kind, name, change, detail))

    def judge(self):
        frozen, changed = self.frozen, self.changed
        fv, cv = self.frozen_values, self.changed_values
        self.counts = {}

        # Registers by name
        self.new_registers = sorted(set(changed.registers) - set(frozen.registers))
        self.lost_registers = sorted(key for key in set(frozen.registers) - set(changed.registers)
                                     if not key.startswith(SPARE_PREFIX))
        self.changed_registers = []
        self.register_paths = {}
        common = sorted(set(frozen.registers) & set(changed.registers))
        self.counts["registers"] = len(common)
        for key in self.lost_registers:
            self.add("register", key, "missing", "in the frozen netlist only")
        for key in common:
            frozen_name, changed_name = frozen.registers[key], changed.registers[key]
            frozen_cell, frozen_pins = frozen.instances[frozen_name]
            changed_cell, changed_pins = changed.instances[changed_name]
            if frozen_cell.kind != changed_cell.kind:
                self.add("register", key, "kind", f"{frozen_cell.kind} against {changed_cell.kind}")
                continue
            if frozen_cell.kind == "latch":
                continue
            frozen_gates, frozen_root = frozen.clock_path(frozen_pins[frozen_cell.clocked_on])
            changed_gates, changed_root = changed.clock_path(changed_pins[changed_cell.clocked_on])
            self.register_paths[key] = (changed_gates, changed_root)
            frozen_next, frozen_clear = logic.next_state(frozen, fv, frozen_name, self.mask)
            changed_next, changed_clear = logic.next_state(changed, cv, changed_name, self.mask)
            if frozen_clear != changed_clear:
                self.add("register", key, "reset", f"{self.differing(frozen_clear, changed_clear)} words differ")
                self.changed_registers.append(key)
                continue
            if frozen_root != changed_root:
                self.add("register", key, "clock", f"root {frozen_root} against {changed_root}")
                self.changed_registers.append(key)
                continue
            if frozen_next == changed_next and frozen_gates == changed_gates:
                continue
            held = self.words[("register", key)]
            frozen_enable = self.enable(frozen, fv, frozen_gates)
            changed_enable = self.enable(changed, cv, changed_gates)
            frozen_effective = (frozen_enable & frozen_next) | (~frozen_enable & held & self.mask)
            changed_effective = (changed_enable & changed_next) | (~changed_enable & held & self.mask)
            # A register that synthesis gated otherwise is compared with its gates' enables.
            if frozen_gates != changed_gates and frozen_effective == changed_effective:
                self.add("register", key, "same", "clock gates differ, equal on every word with the gates' enables")
                continue
            self.changed_registers.append(key)
            self.add("register", key, "next_state",
                     f"{self.differing(frozen_next, changed_next)} of {self.width} words differ")
        for key in self.new_registers:
            name = changed.registers[key]
            cell, pins = changed.instances[name]
            gates, root = changed.clock_path(pins[cell.clocked_on])
            self.register_paths[key] = (gates, root)
            through = f" through {', '.join(gates)}" if gates else ""
            self.add("register", key, "new", f"{cell.name}, clock {root}{through}")

        # Clock gate enables
        frozen_gates = {name for name, (cell, _) in frozen.instances.items() if cell.kind == "gate"}
        changed_gates = {name for name, (cell, _) in changed.instances.items() if cell.kind == "gate"}
        self.counts["clock gates"] = len(frozen_gates & changed_gates)
        self.changed_gates = []
        for name in sorted(frozen_gates ^ changed_gates):
            self.add("gate", name, "missing", "in one netlist only")
            self.changed_gates.append(name)
        for name in sorted(frozen_gates & changed_gates):
            frozen_enable = logic.gate_enable(frozen, fv, name)
            changed_enable = logic.gate_enable(changed, cv, name)
            frozen_cell, frozen_pins = frozen.instances[name]
            changed_cell, changed_pins = changed.instances[name]
            frozen_path = frozen.clock_path(frozen_pins[frozen_cell.pin_with("clock_gate_clock_pin")])
            changed_path = changed.clock_path(changed_pins[changed_cell.pin_with("clock_gate_clock_pin")])
            if frozen_path != changed_path:
                self.add("gate", name, "clock", f"{frozen_path} against {changed_path}")
                self.changed_gates.append(name)
            elif frozen_enable != changed_enable:
                self.add("gate", name, "enable", f"{self.differing(frozen_enable, changed_enable)} of {self.width} words differ")
                self.changed_gates.append(name)

        # Macro inputs
        self.changed_macro_pins = []
        macro_pins = 0
        for name, (cell, pins) in changed.instances.items():
            if cell.kind != "macro":
                continue
            if name not in frozen.instances:
                self.add("macro", name, "missing", "in the new netlist only")
                continue
            frozen_pins = frozen.instances[name][1]
            for pin, net in pins.items():
                if cell.directions.get(pin.split("[")[0]) != "input":
                    continue
                macro_pins += 1
                if pin not in frozen_pins:
                    self.add("macro", f"{name}/{pin}", "missing", "unconnected in the frozen netlist")
                    self.changed_macro_pins.append((name, pin))
                elif fv[frozen.assigns.get(frozen_pins[pin], frozen_pins[pin])] != cv[changed.assigns.get(net, net)]:
                    self.add("macro", f"{name}/{pin}", "input", "")
                    self.changed_macro_pins.append((name, pin))
        self.counts["macro inputs"] = macro_pins

        # Outputs
        self.changed_outputs = []
        outputs = [port for port in changed.outputs if not port.startswith(SCAN_PORTS)]
        self.counts["outputs"] = len(outputs)
        for port in outputs:
            if port not in frozen.outputs:
                self.add("output", port, "missing", "in the new netlist only")
                self.changed_outputs.append(port)
            elif fv[port] != cv[port]:
                self.add("output", port, "value", f"{self.differing(fv[port], cv[port])} of {self.width} words differ")
                self.changed_outputs.append(port)

    def changed_count(self):
        return len([row for row in self.rows if row[2] != "same"])

    def report(self):
        lines = [f"frozen {self.frozen.path}", f"new {self.changed.path}",
                 f"words {self.width}, inputs held: " + ", ".join(f"{k}={v}" for k, v in self.constants.items()),
                 "compared: " + ", ".join(f"{count} {what}" for what, count in self.counts.items()),
                 f"changed points: {self.changed_count()}", ""]
        lines.append("kind\tname\tchange\tdetail")
        for row in self.rows:
            lines.append("\t".join(row))
        return "\n".join(lines) + "\n"


def read_pair(frozen_path, changed_path, liberty):
    library = logic.read_liberty(liberty)
    return logic.Netlist(frozen_path, library), logic.Netlist(changed_path, library), library


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--words", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    frozen, changed, _ = read_pair(args.frozen, args.new, args.liberty)
    points = Points(frozen, changed, args.words, args.seed)
    Path(args.out).write_text(points.report())
    print(f"{points.changed_count()} changed points of "
          + ", ".join(f"{count} {what}" for what, count in points.counts.items()) + f"; report {args.out}")


if __name__ == "__main__":
    main()
