#!/usr/bin/env python3
"""Range checks of the lane, row-surface and reducer words against their widths."""

import argparse
import random
import re
import sys
from math import comb
from pathlib import Path

import sdd_fit
import sdd_record

HEIGHT_MAX = sdd_fit.HEIGHT_MAX
WEIGHT_ONE = sdd_fit.WEIGHT_ONE
COEF_MIN = sdd_fit.COEF_MIN
COEF_MAX = sdd_fit.COEF_MAX
SHIFT = 1 << sdd_fit.COEF_FRACTION
CENTERED = [sdd_fit.centered(index) for index in range(64)]
LANE_COUNTS = (4, 8)

FIELD_NAMES = ("S0", "S1", "S2", "S3", "S4", "T0", "T1", "T2")


def read_widths(path):
    widths = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
    for line in path.read_text().splitlines():
        match = pattern.search(line)
        if match:
            widths[match.group(1)] = int(match.group(2))
    return widths


def bits_needed(low, high, signed):
    if signed:
        bits = 1
        while not -(1 << (bits - 1)) <= low <= high <= (1 << (bits - 1)) - 1:
            bits += 1
        return bits
    if low < 0:
        return None
    return max(high.bit_length(), 1)


def linear_range(multipliers):
    """Extremes of the sum of C_k times a fixed multiplier, every C_k free in Q19.20."""
    low = sum(COEF_MIN * m if m > 0 else COEF_MAX * m for m in multipliers)
    high = sum(COEF_MAX * m if m > 0 else COEF_MIN * m for m in multipliers)
    return low, high


def span(ranges):
    return min(r[0] for r in ranges), max(r[1] for r in ranges)


class Report:
    def __init__(self, widths):
        self.widths = widths
        self.failures = 0

    def fail(self, text):
        print(f"FAIL  {text}")
        self.failures += 1

    def width(self, name, low, high, signed):
        if name not in self.widths:
            self.fail(f"{name}: no such localparam in the package")
            return
        have = self.widths[name]
        need = bits_needed(low, high, signed)
        kind = "signed" if signed else "unsigned"
        if need is None:
            self.fail(f"{name}: negative values {low} in an unsigned word")
            return
        verdict = "ok  " if need <= have else "FAIL"
        note = "" if need == have else f" ({have - need} spare)" if need < have else ""
        print(f"{verdict}  {name:22s} {kind:8s} {low:>22d} .. {high:<22d} needs {need:2d}, has {have:2d}{note}")
        if need > have:
            self.failures += 1

    def equal(self, text, got, expected):
        if got == expected:
            print(f"ok    {text}")
        else:
            self.fail(f"{text}: {got} against {expected}")


def check_row_surface(report):
    c2_row = span([linear_range([yc]) for yc in CENTERED])
    c5_row = span([linear_range([yc * yc]) for yc in CENTERED])
    a0 = span([linear_range([1, yc, yc * yc]) for yc in CENTERED])
    a1 = span([linear_range([1, yc]) for yc in CENTERED])
    report.width("YC_PRODUCT_BITS", *c2_row, True)
    report.width("YC2_PRODUCT_BITS", *c5_row, True)
    report.width("A0_BITS", *a0, True)
    report.width("A1_BITS", *a1, True)
    report.width("A2_BITS", *linear_range([1]), True)


def check_residual(report):
    column_product = span([linear_range([xc, xc * yc]) for xc in CENTERED for yc in CENTERED])
    square_product = span([linear_range([xc * xc]) for xc in CENTERED])
    a0 = span([linear_range([1, yc, yc * yc]) for yc in CENTERED])
    base = (-a0[1], HEIGHT_MAX * SHIFT - a0[0])
    zq = span([linear_range([1, xc, yc, xc * xc, xc * yc, yc * yc]) for xc in CENTERED for yc in CENTERED])
    rq = (-zq[1], HEIGHT_MAX * SHIFT - zq[0])
    report.width("XC_PRODUCT_BITS", *column_product, True)
    report.width("XC2_PRODUCT_BITS", *square_product, True)
    report.width("BASE_BITS", *base, True)
    report.width("RQ_BITS", *rq, True)
    spec_zq = bits_needed(*zq, True)
    report.equal("zq needs the 54 bits that the specification states", spec_zq, 54)
    report.width("R_BITS", sdd_fit.R_MIN, sdd_fit.R_MAX, True)


def check_weight(report):
    # The lane keeps |r| K modulo 2^SCALED_BITS and drops bit 26 of K
    largest_product = 0
    largest_t = 0
    for c in range(1, 1 << 16):
        k = sdd_fit.tukey_k(c)
        product = (c - 1) * k
        largest_product = max(largest_product, product)
        largest_t = max(largest_t, product >> 16)
        if k >= 1 << 26 and c != 1:
            report.fail(f"K = {k} for c = {c} needs bit 26 with residuals in range")
    report.width("SCALED_BITS", 0, largest_product, False)
    report.width("T_BITS", 0, largest_t, False)
    largest_u = (largest_t * largest_t) >> 10
    report.width("U_BITS", 0, largest_u, False)
    report.width("V_BITS", 0, WEIGHT_ONE, False)
    weights = {((WEIGHT_ONE - ((t * t) >> 10)) ** 2) >> 10 for t in range(1 << 10)}
    report.width("W_BITS", min(weights | {0}), max(weights | {WEIGHT_ONE}), False)
    report.width("WH_BITS", 0, WEIGHT_ONE * HEIGHT_MAX, False)

    # Every cutoff against residuals on both sides of it, as the lane computes
    mismatches = 0
    for c in list(range(0, 300)) + [1 << 15, 65534, 65535]:
        k = sdd_fit.tukey_k(c)
        for r in {0, 1, c - 1, c, c + 1, -c, -(c - 1), sdd_fit.R_MIN, sdd_fit.R_MAX}:
            if not sdd_fit.R_MIN <= r <= sdd_fit.R_MAX:
                continue
            magnitude = abs(r)
            if magnitude < c:
                t = ((magnitude * (k % (1 << 26))) % (1 << 26)) >> 16
                lane = ((WEIGHT_ONE - ((t * t) >> 10)) ** 2) >> 10
            else:
                lane = 0
            if lane != sdd_fit.weight(r, c, k, 2):
                mismatches += 1
    report.equal("weights from the lane's truncated words match the model", mismatches, 0)


def lane_offsets(lanes):
    return [2 * lane - (lanes - 1) for lane in range(lanes)]


def group_centers(lanes):
    groups = 64 // lanes
    return [lanes * (2 * group - (groups - 1)) for group in range(groups)]


def sum_range(constants, value_max):
    high = sum(c * value_max for c in constants if c > 0)
    low = sum(c * value_max for c in constants if c < 0)
    return low, high


def check_reducer(report):
    lane_words = {
        "Z0_BITS": (0, WEIGHT_ONE, False),
        "Z1_BITS": (1, WEIGHT_ONE, True),
        "Z2_BITS": (2, WEIGHT_ONE, False),
        "Z3_BITS": (3, WEIGHT_ONE, True),
        "Z4_BITS": (4, WEIGHT_ONE, False),
        "Y0_BITS": (0, WEIGHT_ONE * HEIGHT_MAX, False),
        "Y1_BITS": (1, WEIGHT_ONE * HEIGHT_MAX, True),
        "Y2_BITS": (2, WEIGHT_ONE * HEIGHT_MAX, False),
    }
    for name, (power, value_max, signed) in lane_words.items():
        ranges = [sum_range([d**power for d in lane_offsets(lanes)], value_max) for lanes in LANE_COUNTS]
        report.width(name, *span(ranges), signed)

    center_words = {
        "CENTER_BITS": (1, 1),
        "CENTER_X2_BITS": (2, 1),
        "CENTER_X3_BITS": (3, 1),
        "CENTER_X4_BITS": (4, 1),
        "CENTER_SQ_BITS": (1, 2),
        "CENTER_SQ_X3_BITS": (3, 2),
        "CENTER_SQ_X6_BITS": (6, 2),
        "CENTER_CUBE_BITS": (1, 3),
        "CENTER_CUBE_X4_BITS": (4, 3),
        "CENTER_FOURTH_BITS": (1, 4),
    }
    for name, (factor, power) in center_words.items():
        values = [factor * m**power for lanes in LANE_COUNTS for m in group_centers(lanes)]
        report.width(name, min(values), max(values), True)

    # The binomial expansion that the reducer uses, on random rows
    generator = random.Random(1)
    mismatches = 0
    for lanes in LANE_COUNTS:
        for _ in range(200):
            weights = [generator.choice((0, WEIGHT_ONE, generator.randrange(WEIGHT_ONE))) for _ in range(64)]
            heights = [generator.choice((0, HEIGHT_MAX, generator.randrange(HEIGHT_MAX))) for _ in range(64)]
            direct = [sum(w * sdd_fit.centered(x) ** p for x, w in enumerate(weights)) for p in range(5)]
            direct += [sum(w * h * sdd_fit.centered(x) ** p for x, (w, h) in enumerate(zip(weights, heights)))
                       for p in range(3)]
            expanded = [0] * 8
            for group, m in enumerate(group_centers(lanes)):
                columns = range(lanes * group, lanes * group + lanes)
                z = [sum(weights[x] * d**k for x, d in zip(columns, lane_offsets(lanes))) for k in range(5)]
                y = [sum(weights[x] * heights[x] * d**k for x, d in zip(columns, lane_offsets(lanes)))
                     for k in range(3)]
                for p in range(5):
                    expanded[p] += sum(comb(p, i) * m**i * z[p - i] for i in range(p + 1))
                for p in range(3):
                    expanded[5 + p] += sum(comb(p, i) * m**i * y[p - i] for i in range(p + 1))
            if expanded != direct:
                mismatches += 1
        report.equal(f"binomial expansion over groups matches the row sums at {lanes} lanes", mismatches, 0)


def field_extremes():
    """Exact extremes of each field over every tile, w in [0, 1024] and h in [0, 65535]."""
    extremes = {}
    for name in FIELD_NAMES:
        power = int(name[1])
        scale = WEIGHT_ONE * (HEIGHT_MAX if name[0] == "T" else 1)
        terms = [scale * xc**power for xc in CENTERED]
        extremes[name] = (sum(t for t in terms if t < 0), sum(t for t in terms if t > 0))
    return extremes


def check_record(report):
    extremes = field_extremes()
    package_names = {name: f"{name}_BITS" for name in FIELD_NAMES}
    offsets = sdd_record.OFFSETS
    for name, (low, high) in extremes.items():
        signed = offsets[name][2]
        report.width(package_names[name], low, high, signed)
        report.equal(f"{name} width agrees with the row record layout",
                     report.widths.get(package_names[name]), offsets[name][1])
    total = sum(width for _, width, _ in sdd_record.FIELDS)
    report.equal("FIELD_BITS is the sum of the field widths", report.widths.get("FIELD_BITS"), total)

    # Full-scale rows through the model reach every extreme
    full = [HEIGHT_MAX] * 64
    zero = [0] * 6
    level = [HEIGHT_MAX * SHIFT, 0, 0, 0, 0, 0]
    positive = [HEIGHT_MAX if xc > 0 else 0 for xc in CENTERED]
    negative = [HEIGHT_MAX if xc < 0 else 0 for xc in CENTERED]
    tiles = {
        "unweighted full scale": (full, zero, 1, 0),
        "weight on positive columns": (positive, level, 2, 1),
        "weight on negative columns": (negative, level, 3, 1),
        "zero cutoff": (full, zero, 2, 0),
    }
    reached = {name: set() for name in FIELD_NAMES}
    for label, (heights, coefficients, pass_index, cutoff) in tiles.items():
        for y in (0, 31, 63):
            try:
                record = sdd_fit.row_record(heights, y, coefficients, pass_index, cutoff)
            except OverflowError as error:
                report.fail(f"{label}, row {y}: {error}")
                continue
            for name, value in sdd_record.unpack_record(record).items():
                reached[name].add(value)
    for name, (low, high) in extremes.items():
        report.equal(f"{name} reaches {low} and {high} on full-scale rows",
                     (min(reached[name]), max(reached[name])), (low, high))


def main():
    default = Path(__file__).resolve().parent.parent / "rtl" / "sdd_lane_pkg.sv"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", type=Path, default=default, help="package that holds the widths")
    arguments = parser.parse_args()

    if not arguments.package.is_file():
        print(f"FAIL  {arguments.package} not found")
        return 1
    report = Report(read_widths(arguments.package))
    if not report.widths:
        print(f"FAIL  no widths found in {arguments.package}")
        return 1

    for step in (check_row_surface, check_residual, check_weight, check_reducer, check_record):
        print(f"-- {step.__name__[6:].replace('_', ' ')}")
        step(report)

    if report.failures:
        print(f"{report.failures} check(s) failed")
        return 1
    print("every word holds its full range")
    return 0


if __name__ == "__main__":
    sys.exit(main())
