"""Row record layout shared by the lanes, the reducer and the solver."""

FIELDS = (
    ("S0", 17, False),
    ("S1", 23, True),
    ("S2", 28, True),
    ("S3", 35, True),
    ("S4", 40, True),
    ("T0", 33, True),
    ("T1", 39, True),
    ("T2", 45, True),
)

RECORD_BITS = 320


def field_offsets():
    offsets = {}
    position = 0
    for name, width, signed in FIELDS:
        offsets[name] = (position, width, signed)
        position += width
    return offsets


OFFSETS = field_offsets()


def pack_record(values):
    record = 0
    for name, width, signed in FIELDS:
        value = values[name]
        low = -(1 << (width - 1)) if signed else 0
        high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
        if not low <= value <= high:
            raise OverflowError(f"{name} = {value} does not fit {width} bits")
        record |= (value & ((1 << width) - 1)) << OFFSETS[name][0]
    return record


def unpack_record(record):
    values = {}
    for name, width, signed in FIELDS:
        raw = (record >> OFFSETS[name][0]) & ((1 << width) - 1)
        if signed and raw >> (width - 1):
            raw -= 1 << width
        values[name] = raw
    return values


def memory_words(record):
    """The five 64-bit words written to PS0 to PS4."""
    return [(record >> (64 * k)) & ((1 << 64) - 1) for k in range(5)]
