#!/usr/bin/env python3
"""Range and accuracy checks of the solver: folded sums, exponents, fit error and the fallback cases."""

import argparse
import random
import sys

import sdd_fit
import sdd_solver as solver
from sdd_record import pack_record

# Largest surface deviation from the double-precision fit, in height units,
# over a tile whose solve does not fall back
SURFACE_ERROR_LIMIT = 0.05
# Largest relative error of the reciprocal's mantissa
RECIPROCAL_ERROR_LIMIT = 2.0**-28
# Folded sums as the specification states them
FOLD_BITS = 51

CUTOFF = 256
CENTERED = [2 * index - 63 for index in range(64)]


def clip(value):
    return min(max(int(round(value)), 0), sdd_fit.HEIGHT_MAX)


def quadratic_tile(rng, noise, defects, scale=1.0):
    """A tilted, curved surface with Gaussian noise, pits, bumps and a scratch."""
    c0 = rng.uniform(2000, 60000)
    slope = 120 * scale
    curve = 1.5 * scale
    c = [c0, rng.uniform(-slope, slope), rng.uniform(-slope, slope),
         rng.uniform(-curve, curve), rng.uniform(-curve, curve), rng.uniform(-curve, curve)]
    heights = []
    for y in range(64):
        yc = CENTERED[y]
        row = []
        for x in range(64):
            xc = CENTERED[x]
            z = c[0] + c[1] * xc + c[2] * yc + c[3] * xc * xc + c[4] * xc * yc + c[5] * yc * yc
            row.append(z + rng.gauss(0, noise))
        heights.append(row)
    for _ in range(defects):
        cx, cy = rng.randrange(64), rng.randrange(64)
        radius = rng.randint(1, 5)
        depth = rng.choice((-1, 1)) * rng.uniform(300, 6000)
        for y in range(max(0, cy - radius), min(64, cy + radius + 1)):
            for x in range(max(0, cx - radius), min(64, cx + radius + 1)):
                if (x - cx) ** 2 + (y - cy) ** 2 <= radius * radius:
                    heights[y][x] += depth
    if defects:
        y0 = rng.randrange(64)
        for x in range(64):
            y = min(63, max(0, y0 + x // 8))
            heights[y][x] -= 2500
    return [[clip(value) for value in row] for row in heights]


def test_tiles(rng, count):
    yield "flat at full scale", [[sdd_fit.HEIGHT_MAX] * 64 for _ in range(64)]
    yield "flat at zero", [[0] * 64 for _ in range(64)]
    yield "steep plane, clipped at both ends", [[clip(32768 + 900 * xc + 300 * yc) for xc in CENTERED]
                                                for yc in CENTERED]
    yield "checkerboard of extremes", [[sdd_fit.HEIGHT_MAX * ((x + y) % 2) for x in range(64)] for y in range(64)]
    for index in range(count):
        noise = rng.choice((2, 20, 200))
        defects = rng.choice((0, 3, 12))
        scale = rng.choice((0.2, 1.0, 3.0))
        yield f"surface {index} (noise {noise}, {defects} defects)", quadratic_tile(rng, noise, defects, scale)


def records_from_weights(heights, weights):
    records = []
    for y in range(64):
        sums = dict.fromkeys(("S0", "S1", "S2", "S3", "S4", "T0", "T1", "T2"), 0)
        for x in range(64):
            w = weights[y][x]
            h = heights[y][x]
            xc = CENTERED[x]
            for power in range(5):
                sums[f"S{power}"] += w * xc**power
            for power in range(3):
                sums[f"T{power}"] += w * h * xc**power
        records.append(pack_record(sums))
    return records


def sparse_cases(rng, count):
    """Weights on a few pixels only: nonsingular but badly conditioned passes."""
    for index in range(count):
        points = rng.randint(6, 12)
        weights = [[0] * 64 for _ in range(64)]
        for _ in range(points):
            weights[rng.randrange(64)][rng.randrange(64)] = rng.randint(1, 1024)
        heights = [[rng.randrange(65536) for _ in range(64)] for _ in range(64)]
        yield f"{points} weighted pixels ({index})", records_from_weights(heights, weights)
    weights = [[(1024 if x in (10, 53, 31) else 0) for x in range(64)] for _ in range(64)]
    heights = [[rng.randrange(65536) for _ in range(64)] for _ in range(64)]
    yield "three weighted columns", records_from_weights(heights, weights)
    weights = [[(rng.randint(0, 3) if y in (0, 63, 40) else 0) for x in range(64)] for y in range(64)]
    yield "three rows of tiny weights", records_from_weights(heights, weights)


def singular_cases():
    heights = [[1000 if x < 32 else 5000 for x in range(64)] for _ in range(64)]
    yield "all weights zero", records_from_weights(heights, [[0] * 64 for _ in range(64)])
    weights = [[(1024 if x in (10, 53) else 0) for x in range(64)] for _ in range(64)]
    yield "step edge weighted in columns xc = -43 and 43 only", records_from_weights(heights, weights)


def matrix_rank(m_sums, r_sums):
    import numpy

    matrix, _ = solver.normal_integers(m_sums, r_sums)
    return int(numpy.linalg.matrix_rank(numpy.array(matrix, dtype=numpy.float64)))


def surface_error(fixed, reference):
    worst = 0.0
    coefficients = [value / (1 << solver.COEF_FRACTION) for value in fixed]
    for yc in CENTERED:
        for xc in CENTERED:
            basis = (1, xc, yc, xc * xc, xc * yc, yc * yc)
            got = sum(c * b for c, b in zip(coefficients, basis))
            want = sum(c * b for c, b in zip(reference, basis))
            worst = max(worst, abs(got - want))
    return worst


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(f"{'ok  ' if condition else 'FAIL'}  {text}")
        if not condition:
            self.failures += 1


def check_fold_widths(checks):
    print("-- folded sums at their analytic extremes (w = 1024, h = 65535)")
    widest = 0
    for index, key in enumerate(solver.ACCUMULATORS):
        bound = solver.accumulator_bound(*key)
        bits = bound.bit_length() + 1
        ring = solver.DIGIT_BITS * solver.ACCUMULATOR_DIGITS[index]
        widest = max(widest, bits)
        checks.expect(bits <= ring, f"{key[0]}({key[1]},{key[2]}) |sum| <= {bound} needs {bits} bits, ring holds {ring}")
    checks.expect(widest <= FOLD_BITS, f"widest folded sum needs {widest} bits, the specification allows {FOLD_BITS}")


def check_reciprocal(checks, rng):
    print("-- reciprocal")
    worst = 0.0
    mantissas = [solver.MANTISSA_TOP, solver.MANTISSA_MASK]
    for index in range(256):
        low = solver.MANTISSA_TOP | (index << 23)
        mantissas += [low, low | 0x7FFFFF, low + 1, low | 0x400000]
    mantissas += [rng.randrange(solver.MANTISSA_TOP, 1 << 32) for _ in range(20000)]
    for mantissa in mantissas:
        x = solver.reciprocal_mantissa(mantissa)
        exact = 2.0**63 / mantissa
        if x > exact:
            checks.expect(False, f"reciprocal of {mantissa:#x} lies above 1/m")
            return
        worst = max(worst, (exact - x) / exact)
    checks.expect(worst <= RECIPROCAL_ERROR_LIMIT,
                  f"largest relative error {worst:.3g} (2^{_log2(worst):.1f}) over {len(mantissas)} mantissas, "
                  f"limit 2^{_log2(RECIPROCAL_ERROR_LIMIT):.0f}")


def _log2(value):
    import math
    return math.log2(value) if value > 0 else float("-inf")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tiles", type=int, default=24, help="random surfaces besides the fixed ones")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    checks = Checks()

    check_fold_widths(checks)
    check_reciprocal(checks, rng)

    words, end = solver.build_program()
    print(f"-- solve program: {len(words)} words, the last program cycle is {end}")

    print("-- tiles, three fit passes each")
    largest_sum = 0
    worst_error = 0.0
    worst_case = ""
    exponent_low = exponent_high = 0
    program_mismatches = 0
    solves = 0
    for name, heights in test_tiles(rng, arguments.tiles):
        coefficients = [0] * 6
        for pass_index in (1, 2, 3):
            records = [sdd_fit.row_record(heights[y], y, coefficients, pass_index, CUTOFF) for y in range(64)]
            m_sums, r_sums = solver.fold(records)
            for index, key in enumerate(solver.ACCUMULATORS):
                value = (m_sums if key[0] == "M" else r_sums)[key[1], key[2]]
                largest_sum = max(largest_sum, abs(value))
                if abs(value) > solver.accumulator_bound(*key):
                    checks.expect(False, f"{name}: {key} = {value} exceeds its bound")
            solver.exponent_log.update(low=0, high=0)
            result, fallback = solver.solve(m_sums, r_sums, coefficients)
            solves += 1
            program = solver.execute_program(words, end, m_sums, r_sums, coefficients, pass_index == 1)
            if program != (result, fallback):
                program_mismatches += 1
                print(f"FAIL  {name}, pass {pass_index}: the program gives {program}, the model {result, fallback}")
            if fallback:
                print(f"note  {name}, pass {pass_index} falls back")
                continue
            exponent_low = min(exponent_low, solver.exponent_log["low"])
            exponent_high = max(exponent_high, solver.exponent_log["high"])
            reference = solver.solve_float64(m_sums, r_sums)
            error = surface_error(result, reference)
            if error > worst_error:
                worst_error = error
                worst_case = f"{name}, pass {pass_index}"
            coefficients = result
    checks.expect(largest_sum.bit_length() + 1 <= FOLD_BITS,
                  f"largest folded sum on the tiles {largest_sum} needs {largest_sum.bit_length() + 1} bits")
    checks.expect(solver.EXPONENT_MIN <= exponent_low and exponent_high <= solver.EXPONENT_MAX,
                  f"exponents from {exponent_low} to {exponent_high}, the format holds "
                  f"{solver.EXPONENT_MIN} to {solver.EXPONENT_MAX}")
    checks.expect(worst_error <= SURFACE_ERROR_LIMIT,
                  f"largest surface deviation from the float64 fit {worst_error:.5f} ({worst_case}), "
                  f"limit {SURFACE_ERROR_LIMIT}")
    checks.expect(program_mismatches == 0, f"the program matches the model bit for bit on {solves} solves")

    print("-- sparse weights")
    sparse_fallbacks = 0
    sparse_solves = 0
    for name, records in sparse_cases(rng, 40):
        m_sums, r_sums = solver.fold(records)
        solver.exponent_log.update(low=0, high=0)
        result, fallback = solver.solve(m_sums, r_sums, [0] * 6)
        program = solver.execute_program(words, end, m_sums, r_sums, [0] * 6)
        if program != (result, fallback):
            program_mismatches += 1
            print(f"FAIL  {name}: the program gives {program}, the model {result, fallback}")
        sparse_solves += 1
        sparse_fallbacks += int(fallback)
        if not fallback:
            exponent_low = min(exponent_low, solver.exponent_log["low"])
            exponent_high = max(exponent_high, solver.exponent_log["high"])
    print(f"note  {sparse_solves} passes, {sparse_fallbacks} of them fall back")
    checks.expect(program_mismatches == 0, "the program matches the model bit for bit on sparse weights")
    checks.expect(solver.EXPONENT_MIN <= exponent_low and exponent_high <= solver.EXPONENT_MAX,
                  f"exponents with sparse weights too from {exponent_low} to {exponent_high}")

    print("-- singular passes")
    previous = [123 << 20, -5 << 20, 7 << 20, 1 << 18, -(1 << 17), 3 << 16]
    for name, records in singular_cases():
        m_sums, r_sums = solver.fold(records)
        result, fallback = solver.solve(m_sums, r_sums, previous)
        checks.expect(fallback and result == previous, f"{name}: falls back and keeps the previous coefficients")
        program = solver.execute_program(words, end, m_sums, r_sums, previous)
        checks.expect(program == (result, fallback), f"{name}: the program agrees")
        rank = matrix_rank(m_sums, r_sums)
        checks.expect(rank < 6, f"{name}: the normal matrix has rank {rank}")

    if checks.failures:
        print(f"{checks.failures} check(s) failed")
        return 1
    print("every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
