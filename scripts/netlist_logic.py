"""Flat gate-level netlists with the cell functions of their Liberty, simulated on random words."""

import random
import re
from collections import defaultdict

# Liberty
GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.roles = {}
        self.next_state = None
        self.clear = None
        self.clocked_on = None
        self.latch = False
        self.clock_gate = False
        self.evaluate = None

    @property
    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.next_state is not None:
            return "flop"
        if self.latch:
            return "latch"
        if self.name.startswith("RM_"):
            return "macro"
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if outputs and all(pin in self.functions for pin in outputs):
            return "logic"
        return "physical"

    def pin_with(self, role):
        return next(pin for pin, roles in self.roles.items() if role in roles)


CLOCK_GATE_ROLES = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")


def read_liberty(paths):
    """Cells by name, each with its pin directions, functions and storage."""
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        for line in open(path):
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                name = name.strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind == "type":
                    types[name] = {}
                elif kind == "latch" and cell is not None:
                    cell.latch = True
                closes = line.count("}") - line.count("{") + 1
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.groups()
                    value = value.strip()
                    kind, name = stack[-1]
                    outer = stack[-2][0] if len(stack) >= 2 else None
                    if kind == "type" and key in ("bit_from", "bit_to"):
                        types[name][key] = int(value)
                    elif cell is None:
                        pass
                    elif kind == "bus" and key == "bus_type":
                        cell.buses[name] = types[value]
                    elif kind in ("pin", "bus") and key == "direction" and outer in ("cell", "bus") and "[" not in name:
                        cell.directions[name] = value
                    elif kind == "pin" and key == "function":
                        cell.functions[name] = value
                    elif kind == "pin" and key in CLOCK_GATE_ROLES and value == "true":
                        cell.roles.setdefault(name, set()).add(key)
                    elif kind == "ff" and key == "next_state":
                        cell.next_state = value
                    elif kind == "ff" and key == "clear":
                        cell.clear = value
                    elif kind == "ff" and key == "clocked_on":
                        cell.clocked_on = value
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                closes = line.count("}") - line.count("{")
            for _ in range(max(closes, 0)):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    for cell in cells.values():
        if cell.kind == "logic":
            cell.evaluate = {pin: compile_function(text) for pin, text in cell.functions.items()
                             if cell.directions.get(pin) == "output"}
    return cells


# Liberty function strings as Python expressions over words
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def function_expression(text):
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"({primary()} ^ M)"
        if token == "(":
            inner = alternatives()
            take()
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"({value} ^ M)"
        return value

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    expression = alternatives()
    names = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return expression, names


def compile_function(text):
    expression, names = function_expression(text)
    function = eval(f"lambda M, {', '.join(names)}: {expression}" if names else f"lambda M: {expression}")
    return function, names


# Netlists
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
REGISTER_TAG = re.compile(r"\$_\w+_$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def net_list(text):
    """The bits of a connection, most significant first; None for a constant that is not 0 or 1."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", text[1:-1])]
        bits = []
        for part in parts:
            bits.extend(net_list(part))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01]+)", text)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    return [net_name(text)]


def register_key(instance):
    """A register's name with the synthesis tag dropped."""
    return REGISTER_TAG.sub("", instance)


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        for direction, high, low, names in DECLARATION.findall(text):
            if direction == "wire":
                continue
            for name in names.split(","):
                name = net_name(name)
                bits = [name] if not high else \
                    [f"{name}[{index}]" for index in range(int(high), int(low) - (1 if int(high) >= int(low) else -1),
                                                           -1 if int(high) >= int(low) else 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.assigns = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        unknown = set()
        for cell_name, name, body in INSTANCE.findall(text):
            if cell_name in KEYWORDS:
                continue
            cell = library.get(cell_name)
            if cell is None:
                unknown.add(cell_name)
                continue
            name = net_name(name)
            pins = {}
            for pin, connection in CONNECTION.findall(body):
                bits = net_list(connection)
                if pin in cell.buses:
                    bus = cell.buses[pin]
                    high, low = bus["bit_from"], bus["bit_to"]
                    step = -1 if high >= low else 1
                    indexes = list(range(high, low + step, step))
                    if len(bits) != len(indexes):
                        raise SystemExit(f"{path}: {name}.{pin}: {len(bits)} bits for {len(indexes)}")
                    for index, bit in zip(indexes, bits):
                        pins[f"{pin}[{index}]"] = bit
                elif bits:
                    if len(bits) != 1:
                        raise SystemExit(f"{path}: {name}.{pin}: {len(bits)} bits on a one-bit pin")
                    pins[pin] = bits[0]
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                direction = cell.directions.get(pin.split("[")[0])
                if direction == "output":
                    if net in self.drivers:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise SystemExit(f"{path}: cells not in the Liberty: {' '.join(sorted(unknown))}")
        for left, right in self.assigns.items():
            self.loads[right].append((None, left))
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            if cell.kind in ("flop", "latch"):
                key = register_key(name)
                if key in self.registers:
                    raise SystemExit(f"{path}: two registers named {key}")
                self.registers[key] = name
        self._order = None

    def kind(self, name):
        return self.instances[name][0].kind

    def source(self, net):
        """A free variable's key for a net that no logic cell drives, or None."""
        if net in ("1'b0", "1'b1"):
            return None
        if net in self.assigns:
            return None
        driver = self.drivers.get(net)
        if driver is None:
            return ("input", net) if net in self.inputs else ("undriven", net)
        name, pin = driver
        cell = self.instances[name][0]
        if cell.kind == "logic":
            return None
        if cell.kind in ("flop", "latch"):
            return ("register", register_key(name))
        if cell.kind == "macro":
            return ("macro", f"{name}/{pin}")
        if cell.kind == "gate":
            return ("clock", f"{name}/{pin}")
        raise SystemExit(f"{self.path}: {net} is driven by {cell.name} {name}")

    def order(self):
        """Logic cells in an order where every cell comes after its drivers."""
        if self._order is not None:
            return self._order
        state = {}
        order = []
        for start in self.instances:
            if self.kind(start) != "logic" or start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise SystemExit(f"{self.path}: combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                cell, pins = self.instances[name]
                for pin, net in pins.items():
                    if cell.directions.get(pin) != "input":
                        continue
                    net = self.assigns.get(net, net)
                    driver = self.drivers.get(net)
                    if driver and self.kind(driver[0]) == "logic" and state.get(driver[0]) != 2:
                        stack.append((driver[0], False))
        self._order = order
        return order

    def positions(self):
        if not hasattr(self, "_positions"):
            self._positions = {name: index for index, name in enumerate(self.order())}
        return self._positions

    def simulate(self, words, width, constants=None):
        """Values of every net, with the free variables from words (key to int) and constants (net to 0 or 1)."""
        mask = (1 << width) - 1
        constants = constants or {}
        values = {"1'b0": 0, "1'b1": mask}
        missing = set()
        for net in set(self.drivers) | set(self.inputs) | set(self.loads):
            if net in values:
                continue
            if net in constants:
                values[net] = mask if constants[net] else 0
                continue
            key = self.source(net)
            if key is None:
                continue
            if key[0] == "undriven":
                values[net] = 0
                continue
            if key not in words:
                missing.add(key)
                continue
            values[net] = words[key]
        if missing:
            raise SystemExit(f"{self.path}: no value for {len(missing)} free variables, such as {sorted(missing)[:3]}")
        for name in self.order():
            cell, pins = self.instances[name]
            for pin, (function, names) in cell.evaluate.items():
                net = pins.get(pin)
                if net is None:
                    continue
                arguments = [values[self.assigns.get(pins[n], pins[n])] for n in names]
                values[net] = function(mask, *arguments)
        for left, right in self.assigns.items():
            values[left] = values[right]
        return values

    def free_variables(self, constants=None):
        constants = constants or {}
        keys = set()
        for net in set(self.drivers) | set(self.inputs) | set(self.loads):
            if net in constants:
                continue
            key = self.source(net)
            if key is not None and key[0] != "undriven":
                keys.add(key)
        return keys

    def clock_path(self, net):
        """The clock gates between a clock pin's net and its root, root side first, and the root net."""
        gates = []
        seen = set()
        while True:
            net = self.assigns.get(net, net)
            if net in seen:
                raise SystemExit(f"{self.path}: clock loop at {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return list(reversed(gates)), net
            name, pin = driver
            cell, pins = self.instances[name]
            if cell.kind == "gate":
                gates.append(name)
                net = pins[cell.pin_with("clock_gate_clock_pin")]
            elif cell.kind == "logic" and len(cell.evaluate) == 1 and len([p for p in pins if cell.directions.get(p) == "input"]) == 1:
                net = next(n for p, n in pins.items() if cell.directions.get(p) == "input")
            else:
                return list(reversed(gates)), net


def random_words(keys, width, seed):
    """A random word for each key, in four quarters: plain bits, bits that lean to 0, bits that lean to 1, and
    buses that hold small numbers (0 to 63), so that wide products, sums and address decoders take both values."""
    generator = random.Random(seed)
    quarter = width // 4
    buses = {}
    for key in keys:
        bus = re.fullmatch(r"(.*)\[(\d+)\]", key[1])
        if bus:
            buses.setdefault((key[0], bus.group(1)), []).append((int(bus.group(2)), key))
    small = {}
    for bus, bits in sorted(buses.items()):
        numbers = [generator.randrange(64) for _ in range(quarter)]
        for index, key in bits:
            word = 0
            if index < 6:
                for position, number in enumerate(numbers):
                    if number >> index & 1:
                        word |= 1 << position
            small[key] = word
    words = {}
    for key in sorted(keys):
        plain = generator.getrandbits(quarter)
        low = generator.getrandbits(quarter) & generator.getrandbits(quarter)
        high = generator.getrandbits(quarter) | generator.getrandbits(quarter)
        last = small[key] if key in small else generator.getrandbits(quarter)
        words[key] = plain | (low << quarter) | (high << 2 * quarter) | (last << 3 * quarter)
    return words


def next_state(netlist, values, name, mask):
    """A register's next state and clear as words: next_state of its Liberty over its pin values."""
    cell, pins = netlist.instances[name]
    words = []
    for text in (cell.next_state, cell.clear):
        if text is None:
            words.append(0)
            continue
        function, names = compile_cached(text)
        words.append(function(mask, *[values[netlist.assigns.get(pins[n], pins[n])] if n in pins else 0 for n in names]))
    return words


_compiled = {}


def compile_cached(text):
    if text not in _compiled:
        _compiled[text] = compile_function(text)
    return _compiled[text]


def gate_enable(netlist, values, name):
    """A clock gate's enable: its enable pin or its test pin."""
    cell, pins = netlist.instances[name]
    enable = values[pins[cell.pin_with("clock_gate_enable_pin")]]
    test = [pin for pin, roles in cell.roles.items() if "clock_gate_test_pin" in roles]
    for pin in test:
        enable |= values[pins[pin]]
    return enable
