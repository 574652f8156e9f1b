"""Fit arithmetic of the lanes and the moment reducer, bit for bit."""

from sdd_record import pack_record

COEF_BITS = 40
COEF_FRACTION = 20
COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1

R_BITS = 18
R_MIN = -(1 << (R_BITS - 1))
R_MAX = (1 << (R_BITS - 1)) - 1

WEIGHT_ONE = 1024
HEIGHT_MAX = 0xFFFF


def centered(index):
    return 2 * index - 63


def check_coefficients(coefficients):
    if len(coefficients) != 6:
        raise ValueError("six coefficients expected")
    for value in coefficients:
        if not COEF_MIN <= value <= COEF_MAX:
            raise ValueError(f"coefficient {value} outside Q19.20")


def row_surface(coefficients, y):
    check_coefficients(coefficients)
    c0, c1, c2, c3, c4, c5 = coefficients
    yc = centered(y)
    return c0 + c2 * yc + c5 * yc * yc, c1 + c4 * yc, c3


def surface_q(coefficients, x, y):
    a0, a1, a2 = row_surface(coefficients, y)
    xc = centered(x)
    return a0 + a1 * xc + a2 * xc * xc


def residual(h, coefficients, x, y):
    if not 0 <= h <= HEIGHT_MAX:
        raise ValueError(f"height {h} outside 16 bits")
    rq = (h << COEF_FRACTION) - surface_q(coefficients, x, y)
    # Python's shift floors toward minus infinity, as the spec asks
    r = rq >> COEF_FRACTION
    return min(max(r, R_MIN), R_MAX)


def tukey_k(c):
    if c == 0:
        return 0
    return (1 << 26) // c


def weight(r, c, k, pass_index):
    if pass_index == 1:
        return WEIGHT_ONE
    if pass_index not in (2, 3):
        raise ValueError(f"fit pass {pass_index} is not 1, 2 or 3")
    magnitude = abs(r)
    if magnitude >= c:
        return 0
    t = (magnitude * k) >> 16
    u = (t * t) >> 10
    return ((WEIGHT_ONE - u) ** 2) >> 10


def row_sums(heights_row, y, coefficients, pass_index, c):
    """The eight row sums as a dict keyed by the record's field names."""
    if len(heights_row) != 64:
        raise ValueError("a row has 64 samples")
    k = tukey_k(c)
    sums = dict.fromkeys(("S0", "S1", "S2", "S3", "S4", "T0", "T1", "T2"), 0)
    for x, h in enumerate(heights_row):
        r = residual(h, coefficients, x, y)
        w = weight(r, c, k, pass_index)
        xc = centered(x)
        for power in range(5):
            sums[f"S{power}"] += w * xc**power
        for power in range(3):
            sums[f"T{power}"] += w * h * xc**power
    return sums


def row_record(heights_row, y, coefficients, pass_index, c):
    return pack_record(row_sums(heights_row, y, coefficients, pass_index, c))


def classify(r, depth_weak, depth_strong, height_weak, height_strong):
    pit_weak = -r >= depth_weak
    pit_strong = -r >= depth_strong
    bump_weak = r >= height_weak
    bump_strong = r >= height_strong
    pit = pit_weak or pit_strong
    bump = bump_weak or bump_strong
    strong = pit_strong or bump_strong
    return pit or bump, strong, pit, bump


def class_bits(r, depth_weak, depth_strong, height_weak, height_strong):
    """The lanes' 22-bit class word {defect, strong, pit, bump, r[17:0]}."""
    defect, strong, pit, bump = classify(r, depth_weak, depth_strong, height_weak, height_strong)
    flags = (int(defect) << 3) | (int(strong) << 2) | (int(pit) << 1) | int(bump)
    return (flags << R_BITS) | (r & ((1 << R_BITS) - 1))
