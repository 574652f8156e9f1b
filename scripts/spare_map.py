#!/usr/bin/env python3
"""Maps a metal-only patch onto the free spare cells of a routed layout, and plans its repeaters."""

import argparse
import heapq
import json
import os
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
CLOCK_REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
REPEATER_CELL = "sg13g2_buf_2"
INVERTER_CELL = "sg13g2_inv_1"
GATE_REPEATERS = ("sg13g2_and2_1", "sg13g2_or2_1")
DELAY_CELL = "sg13g2_dlygate4sd1_1"
# Wire, in um, that one repeater's delay is worth when a chain is chosen
REPEATER_COST = 100.0


class MapError(Exception):
    pass


def plain(name):
    """A name without DEF's escapes, as synthesis and the patch write it."""
    return name.replace("\\", "")


# Library and layout

def read_lef(paths):
    """Size and pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}, "spans": {}}
                    layer = None
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None and layer == "Metal1":
                    left, right = float(words[1]), float(words[3])
                    low, high = macro["spans"].get(pin, (left, right))
                    macro["spans"][pin] = (min(low, left), max(high, right))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def statements(path):
    """Yields (section, text) for COMPONENTS, PINS and NETS."""
    wanted = {"COMPONENTS", "PINS", "NETS"}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in wanted:
                    section = word
                elif word == "UNITS":
                    yield "UNITS", line
                continue
            if word == "END":
                section = None
                statement = []
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, "".join(statement)
                statement = []


class Layout:
    def __init__(self, def_path, macros):
        self.macros = macros
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.port_directions = {}
        self.nets = {}
        self.pin_net = {}
        self.orients = {}
        self.clock_metal = {}
        self.dbu = 1000.0
        segment = re.compile(r"(Metal2|Via1\S*)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)(?:\s+\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\))?")
        place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        for section, text in statements(def_path):
            if section == "UNITS":
                self.dbu = float(text.split()[3])
            elif section == "COMPONENTS":
                fields = text.split()
                name, master = fields[1], fields[2]
                self.masters[name] = master
                found = place.search(text)
                orient = re.search(r"\)\s+(N|S|FN|FS|E|W|FE|FW)\b", text)
                self.orients[name] = orient.group(1) if orient else "N"
                if found:
                    width, height = macros.get(master, {"size": (0.0, 0.0)})["size"]
                    self.places[name] = (int(found.group(1)) / self.dbu + width / 2,
                                         int(found.group(2)) / self.dbu + height / 2)
            elif section == "PINS":
                name = text.split()[1]
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
                self.port_directions[name] = direction.group(1) if direction else "INPUT"
                found = place.search(text)
                if found:
                    self.ports[name] = (int(found.group(1)) / self.dbu, int(found.group(2)) / self.dbu)
            elif section == "NETS":
                head = re.split(r"\s\+\s", text, maxsplit=1)[0]
                name = head.split()[1]
                pins = set()
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst == "PIN":
                        pins.add(("PIN", pin))
                    else:
                        pins.add((inst, pin))
                self.nets[name] = pins
                for key in pins:
                    self.pin_net[key] = name
                if "USE CLOCK" in text:
                    for found in segment.finditer(text):
                        ax, ay = int(found.group(2)), int(found.group(3))
                        bx = ax if found.group(4) in (None, "*") else int(found.group(4))
                        by = ay if found.group(5) in (None, "*") else int(found.group(5))
                        box = (min(ax, bx) / self.dbu, min(ay, by) / self.dbu, max(ax, bx) / self.dbu, max(ay, by) / self.dbu)
                        self.clock_metal.setdefault(int(box[0] // 20), []).append(box)
        self.plain_insts = {plain(name): name for name in self.masters}
        self.plain_nets = {plain(name): name for name in self.nets}

    def direction(self, inst, pin):
        """Direction seen from the net: a port that brings a signal in drives it."""
        if inst == "PIN":
            return "INPUT" if self.port_directions.get(pin) == "OUTPUT" else "OUTPUT"
        return self.macros[self.masters[inst]]["pins"].get(pin, "INPUT")

    def shut_in(self, inst, pin, margin=0.4):
        """An output pin with clock wiring on Metal2 or Via1 over it, which
        the changed nets' routing holds, so that no via can reach it."""
        master = self.masters[inst]
        span = self.macros[master]["spans"].get(pin)
        if span is None or inst not in self.places:
            return False
        width, height = self.macros[master]["size"]
        x, y = self.places[inst]
        left, right = span
        if self.orients.get(inst) in ("FN", "S"):
            left, right = width - right, width - left
        x0, x1 = x - width / 2 + left - margin, x - width / 2 + right + margin
        y0, y1 = y - height / 2, y + height / 2
        for key in range(int(x0 // 20) - 1, int(x1 // 20) + 1):
            for box in self.clock_metal.get(key, ()):
                if box[0] <= x1 and box[2] >= x0 and box[1] <= y1 and box[3] >= y0:
                    return True
        return False

    def output_pins(self, master):
        return [pin for pin, direction in self.macros[master]["pins"].items() if direction == "OUTPUT"]

    def input_pins(self, master):
        return [pin for pin, direction in self.macros[master]["pins"].items() if direction == "INPUT"]

    def inst(self, name, what):
        if name in self.masters:
            return name
        if plain(name) in self.plain_insts:
            return self.plain_insts[plain(name)]
        raise MapError(f"{what}: no instance {name} in the layout")

    def net(self, name):
        if name in self.nets:
            return name
        return self.plain_nets.get(plain(name))

    def driver(self, net):
        for inst, pin in self.nets.get(net, ()):
            if inst == "PIN" or self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_path(self, inst):
        """Root port and clock gates on the way from a flop's clock pin up the tree."""
        gates = []
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None, gates
            driver = self.driver(net)
            if driver is None:
                return None, gates
            name, pin = driver
            if name == "PIN":
                return pin, gates
            master = self.masters[name]
            if CLOCK_REPEATER.match(master):
                net = self.pin_net.get((name, "A"))
            elif CLOCK_GATE.match(master):
                gates.append(name)
                net = self.pin_net.get((name, "CLK"))
            else:
                return None, gates
        return None, gates


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tree_length(points):
    """Rectilinear minimum spanning tree, an upper bound of the Steiner length."""
    points = list(points)
    if len(points) < 2:
        return 0.0
    rest = points[1:]
    best = [distance(points[0], p) for p in rest]
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=best.__getitem__)
        total += best[index]
        point = rest.pop(index)
        best.pop(index)
        best = [min(old, distance(point, p)) for old, p in zip(best, rest)]
    return total


def island(spare):
    """Island of a spare cell, from its name spare_COLUMN_ROW_KIND_INDEX."""
    return "_".join(spare.split("_")[1:3])


def median(points):
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    middle = len(points) // 2, (len(points) - 1) // 2
    return (xs[middle[0]] + xs[middle[1]]) / 2, (ys[middle[0]] + ys[middle[1]]) / 2


def box_length(points):
    points = list(points)
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Mapping

class Mapper:
    def __init__(self, layout, patch, max_length, divider_gate, delays=(), max_fanout=8, hop_length=None, critical=()):
        self.layout = layout
        self.critical = {plain(net) for net in critical}
        self.hop_length = hop_length or max_length
        self.max_fanout = max_fanout
        self.patch = patch
        self.max_length = max_length
        self.divider_gate = divider_gate
        self.delays = delays
        self.nets = {name: set(pins) for name, pins in layout.nets.items()}
        self.where = dict(layout.pin_net)
        self.new_nets = []
        self.spare_of = {}
        self.report = {"gates": [], "flops": [], "repeaters": [], "delays": [], "rewires": [], "nets": [], "unrepeated": [], "long_first_hops": [], "moved_loads": [], "shut_in": []}
        self.free = {}
        self.tie_nets = set()
        # A spare is free while its outputs drive nothing.
        for name, master in layout.masters.items():
            if not name.startswith("spare_"):
                continue
            outputs = [layout.pin_net.get((name, pin)) for pin in layout.output_pins(master)]
            if TIE.match(master):
                self.tie_nets.update(net for net in outputs if net)
            elif any(layout.shut_in(name, pin) for pin in layout.output_pins(master)):
                self.report["shut_in"].append(name)
            elif all(net is None or len(layout.nets[net]) == 1 for net in outputs) and name in layout.places:
                self.free.setdefault(master, []).append(name)
        self.free_at_start = {master: len(names) for master, names in self.free.items()}

    # Net edits

    def net_name(self, name, what):
        found = self.layout.net(name)
        if found is not None:
            return found
        if name in self.new_nets:
            return name
        raise MapError(f"{what}: net {name} is neither in the layout nor among the new nets")

    def add_net(self, name):
        if name in self.nets or name in self.new_nets:
            raise MapError(f"new net {name} already exists")
        self.new_nets.append(name)
        self.nets[name] = set()

    def connect(self, inst, pin, net):
        old = self.where.get((inst, pin))
        if old is not None:
            self.nets[old].discard((inst, pin))
        self.nets[net].add((inst, pin))
        self.where[(inst, pin)] = net

    def place(self, inst, pin=None):
        if inst == "PIN":
            return self.layout.ports[pin]
        return self.layout.places[inst]

    def take_spare(self, master, target, what, domain=None):
        candidates = self.free.get(master, [])
        if domain is not None:
            candidates = [name for name in candidates if self.clock_domain(name) == domain]
        if not candidates:
            raise MapError(f"{what}: no free spare {master}" + (f" on {domain}" if domain else ""))
        best = min(candidates, key=lambda name: (distance(self.place(name), target), name))
        self.free[master].remove(best)
        return best

    def clock_domain(self, inst):
        root, gates = self.layout.clock_path(inst)
        if root is None:
            return None
        if gates == [self.divider_gate]:
            return "axi_clk"
        if not gates:
            return root
        return None

    # Steps

    def run(self):
        patch = self.patch
        for name in patch.get("new_nets", []):
            self.add_net(name)
        for rewire in patch.get("rewires", []):
            inst = self.layout.inst(rewire["inst"], "rewire")
            source = self.net_name(rewire["from"], f"rewire of {inst}/{rewire['pin']}")
            target = self.net_name(rewire["to"], f"rewire of {inst}/{rewire['pin']}")
            if (inst, rewire["pin"]) not in self.nets[source]:
                raise MapError(f"rewire: {inst}/{rewire['pin']} is not on {rewire['from']}")
            self.connect(inst, rewire["pin"], target)
            self.report["rewires"].append({"pin": f"{inst}/{rewire['pin']}", "from": source, "to": target})
        for flop in patch.get("flops", []):
            self.map_flop(flop)
        self.map_gates(patch.get("gates", []))
        for net in [net for net in self.new_nets if not self.nets[net]]:
            self.new_nets.remove(net)
            del self.nets[net]
        self.check_inputs()
        self.spread_loads()
        self.plan_repeaters()
        self.insert_delays()
        self.count_nets()

    def map_flop(self, flop):
        layout = self.layout
        what = f"flop {flop['name']}"
        sibling = layout.inst(flop["sibling"], what)
        if not SCAN_FLOP.match(layout.masters[sibling]):
            raise MapError(f"{what}: sibling {sibling} is no scan flop")
        root, gates = layout.clock_path(sibling)
        sibling_domain = "axi_clk" if self.divider_gate in gates else root
        if sibling_domain != flop["clock"]:
            raise MapError(f"{what}: the patch names {flop['clock']}, its sibling {sibling} is on {sibling_domain}")
        spare = self.take_spare(flop["cell"], self.place(sibling), what, domain=flop["clock"])
        reset_source = layout.inst(flop["reset_from"], what)
        reset_net = layout.pin_net.get((reset_source, "RESET_B"))
        scan_in = self.pin_now(sibling, "SCD")
        scan_enable = self.pin_now(sibling, "SCE")
        if reset_net is None or scan_in is None or scan_enable is None:
            raise MapError(f"{what}: reset, scan input or scan enable of the sibling is open")
        for pin in ("D", "Q"):
            if pin not in flop["pins"]:
                raise MapError(f"{what}: no {pin} net")
        q_net = self.net_name(flop["pins"]["Q"], what)
        self.connect(spare, "D", self.net_name(flop["pins"]["D"], what))
        self.connect(spare, "Q", q_net)
        self.connect(spare, "RESET_B", reset_net)
        self.connect(spare, "SCE", scan_enable)
        self.connect(spare, "SCD", scan_in)
        self.connect(sibling, "SCD", q_net)
        self.spare_of[flop["name"]] = spare
        self.report["flops"].append({
            "name": flop["name"], "spare": spare, "sibling": sibling, "clock": flop["clock"],
            "distance_um": round(distance(self.place(spare), self.place(sibling)), 1),
            "spare_clock_net": layout.pin_net.get((spare, "CLK")),
            "sibling_clock_net": layout.pin_net.get((sibling, "CLK")),
            "sibling_clock_gates": gates,
            "reset_net": reset_net, "scan_in": scan_in, "scan_enable": scan_enable})

    def pin_now(self, inst, pin):
        return self.where.get((inst, pin))

    def map_gates(self, gates):
        layout = self.layout
        pending = {}
        for gate in gates:
            cell = gate["cell"]
            if cell not in layout.macros:
                raise MapError(f"gate {gate['name']}: no cell {cell} in the library")
            outputs = layout.output_pins(cell)
            if len(outputs) != 1 or outputs[0] not in gate["pins"]:
                raise MapError(f"gate {gate['name']}: output pin of {cell} not given")
            for pin in layout.input_pins(cell):
                if pin not in gate["pins"]:
                    raise MapError(f"gate {gate['name']}: input {pin} of {cell} not given")
            pending[gate["name"]] = gate
        output_net = {name: self.net_name(gate["pins"][layout.output_pins(gate["cell"])[0]], f"gate {name}")
                      for name, gate in pending.items()}
        pin_nets = {name: {pin: self.net_name(net, f"gate {name}") for pin, net in gate["pins"].items()}
                    for name, gate in pending.items()}
        # The gates go in from the loads back: once every gate that a gate
        # feeds has its spare, it takes the free spare of its kind nearest
        # the middle of its loads, so a cone gathers at its endpoint and
        # its long wires are its inputs, which the repeaters then drive.
        # Gates on the short paths of the last timing choose first, all of
        # them before any other gate.
        chosen = {}
        targets = {}
        order = []
        first = {name for name in pending if plain(output_net[name]) in self.critical}
        while pending:
            ready = []
            for name in pending:
                net = output_net[name]
                if not any(other != name and net in pin_nets[other].values() for other in pending):
                    ready.append(name)
            if not ready:
                raise MapError(f"gates {sorted(pending)} form a loop")
            later = [name for name in pending if name not in first]
            early = [name for name in first if name in pending and not any(
                other != name and output_net[name] in pin_nets[other].values() for other in first if other in pending)]
            if early and later:
                ready = sorted(early)
            for name in sorted(ready, key=lambda name: (name not in first, name)):
                gate = pending.pop(name)
                order.append((name, gate))
                if TIE.match(gate["cell"]):
                    continue
                net = output_net[name]
                points = [self.place(*load) for load in self.sinks(net)]
                points += [self.place(chosen[other]) for other in chosen if net in pin_nets[other].values()]
                if not points:
                    raise MapError(f"gate {name}: its output net {net} has no load")
                targets[name] = median(points)
                chosen[name] = self.take_spare(gate["cell"], targets[name], f"gate {name}")

        # A gate whose inputs all come from one far spot moves there, from
        # the inputs forward, so that one wire runs the distance rather than
        # one for each input.
        for name, gate in reversed(order):
            if name not in chosen:
                continue
            points = []
            for pin, net in pin_nets[name].items():
                if net == output_net[name]:
                    continue
                feeders = [other for other in chosen if output_net[other] == net]
                if feeders:
                    points.append(self.place(chosen[feeders[0]]))
                elif net in self.tie_nets:
                    continue
                elif self.source(net) is not None:
                    points.append(self.place(*self.source(net)))
            if not points or box_length(points) > self.max_length / 2:
                continue
            middle = median(points)
            if distance(middle, self.place(chosen[name])) <= self.max_length:
                continue
            self.free[gate["cell"]].append(chosen[name])
            chosen[name] = self.take_spare(gate["cell"], middle, f"gate {name}")
            targets[name] = middle

        for name, gate in order:
            net = output_net[name]
            if TIE.match(gate["cell"]):
                continue
            spare = chosen[name]
            for pin, pin_net in pin_nets[name].items():
                self.connect(spare, pin, pin_net)
            self.spare_of[name] = spare
        for name, gate in order:
            net = output_net[name]
            loads = self.sinks(net)
            if not loads:
                raise MapError(f"gate {name}: its output net {net} has no load")
            if TIE.match(gate["cell"]):
                points = [self.place(*load) for load in loads]
                middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                self.map_tie(name, gate["cell"], net, middle, len(points))
                continue
            spare = chosen[name]
            self.report["gates"].append({
                "name": name, "cell": gate["cell"], "spare": spare, "loads": len(loads),
                "target": [round(value, 1) for value in targets[name]],
                "distance_um": round(distance(self.place(spare), targets[name]), 1)})

    def map_tie(self, name, cell, net, target, loads):
        """A constant of the patch joins the nearest island's tie net of its kind."""
        ties = [inst for inst, master in self.layout.masters.items()
                if inst.startswith("spare_") and master == cell and inst in self.layout.places]
        if not ties:
            raise MapError(f"gate {name}: no spare {cell}")
        tie = min(ties, key=lambda inst: (distance(self.place(inst), target), inst))
        tie_net = self.where.get((tie, self.layout.output_pins(cell)[0]))
        if tie_net is None:
            raise MapError(f"gate {name}: {tie} drives no net")
        for inst, pin in self.sinks(net):
            self.connect(inst, pin, tie_net)
        self.report["gates"].append({"name": name, "cell": cell, "spare": f"{tie} (its net {tie_net})",
                                     "loads": loads, "distance_um": round(distance(self.place(tie), target), 1)})

    def sinks(self, net):
        """Loads of a net: input pins of cells and output ports."""
        return [(inst, pin) for inst, pin in self.nets[net] if self.layout.direction(inst, pin) == "INPUT"]

    def source(self, net):
        for inst, pin in self.nets[net]:
            if self.layout.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def check_inputs(self):
        """Every input of a used spare has a net of the patch, and every new net has a driver."""
        for spare in self.spare_of.values():
            for pin in self.layout.input_pins(self.layout.masters[spare]):
                if self.pin_now(spare, pin) is None:
                    raise MapError(f"{spare}/{pin} is open")
        for net in self.new_nets:
            if self.source(net) is None:
                raise MapError(f"new net {net} has no driver")

    # Repeaters

    def plan_repeaters(self):
        """Repeaters on every new stretch of wire over the length limit, the
        longest stretches first, since the islands hold few. A stretch starts
        at its net's driver, or, for new loads of an existing net that lie
        nearer one of its old pins than its driver, at that old pin."""
        original = self.layout.nets
        stretches = []
        fanout = set()
        for net in list(self.new_nets) + sorted(n for n in original if self.nets[n] != original[n]):
            if net in self.tie_nets:
                continue
            source = self.source(net)
            if source is None:
                continue
            here = self.place(*source)
            old_pins = original.get(net, set()) & self.nets[net]
            if source not in old_pins:
                if tree_length(self.place(*pin) for pin in self.nets[net]) <= self.max_length:
                    continue
                # Sinks near the driver stay on it, the others go behind repeaters.
                far = [sink for sink in self.sinks(net) if distance(here, self.place(*sink)) > self.max_length / 2]
                for group in self.groups(far):
                    stretches.append((net, source, group))
                continue
            added = [sink for sink in self.sinks(net) if sink not in old_pins]
            # A _1 gate of the start drives little wire, so its new loads
            # go behind a repeater from a quarter of the limit on.
            reach = self.max_length if self.strong(net) else self.max_length / 4
            far = []
            for sink in added:
                nearest = min(old_pins, key=lambda pin: distance(self.place(*pin), self.place(*sink)))
                # Loads that stay on a port's net reach it through a repeater.
                if source[0] == "PIN" or distance(self.place(*nearest), self.place(*sink)) > reach:
                    far.append(sink)
            near = [sink for sink in added if sink not in far]
            # A net that the new loads would take over its fan-out limit
            # feeds them all through one repeater at its driver.
            loads = len(self.sinks(net)) - len(far) + (1 if far else 0)
            if near and loads > self.max_fanout:
                far = added
                fanout.add(net)
            for group in self.groups(far):
                # A group that the net already runs past, nearer than its
                # driver, taps the net at the old pin nearest it, so that a
                # new stretch does not run back along the old wire.
                middle = median([self.place(*sink) for sink in group])
                tap = min(old_pins, key=lambda pin: distance(self.place(*pin), middle))
                if (source[0] == "PIN" or net in fanout
                        or distance(self.place(*tap), middle) >= distance(here, middle)):
                    tap = source
                stretches.append((net, tap, group))
        # Nets on the paths that the last timing found short go first, then
        # nets over their fan-out limit, as no routing helps them.
        stretches.sort(key=lambda item: (plain(item[0]) not in self.critical, item[0] not in fanout,
                                         -tree_length([self.place(*item[1])] + [self.place(*sink) for sink in item[2]])))
        # Every group of a net's loads hangs on the net's first repeater, so
        # that the net itself gains one load.
        first = {}
        for net, source, group in stretches:
            if net in first:
                self.chain(*first[net], group, 0)
            else:
                found = self.chain(net, self.place(*source), group, 1)
                if found:
                    first[net] = found

    def spread_loads(self):
        """Each new load of a start's net taps the net of the start's buffer
        tree that carries the same signal nearest it, where that net has room
        under the fan-out limit, so that a load far from the net's driver
        takes a copy near it. A net of a start's repeater drives better than
        one of a _1 gate, which counts 300 um farther here."""
        original = self.layout.nets
        for net in sorted(n for n in original if self.nets[n] != original[n]):
            if net in self.tie_nets or self.layout.driver(net) is None:
                continue
            added = sorted(sink for sink in self.sinks(net) if sink not in original[net])
            if not added:
                continue
            others = self.equal_nets(net)
            for sink in added:
                point = self.place(*sink)

                def reach(other):
                    pins = [pin for pin in self.nets[other] if pin != sink]
                    return min(distance(self.place(*pin), point) for pin in pins) + (0 if self.strong(other) else 300)

                full = len(self.sinks(net)) > self.max_fanout
                # A port meets its buffer alone, so new loads of a port's
                # net move to a copy behind the buffer.
                port = any(inst == "PIN" for inst, _ in self.nets[net])
                # An output port's net keeps its load, which lies outside.
                room = [other for other in others
                        if len(self.sinks(other)) < self.max_fanout and self.source(other) is not None
                        and not any(inst == "PIN" for inst, _ in self.nets[other])]
                if not room:
                    continue
                best = min(room, key=lambda other: (reach(other), other))
                if full or port or reach(best) < reach(net) - self.max_length / 2:
                    self.connect(sink[0], sink[1], best)
                    self.report["moved_loads"].append({"pin": f"{sink[0]}/{sink[1]}", "from": net, "to": best})

    def strong(self, net):
        source = self.source(net)
        if source is None or source[0] == "PIN":
            return True
        master = self.layout.masters[source[0]]
        return bool(CLOCK_REPEATER.match(master)) and not master.endswith("_1")

    def equal_nets(self, net):
        """Nets of the start with the same signal, up and down its tree of
        buffers and inverters."""
        layout = self.layout
        seen = {net: 0}
        queue = [net]
        while queue:
            here = queue.pop(0)
            parity = seen[here]
            steps = []
            driver = layout.driver(here)
            if driver and driver[0] != "PIN":
                master = layout.masters[driver[0]]
                if CLOCK_REPEATER.match(master):
                    steps.append((layout.pin_net.get((driver[0], "A")), parity ^ master.startswith("sg13g2_inv")))
            for inst, pin in layout.nets[here]:
                if inst != "PIN" and pin == "A" and CLOCK_REPEATER.match(layout.masters[inst]):
                    output = layout.output_pins(layout.masters[inst])[0]
                    steps.append((layout.pin_net.get((inst, output)), parity ^ layout.masters[inst].startswith("sg13g2_inv")))
            for other, flipped in steps:
                if other is not None and other not in seen and len(seen) < 200:
                    seen[other] = int(flipped)
                    queue.append(other)
        return sorted(other for other, parity in seen.items() if parity == 0 and other != net)

    def groups(self, sinks):
        """Sinks in clusters whose members lie within half the limit of each other."""
        clusters = []
        for sink in sinks:
            point = self.place(*sink)
            joined = [c for c in clusters if any(distance(point, self.place(*s)) <= self.max_length / 2 for s in c)]
            merged = [sink]
            for cluster in joined:
                merged.extend(cluster)
                clusters.remove(cluster)
            clusters.append(merged)
        return clusters

    def repeater_sites(self):
        """Free buf_2 spares, and islands with two free inverters where the
        buf_2 is taken, each with its place."""
        sites = [(self.place(name), (name,)) for name in sorted(self.free.get(REPEATER_CELL, []))]
        islands = {}
        for name in sorted(self.free.get(INVERTER_CELL, [])):
            islands.setdefault(island(name), []).append(name)
        buffered = {island(name) for name in self.free.get(REPEATER_CELL, [])}
        for key, names in sorted(islands.items()):
            if key not in buffered and len(names) >= 2:
                buffered.add(key)
                sites.append((self.place(names[0]), tuple(names[:2])))
        # Last, an and2 or or2 with both inputs on the signal
        for cell in GATE_REPEATERS:
            for name in sorted(self.free.get(cell, [])):
                if island(name) not in buffered:
                    buffered.add(island(name))
                    sites.append((self.place(name), (name,)))
        return sites

    def site_cost(self, cells, critical=False):
        """An inverter pair counts as two repeaters, a gate as one and a half,
        or as four on a short path, since an and2 or or2 is slow."""
        if self.layout.masters[cells[0]] in GATE_REPEATERS:
            return (4.0 if critical else 1.5) * REPEATER_COST
        return REPEATER_COST * len(cells)

    def chain(self, net, start, group, least):
        """Repeaters from the driver of a net to a group of its loads: the
        shortest way over free sites with no hop over the hop limit and a
        last stretch within the length limit, each repeater counted as
        REPEATER_COST of wire (an inverter pair as twice that) and the wire
        before the first counted twice, so that the first sits near the
        driver, the chain goes round macros and takes few cells."""
        points = [self.place(*sink) for sink in group]
        sites = self.repeater_sites()
        critical = plain(net) in self.critical
        # A gate repeater takes two pins of the net.
        roomy = len(self.sinks(net)) - len(group) + 2 <= self.max_fanout
        places = [start] + [site[0] for site in sites]
        finish = len(places)
        # A _1 gate of the start drives its first repeater from half the
        # length limit at most, or its slew runs over the kit's limit. Where
        # the islands within that reach have no repeater left, the first hop
        # may take the whole hop limit, which still drives less wire than
        # the stretch left unrepeated.
        first_hops = [self.hop_length] if self.strong(net) else [self.max_length / 2, self.hop_length]
        for first_hop in first_hops:
            best = {0: 0.0}
            before = {}
            heap = [(0.0, 0)]
            done = set()
            while heap:
                cost, node = heapq.heappop(heap)
                if node in done:
                    continue
                done.add(node)
                if node == finish:
                    break
                here = places[node]
                weight = (4.0 if critical else 2.0) if node == 0 else 1.0
                steps = []
                if node or not least:
                    # A last stretch over the limit is taken where the islands
                    # near the loads have no site left, at four times its excess.
                    last = tree_length([here] + points)
                    steps.append((finish, last + 4 * max(0.0, last - self.max_length)))
                steps += [(other, weight * distance(here, places[other]) + self.site_cost(sites[other - 1][1], critical))
                          for other in range(1, finish)
                          if other not in done and distance(here, places[other]) <= (self.hop_length if node else first_hop)
                          and (node or roomy or self.layout.masters[sites[other - 1][1][0]] not in GATE_REPEATERS)]
                for other, step in steps:
                    if cost + step < best.get(other, float("inf")):
                        best[other] = cost + step
                        before[other] = node
                        heapq.heappush(heap, (cost + step, other))
            if finish in done:
                if first_hop != first_hops[0]:
                    self.report["long_first_hops"].append({"net": net, "first_hop_limit_um": first_hop})
                break
        if finish not in done:
            # Where the islands on the way have no repeater left, the stretch
            # stays as it is, listed, and the timing and limits of its net decide.
            self.report["unrepeated"].append({"net": net, "um": round(tree_length([start] + points), 1)})
            return
        way = []
        node = before[finish]
        while node != 0:
            way.append(sites[node - 1][1])
            node = before[node]
        way.reverse()

        here = start
        current = net
        found = None
        for cells in way:
            hop = round(distance(here, self.place(cells[0])), 1)
            for cell in cells:
                self.free[self.layout.masters[cell]].remove(cell)
                output = f"eco_v2_repeater_{len(self.report['repeaters']) + 1}"
                self.add_net(output)
                for pin in self.layout.input_pins(self.layout.masters[cell]):
                    self.connect(cell, pin, current)
                self.connect(cell, self.layout.output_pins(self.layout.masters[cell])[0], output)
                self.report["repeaters"].append({"spare": cell, "net": current, "output": output, "hop_um": hop})
                hop = 0.0
                current = output
            here = self.place(cells[0])
            if found is None:
                found = current, here
        for sink in group:
            self.connect(sink[0], sink[1], current)
        return found

    # Hold

    def insert_delays(self):
        """Spare delay cells in a row before each pin that the timing found
        under the hold margin, each the free one nearest the pin."""
        for end, count in self.delays:
            name, pin = end.rsplit("/", 1)
            inst = self.layout.inst(name, "delay cells")
            current = self.where.get((inst, pin))
            if current is None:
                raise MapError(f"delay cells: {end} is open")
            for _ in range(count):
                spare = self.take_spare(DELAY_CELL, self.place(inst), f"delay cells before {end}")
                output = f"eco_v2_delay_{len(self.report['delays']) + 1}"
                self.add_net(output)
                self.connect(spare, "A", current)
                self.connect(spare, "X", output)
                self.report["delays"].append({"spare": spare, "before": end, "net": current, "output": output})
                current = output
            self.connect(inst, pin, current)

    # Results

    def count_nets(self):
        original = self.layout.nets
        self.changed = sorted(set(self.new_nets) | {n for n in original if self.nets[n] != original[n]})
        for net in self.changed:
            points = [self.place(*pin) for pin in self.nets[net]]
            self.report["nets"].append({
                "net": net, "new": net in self.new_nets, "pins": len(self.nets[net]),
                "tie": net in self.tie_nets,
                "box_um": round(box_length(points), 1), "tree_um": round(tree_length(points), 1),
                "before_tree_um": round(tree_length(self.place(*pin) for pin in original.get(net, ())), 1)})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed start database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True, help="patch description (JSON)")
    parser.add_argument("--start", help="netlist that the patch must have been derived against")
    parser.add_argument("--max-length", type=float, default=300.0, help="longest new wire without a repeater, um")
    parser.add_argument("--hop-length", type=float, help="longest hop between repeaters, um (the length limit if not given)")
    parser.add_argument("--critical", help="file of nets on short setup paths, which get their repeaters first")
    parser.add_argument("--max-fanout", type=int, default=8, help="fan-out limit of a net")
    parser.add_argument("--divider-gate", required=True, help="clock gate whose output is axi_clk")
    parser.add_argument("--delays", help="file of endpoint pins and the number of delay cells before each")
    parser.add_argument("--out", required=True, help="folder for the edits, the changed nets and the map")
    args = parser.parse_args()

    with open(args.patch) as source:
        patch = json.load(source)
    if args.start and os.path.realpath(patch.get("start", "")) != os.path.realpath(args.start):
        sys.exit(f"spare map: the patch was derived against {patch.get('start')}, not {args.start}")

    layout = Layout(args.def_path, read_lef(args.lef))
    delays = []
    if args.delays and os.path.exists(args.delays):
        with open(args.delays) as source:
            for line in source:
                if line.strip():
                    end, count = line.rstrip("\n").split("\t")
                    delays.append((end, int(count)))
    critical = []
    if args.critical and os.path.exists(args.critical):
        with open(args.critical) as source:
            critical = [line.strip() for line in source if line.strip()]
    mapper = Mapper(layout, patch, args.max_length, args.divider_gate, delays, args.max_fanout, args.hop_length, critical)
    try:
        mapper.run()
    except MapError as error:
        sys.exit(f"spare map: {error}")

    # Edits in the order that the layout session makes them
    os.makedirs(args.out, exist_ok=True)
    original = layout.nets
    with open(os.path.join(args.out, "edits.txt"), "w") as out:
        for net in mapper.new_nets:
            out.write(f"net\t{net}\n")
        for net in mapper.changed:
            for inst, pin in sorted(original.get(net, set()) - mapper.nets[net]):
                if inst != "PIN" and not any((inst, pin) in mapper.nets[other] for other in mapper.changed):
                    out.write(f"disconnect\t{inst}\t{pin}\n")
        for net in mapper.changed:
            for inst, pin in sorted(mapper.nets[net] - original.get(net, set())):
                if inst == "PIN":
                    sys.exit(f"spare map: port {pin} would change its net")
                out.write(f"connect\t{inst}\t{pin}\t{net}\n")
    with open(os.path.join(args.out, "new_pins.txt"), "w") as out:
        for net in mapper.changed:
            out.writelines(f"{inst}\t{pin}\n" for inst, pin in sorted(mapper.nets[net] - original.get(net, set())))
    with open(os.path.join(args.out, "changed_nets.txt"), "w") as out:
        out.writelines(f"{net}\n" for net in mapper.changed)
    with open(os.path.join(args.out, "expected_pins.txt"), "w") as out:
        for net in mapper.changed:
            out.write("\t".join([net] + sorted(f"{inst}/{pin}" for inst, pin in mapper.nets[net])) + "\n")
    with open(os.path.join(args.out, "flops.txt"), "w") as out:
        out.writelines(f"{flop['spare']}\t{flop['sibling']}\n" for flop in mapper.report["flops"])

    used = {}
    cells = list(mapper.spare_of.values())
    cells += [item["spare"] for item in mapper.report["repeaters"] + mapper.report["delays"]]
    for spare in cells:
        used[layout.masters[spare]] = used.get(layout.masters[spare], 0) + 1
    with open(os.path.join(args.out, "spares_used.txt"), "w") as out:
        out.writelines(f"{spare}\n" for spare in sorted(cells))
    mapper.report["spares_used"] = used
    mapper.report["spares_free_at_start"] = mapper.free_at_start
    mapper.report["changed_nets"] = len(mapper.changed)
    mapper.report["new_nets"] = len(mapper.new_nets)
    mapper.report["max_length_um"] = args.max_length
    with open(os.path.join(args.out, "map.json"), "w") as out:
        json.dump(mapper.report, out, indent=1)

    for gate in mapper.report["gates"]:
        print(f"spare map: gate {gate['name']} ({gate['cell']}) on {gate['spare']}, "
              f"{gate['distance_um']} um from the middle of its {gate['loads']} loads")
    for flop in mapper.report["flops"]:
        print(f"spare map: flop {flop['name']} on {flop['spare']} ({flop['clock']}), {flop['distance_um']} um "
              f"from its sibling {flop['sibling']}, clock nets {flop['spare_clock_net']} and {flop['sibling_clock_net']}")
    for delay in mapper.report["delays"]:
        print(f"spare map: delay cell {delay['spare']} before {delay['before']}")
    print(f"spare map: {len(mapper.report['shut_in'])} spares left out, clock wiring covers their outputs")
    for moved in mapper.report["moved_loads"]:
        print(f"spare map: load {moved['pin']} on {moved['to']}, which carries the signal of {moved['from']}")
    for repeater in mapper.report["repeaters"]:
        print(f"spare map: repeater {repeater['spare']} on {repeater['net']}, {repeater['hop_um']} um hop")
    for stretch in mapper.report["long_first_hops"]:
        print(f"spare map: net {stretch['net']} reaches its first repeater over up to {stretch['first_hop_limit_um']} um, "
              f"no free repeater nearer its _1 driver")
    for stretch in mapper.report["unrepeated"]:
        print(f"spare map: net {stretch['net']} left with a stretch of {stretch['um']} um, "
              f"no free {REPEATER_CELL} on its way")
    for net in mapper.report["nets"]:
        if net["tree_um"] > args.max_length and not net["tie"]:
            print(f"spare map: net {net['net']} is still {net['tree_um']} um by its tree estimate "
                  f"({net['before_tree_um']} um before the patch)")
    longest = max(mapper.report["nets"], key=lambda n: n["tree_um"], default=None)
    print(f"spare map: spares used {', '.join(f'{k} {v}' for k, v in sorted(used.items()))}; "
          f"{len(mapper.changed)} nets changed, {len(mapper.new_nets)} new"
          + (f"; longest tree estimate {longest['net']} {longest['tree_um']} um" if longest else ""))


if __name__ == "__main__":
    main()
