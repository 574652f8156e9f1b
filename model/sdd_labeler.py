"""Provisional labels, region records and result beats of one tile."""

SIZE = 64
LABEL_LIMIT = 255
MASK64 = (1 << 64) - 1


def provisional_labels(classes):
    """Labels in raster order from the left and upper pixels only."""
    labels = [[0] * SIZE for _ in range(SIZE)]
    counter = 0
    overflow = False
    for y in range(SIZE):
        for x in range(SIZE):
            if not classes[y][x][0]:
                continue
            if x > 0 and classes[y][x - 1][0]:
                labels[y][x] = labels[y][x - 1]
            elif y > 0 and classes[y - 1][x][0] and labels[y - 1][x]:
                labels[y][x] = labels[y - 1][x]
            elif counter < LABEL_LIMIT:
                counter += 1
                labels[y][x] = counter
            else:
                overflow = True
    return labels, counter, overflow


def _find(parent, label):
    while parent[label] != label:
        parent[label] = parent[parent[label]]
        label = parent[label]
    return label


def _peak_wins(candidate, peak):
    if abs(candidate) != abs(peak):
        return abs(candidate) > abs(peak)
    return candidate > peak


def pack_record(area, x_min, x_max, y_min, y_max, pit, bump, peak):
    return (area
            | x_min << 13
            | x_max << 19
            | y_min << 25
            | y_max << 31
            | int(pit) << 37
            | int(bump) << 38
            | (peak & 0x3FFFF) << 39)


def label_tile(classes):
    """classes[y][x] = (defect, strong, pit, bump, r) for one tile.

    Returns (labels, label_map, records, overflow): the 64x64 provisional
    labels, the 256 final labels indexed by provisional label, the records
    of the reported regions as 64-bit integers in final-label order, and the
    label-overflow flag.
    """
    labels, counter, overflow = provisional_labels(classes)

    # Equivalence of vertically adjacent nonzero labels
    parent = list(range(LABEL_LIMIT + 1))
    for y in range(1, SIZE):
        for x in range(SIZE):
            upper = labels[y - 1][x]
            lower = labels[y][x]
            if upper and lower:
                a = _find(parent, upper)
                b = _find(parent, lower)
                if a != b:
                    parent[max(a, b)] = min(a, b)

    # Statistics per region root
    stats = {}
    for y in range(SIZE):
        for x in range(SIZE):
            label = labels[y][x]
            if not label:
                continue
            _, strong, pit, bump, r = classes[y][x]
            root = _find(parent, label)
            entry = stats.get(root)
            if entry is None:
                stats[root] = {
                    "area": 1, "x_min": x, "x_max": x, "y_min": y, "y_max": y,
                    "pit": bool(pit), "bump": bool(bump),
                    "strong": bool(strong), "peak": r,
                }
                continue
            entry["area"] += 1
            entry["x_min"] = min(entry["x_min"], x)
            entry["x_max"] = max(entry["x_max"], x)
            entry["y_min"] = min(entry["y_min"], y)
            entry["y_max"] = max(entry["y_max"], y)
            entry["pit"] |= bool(pit)
            entry["bump"] |= bool(bump)
            entry["strong"] |= bool(strong)
            if _peak_wins(r, entry["peak"]):
                entry["peak"] = r

    # Reported regions are numbered in the order of their smallest label
    final = {}
    records = []
    for root in sorted(stats):
        entry = stats[root]
        if not entry["strong"]:
            continue
        records.append(pack_record(
            entry["area"], entry["x_min"], entry["x_max"], entry["y_min"],
            entry["y_max"], entry["pit"], entry["bump"], entry["peak"]))
        final[root] = len(records)

    label_map = [0] * (LABEL_LIMIT + 1)
    for label in range(1, counter + 1):
        label_map[label] = final.get(_find(parent, label), 0)
    return labels, label_map, records, overflow


def stall_bound(label_count, lanes):
    """Most cycles by which a tile's labels can stall the final pass.

    Every label either loses one merge (an EQ write) or closes its region
    once, a group closes at most lanes/2 regions and gives at most lanes/2 EQ
    writes, and the labeler writes one of each a cycle, so each label beyond
    the first of its group costs at most one cycle.
    """
    per_group = lanes // 2
    return label_count * (per_group - 1) // per_group


def label_beats(labels):
    """The 512 label beats: eight labels of one row a beat."""
    beats = []
    for y in range(SIZE):
        for start in range(0, SIZE, 8):
            beat = 0
            for i in range(8):
                beat |= labels[y][start + i] << (8 * i)
            beats.append(beat)
    return beats


def summary_beat(regions, overflow, fallback, tile_number):
    return (regions
            | int(bool(overflow)) << 8
            | int(bool(fallback)) << 9
            | (tile_number & 0xFFFF) << 16)


def trailer_beats(label_map, records, overflow, fallback, tile_number):
    """32 map beats, the region records and the summary beat."""
    beats = []
    for m in range(32):
        beat = 0
        for i in range(8):
            label = 8 * m + i
            value = label_map[label] if label else 0
            beat |= value << (8 * i)
        beats.append(beat)
    beats.extend(record & MASK64 for record in records)
    beats.append(summary_beat(len(records), overflow, fallback, tile_number))
    return beats
