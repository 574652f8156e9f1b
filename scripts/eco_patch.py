#!/usr/bin/env python3
"""Patch of a functional change for spare cells, from the new netlist's cones of the changed points."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_points  # noqa: E402
import netlist_logic as logic  # noqa: E402

ISLAND_KINDS = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_xor2_1",
                "sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_buf_2", "sg13g2_tiehi", "sg13g2_tielo"]
SPARE_FLOP = "sg13g2_sdfrbpq_1"
# Below this many ones or zeros in its word a net is too rare to be matched on its word alone.
RARE = 32
# Largest support that is enumerated in full to prove a match
EXHAUSTIVE = 20
# Most inputs of a point's function read off the words
MOST_INPUTS = 8


class Patch:
    def __init__(self, points, domains, prefix="eco_v2_", checks=()):
        self.points = points
        # Word sets of other seeds, on which every function read off the words is tried before it is kept
        self.checks = list(checks)
        self.check_words = [{} for _ in self.checks]
        self.frozen = points.frozen
        self.changed = points.changed
        self.domains = domains
        self.prefix = prefix
        self.gates = []
        self.flops = []
        self.rewires = []
        self.new_nets = []
        self.memo = {}
        self.cuts = Counter()
        self.mask = points.mask
        self.library = points.frozen.library
        self.patch_words = {}
        self.rectified = []
        self.unproved = []
        self.flop_nets = {}
        self.index_words()

    # Words of the frozen netlist's nets, for cuts
    def index_words(self):
        frozen = self.frozen
        self.by_word = {}
        for net, word in self.points.frozen_values.items():
            if net in ("1'b0", "1'b1") or word in (0, self.mask):
                continue
            if net not in frozen.drivers and net not in frozen.inputs:
                continue
            self.by_word.setdefault(word, []).append(net)
        for word, nets in self.by_word.items():
            nets.sort(key=self.preference)

    def preference(self, net):
        """Nets of logic first, then register outputs, then ports; hold delay cells last."""
        driver = self.frozen.drivers.get(net)
        if driver is None:
            return (3, net)
        cell = self.frozen.instances[driver[0]][0]
        if cell.name.startswith("sg13g2_dlygate"):
            return (2, net)
        return (0 if cell.kind == "logic" else 1, net)

    def new_net(self, hint=None):
        if hint:
            net = self.prefix + re.sub(r"\W", "_", hint)
        else:
            net = f"{self.prefix}n{len(self.new_nets) + 1}"
        self.new_nets.append(net)
        return net

    def add_gate(self, cell, pins):
        if cell not in ISLAND_KINDS:
            raise SystemExit(f"patch needs {cell}, which no spare island holds")
        name = f"g{len(self.gates) + 1}"
        self.gates.append({"name": name, "cell": cell, "pins": pins})
        for pin, (function, names) in self.library[cell].evaluate.items():
            self.patch_words[pins[pin]] = function(self.mask, *[self.word(pins[n]) for n in names])
            for index, check in enumerate(self.checks):
                self.check_words[index][pins[pin]] = function(check.mask, *[self.check_word(index, pins[n]) for n in names])
        return name

    def check_word(self, index, net):
        if net in self.check_words[index]:
            return self.check_words[index][net]
        return self.checks[index].frozen_values[self.frozen.assigns.get(net, net)]

    def word(self, net):
        if net in self.patch_words:
            return self.patch_words[net]
        return self.points.frozen_values[self.frozen.assigns.get(net, net)]

    def outputs_of(self, gate):
        cell = self.library[gate["cell"]]
        return [net for pin, net in gate["pins"].items() if cell.directions.get(pin) == "output"]

    def trial(self, net):
        """Gates that the cone of a net would add, and the frozen nets and flop outputs that it would read."""
        state = (len(self.gates), len(self.new_nets), dict(self.memo), Counter(self.cuts))
        result = self.net_for(net)
        added = self.gates[state[0]:]
        made = {output for gate in added for output in self.outputs_of(gate)}
        leaves = {result} - made
        for gate in added:
            cell = self.library[gate["cell"]]
            leaves |= {n for pin, n in gate["pins"].items() if cell.directions.get(pin) == "input" and n not in made}
        # Words of the trial's nets stay: new gates write theirs again, and flop outputs keep their names.
        del self.gates[state[0]:]
        del self.new_nets[state[1]:]
        self.memo, self.cuts = state[2], state[3]
        return len(added), leaves

    # Supports and cones, for a match proved by enumeration
    def cone_keys(self, netlist, net, limit):
        """Free variables under a net and the logic cells between, or None past the limit."""
        keys = set()
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            net = netlist.assigns.get(net, net)
            if net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            if net in self.points.constants:
                continue
            key = netlist.source(net)
            if key is not None:
                keys.add(key)
                if len(keys) > limit:
                    return None
                continue
            name, _pin = netlist.drivers[net]
            cells.add(name)
            cell, pins = netlist.instances[name]
            for pin, input_net in pins.items():
                if cell.directions.get(pin) == "input":
                    stack.append(input_net)
        return keys, cells

    def cone_word(self, netlist, net, cells, words, width):
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for constant, value in self.points.constants.items():
            values[constant] = mask if value else 0

        def value(net):
            net = netlist.assigns.get(net, net)
            if net in values:
                return values[net]
            key = netlist.source(net)
            return words[key]

        position = netlist.positions()
        for name in sorted(cells, key=position.__getitem__):
            cell, pins = netlist.instances[name]
            for pin, (function, names) in cell.evaluate.items():
                if pin in pins:
                    values[pins[pin]] = function(mask, *[value(pins[n]) for n in names])
        return value(net)

    def proved_equal(self, changed_net, frozen_net, inverted):
        """Both nets enumerated over every value of their joint support, where it is small."""
        left = self.cone_keys(self.changed, changed_net, EXHAUSTIVE)
        right = self.cone_keys(self.frozen, frozen_net, EXHAUSTIVE)
        if left is None or right is None:
            return None
        keys = sorted(left[0] | right[0])
        if len(keys) > EXHAUSTIVE:
            return None
        width, words = enumeration(keys)
        left_word = self.cone_word(self.changed, changed_net, left[1], words, width)
        right_word = self.cone_word(self.frozen, frozen_net, right[1], words, width)
        if inverted:
            right_word ^= (1 << width) - 1
        return left_word == right_word

    def match(self, net):
        """A frozen net equal to a new one, or its complement; with how the match is known."""
        word = self.points.changed_values[self.changed.assigns.get(net, net)]
        ones = bin(word).count("1")
        rare = min(ones, self.points.width - ones) < RARE
        for inverted, candidate_word in ((False, word), (True, word ^ self.mask)):
            for candidate in self.by_word.get(candidate_word, [])[:8]:
                proof = self.proved_equal(net, candidate, inverted)
                if proof is True:
                    return candidate, inverted, "enumerated"
                if proof is None and not rare:
                    return candidate, inverted, "words"
        return None

    # The new netlist's cone of a net, as patch nets
    def net_for(self, net):
        changed = self.changed
        net = changed.assigns.get(net, net)
        if net in self.memo:
            return self.memo[net]
        key = changed.source(net)
        if key is not None and key[0] == "register":
            if key[1] in self.frozen.registers:
                frozen_name = self.frozen.registers[key[1]]
                result = self.frozen.instances[frozen_name][1]["Q"]
                self.cuts["register output"] += 1
            else:
                result = self.flop_output(key[1])
            self.memo[net] = result
            return result
        if key is not None and key[0] == "input" and net in self.frozen.inputs:
            self.memo[net] = net
            self.cuts["input"] += 1
            return net
        if key is not None:
            raise SystemExit(f"cone reaches {key}, which the patch cannot take")
        found = self.match(net)
        if found:
            candidate, inverted, how = found
            self.cuts[how] += 1
            if inverted:
                output = self.new_net()
                self.add_gate("sg13g2_inv_1", {"A": candidate, "Y": output})
                candidate = output
            self.memo[net] = candidate
            return candidate
        name, _pin = changed.drivers[net]
        cell, pins = changed.instances[name]
        if cell.name.startswith("sg13g2_buf"):
            result = self.net_for(pins["A"])
            self.memo[net] = result
            return result
        inputs = {pin: self.net_for(input_net) for pin, input_net in pins.items()
                  if cell.directions.get(pin) == "input"}
        output_pin = next(pin for pin in pins if cell.directions.get(pin) == "output")
        output = self.new_net()
        self.add_gate(cell.name, {**inputs, output_pin: output})
        self.memo[net] = output
        return output

    def flop_output(self, key):
        net = self.new_net(key)
        self.flop_nets[key] = net
        self.patch_words[net] = self.points.words[("register", key)]
        for index, check in enumerate(self.checks):
            self.check_words[index][net] = check.words[("register", key)]
        return net

    # A point as a small function of its old net and the leaves of its new cone
    def rectify(self, target, old=None):
        """The patch net for a new netlist's net: its cone, or a function of at most MOST_INPUTS nets (the old
        net first) read off the words and built as a sum or product of terms, whichever takes fewer gates."""
        target = self.changed.assigns.get(target, target)
        if target in self.memo:
            return self.memo[target]
        cone_cost, leaves = self.trial(target)
        wanted = self.points.changed_values[target]
        chosen = [old] if old else []
        candidates = sorted(leaves - set(chosen))
        conflicts = self.conflicts([self.word(net) for net in chosen], wanted)

        # Inputs added one or two at a time, whichever leaves fewer conflicts, then those not needed dropped
        while conflicts and len(chosen) < MOST_INPUTS and candidates:
            options = [[net] for net in candidates]
            if len(candidates) <= 48 and len(chosen) + 2 <= MOST_INPUTS:
                options += [[first, second] for index, first in enumerate(candidates) for second in candidates[index + 1:]]
            scored = [(self.conflicts([self.word(n) for n in chosen + option], wanted), len(option), option)
                      for option in options]
            conflicts, _size, option = min(scored)
            chosen += option
            candidates = [net for net in candidates if net not in option]
        if conflicts:
            return self.net_for(target)
        for net in list(chosen):
            rest = [n for n in chosen if n != net]
            if rest and self.conflicts([self.word(n) for n in rest], wanted) == 0:
                chosen = rest
        table = self.table([self.word(net) for net in chosen], wanted)
        plans = [plan for plan in (plan_sum(table, len(chosen)), plan_product(table, len(chosen))) if plan is not None]
        if not plans:
            return self.net_for(target)
        plan = min(plans, key=len)
        if len(plan) >= cone_cost:
            return self.net_for(target)
        state = (len(self.gates), len(self.new_nets))
        output = self.build_plan(plan, chosen)
        wrong = [index for index, check in enumerate(self.checks)
                 if self.check_word(index, output) != check.changed_values[target]]
        exact = None if wrong else self.enumerated(target, chosen, plan)
        if wrong or exact is False:
            del self.gates[state[0]:]
            del self.new_nets[state[1]:]
            self.unproved.append((target, chosen, "by enumeration" if exact is False else "on other words"))
            return self.net_for(target)
        self.cuts["function enumerated" if exact else "function on words"] += 1
        self.memo[target] = output
        self.rectified.append((target, chosen, len(plan), cone_cost))
        return output

    def enumerated(self, target, chosen, plan):
        """The function against the new net over every value of their joint support, where it is small."""
        target_cone = self.cone_keys(self.changed, target, EXHAUSTIVE)
        if target_cone is None:
            return None
        keys = set(target_cone[0])
        cones = []
        flops = {net: key for key, net in self.flop_nets.items()}
        for net in chosen:
            if net in flops:
                keys.add(("register", flops[net]))
                cones.append(("flop", ("register", flops[net])))
                continue
            if net in self.patch_words and net not in self.points.frozen_values:
                return None
            cone = self.cone_keys(self.frozen, net, EXHAUSTIVE)
            if cone is None:
                return None
            keys |= cone[0]
            cones.append(("net", cone[1]))
        if len(keys) > EXHAUSTIVE:
            return None
        width, words = enumeration(sorted(keys))
        mask = (1 << width) - 1
        values = {}
        for index, (net, (kind, detail)) in enumerate(zip(chosen, cones)):
            values[("input", index)] = words[detail] if kind == "flop" else self.cone_word(self.frozen, net, detail, words, width)
        for cell, pins, result in plan:
            function, names = self.library[cell].evaluate[result[0]]
            values[result[1]] = function(mask, *[values[pins[n]] for n in names])
        return values[plan.result] == self.cone_word(self.changed, target, target_cone[1], words, width)

    def groups(self, words):
        groups = [((), self.mask)]
        for word in words:
            split = []
            for pattern, members in groups:
                for bit, part in ((0, members & ~word & self.mask), (1, members & word)):
                    if part:
                        split.append((pattern + (bit,), part))
            groups = split
        return groups

    def conflicts(self, words, wanted):
        count = 0
        for _pattern, members in self.groups(words):
            if members & wanted and members & ~wanted & self.mask:
                count += bin(members).count("1")
        return count

    def table(self, words, wanted):
        """Each seen input pattern (first input as the lowest bit) with its value; the rest are free."""
        values = {}
        for pattern, members in self.groups(words):
            values[sum(bit << index for index, bit in enumerate(pattern))] = 1 if members & wanted else 0
        return values

    def build_plan(self, plan, inputs):
        nets = {("input", index): net for index, net in enumerate(inputs)}
        for cell, pins, result in plan:
            output = self.new_net()
            self.add_gate(cell, {pin: nets[source] for pin, source in pins.items()} | {result[0]: output})
            nets[result[1]] = output
        return nets[plan.result]

    # Compare points
    def build(self):
        points = self.points
        changed, frozen = self.changed, self.frozen
        for key in points.changed_registers:
            name = changed.registers[key]
            cell, pins = changed.instances[name]
            if cell.next_state != "D":
                raise SystemExit(f"{key}: {cell.name} is not a plain flop")
            frozen_name = frozen.registers[key]
            frozen_pins = frozen.instances[frozen_name][1]
            new = self.rectify(pins["D"], frozen_pins["D"])
            self.rewires.append({"inst": frozen_name, "pin": "D", "from": frozen_pins["D"], "to": new})
        for name in points.changed_gates:
            if name not in frozen.instances or name not in changed.instances:
                raise SystemExit(f"clock gate {name} is in one netlist only")
            cell, pins = changed.instances[name]
            frozen_cell, frozen_pins = frozen.instances[name]
            for role in ("clock_gate_test_pin",):
                pin = cell.pin_with(role)
                if points.frozen_values[frozen_pins[pin]] != points.changed_values[pins[pin]]:
                    raise SystemExit(f"clock gate {name}: its test pin changed")
            pin = cell.pin_with("clock_gate_enable_pin")
            new = self.rectify(pins[pin], frozen_pins[pin])
            self.rewires.append({"inst": name, "pin": pin, "from": frozen_pins[pin], "to": new})
        for port in points.changed_outputs:
            driver = frozen.drivers.get(frozen.assigns.get(port, port))
            if driver is None or not frozen.instances[driver[0]][0].name.startswith("sg13g2_buf"):
                raise SystemExit(f"output {port}: no buffer to rewire in the frozen netlist")
            buffer_pins = frozen.instances[driver[0]][1]
            new = self.net_for(changed.assigns.get(port, port))
            self.rewires.append({"inst": driver[0], "pin": "A", "from": buffer_pins["A"], "to": new})
        if points.changed_macro_pins:
            raise SystemExit("macro inputs changed: " + ", ".join(f"{n}/{p}" for n, p in points.changed_macro_pins))
        for key in points.new_registers:
            self.add_flop(key)

    def add_flop(self, key):
        changed, frozen = self.changed, self.frozen
        name = changed.registers[key]
        cell, pins = changed.instances[name]
        if cell.next_state != "D":
            raise SystemExit(f"{key}: {cell.name} is not a plain flop")
        gates, root = self.points.register_paths[key]
        domain = root
        held_gates = gates
        if gates and gates[0] in self.domains:
            domain = self.domains[gates[0]]
            held_gates = gates[1:]
        output = self.net_for(pins["Q"])
        data = self.rectify(pins["D"])

        # The spare has no clock gate, so a mux holds Q while the RTL's gate is shut.
        for gate in held_gates:
            gate_cell, gate_pins = changed.instances[gate]
            enable = self.net_for(gate_pins[gate_cell.pin_with("clock_gate_enable_pin")])
            test = self.net_for(gate_pins[gate_cell.pin_with("clock_gate_test_pin")])
            opened = self.new_net()
            self.add_gate("sg13g2_or2_1", {"A": enable, "B": test, "X": opened})
            held = self.new_net()
            self.add_gate("sg13g2_mux2_1", {"A0": output, "A1": data, "S": opened, "X": held})
            data = held
        sibling = self.sibling(key, gates, root)
        reset = self.reset_source(key, pins.get("RESET_B"), sibling)
        self.flops.append({"name": name, "cell": SPARE_FLOP, "pins": {"D": data, "Q": output},
                           "clock": domain, "reset_from": reset, "sibling": sibling,
                           "clock_gates": held_gates})

    def sibling(self, key, gates, root):
        """The frozen register nearest in name with the same clock gates."""
        frozen = self.frozen
        paths = self.points.register_paths
        best = None
        for other in frozen.registers:
            if other not in paths or paths[other] != (gates, root):
                continue
            common = len(_common_prefix(other, key))
            distance = 0
            index, other_index = re.search(r"\[(\d+)\]$", key), re.search(r"\[(\d+)\]$", other)
            if index and other_index:
                distance = abs(int(index.group(1)) - int(other_index.group(1)))
            score = (common, -distance, other)
            if best is None or score > best[0]:
                best = (score, other)
        if best is None:
            raise SystemExit(f"{key}: no frozen register on its clock")
        return frozen.registers[best[1]]

    def reset_source(self, key, net, sibling):
        """A frozen flop whose reset pin carries the new register's reset, or None for no reset."""
        changed, frozen = self.changed, self.frozen
        word = self.points.changed_values[changed.assigns.get(net, net)] if net else self.mask
        if word == self.mask:
            return None
        candidates = [sibling] + [frozen.registers[k] for k in sorted(frozen.registers)]
        for name in candidates:
            pins = frozen.instances[name][1]
            if "RESET_B" in pins and self.points.frozen_values[pins["RESET_B"]] == word:
                return name
        raise SystemExit(f"{key}: no frozen flop has its reset")

    def description(self, start):
        return {"start": start, "gates": self.gates,
                "flops": [{k: v for k, v in flop.items() if k != "clock_gates"} for flop in self.flops],
                "rewires": self.rewires, "new_nets": self.new_nets}

    def summary(self):
        kinds = Counter(gate["cell"] for gate in self.gates)
        lines = [f"gates {len(self.gates)}: " + ", ".join(f"{cell} {count}" for cell, count in sorted(kinds.items())),
                 f"flops {len(self.flops)}: {SPARE_FLOP} {len(self.flops)}",
                 f"rewires {len(self.rewires)}, new nets {len(self.new_nets)}",
                 "cuts: " + ", ".join(f"{count} by {how}" for how, count in sorted(self.cuts.items()))]
        for target, inputs, gates, cone in self.rectified:
            lines.append(f"point {target}: {gates} gates on {', '.join(inputs)} in place of a cone of {cone}")
        for target, inputs, how in self.unproved:
            lines.append(f"point {target}: its function of {', '.join(inputs)} failed {how}, so the cone stands")
        for flop in self.flops:
            gates = f", held by a mux while {' and '.join(flop['clock_gates'])} is shut" if flop["clock_gates"] else ""
            lines.append(f"flop {flop['name']}: {flop['clock']}{gates}, sibling {flop['sibling']}, "
                         f"reset from {flop['reset_from']}")
        for rewire in self.rewires:
            lines.append(f"rewire {rewire['inst']}/{rewire['pin']}: {rewire['from']} -> {rewire['to']}")
        return "\n".join(lines) + "\n"


def enumeration(keys):
    """Words that take every value of the keys together, one bit for each."""
    width = 1 << len(keys)
    words = {}
    for index, key in enumerate(keys):
        period = 1 << index
        word = 0
        for start in range(0, width, 2 * period):
            word |= ((1 << period) - 1) << (start + period)
        words[key] = word
    return width, words


# Two-level logic for a small table, as plans of island gates: (cell, {pin: source}, (output pin, name))
def prime_implicants(ones, free, size):
    current = {(value, 0) for value in ones | free}
    primes = set()
    while current:
        merged = set()
        used = set()
        for value, dashes in current:
            for index in range(size):
                bit = 1 << index
                if not dashes & bit and not value & bit and (value | bit, dashes) in current:
                    merged.add((value, dashes | bit))
                    used |= {(value, dashes), (value | bit, dashes)}
        primes |= current - used
        current = merged
    return primes


def cover(ones, free, size):
    """A small set of terms (value, dashes) that covers every one and no zero."""
    primes = prime_implicants(ones, free, size)

    def covered(term, minterm):
        value, dashes = term
        return (minterm & ~dashes) == value

    left = set(ones)
    chosen = []
    while left:
        term = max(sorted(primes), key=lambda t: (len([m for m in left if covered(t, m)]),
                                                   bin(t[1]).count("1")))
        chosen.append(term)
        left = {m for m in left if not covered(term, m)}
    return [[(index, value >> index & 1) for index in range(size) if not dashes >> index & 1]
            for value, dashes in chosen]


class Plan(list):
    def __init__(self):
        super().__init__()
        self.count = 0
        self.inverted = {}
        self.result = None

    def gate(self, cell, pins, output_pin):
        self.count += 1
        name = ("node", self.count)
        self.append((cell, pins, (output_pin, name)))
        return name

    def inverse(self, index):
        if index not in self.inverted:
            self.inverted[index] = self.gate("sg13g2_inv_1", {"A": ("input", index)}, "Y")
        return self.inverted[index]

    def chain(self, cell, output_pin, signals):
        signal = signals[0]
        for other in signals[1:]:
            signal = self.gate(cell, {"A": signal, "B": other}, output_pin)
        return signal


def plan_terms(terms, positive_pair, negative_pair, join):
    """Terms of literals, each joined by one operator and the terms by another; a pair of negative literals
    takes one gate (nor2 for a product, nand2 for a sum)."""
    plan = Plan()
    signals = []
    for literals in terms:
        positive = [("input", index) for index, bit in literals if bit]
        negative = [index for index, bit in literals if not bit]
        parts = list(positive)
        while len(negative) >= 2:
            first, second = negative.pop(), negative.pop()
            parts.append(plan.gate(negative_pair, {"A": ("input", first), "B": ("input", second)}, "Y"))
        if negative:
            parts.append(plan.inverse(negative.pop()))
        signals.append(plan.chain(positive_pair[0], positive_pair[1], parts))
    plan.result = plan.chain(join[0], join[1], signals)
    return plan


def plan_sum(table, size):
    ones = {pattern for pattern, value in table.items() if value}
    free = set(range(1 << size)) - set(table)
    if not ones or len(ones) + len(free) == 1 << size:
        return None
    terms = cover(ones, free, size)
    return plan_terms(terms, ("sg13g2_and2_1", "X"), "sg13g2_nor2_1", ("sg13g2_or2_1", "X"))


def plan_product(table, size):
    zeros = {pattern for pattern, value in table.items() if not value}
    free = set(range(1 << size)) - set(table)
    if not zeros or len(zeros) + len(free) == 1 << size:
        return None
    # Each term of the complement is a clause of the function with its literals negated.
    clauses = [[(index, 1 - bit) for index, bit in term] for term in cover(zeros, free, size)]
    return plan_terms(clauses, ("sg13g2_or2_1", "X"), "sg13g2_nand2_1", ("sg13g2_and2_1", "X"))


def _common_prefix(left, right):
    size = 0
    while size < min(len(left), len(right)) and left[size] == right[size]:
        size += 1
    return left[:size]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--domain", action="append", default=[], help="GATE=CLOCK: a clock gate whose output is a domain's root")
    parser.add_argument("--words", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--points")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args()
    domains = dict(item.split("=", 1) for item in args.domain)
    frozen, changed, _ = eco_points.read_pair(args.frozen, args.new, args.liberty)
    points = eco_points.Points(frozen, changed, args.words, args.seed)
    if args.points:
        Path(args.points).write_text(points.report())
    checks = [eco_points.Points(frozen, changed, args.words, args.seed + offset) for offset in (1, 2)]
    patch = Patch(points, domains, checks=checks)
    patch.build()
    Path(args.out).write_text(json.dumps(patch.description(str(Path(args.frozen).resolve())), indent=1) + "\n")
    summary = patch.summary()
    if args.summary:
        Path(args.summary).write_text(summary)
    print(summary, end="")


if __name__ == "__main__":
    main()
