"""Class maps for the labeler's unit testbench."""
import random

BLANK = (0, 0, 0, 0, 0)


def defect(strong=True, r=-300):
    return (1, int(strong), int(r < 0), int(r > 0), r)


def empty_map():
    return [[BLANK] * 64 for _ in range(64)]


def random_sparse(rng, density=0.08):
    tile = empty_map()
    for y in range(64):
        for x in range(64):
            if rng.random() < density:
                r = rng.choice([-1, 1]) * rng.randint(64, 131071)
                if rng.random() < 0.01:
                    r = -131072
                tile[y][x] = defect(rng.random() < 0.3, r)
    return tile


def random_blobs(rng, count=40):
    tile = empty_map()
    for _ in range(count):
        cx, cy = rng.randrange(64), rng.randrange(64)
        w, h = rng.randint(1, 9), rng.randint(1, 9)
        strong = rng.random() < 0.5
        for y in range(max(0, cy - h), min(64, cy + h)):
            for x in range(max(0, cx - w), min(64, cx + w)):
                if rng.random() < 0.8:
                    tile[y][x] = defect(strong and rng.random() < 0.2, rng.choice([-1, 1]) * rng.randint(64, 5000))
    return tile


def groove_and_burr():
    # Two full-height grooves, each with a burr ridge on both sides
    tile = empty_map()
    for y in range(64):
        for x0 in (14, 42):
            for x in range(x0 - 4, x0 - 2):
                tile[y][x] = defect(False, 90 + y)
            for x in range(x0, x0 + 4):
                tile[y][x] = defect(True, -400 - x - y)
            for x in range(x0 + 6, x0 + 8):
                tile[y][x] = defect(False, 80 + x)
    return tile


def stripes(count):
    tile = empty_map()
    width = 64 // count
    for y in range(64):
        for s in range(count):
            for x in range(s * width, s * width + max(1, width // 2)):
                tile[y][x] = defect(y == 30 + s % 3, 200 + s)
    return tile


def exhaustion():
    # 255 isolated pixels, then a strong diagonal scratch that finds no label left
    tile = empty_map()
    placed = 0
    for y in range(0, 64, 2):
        for x in range(0, 64, 2):
            if placed < 255:
                tile[y][x] = defect(placed % 7 == 0, -100 - placed)
                placed += 1
    for y in range(20, 60):
        for x in range(y - 18, y - 14):
            tile[y][x] = defect(True, 3000)
    return tile


def worst_merge():
    # Rows of 32 isolated pixels, a solid row and a blank row, eight times over
    tile = empty_map()
    for block in range(8):
        y = 3 * block
        for x in range(0, 64, 2):
            if block < 7 or x < 62:
                tile[y][x] = defect(x % 8 == 0, 150 + x)
        for x in range(64):
            tile[y + 1][x] = defect(False, -90)
    return tile


def checkerboard():
    # Every pixel isolated, so every region closes in the next row
    # Reaches 32 live regions after every group of rows 1 to 6
    tile = empty_map()
    for y in range(8):
        for x in range(64):
            if (x + y) % 2 == 0:
                tile[y][x] = defect(True, 500 + x)
    return tile


def shifted_checkerboard():
    # The checkerboard without the pixel at row 0, column 2, so that the
    # table's free entries fall one place later and a region that starts in
    # a group's first pair takes odd entries, entry 27 at row 1, column 61
    tile = checkerboard()
    tile[0][2] = BLANK
    return tile


def combs():
    # Bar, teeth and blank rows: one label and 31 arms ending per comb
    tile = empty_map()
    for top in range(0, 63, 3):
        for x in range(64):
            tile[top][x] = defect(top % 2 == 0, -70)
        if top + 1 < 64:
            for x in range(0, 64, 2):
                tile[top + 1][x] = defect(False, 70)
    return tile


def nested_arches(levels=8):
    # Concentric arches: every region has two arms that run to the bottom
    tile = empty_map()
    for level in range(levels):
        left, right, top = 2 * level, 63 - 2 * level, 2 * level
        for x in range(left, right + 1):
            tile[top][x] = defect(level % 2 == 0, 100 + level)
        for y in range(top, 64):
            tile[y][left] = defect(False, 100 + level)
            tile[y][right] = defect(False, -100 - level)
    return tile


def forks(rng):
    # Regions that split into arms and lose arms again, row after row
    tile = empty_map()
    for y in range(64):
        for base in range(0, 64, 8):
            phase = (y + base // 8) % 4
            if phase == 0:
                cols = range(base, base + 6)
            elif phase in (1, 2):
                cols = (base, base + 2, base + 4)
            else:
                cols = (base,) if rng.random() < 0.5 else (base + 4,)
            for x in cols:
                tile[y][x] = defect(rng.random() < 0.1, rng.randint(-9000, 9000) or 1)
    return tile


def scratches(rng):
    tile = empty_map()
    for _ in range(6):
        x, y = rng.randrange(64), 0
        dx = rng.choice([-1, 1])
        while 0 <= x < 64 and y < 64:
            for w in range(3):
                if 0 <= x + w < 64:
                    tile[y][x + w] = defect(True, -2000 - y)
            x += dx
            y += 1
    return tile


def full():
    return [[defect(x == 5 and y == 5, (x * 37 + y * 11) % 5000 - 2500 or 7) for x in range(64)] for y in range(64)]


def stall_bound():
    """Map that reaches the labeler's stall bound: the checkerboard of eight
    rows, 255 single pixels that close two to a group of four columns."""
    return checkerboard()


def forking_bands(rng):
    """Eight bands of eight columns whose regions split into three runs and
    lose two of them again, each band a row later than the one to its left."""
    return forks(rng)


def tiled(pattern, width, height, rows=64):
    # Copies of a small map of (row, column) pixels, a copy every width
    # columns and height rows
    tile = empty_map()
    for top in range(0, rows - height + 1, height):
        for left in range(0, 64 - width + 1, width):
            for y, x in pattern:
                tile[top + y][left + x] = defect(x % 3 == 0, 100 + 7 * x - 5 * y)
    return tile


def arch_ends():
    """Arches whose left arm ends a group before the right one closes them."""
    pattern = [(0, x) for x in range(2, 6)] + [(1, 2), (1, 5)]
    return tiled(pattern, 8, 3)


def owing_merges():
    """An arm end whose region merges in the next group, so that the root it
    owes under is renamed while its bundle is being written."""
    pattern = [(0, 10), (1, 10)] + [(1, x) for x in range(4, 9)]
    pattern += [(2, 4), (2, 8), (2, 10)] + [(3, x) for x in range(8, 11)]
    return tiled(pattern, 12, 5)


def paid_twice():
    """An owed bundle that a run end pays in while the next group of the same
    region ends a run too."""
    pattern = [(0, x) for x in range(10)] + [(1, 0), (1, 4), (1, 8)]
    pattern += [(2, 0), (2, 4), (3, 0), (3, 4)] + [(4, x) for x in range(5)]
    return tiled(pattern, 12, 6)


def nested_ends(levels=16, mirror=False):
    """Sixteen nested arches whose left arms (or right arms) all end in one
    row, so that every region owes at once."""
    tile = empty_map()
    for level in range(levels):
        left, right, top = 2 * level, 63 - 2 * level, 2 * level
        for x in range(left, right + 1):
            tile[top][x] = defect(level % 2 == 0, 300 + level)
        for y in range(top, 48):
            tile[y][left] = defect(False, 300 + level)
            tile[y][right] = defect(False, -300 - level)
        for y in range(48, 60):
            tile[y][right if not mirror else left] = defect(False, 40)
    return tile


def fork_rows():
    """Sixteen regions that fork and end an arm every third row: runs of
    three columns, pairs of single pixels, then the left pixel alone."""
    tile = empty_map()
    for y in range(64):
        for k in range(16):
            phase = y % 3
            columns = range(4 * k, 4 * k + 3) if phase == 0 else (4 * k, 4 * k + 2) if phase == 1 else (4 * k,)
            for x in columns:
                tile[y][x] = defect(y == 60, 10 * k + y)
    return tile


def long_runs(rng):
    """Runs from the first group to the last in every row, beside short runs
    that fork and end at both edges."""
    tile = empty_map()
    for y in range(64):
        for x in range(3, 61):
            tile[y][x] = defect(False, 50 + y)
        for x in (0, 62):
            if rng.random() < 0.6:
                tile[y][x] = defect(rng.random() < 0.2, -60 - x)
        if y % 4 == 2:
            tile[y][30] = BLANK
    return tile


def carried_regions():
    """Reaches 32 live regions after every group edge, with the carry's region in no slot."""
    tile = empty_map()
    edges = range(3, 63, 4)

    # Even stripes, new runs from group edges
    for y in range(32):
        for x in range(0, 64, 2):
            strong = y == 20 and x % 3 == 0
            tile[y][x] = defect(strong, 1000 + x if strong else 100 + x + y)
    for index, edge in enumerate(edges):
        y = 2 * index + 1
        tile[y][edge - 1] = BLANK
        tile[y][edge] = defect(False, -300 - edge)

    # Odd stripes carried over group edges
    for y in range(33, 64):
        for x in range(1, 64, 2):
            strong = y == 50 and x % 3 == 0
            tile[y][x] = defect(strong, -1000 - x if strong else -100 - x - y)
    for index, edge in enumerate(reversed(edges)):
        y = 34 + 2 * index
        tile[y][edge + 1] = defect(False, 300 + edge)
        tile[y][edge + 2] = BLANK
    return tile
