"""Live regions of the labeler's region table after each group."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import sdd_fit  # noqa: E402
import sdd_labeler as model  # noqa: E402

SIZE = 64
THRESHOLD_MAX = 0xFFFF


def _find(parent, label):
    while parent[label] != label:
        parent[label] = parent[parent[label]]
        label = parent[label]
    return label


def _runs(row):
    # (first, last) column of every run of labeled pixels
    runs = []
    x = 0
    while x < SIZE:
        if row[x]:
            first = x
            while x + 1 < SIZE and row[x + 1]:
                x += 1
            runs.append((first, x))
        x += 1
    return runs


def live_regions(classes, lanes):
    """Live regions after each group, in the order of the groups, with the
    blank row after row 63 last.

    After a group whose last column is E, a region is live when it has a run
    of the upper row that ends after E, a run of the current row that ends
    at or before E, or a run of either row over E and E+1 (the carry). Pixels
    with label 0 count as blank, and regions join only through pixels at or
    before E.
    """
    return [count for count, _ in _groups(classes, lanes)]


def carries_without_slot(classes, lanes):
    """(row, group) of every group after which the carry's region holds no
    slot, with the live count then."""
    found = []
    for index, (count, alone) in enumerate(_groups(classes, lanes)):
        if alone:
            found.append((index // (SIZE // lanes), index % (SIZE // lanes), count))
    return found


def peak(classes, lanes):
    return max(live_regions(classes, lanes))


def _groups(classes, lanes):
    labels, _, _ = model.provisional_labels(classes)
    parent = list(range(model.LABEL_LIMIT + 1))
    blank = [0] * SIZE
    for y in range(SIZE + 1):
        upper = labels[y - 1] if y > 0 else blank
        current = labels[y] if y < SIZE else blank
        upper_runs = _runs(upper)
        current_runs = _runs(current)
        for group in range(SIZE // lanes):
            edge = group * lanes + lanes - 1

            # Joins in this group
            for x in range(group * lanes, edge + 1):
                if upper[x] and current[x]:
                    a = _find(parent, upper[x])
                    b = _find(parent, current[x])
                    if a != b:
                        parent[max(a, b)] = min(a, b)

            # Slots, then the carry
            slots = set()
            carry = None
            for first, last in upper_runs:
                if last > edge:
                    slots.add(_find(parent, upper[last]))
            for first, last in current_runs:
                if last <= edge:
                    slots.add(_find(parent, current[first]))
                elif first <= edge:
                    carry = _find(parent, current[first])
            live = slots | ({carry} if carry is not None else set())
            yield len(live), carry is not None and carry not in slots


def legality_problems(classes):
    """Pixels that no four thresholds classify as the map does.

    Each threshold is set to the smallest magnitude that the map flags with
    it, and the model's classification must then give every pixel's flags.
    """
    if len(classes) != SIZE or any(len(row) != SIZE for row in classes):
        return ["the map is not 64 by 64"]
    pixels = [(x, y, pixel) for y, row in enumerate(classes) for x, pixel in enumerate(row)]
    for x, y, pixel in pixels:
        if len(pixel) != 5 or not -(1 << 17) <= pixel[4] < 1 << 17:
            return [f"pixel ({x}, {y}) is not a class and an 18-bit residual: {pixel}"]

    def smallest(test):
        magnitudes = [abs(pixel[4]) for _, _, pixel in pixels if pixel[0] and test(pixel)]
        return min(magnitudes + [THRESHOLD_MAX])

    depth_weak = smallest(lambda pixel: pixel[2])
    depth_strong = smallest(lambda pixel: pixel[2] and pixel[1])
    height_weak = smallest(lambda pixel: pixel[3])
    height_strong = smallest(lambda pixel: pixel[3] and pixel[1])
    problems = []
    for x, y, pixel in pixels:
        if not pixel[0]:
            if any(pixel):
                problems.append(f"pixel ({x}, {y}) is blank but not empty: {pixel}")
            continue
        found = sdd_fit.classify(pixel[4], depth_weak, depth_strong, height_weak, height_strong)
        if tuple(map(bool, found)) != tuple(map(bool, pixel[:4])):
            problems.append(f"pixel ({x}, {y}) is {pixel}, the model gives {tuple(map(int, found))}")
    return problems
