"""Solver of the normal equations, bit for bit: fold, floating format, LDL^T and the solve program.

The solve runs as a fixed program on one multiplier and one adder. The
program is generated here and written to rtl/sdd_solver_program.sv, and
execute_program() runs it cycle by cycle the way the RTL does, so that the
schedule is checked against solve() before any simulation.
"""

import argparse
import sys
from collections import namedtuple
from pathlib import Path

from sdd_record import unpack_record

# Basis exponents (a, b) of phi0 to phi5
BASIS = ((0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2))

# Floating format
MANTISSA_BITS = 32
EXPONENT_BITS = 12
EXPONENT_MIN = -(1 << (EXPONENT_BITS - 1))
EXPONENT_MAX = (1 << (EXPONENT_BITS - 1)) - 1
MANTISSA_TOP = 1 << (MANTISSA_BITS - 1)
MANTISSA_MASK = (1 << MANTISSA_BITS) - 1

# Pivot threshold 2^-20 N_jj
PIVOT_SHIFT = 20

# Q19.20 coefficients
COEF_BITS = 40
COEF_FRACTION = 20
COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1

# Reciprocal seed table, indexed by mantissa bits 30:23
SEED_INDEX_BITS = 8
SEED_BITS = 9

# Fold: 7-bit digits, eight a row
DIGIT_BITS = 7
DIGITS = 8

Float = namedtuple("Float", "sign exponent mantissa")
ZERO = Float(0, 0, 0)


class ExponentRange(Exception):
    pass


# Exponents seen by the arithmetic, for the range check
exponent_log = {"low": 0, "high": 0}


def note_exponent(value):
    if value.mantissa:
        if value.exponent < exponent_log["low"]:
            exponent_log["low"] = value.exponent
        if value.exponent > exponent_log["high"]:
            exponent_log["high"] = value.exponent
    return value


def float_value(value):
    """Exact value as a (numerator, power of two) pair, for comparisons in tests."""
    magnitude = value.mantissa
    return (-magnitude if value.sign else magnitude), value.exponent - (MANTISSA_BITS - 1)


def to_python_float(value):
    numerator, power = float_value(value)
    return numerator * 2.0**power


def normalize(sign, magnitude, power):
    """Round magnitude * 2^power toward zero to MANTISSA_BITS significant bits."""
    if magnitude == 0:
        return ZERO
    top = magnitude.bit_length() - 1
    if top >= MANTISSA_BITS - 1:
        mantissa = magnitude >> (top - (MANTISSA_BITS - 1))
    else:
        mantissa = magnitude << ((MANTISSA_BITS - 1) - top)
    return note_exponent(Float(sign, power + top, mantissa))


def from_integer(number):
    return normalize(int(number < 0), abs(number), 0)


def negate(value):
    if value.mantissa == 0:
        return ZERO
    return Float(1 - value.sign, value.exponent, value.mantissa)


# The multiplier leaves out the products of the low LOW_DROP bits of its first
# mantissa with the low half of the second, which never reach 2^28 against a
# product of at least 2^62.
LOW_DROP = 12


def mantissa_product(a, b):
    high = a * (b >> (MANTISSA_BITS // 2))
    low = (a >> LOW_DROP) * (b & ((1 << (MANTISSA_BITS // 2)) - 1))
    return (high << (MANTISSA_BITS // 2)) + (low << LOW_DROP)


def multiply(a, b):
    """Product of normalized operands, truncated toward zero."""
    product = mantissa_product(a.mantissa, b.mantissa)
    if product == 0:
        return ZERO
    exponent = a.exponent + b.exponent
    if product >> (2 * MANTISSA_BITS - 1):
        mantissa = product >> MANTISSA_BITS
        exponent += 1
    else:
        mantissa = product >> (MANTISSA_BITS - 1)
    return note_exponent(Float(a.sign ^ b.sign, exponent, mantissa))


def add(a, b):
    """Exact sum truncated toward zero."""
    if a.mantissa == 0:
        return b
    if b.mantissa == 0:
        return a
    low = min(a.exponent, b.exponent)
    a_part = a.mantissa << (a.exponent - low)
    b_part = b.mantissa << (b.exponent - low)
    total = (-a_part if a.sign else a_part) + (-b_part if b.sign else b_part)
    return normalize(int(total < 0), abs(total), low - (MANTISSA_BITS - 1))


def subtract(a, b):
    return add(a, negate(b))


def is_below(a, b):
    """a < b for nonnegative normalized values."""
    if b.mantissa == 0:
        return False
    if a.mantissa == 0:
        return True
    return (a.exponent, a.mantissa) < (b.exponent, b.mantissa)


def pivot_threshold(diagonal):
    if diagonal.mantissa == 0:
        return ZERO
    return Float(0, diagonal.exponent - PIVOT_SHIFT, diagonal.mantissa)


def pivot_fails(pivot, threshold):
    return pivot.sign == 1 or pivot.mantissa == 0 or is_below(pivot, threshold)


def seed(index):
    """Nine bits below the leading one of 1/(1 + (index + 1)/256), rounded down."""
    return (1 << 18) // (257 + index) - (1 << SEED_BITS)


def seed_mantissa(mantissa):
    return MANTISSA_TOP | (seed((mantissa >> 23) & 0xFF) << (MANTISSA_BITS - 1 - SEED_BITS))


def reciprocal_mantissa(mantissa):
    """x (value x / 2^32) toward 2^31 / mantissa: x0 (1 + e) (1 + e^2), with e = 1 - mantissa x0 / 2^63."""
    x = seed_mantissa(mantissa)
    t = multiply(Float(0, 0, mantissa), Float(0, -1, x)).mantissa
    error = ~t & MANTISSA_MASK
    x = (x + (mantissa_product(x, error) >> MANTISSA_BITS)) & MANTISSA_MASK
    square = mantissa_product(error, error) >> MANTISSA_BITS
    return (x + (mantissa_product(x, square) >> MANTISSA_BITS)) & MANTISSA_MASK


def reciprocal(value):
    return note_exponent(Float(value.sign, -value.exponent - 1, reciprocal_mantissa(value.mantissa)))


def to_fixed(value):
    """value * 2^20 rounded toward zero and saturated to Q19.20."""
    if value.mantissa == 0:
        return 0
    shift = value.exponent - (MANTISSA_BITS - 1 - COEF_FRACTION)
    if shift >= COEF_BITS - MANTISSA_BITS:
        magnitude = 1 << (COEF_BITS - 1)
    elif shift >= 0:
        magnitude = value.mantissa << shift
    else:
        magnitude = value.mantissa >> -shift
    if value.sign:
        return max(-magnitude, COEF_MIN)
    return min(magnitude, COEF_MAX)


# Fold ----------------------------------------------------------------------

M_KEYS = tuple((a, n - a) for n in range(5) for a in range(n, -1, -1))
R_KEYS = tuple((a, n - a) for n in range(3) for a in range(n, -1, -1))

# Accumulator order as the fold builds and the converter reads them
ACCUMULATORS = tuple(("M", a, b) for a, b in M_KEYS) + tuple(("R", a, b) for a, b in R_KEYS)


def fold(records):
    """The 21 folded sums of a pass from its 64 row records (320-bit ints)."""
    if len(records) != 64:
        raise ValueError("a pass has 64 row records")
    m_sums = dict.fromkeys(M_KEYS, 0)
    r_sums = dict.fromkeys(R_KEYS, 0)
    for y, record in enumerate(records):
        fields = unpack_record(record)
        yc = 2 * y - 63
        for a, b in M_KEYS:
            m_sums[a, b] += yc**b * fields[f"S{a}"]
        for a, b in R_KEYS:
            r_sums[a, b] += yc**b * fields[f"T{a}"]
    return m_sums, r_sums


def accumulator_bound(kind, a, b):
    """Largest magnitude of a folded sum for any weights up to 1024 and heights up to 65535."""
    columns = sum(abs(2 * x - 63) ** a for x in range(64))
    rows = sum(abs(2 * y - 63) ** b for y in range(64))
    scale = 1024 * (65535 if kind == "R" else 1)
    return scale * columns * rows


def accumulator_digits(kind, a, b):
    """Digits of the fold ring that holds the sum in two's complement."""
    bits = accumulator_bound(kind, a, b).bit_length() + 1
    return -(-bits // DIGIT_BITS)


ACCUMULATOR_DIGITS = tuple(accumulator_digits(*key) for key in ACCUMULATORS)
# Chain level of each accumulator: the power of yc
ACCUMULATOR_LEVEL = tuple(key[2] for key in ACCUMULATORS)


# Normal equations -----------------------------------------------------------

def normal_integers(m_sums, r_sums):
    matrix = [[m_sums[BASIS[i][0] + BASIS[j][0], BASIS[i][1] + BASIS[j][1]] for j in range(6)] for i in range(6)]
    vector = [r_sums[BASIS[i]] for i in range(6)]
    return matrix, vector


def slot(i, k):
    """Matrix store slot of entry (i, k), i >= k."""
    return i * (i + 1) // 2 + k


def slot_source(index):
    """Accumulator that converts into store slot index (0..20 matrix, 21..26 vector)."""
    if index < 21:
        for i in range(6):
            for k in range(i + 1):
                if slot(i, k) == index:
                    a = BASIS[i][0] + BASIS[k][0]
                    b = BASIS[i][1] + BASIS[k][1]
                    return ACCUMULATORS.index(("M", a, b))
    i = index - 21
    return ACCUMULATORS.index(("R", BASIS[i][0], BASIS[i][1]))


def solve(m_sums, r_sums, previous):
    """Coefficients in Q19.20 and the fallback flag, as the solver computes them."""
    matrix, vector = normal_integers(m_sums, r_sums)
    a = {}
    for i in range(6):
        for k in range(i + 1):
            a[i, k] = from_integer(matrix[i][k])
    v = [from_integer(value) for value in vector]
    threshold = [pivot_threshold(a[j, j]) for j in range(6)]
    fallback = False

    # Factorization, with the right-hand side as a seventh row
    for j in range(6):
        pivot = a[j, j]
        if pivot_fails(pivot, threshold[j]):
            fallback = True
        r = reciprocal(pivot)
        w = {i: a[i, j] for i in range(j + 1, 6)}
        if j < 5:
            square = multiply(w[j + 1], w[j + 1])
            a[j + 1, j + 1] = subtract(a[j + 1, j + 1], multiply(square, r))
        lower = {i: multiply(w[i], r) for i in range(j + 1, 6)}
        y = multiply(v[j], r)
        for i in range(j + 1, 6):
            a[i, j] = lower[i]
            for k in range(j + 1, i + 1):
                if (i, k) != (j + 1, j + 1):
                    a[i, k] = subtract(a[i, k], multiply(lower[i], w[k]))
        for k in range(j + 1, 6):
            v[k] = subtract(v[k], multiply(y, w[k]))
        v[j] = y

    # Back substitution on L^T c = y
    c = [None] * 6
    for k in range(5, -1, -1):
        c[k] = v[k]
        for i in range(k - 1, -1, -1):
            v[i] = subtract(v[i], multiply(a[k, i], c[k]))

    if fallback:
        return list(previous), True
    return [to_fixed(value) for value in c], False


def solve_float64(m_sums, r_sums):
    """Reference solution in double precision, or None for a singular matrix."""
    import numpy

    matrix, vector = normal_integers(m_sums, r_sums)
    n = numpy.array(matrix, dtype=numpy.float64)
    rhs = numpy.array(vector, dtype=numpy.float64)
    try:
        return list(numpy.linalg.solve(n, rhs))
    except numpy.linalg.LinAlgError:
        return None


# Solve program ---------------------------------------------------------------
#
# Latencies, counted from the issue cycle of a multiplier operation:
#   operands are read and registered in the issue cycle t, the product is in
#   the multiplier's result register in cycle t+3, the adder's result is on
#   the write bus in cycle t+6 and in the store from t+7. A conversion issued
#   in cycle t is on the bus in t+2. A fixed-point result follows its adder
#   result by two cycles. The reciprocal of a pivot on the bus in cycle w is
#   usable in cycle w+13 (through the bypass) and in the register from w+14.

PRODUCT_LATENCY = 3
ADD_LATENCY = 3
# An adder operand read at issue is refreshed from the write bus for two
# more cycles, so it sees every write up to issue + 2.
FORWARD_OFFSET = PRODUCT_LATENCY - 1
BUS_DELAY = PRODUCT_LATENCY + ADD_LATENCY
CONVERT_DELAY = 2
FIX_DELAY = 2
NEWTON_OFFSETS = (1, 4, 5, 8)
NEWTON_OPS = ("NEWTON_A", "NEWTON_B", "NEWTON_E", "NEWTON_C")
RECIPROCAL_DELAY = 11

# Cycles from the 64th row_written to the first program cycle, and the
# longest read latency that the fold allows for
READ_LATENCY_MAX = 3
PROGRAM_START = 1

# Operation codes of the program word
OPS = ("NONE", "SQUARE", "PIVOT", "LOWER", "LOWER_V", "UPDATE", "UPDATE_V", "BACK") + NEWTON_OPS
OP_CODE = {name: code for code, name in enumerate(OPS)}
NO_READ_M = 31
NO_READ_V = 7


def fold_ready_cycle(accumulator):
    """First program cycle in which the accumulator holds its final value.

    The last row's read goes out one cycle after its row_written and is
    answered at most READ_LATENCY_MAX cycles later. The record is loaded at
    the end of that cycle, and the digit engine may start one cycle later
    still when the previous row held it. Digit d of chain level b is added in
    cycle start + b + d.
    """
    start = READ_LATENCY_MAX + 2
    last = start + ACCUMULATOR_LEVEL[accumulator] + ACCUMULATOR_DIGITS[accumulator] - 1
    return last + 1 - PROGRAM_START


class Operation:
    def __init__(self, name, kind, **fields):
        self.name = name
        self.kind = kind
        self.reads = []
        self.writes = []
        self.bus = None
        self.final = False
        self.read_m = NO_READ_M
        self.read_v = NO_READ_V
        self.column = 0
        self.row = 0
        self.source = 0
        self.target = 0
        self.earliest = 0
        self.time = None
        self.successors = []
        self.predecessors = []
        self.__dict__.update(fields)


def build_operations():
    """Every operation of a solve, with the values it reads and writes."""
    operations = []
    version = {}
    producer = {}

    def new(name, kind, **fields):
        operation = Operation(name, kind, **fields)
        operations.append(operation)
        return operation

    def reads(operation, location, mode="after", offset=0):
        operation.reads.append((location, version[location], mode, offset))

    def writes(operation, location, delay):
        version[location] = version.get(location, 0) + 1
        operation.writes.append((location, version[location], delay))
        producer[location, version[location]] = operation

    # Conversions into the store
    for index in range(27):
        source = slot_source(index)
        operation = new(f"convert {index}", "CONVERT", source=source, target=index,
                        earliest=fold_ready_cycle(source))
        writes(operation, ("store", index), CONVERT_DELAY)
        if index == slot(0, 0):
            operation.pivot = 0

    def pivot_writer_reciprocal(operation, delay, step):
        # The reciprocal of the value on the bus becomes usable after the Newton
        # steps. Two registers alternate, so that a step's lower products can
        # still use it while the next pivot's reciprocal is on its way.
        writes(operation, ("reciprocal", step % 2), delay + RECIPROCAL_DELAY)
        operation.newton = delay

    pivot_writer_reciprocal(operations[slot(0, 0)], CONVERT_DELAY, 0)

    def store(i, k):
        return ("store", slot(i, k))

    def vector(i):
        return ("store", 21 + i)

    for j in range(6):
        if j < 5:
            square = new(f"square {j}", "SQUARE", read_m=slot(j + 1, j))
            reads(square, store(j + 1, j))
            writes(square, ("square",), PRODUCT_LATENCY)

            pivot = new(f"pivot {j + 1}", "PIVOT", read_m=slot(j + 1, j + 1), pivot=j + 1, step=j)
            reads(pivot, ("square",))
            reads(pivot, ("reciprocal", j % 2), "bypass")
            reads(pivot, store(j + 1, j + 1), "forward", FORWARD_OFFSET)
            writes(pivot, store(j + 1, j + 1), BUS_DELAY)
            pivot.bus = BUS_DELAY

        lowers = {}
        for i in range(j + 1, 6):
            lower = new(f"lower {i},{j}", "LOWER", read_m=slot(i, j), column=i, step=j)
            reads(lower, ("reciprocal", j % 2), "bypass")
            reads(lower, store(i, j))
            writes(lower, ("column", i), 0)
            writes(lower, ("lower", i), PRODUCT_LATENCY)
            writes(lower, store(i, j), BUS_DELAY)
            lower.bus = BUS_DELAY
            lowers[i] = lower
            for k in range(j + 1, i + 1):
                if (i, k) == (j + 1, j + 1):
                    continue
                update = new(f"update {i},{k} step {j}", "UPDATE", read_m=slot(i, k), column=k, row=i)
                reads(update, ("lower", i))
                reads(update, ("column", k))
                reads(update, store(i, k), "forward", FORWARD_OFFSET)
                writes(update, store(i, k), BUS_DELAY)
                update.bus = BUS_DELAY

        lower_v = new(f"y {j}", "LOWER_V", read_v=j, final=(j == 5), step=j)
        reads(lower_v, ("reciprocal", j % 2), "bypass")
        reads(lower_v, vector(j))
        writes(lower_v, ("lower", 6), PRODUCT_LATENCY)
        writes(lower_v, vector(j), BUS_DELAY)
        lower_v.bus = BUS_DELAY
        for k in range(j + 1, 6):
            update = new(f"update y{k} step {j}", "UPDATE_V", read_v=k, column=k, row=6)
            reads(update, ("lower", 6))
            reads(update, ("column", k))
            reads(update, vector(k), "forward", FORWARD_OFFSET)
            writes(update, vector(k), BUS_DELAY)
            update.bus = BUS_DELAY
        if j < 5:
            # The next pivot's reciprocal is seeded from the pivot update's bus value
            pivot_writer_reciprocal(pivot, BUS_DELAY, j + 1)

    # Back substitution
    finals = {5: lower_v}
    writes(lower_v, ("c",), BUS_DELAY)
    writes(lower_v, vector(5), BUS_DELAY + FIX_DELAY)
    for k in range(5, 0, -1):
        for i in range(k - 1, -1, -1):
            back = new(f"back {k},{i}", "BACK", read_m=slot(k, i), read_v=i, final=(i == k - 1))
            reads(back, store(k, i))
            reads(back, ("c",), "bypass")
            reads(back, vector(i), "forward", FORWARD_OFFSET)
            writes(back, vector(i), BUS_DELAY)
            back.bus = BUS_DELAY
            if i == k - 1:
                finals[i] = back
        writes(finals[k - 1], ("c",), BUS_DELAY)
        writes(finals[k - 1], vector(k - 1), BUS_DELAY + FIX_DELAY)

    end = new("end", "END")
    for i in range(6):
        reads(end, vector(i))

    # Dependences: read after write, and write after read on the next version
    readers = {}
    for operation in operations:
        for location, number, mode, offset in operation.reads:
            readers.setdefault((location, number), []).append((operation, mode, offset))
    for operation in operations:
        for location, number, mode, offset in operation.reads:
            writer = producer[location, number]
            delay = dict((w[0], w[2]) for w in writer.writes if w[1] == number and w[0] == location)[location]
            link(writer, operation, delay - offset + (1 if mode == "after" else 0))
        for location, number, delay in operation.writes:
            # The reciprocal and c registers are written on the critical path, so
            # their readers are not placed first. The reservation check keeps
            # those readers inside their version's lifetime.
            if location[0] in ("reciprocal", "c"):
                continue
            for reader, mode, offset in readers.get((location, number - 1), []):
                if reader is not operation:
                    link(reader, operation, offset - delay + (1 if mode == "forward" else 0))
    return operations


def link(before, after, delay):
    before.successors.append((after, delay))
    after.predecessors.append((before, delay))


class Schedule:
    """Reservation tables and value lifetimes while operations are placed."""

    def __init__(self):
        self.multiplier = {}
        self.converter = {}
        self.port_m = {}
        self.port_v = {}
        self.bus = {}
        self.writes = {}
        self.readers = {}

    def write_time(self, location, number):
        return self.writes.get((location, number))

    def readable(self, location, number, mode, time):
        """A read of this version in this cycle: after its write, or from its
        write on where a bypass or forwarding exists, and before the next
        version replaces it (forwarded reads see a write of the same cycle)."""
        written = self.write_time(location, number)
        if written is None:
            return False
        if written > time or (written == time and mode == "after"):
            return False
        following = self.write_time(location, number + 1)
        if following is None:
            return True
        return time < following if mode == "forward" else time <= following

    def fits(self, operation, time):
        kind = operation.kind
        if kind == "END":
            return all(self.readable(location, number, mode, time + offset)
                       for location, number, mode, offset in operation.reads)
        if kind == "CONVERT":
            if time in self.converter or time + CONVERT_DELAY in self.bus:
                return False
        else:
            if time in self.multiplier:
                return False
        if operation.read_m != NO_READ_M and time in self.port_m:
            return False
        if operation.read_v != NO_READ_V and time in self.port_v:
            return False
        bus_times = []
        if operation.bus is not None:
            bus_times.append(time + operation.bus)
        if operation.final:
            bus_times.append(time + BUS_DELAY + FIX_DELAY)
        if any(t in self.bus for t in bus_times):
            return False
        newton = getattr(operation, "newton", None)
        if newton is not None:
            if any(time + newton + offset in self.multiplier for offset in NEWTON_OFFSETS):
                return False
        for location, number, mode, offset in operation.reads:
            if not self.readable(location, number, mode, time + offset):
                return False
        for location, number, delay in operation.writes:
            written = time + delay
            for reader_time, mode in self.readers.get((location, number - 1), []):
                if reader_time > written or (reader_time == written and mode == "forward"):
                    return False
            previous = self.write_time(location, number - 1)
            if previous is not None and previous >= written:
                return False
        return True

    def place(self, operation, time):
        operation.time = time
        if operation.kind == "END":
            return
        if operation.kind == "CONVERT":
            self.converter[time] = operation
            self.bus[time + CONVERT_DELAY] = operation
        else:
            self.multiplier[time] = operation
        if operation.read_m != NO_READ_M:
            self.port_m[time] = operation
        if operation.read_v != NO_READ_V:
            self.port_v[time] = operation
        if operation.bus is not None:
            self.bus[time + operation.bus] = operation
        if operation.final:
            self.bus[time + BUS_DELAY + FIX_DELAY] = operation
        newton = getattr(operation, "newton", None)
        if newton is not None:
            for offset, name in zip(NEWTON_OFFSETS, NEWTON_OPS):
                self.multiplier[time + newton + offset] = name
        for location, number, mode, offset in operation.reads:
            self.readers.setdefault((location, number), []).append((time + offset, mode))
        for location, number, delay in operation.writes:
            self.writes[location, number] = time + delay


def heights(operations):
    memo = {}

    def height(operation):
        if id(operation) in memo:
            return memo[id(operation)]
        best = 0
        for successor, delay in operation.successors:
            best = max(best, delay + height(successor))
        memo[id(operation)] = best
        return best

    sys.setrecursionlimit(10000)
    return {id(operation): height(operation) for operation in operations}


def build_schedule():
    """List schedule: among operations whose predecessors are placed, the longest path first."""
    operations = build_operations()
    height = heights(operations)
    order = {id(operation): number for number, operation in enumerate(operations)}
    waiting = {id(operation): len(operation.predecessors) for operation in operations}
    ready = [operation for operation in operations if waiting[id(operation)] == 0]
    table = Schedule()
    placed = 0
    while ready:
        ready.sort(key=lambda op: (-height[id(op)], order[id(op)]))
        operation = ready.pop(0)
        time = operation.earliest
        for predecessor, delay in operation.predecessors:
            time = max(time, predecessor.time + delay)
        limit = time + 400
        while not table.fits(operation, time):
            time += 1
            if time > limit:
                raise RuntimeError(f"no cycle fits {operation.name}")
        table.place(operation, time)
        placed += 1
        for successor, delay in operation.successors:
            waiting[id(successor)] -= 1
            if waiting[id(successor)] == 0:
                ready.append(successor)
    if placed != len(operations):
        raise RuntimeError("the operation graph has a cycle")
    return operations, table


ProgramWord = namedtuple(
    "ProgramWord",
    "last op read_m read_v column final reciprocal_bypass reciprocal_select c_bypass convert source target")


def build_program():
    """The program words, one per cycle, and the cycle of the end."""
    operations, table = build_schedule()
    end = next(op for op in operations if op.kind == "END").time
    words = [ProgramWord(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0) for _ in range(end + 1)]
    words[end] = words[end]._replace(last=1)
    reciprocal_ready = {}
    c_ready = {}
    for operation in operations:
        for location, number, delay in operation.writes:
            if location[0] == "reciprocal":
                reciprocal_ready[location, number] = operation.time + delay
            if location == ("c",):
                c_ready[number] = operation.time + delay
    for operation in operations:
        t = operation.time
        if operation.kind == "END":
            continue
        word = words[t]
        if operation.kind == "CONVERT":
            words[t] = word._replace(convert=1, source=operation.source, target=operation.target)
            continue
        reciprocal_bypass = 0
        reciprocal_select = 0
        c_bypass = 0
        for location, number, mode, offset in operation.reads:
            if location[0] == "reciprocal":
                reciprocal_select = location[1]
                if reciprocal_ready[location, number] == t:
                    reciprocal_bypass = 1
            if location == ("c",) and c_ready[number] == t:
                c_bypass = 1
        words[t] = word._replace(op=OP_CODE[operation.kind],
                                 read_m=0 if operation.read_m == NO_READ_M else operation.read_m,
                                 read_v=0 if operation.read_v == NO_READ_V else operation.read_v,
                                 column=operation.column, final=int(operation.final),
                                 reciprocal_bypass=reciprocal_bypass, reciprocal_select=reciprocal_select,
                                 c_bypass=c_bypass)
    for t, name in table.multiplier.items():
        if isinstance(name, str):
            if words[t].op != 0:
                raise RuntimeError(f"cycle {t} holds two multiplier operations")
            words[t] = words[t]._replace(op=OP_CODE[name])
    return words, end


# Cycle-level run of the program ------------------------------------------------

def fold_accumulators(m_sums, r_sums):
    """Ring contents as the fold leaves them: each sum modulo its ring width."""
    values = []
    for index, (kind, a, b) in enumerate(ACCUMULATORS):
        total = m_sums[a, b] if kind == "M" else r_sums[a, b]
        width = DIGIT_BITS * ACCUMULATOR_DIGITS[index]
        values.append(total & ((1 << width) - 1))
    return values


def ring_value(index, raw):
    width = DIGIT_BITS * ACCUMULATOR_DIGITS[index]
    if raw >> (width - 1):
        raw -= 1 << width
    return raw


NO_SLOT = 31
DIAGONAL = tuple(slot(j, j) for j in range(6))


def execute_program(words, end, m_sums, r_sums, previous, pass_first=False, trace=None):
    """Run the program as the RTL does, register by register; trace collects the bus writes."""
    rings = fold_accumulators(m_sums, r_sums)
    store = [ZERO] * 27
    threshold = [ZERO] * 6
    column = [ZERO] * 6
    lower = [ZERO] * 7
    square = ZERO
    rcur = [ZERO, ZERO]
    parity = 0
    ccur = ZERO
    fallback = False
    newton = {"m": 0, "e": 0, "s": 0, "x": 0, "t": 0}
    # Pipelines, index 0 written at the end of this cycle, index -1 seen this cycle
    mul_pipe = [None] * PRODUCT_LATENCY
    x_pipe = [None] * PRODUCT_LATENCY
    add_pipe = [None] * ADD_LATENCY
    convert_pipe = [None] * CONVERT_DELAY
    fix_pipe = [None] * FIX_DELAY

    for t in range(end + 1):
        word = words[t]
        op = OPS[word.op]
        product = mul_pipe[-1]
        add_out = add_pipe[-1]
        convert_out = convert_pipe[-1]
        fix_out = fix_pipe[-1]
        product_op = product["op"] if product is not None else "NONE"

        # Write bus
        sources = [entry for entry in (convert_out, add_out, fix_out) if entry is not None]
        if len(sources) > 1:
            raise RuntimeError(f"bus clash in cycle {t}")
        bus = sources[0] if sources else None
        bus_slot = bus["target"] if bus is not None else NO_SLOT

        def forwarded(value, target):
            return bus["value"] if bus is not None and target == bus_slot else value

        # Reciprocal as it leaves the last Newton product
        newton_sum = (newton["x"] + product["raw"]) & MANTISSA_MASK if product is not None else 0
        reciprocal_now = Float(newton["s"], -newton["e"] - 1, newton_sum)

        # Issue
        read_m = store[word.read_m]
        read_v = store[21 + word.read_v]
        r_operand = reciprocal_now if word.reciprocal_bypass else rcur[word.reciprocal_select]
        c_operand = add_out["value"] if word.c_bypass else ccur
        operands = None
        x_entry = None
        target = NO_SLOT
        if op == "SQUARE":
            operands = (read_m, read_m)
        elif op == "PIVOT":
            operands = (square, r_operand)
            target = word.read_m
            x_entry = (forwarded(read_m, target), target)
        elif op == "LOWER":
            operands = (read_m, r_operand)
            target = word.read_m
            x_entry = (ZERO, NO_SLOT)
        elif op == "LOWER_V":
            operands = (read_v, r_operand)
            target = 21 + word.read_v
            x_entry = (ZERO, NO_SLOT)
        elif op == "UPDATE":
            operands = (lower[_row_of(word.read_m)], column[word.column])
            target = word.read_m
            x_entry = (forwarded(read_m, target), target)
        elif op == "UPDATE_V":
            operands = (lower[6], column[word.column])
            target = 21 + word.read_v
            x_entry = (forwarded(read_v, target), target)
        elif op == "BACK":
            operands = (read_m, c_operand)
            target = 21 + word.read_v
            x_entry = (forwarded(read_v, target), target)
        elif op == "NEWTON_A":
            operands = (Float(0, 0, newton["m"]), Float(0, -1, newton["x"]))
        elif op == "NEWTON_B":
            operands = (Float(0, 0, newton["x"]), Float(0, 0, ~product["value"].mantissa & MANTISSA_MASK))
        elif op == "NEWTON_E":
            inverted = ~newton["t"] & MANTISSA_MASK
            operands = (Float(0, 0, inverted), Float(0, 0, inverted))
        elif op == "NEWTON_C":
            operands = (Float(0, 0, newton["x"]), Float(0, 0, product["raw"]))
        new_product = None
        if operands is not None:
            a, b = operands
            new_product = {"op": op, "value": multiply(a, b),
                           "raw": mantissa_product(a.mantissa, b.mantissa) >> MANTISSA_BITS,
                           "final": word.final, "target": target}

        # Adder input: the product in its result register and the forwarded X
        new_add = None
        if product_op in ("PIVOT", "LOWER", "LOWER_V", "UPDATE", "UPDATE_V", "BACK"):
            x_value, x_slot = x_pipe[-1]
            p = product["value"]
            if product_op not in ("LOWER", "LOWER_V"):
                p = negate(p)
            new_add = {"value": add(x_value, p), "target": product["target"], "final": product["final"],
                       "op": product_op, "kind": "float"}

        new_convert = None
        if word.convert:
            new_convert = {"value": from_integer(ring_value(word.source, rings[word.source])),
                           "target": word.target, "op": "CONVERT", "kind": "float", "final": 0}

        new_fix = None
        if add_out is not None and add_out["final"]:
            new_fix = {"value": to_fixed(add_out["value"]), "target": add_out["target"], "op": "FIX",
                       "kind": "fixed", "final": 0}

        # End of the cycle
        if bus is not None:
            if trace is not None:
                trace.append((t, bus_slot, bus["value"]))
            store[bus_slot] = bus["value"]
            if bus["op"] == "CONVERT" and bus_slot in DIAGONAL:
                threshold[DIAGONAL.index(bus_slot)] = pivot_threshold(bus["value"])
            pivot_now = (bus["op"] == "CONVERT" and bus_slot == slot(0, 0)) or bus["op"] == "PIVOT"
            if pivot_now:
                index = DIAGONAL.index(bus_slot)
                limit = ZERO if bus["op"] == "CONVERT" else threshold[index]
                if pivot_fails(bus["value"], limit):
                    fallback = True
                newton.update(m=bus["value"].mantissa, e=bus["value"].exponent, s=bus["value"].sign,
                              x=seed_mantissa(bus["value"].mantissa))
        if product_op == "NEWTON_A":
            newton["t"] = product["value"].mantissa
        if product_op == "NEWTON_B":
            newton["x"] = newton_sum
        if product_op == "NEWTON_C":
            rcur[parity] = reciprocal_now
            parity ^= 1
        if op == "LOWER":
            column[word.column] = read_m
        if product_op == "LOWER":
            lower[_row_of(product["target"])] = product["value"]
        if product_op == "LOWER_V":
            lower[6] = product["value"]
        if product_op == "SQUARE":
            square = product["value"]
        if add_out is not None and add_out["final"]:
            ccur = add_out["value"]

        mul_pipe = [new_product] + mul_pipe[:-1]
        if x_entry is not None:
            x_entry = (forwarded(*x_entry), x_entry[1])
        x_pipe = [x_entry] + [None if e is None else (forwarded(*e), e[1]) for e in x_pipe[:-1]]
        add_pipe = [new_add] + add_pipe[:-1]
        convert_pipe = [new_convert] + convert_pipe[:-1]
        fix_pipe = [new_fix] + fix_pipe[:-1]

    if fallback:
        return ([0] * 6 if pass_first else list(previous)), True
    fixed = []
    for i in range(6):
        value = store[21 + i]
        if isinstance(value, Float):
            raise RuntimeError(f"coefficient {i} was never converted")
        fixed.append(value)
    return fixed, False


def _row_of(index):
    """Row i of matrix slot (i, k)."""
    for i in range(6):
        if slot(i, 0) <= index <= slot(i, i):
            return i
    raise ValueError(index)


# Program file -------------------------------------------------------------------

PROGRAM_FIELDS = (("last", 1), ("op", 4), ("read_m", 5), ("read_v", 3), ("column", 3), ("final", 1),
                  ("reciprocal_bypass", 1), ("reciprocal_select", 1), ("c_bypass", 1), ("convert", 1), ("source", 5), ("target", 5))


def program_word_bits():
    return sum(width for _, width in PROGRAM_FIELDS)


def pack_word(word):
    value = 0
    for name, width in PROGRAM_FIELDS:
        value = (value << width) | getattr(word, name)
    return value


def write_program(path):
    words, end = build_program()
    width = program_word_bits()
    length = len(words)
    address_bits = max(1, (length - 1).bit_length())
    digits = -(-width // 4)
    lines = [
        "// Solve program, one word a cycle. Generated by model/sdd_solver.py, do not edit.",
        "module sdd_solver_program (",
        f"  input  logic [{address_bits - 1}:0] address,",
        f"  output logic [{width - 1}:0] word",
        ");",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for index, entry in enumerate(words):
        value = pack_word(entry)
        if value:
            lines.append(f"      {address_bits}'d{index}: word = {width}'h{value:0{digits}x};")
    lines += [
        f"      default: word = {width}'h0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))
    return words, end


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write-program", metavar="FILE", help="write the program ROM as SystemVerilog")
    parser.add_argument("--summary", action="store_true", help="print the schedule's length and use")
    arguments = parser.parse_args()
    if arguments.write_program:
        words, end = write_program(arguments.write_program)
    else:
        words, end = build_program()
    if arguments.summary or not arguments.write_program:
        busy = sum(1 for word in words if word.op)
        print(f"program words {len(words)}, end cycle {end}, multiplier busy {busy}")


if __name__ == "__main__":
    main()
