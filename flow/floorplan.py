#!/usr/bin/env python3
"""Outline, macro places, keep-outs and pins of rubavu_sdd, from the netlist and the LEF views."""

import argparse
import json
import math
import re
from pathlib import Path

UTILIZATION = 0.62
ASPECT = 2.0
# The die margins east and west are routing corridors that link the channels
# of a macro column, since Metal2 and Metal4 cannot cross the macros.
CORE_MARGIN_X = 40.0
CORE_MARGIN_Y = 15.0

# Gaps in um
HALO = 20.0

# The SRAMs' NWell reaches 0.225 um past their pin edge, and a cell's NWell
# reaches 0.39 um past its row, so a row whose NWell faces that edge must
# start 2.415 um away to leave the 1.8 um of PWell that rule NW.b1 wants,
# past the macro's corners too.
PIN_EDGE_GAP = 2.5
# The tile-buffer channels carry the read and write buses of both columns
# east to the gap between the columns and on into the lane array. At 100 um
# their global route overflowed where they meet the gap, and the east mouth
# of tb_south by a track, so they are 130 um and the gap is 240 um.
TB_CHANNEL = 130.0
TB_COLUMN_GAP = 240.0
# The tile-buffer and partial-sum channels hold only the capture registers,
# which are put at their pins after global placement, and the buses on their
# way out. At the 50% of the labeler's channels the placer filled them with
# other units' logic: the solver took 179 of the 602 nets in the cells that
# overflowed at the west column's east end in release 1.1, and the label
# stage 124 of the 353 nets across ps23's mouth in a trial layout of this
# core. They take cells only to a fifth of their area, as a mouth does.
BUS_CHANNEL_DENSITY = 20
# The partial-sum channels used 58% of their mouth's tracks and keep 120 um.
PS_CHANNEL = 120.0
# The RS channels carry the RS data inputs, with the thinnest hold at the
# fast corner, and rs_a's mouth was 81% used at 120 um: 140 um gives the hold
# delay cells room beside the pins and the mouth spare tracks.
RS_CHANNEL = 140.0
# The EQ pair stands side by side on the south edge with its pins facing the
# region engine, so the engine lies between it and the RS column. As a
# sandwich on its own channel it sat inside the engine's square, which then
# grew into a tall L around it. West of it the south edge keeps room for the
# 34 test pins at their widest pitch and the window margins.
TEST_WINDOW = 250.0
# The placer filled the channels' ends with the labeler's logic, whose nets
# then crossed the mouths (102 of the 392 nets across tb_south's east mouth
# in the first layout of this core). The last 80 um before each mouth takes
# cells only to a fifth of its area.
MOUTH_DEPTH = 80.0
MOUTH_DENSITY = 20
WINDOW_MARGIN = 40.0

# Track pitches of the floorplan's tracks
PIN_PITCH_X = 0.48
PIN_PITCH_Y = 0.42

# The macro placer moves a macro by up to a track to line its pins up, so
# macros on the east edge keep that much room.
TRACK_SLACK = 2 * PIN_PITCH_X

# Macros that stand back to back, with no pins between them, are one row apart.
BACK_GAP_ROWS = 1


# Spare cells
# Every island holds what a typical late change needs: decode gates, small
# muxes, two scan flops with reset for a new register bit, a repeater and two
# of the route ECO's hold delay cells. Its rows are listed from the bottom,
# with the tie cells in the middle row next to most of their loads.
SPARE_ROWS = (
    ("sg13g2_sdfrbpq_1", "sg13g2_nand2_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nor2_1", "sg13g2_inv_1"),
    ("sg13g2_tielo", "sg13g2_tiehi", "sg13g2_inv_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_xor2_1",
     "sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"),
    ("sg13g2_sdfrbpq_1", "sg13g2_buf_2", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd1_1"),
)
# Islands stand one to a cell of a grid over the core, clear of macros, their
# halos and the channel mouths. A 150 um grid would put 2.4% of the cell area
# into spares, over the 2% that they may take, so the grid is 180 um. A cell
# whose centre lies on a macro or keep-out gets an island only where logic
# would otherwise lie farther than SPARE_REACH from every island's centre
# (Manhattan distance), which puts islands into the macro channels.
SPARE_PITCH = 180.0
SPARE_REACH = 200.0
SPARE_RASTER = 10.0

# The layout swaps every flop for its scan twin, so the outline is sized with the twin's area.
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

MACRO_GROUPS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": "TB",
    "RM_IHPSG13_1P_64x64_c2_bm_bist": "PS",
    "RM_IHPSG13_1P_256x16_c2_bm_bist": "EQ",
    "RM_IHPSG13_1P_256x48_c2_bm_bist": "RS",
}
GROUP_COUNTS = {"TB": 8, "PS": 5, "EQ": 2, "RS": 4}

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_lefs(paths):
    """Size, class and pins of every MACRO and the size of each SITE."""
    macros = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
            }
    return macros, sites


def read_netlist(path, top):
    """Ports with widths and the instances with their masters, of the top module."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit(f"module {top} not found in {path}")
    end = text.find("\nendmodule", start.end())
    body = text[start.end():end]

    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if high is None:
                ports[name] = (direction, [name])
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = range(int(low), int(high) + step, step) if step == 1 else range(int(low), int(high) - 1, -1)
                ports[name] = (direction, [f"{name}[{bit}]" for bit in sorted(bits)])

    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master, name = match.groups()
        if master in KEYWORDS:
            continue
        instances.append((master, name.lstrip("\\")))
    return ports, instances


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def index_key(name):
    """Natural order, so that u_tb_a2 comes before u_tb_a10 and set a before set b."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def place_macros(groups, sizes, core_width, core_height, row_height):
    """Lower-left corners in core coordinates, with orientations, by the plan's floorplan table."""
    tb = sizes["TB"]
    ps = sizes["PS"]
    eq = sizes["EQ"]
    rs = sizes["RS"]
    places = {}

    def put(name, x, y, orient, pins):
        places[name] = {"x": x, "y": y, "orient": orient, "pins": pins}

    def top(height):
        return snap(core_height - height, row_height)

    # Tile buffers, set A in the south-west and set B as its mirror in the north-west
    tb_set_a = groups["TB"][:4]
    tb_set_b = groups["TB"][4:]
    east_column_x = snap(tb["width"] + TB_COLUMN_GAP, PIN_PITCH_X, up=True)
    inner_low = snap(tb["height"] + TB_CHANNEL, row_height, up=True)
    inner_high = snap(core_height - 2 * tb["height"] - TB_CHANNEL, row_height)
    put(tb_set_a[0], 0.0, 0.0, "MX", "N")
    put(tb_set_a[1], east_column_x, 0.0, "MX", "N")
    put(tb_set_a[2], 0.0, inner_low, "R0", "S")
    put(tb_set_a[3], east_column_x, inner_low, "R0", "S")
    put(tb_set_b[0], 0.0, top(tb["height"]), "R0", "S")
    put(tb_set_b[1], east_column_x, top(tb["height"]), "R0", "S")
    put(tb_set_b[2], 0.0, inner_high, "MX", "N")
    put(tb_set_b[3], east_column_x, inner_high, "MX", "N")

    # Partial sums down the north-east column: two sandwiches, then PS4 facing the center
    back_gap = BACK_GAP_ROWS * row_height
    ps_x = snap(core_width - ps["width"] - TRACK_SLACK, PIN_PITCH_X)
    y = top(ps["height"])
    put(groups["PS"][0], ps_x, y, "R0", "S")
    y = snap(y - PS_CHANNEL - ps["height"], row_height)
    put(groups["PS"][1], ps_x, y, "MX", "N")
    y = snap(y - back_gap - ps["height"], row_height)
    put(groups["PS"][2], ps_x, y, "R0", "S")
    y = snap(y - PS_CHANNEL - ps["height"], row_height)
    put(groups["PS"][3], ps_x, y, "MX", "N")
    y = snap(y - back_gap - ps["height"], row_height)
    put(groups["PS"][4], ps_x, y, "R0", "S")
    ps_bottom = y

    # Region statistics in the south-east, set A on the edge and set B above it
    rs_x = snap(core_width - rs["width"] - TRACK_SLACK, PIN_PITCH_X)
    put(groups["RS"][0], rs_x, 0.0, "MX", "N")
    y = snap(rs["height"] + RS_CHANNEL, row_height, up=True)
    put(groups["RS"][1], rs_x, y, "R0", "S")
    y = snap(y + rs["height"] + back_gap, row_height, up=True)
    put(groups["RS"][2], rs_x, y, "MX", "N")
    y = snap(y + rs["height"] + RS_CHANNEL, row_height, up=True)
    put(groups["RS"][3], rs_x, y, "R0", "S")
    rs_top = y + rs["height"]

    # Equivalence tables in a row on the south edge, east of the test window
    eq_x = snap(east_column_x + tb["width"] + TEST_WINDOW, PIN_PITCH_X, up=True)
    put(groups["EQ"][0], eq_x, 0.0, "MX", "N")
    put(groups["EQ"][1], snap(eq_x + eq["width"] + 2 * HALO, PIN_PITCH_X, up=True), 0.0, "MX", "N")

    outline = {
        "tb_west_east": tb["width"],
        "tb_east_west": east_column_x,
        "rs_west": rs_x,
        "tb_east": east_column_x + tb["width"],
        "tb_south_top": inner_low + tb["height"],
        "tb_north_bottom": inner_high,
        "ps_west": ps_x,
        "ps_bottom": ps_bottom,
        "rs_top": rs_top,
        "eq_west": eq_x,
        "eq_east": places[groups["EQ"][1]]["x"] + eq["width"],
        "eq_top": eq["height"],
    }
    return places, outline


def halo_blockages(places, sizes_by_name, core_width, core_height):
    """Hard keep-outs on the sides of each macro that carry no pins."""
    boxes = []
    for name, place in places.items():
        width, height = sizes_by_name[name]
        x1, y1 = place["x"], place["y"]
        x2, y2 = x1 + width, y1 + height
        sides = {"W": (x1 - HALO, y1, x1, y2), "E": (x2, y1, x2 + HALO, y2)}
        if place["pins"] == "S":
            sides["N"] = (x1 - HALO, y2, x2 + HALO, y2 + HALO)
            sides["pins"] = (x1 - PIN_EDGE_GAP, y1 - PIN_EDGE_GAP, x2 + PIN_EDGE_GAP, y1)
        else:
            sides["S"] = (x1 - HALO, y1 - HALO, x2 + HALO, y1)
            sides["pins"] = (x1 - PIN_EDGE_GAP, y2, x2 + PIN_EDGE_GAP, y2 + PIN_EDGE_GAP)
        for side, (a, b, c, d) in sides.items():
            a, b = max(a, 0.0), max(b, 0.0)
            c, d = min(c, core_width), min(d, core_height)
            if c - a > 0.01 and d - b > 0.01:
                boxes.append({"macro": name, "side": side, "box": [round(a, 3), round(b, 3), round(c, 3), round(d, 3)]})
    return boxes


def channel_regions(places, sizes_by_name, groups, outline, core_width):
    """Pin channels between facing macros, which get a density limit instead of a keep-out."""
    channels = []

    def between(name, low, high, x1, x2, density="$::env(CHANNEL_DENSITY)", junction=None):
        y1 = places[low]["y"] + sizes_by_name[low][1]
        y2 = places[high]["y"]
        channels.append({"name": name, "box": [round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3)],
                         "density": density, "junction": junction})

    # The part of a tile-buffer channel in front of the gap between the
    # columns belongs to the tile store's region.
    tb = groups["TB"]
    junction = (outline["tb_west_east"] + PIN_EDGE_GAP, outline["tb_east_west"] - PIN_EDGE_GAP)
    between("tb_south", tb[0], tb[2], 0.0, outline["tb_east"], BUS_CHANNEL_DENSITY, junction)
    between("tb_north", tb[6], tb[4], 0.0, outline["tb_east"], BUS_CHANNEL_DENSITY, junction)
    ps = groups["PS"]
    between("ps01", ps[1], ps[0], outline["ps_west"], core_width, BUS_CHANNEL_DENSITY)
    between("ps23", ps[3], ps[2], outline["ps_west"], core_width, BUS_CHANNEL_DENSITY)
    rs = groups["RS"]
    between("rs_a", rs[0], rs[1], places[rs[0]]["x"], core_width)
    between("rs_b", rs[2], rs[3], places[rs[2]]["x"], core_width)
    return channels


def split_mouths(channel, core_width):
    """A channel's box cut into its mouth zones, at the ends that open inside the core, and the rest."""
    a, b, c, d = channel["box"]
    parts = []
    if a > 1.0:
        parts.append(((a, b, round(a + MOUTH_DEPTH, 3), d), "mouth"))
        a = round(a + MOUTH_DEPTH, 3)
    if c < core_width - 1.0:
        parts.append(((round(c - MOUTH_DEPTH, 3), b, c, d), "mouth"))
        c = round(c - MOUTH_DEPTH, 3)
    spans = [(a, c)]
    if channel["junction"]:
        low, high = channel["junction"]
        spans = [(a, round(low, 3)), (round(high, 3), c)]
    for left, right in spans:
        if right - left > 0.01:
            parts.append(((left, b, right, d), "channel"))
    return parts


def subtract(box, hole):
    """The parts of a box outside a hole: west and east of it, then south and north over the hole's width."""
    a, b, c, d = box
    e, f, g, h = hole
    if e >= c or g <= a or f >= d or h <= b:
        return [box]
    parts = [(a, b, e, d), (g, b, c, d), (max(a, e), b, min(c, g), f), (max(a, e), h, min(c, g), d)]
    return [tuple(round(value, 3) for value in part) for part in parts if part[2] - part[0] > 0.01 and part[3] - part[1] > 0.01]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(x, y, boxes):
    return any(a <= x < c and b <= y < d for a, b, c, d in boxes)


def spare_islands(core_width, core_height, blocked, holes, size, site_width, row_height):
    """Lower-left corners of the spare islands by grid cell, and the grid's pitch, in core coordinates."""
    width, height = size
    columns = max(1, round(core_width / SPARE_PITCH))
    rows = max(1, round(core_height / SPARE_PITCH))
    pitch = (core_width / columns, core_height / rows)

    def corners(column, row, step_x, step_y):
        """Free corners inside a grid cell, on the site and row grid."""
        x_low = snap(column * pitch[0], site_width, up=True)
        x_high = min((column + 1) * pitch[0], core_width) - width
        y_low = snap(row * pitch[1], row_height, up=True)
        y_high = min((row + 1) * pitch[1], core_height) - height
        found = []
        y = y_low
        while y <= y_high + 1e-6:
            x = x_low
            while x <= x_high + 1e-6:
                if not any(overlaps((x, y, x + width, y + height), box) for box in blocked):
                    found.append((round(x, 3), round(y, 3)))
                x = round(x + step_x, 3)
            y = round(y + step_y, 3)
        return found

    # Logic area as raster points
    points = []
    y = SPARE_RASTER / 2
    while y < core_height:
        row_holes = [box for box in holes if box[1] <= y < box[3]]
        x = SPARE_RASTER / 2
        while x < core_width:
            if not inside(x, y, row_holes):
                points.append((x, y))
            x += SPARE_RASTER
        y += SPARE_RASTER
    distance = [float("inf")] * len(points)

    islands = {}

    def add(cell, corner):
        islands[cell] = corner
        cx, cy = corner[0] + width / 2, corner[1] + height / 2
        for index, (x, y) in enumerate(points):
            way = abs(x - cx) + abs(y - cy)
            if way < distance[index]:
                distance[index] = way

    # Grid cells whose centre lies in the logic area, nearest the centre
    empty = []
    for column in range(columns):
        for row in range(rows):
            cx, cy = (column + 0.5) * pitch[0], (row + 0.5) * pitch[1]
            if inside(cx, cy, holes):
                empty.append((column, row))
                continue
            free = corners(column, row, 10 * site_width, row_height)
            if free:
                add((column, row), min(free, key=lambda c: abs(c[0] + width / 2 - cx) + abs(c[1] + height / 2 - cy)))

    # Empty cells, where the most logic is out of reach first
    near = {}
    for column, row in empty:
        box = (column * pitch[0] - SPARE_REACH, row * pitch[1] - SPARE_REACH,
               (column + 1) * pitch[0] + SPARE_REACH, (row + 1) * pitch[1] + SPARE_REACH)
        near[(column, row)] = [index for index, (x, y) in enumerate(points) if box[0] <= x < box[2] and box[1] <= y < box[3]]

    def out_of_reach(cell):
        return [points[index] for index in near[cell] if distance[index] > SPARE_REACH]

    pending = list(empty)
    while pending:
        pending.sort(key=lambda cell: len(out_of_reach(cell)))
        cell = pending.pop()
        far = out_of_reach(cell)
        if not far:
            break
        best = None
        for corner in corners(cell[0], cell[1], 20 * site_width, 3 * row_height):
            cx, cy = corner[0] + width / 2, corner[1] + height / 2
            gain = sum(1 for x, y in far if abs(x - cx) + abs(y - cy) <= SPARE_REACH)
            if gain and (best is None or gain > best[0]):
                best = (gain, corner)
        if best:
            add(cell, best[1])
    return islands, pitch


def spare_reach(centres, holes, core_width, core_height, step=2.0):
    """Longest Manhattan distance from a point of the logic area to its nearest island centre, on a fine raster."""
    columns = int(core_width / step)
    reach = 0.0
    y = step / 2
    while y < core_height:
        # Distance along the row, by a forward and a backward sweep from each island's column
        way = [float("inf")] * columns
        for cx, cy in centres:
            column = min(columns - 1, max(0, int(cx / step)))
            way[column] = min(way[column], abs(y - cy) + abs(cx - (column + 0.5) * step))
        for column in range(1, columns):
            way[column] = min(way[column], way[column - 1] + step)
        for column in range(columns - 2, -1, -1):
            way[column] = min(way[column], way[column + 1] + step)
        row_holes = [box for box in holes if box[1] <= y < box[3]]
        for column in range(columns):
            if way[column] > reach and not inside((column + 0.5) * step, y, row_holes):
                reach = way[column]
        y += step
    return reach


def placement_regions(places, sizes_by_name, groups, outline):
    """Boxes of the units that global placement keeps together, by the data flow."""
    regions = []

    # Tile store: the gap between the tile-buffer columns of each set, from
    # the edge row through the channel to the inner row, where the read buses
    # of both columns meet the bank mux and turn into the lane array. In
    # release 1.1 the solver filled that gap at tb_north (429 of its 516
    # cells), the bank mux of set B moved west of it, and the read data of the
    # east column crossed the west column's east end, where the channel
    # overflowed by 178 tracks.
    tb = groups["TB"]
    height = sizes_by_name[tb[0]][1]
    west, east = outline["tb_west_east"], outline["tb_east_west"]
    boxes = []
    for edge, inner in ((tb[0], tb[2]), (tb[4], tb[6])):
        for macro in (edge, inner):
            y = places[macro]["y"]
            boxes.append((west + HALO, y, east - HALO, y + height))
        low, high = sorted((places[edge]["y"], places[inner]["y"]))
        boxes.append((west + PIN_EDGE_GAP, low + height, east - PIN_EDGE_GAP, high))
    regions.append({"name": "tile_store", "units": ["u_tile_store.*"], "boxes": boxes})

    # Region engine: above the EQ row and up to the RS column, from the south
    # edge to the partial-sum column, and a mouth's depth east of the
    # tile-buffer channel's east mouth. In release 1.1 its registers spread
    # over 1.2 by 1.1 mm into the center and that mouth. A strip above the EQ
    # row keeps its ports, and a mouth's depth before the RS column stays
    # outside for the RS ports and the trailer: with the engine's cells at the
    # mouth of rs_b, that mouth overflowed by 4 tracks.
    eq_row = (outline["eq_west"] - HALO, 0.0, outline["eq_east"] + HALO, outline["eq_top"] + HALO)
    ports = (outline["rs_west"] - HALO - MOUTH_DEPTH, 0.0, outline["rs_west"] - HALO, outline["rs_top"] + HALO)
    engine = (outline["tb_east"] + MOUTH_DEPTH, 0.0, outline["rs_west"] - HALO, outline["ps_bottom"] - WINDOW_MARGIN)
    boxes = [part for box in subtract(engine, eq_row) for part in subtract(box, ports)]
    regions.append({"name": "engine", "units": ["u_labeler.u_engine.*"], "boxes": boxes})
    return regions


def spread(names, low, high, pitch_options, track):
    """Centres along one edge, evenly around the middle of [low, high], on the track grid."""
    count = len(names)
    middle = (low + high) / 2
    for pitch in pitch_options:
        if count * pitch <= high - low:
            break
    else:
        raise SystemExit(f"{count} pins do not fit in a window of {high - low:.1f} um")
    first = middle - (count - 1) * pitch / 2
    return {name: snap(first + index * pitch, track) for index, name in enumerate(names)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rubavu_sdd")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    site_width, row_height = sites[args.site]
    ports, instances = read_netlist(args.netlist, args.top)

    # Cell and macro area by query of the netlist
    cell_area = 0.0
    flops = 0
    groups = {group: [] for group in GROUP_COUNTS}
    sizes_by_name = {}
    for master, name in instances:
        if master not in masters:
            raise SystemExit(f"no LEF view of {master} ({name})")
        view = masters[master]
        if view["class"] == "BLOCK":
            group = MACRO_GROUPS.get(master)
            if group is None:
                raise SystemExit(f"macro {name} of {master} has no place in the floorplan")
            groups[group].append(name)
            sizes_by_name[name] = (view["width"], view["height"])
            continue
        if master in SCAN_TWIN:
            flops += 1
            view = masters[SCAN_TWIN[master]]
        cell_area += view["width"] * view["height"]
    for group, count in GROUP_COUNTS.items():
        if len(groups[group]) != count:
            raise SystemExit(f"expected {count} {group} macros, found {len(groups[group])}")
        groups[group].sort(key=index_key)
    macro_area = sum(width * height for width, height in sizes_by_name.values())

    # Outline
    core_area = (cell_area + macro_area) / UTILIZATION
    sized_width = snap(math.sqrt(core_area * ASPECT), site_width, up=True)
    sized_height = snap(sized_width / ASPECT, row_height, up=True)
    core_width, core_height = sized_width, sized_height

    # At the RTL freeze the core is pinned in the flow settings, so that a
    # later synthesis cannot move the outline and the chip's floorplan. A
    # mend after the freeze may size the core up to FROZEN_CORE_SLACK (a
    # fraction) away in each dimension and still keep it, where
    # check_floorplan.py then holds the starting utilization to its band. A
    # netlist that sizes a core further off stops the floorplan.
    settings = read_make_settings(args.config)
    frozen = settings.get("FROZEN_CORE", "").split()
    if frozen:
        core_width, core_height = (float(value) for value in frozen)
        slack = float(settings.get("FROZEN_CORE_SLACK", "0") or 0)
        width_off = max(site_width, slack * core_width) + 0.001
        height_off = max(row_height, slack * core_height) + 0.001
        if abs(sized_width - core_width) > width_off or abs(sized_height - core_height) > height_off:
            raise SystemExit(f"this netlist sizes the core {sized_width} x {sized_height} um at {100 * UTILIZATION:.0f}%, "
                             f"not the frozen {core_width} x {core_height} um of FROZEN_CORE in {args.config}")
    margin_x = snap(CORE_MARGIN_X, site_width, up=True)
    margin_y = snap(CORE_MARGIN_Y, row_height, up=True)
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)

    sizes = {group: masters[master] for master, group in MACRO_GROUPS.items()}
    places, outline = place_macros(groups, sizes, core_width, core_height, row_height)

    # The output window between the PS column and the RS block must hold the east pins.
    east_window = (outline["rs_top"] + WINDOW_MARGIN, outline["ps_bottom"] - WINDOW_MARGIN)
    if outline["ps_west"] < outline["tb_east"] + 200 or outline["eq_west"] < outline["tb_east"] + 200:
        raise SystemExit(f"core of {core_width} um is too narrow for the macro columns")
    if outline["tb_north_bottom"] - outline["tb_south_top"] < 200:
        raise SystemExit(f"core of {core_height} um is too low for the lane array")

    # Spare islands
    # The spares are no part of the netlist, so the core is sized and
    # compared with FROZEN_CORE without them, and the start counts them.
    blockages = halo_blockages(places, sizes_by_name, core_width, core_height)
    channels = channel_regions(places, sizes_by_name, groups, outline, core_width)
    mouth_zones = [{"name": channel["name"], "box": list(box)}
                   for channel in channels for box, kind in split_mouths(channel, core_width) if kind == "mouth"]
    macro_boxes = [(place["x"], place["y"], place["x"] + sizes_by_name[name][0], place["y"] + sizes_by_name[name][1])
                   for name, place in places.items()]
    island_size = (snap(max(sum(masters[cell]["width"] for cell in row) for row in SPARE_ROWS), site_width, up=True),
                   len(SPARE_ROWS) * row_height)
    blocked = [(a - HALO, b - HALO, c + HALO, d + HALO) for a, b, c, d in macro_boxes] + [tuple(zone["box"]) for zone in mouth_zones]
    holes = macro_boxes + [tuple(blockage["box"]) for blockage in blockages]
    islands, spare_pitch = spare_islands(core_width, core_height, blocked, holes, island_size, site_width, row_height)
    reach = spare_reach([(x + island_size[0] / 2, y + island_size[1] / 2) for x, y in islands.values()],
                        holes, core_width, core_height)
    spare_cells = {}
    for row in SPARE_ROWS:
        for cell in row:
            spare_cells[cell] = spare_cells.get(cell, 0) + len(islands)
    spare_area = sum(count * masters[cell]["width"] * masters[cell]["height"] for cell, count in spare_cells.items())
    start_utilization = (cell_area + spare_area + macro_area) / (core_width * core_height)

    # Pins by edge, in die coordinates
    def bits(*names):
        found = []
        for name in names:
            found.extend(ports[name][1])
        return found

    known = set()
    for names in ports.values():
        known.update(names[1])
    axis_in = [name for name in ports if name.startswith("s_axis_")]
    axis_out = [name for name in ports if name.startswith("m_axis_")]
    control = [name for name in ports if name.startswith("s_axil_") and name not in ("s_axil_aclk", "s_axil_aresetn")]
    west = bits(*axis_in)
    east = bits(*axis_out)
    north_control = bits(*control, "irq")
    half = len(north_control) // 2
    north = north_control[:half] + bits("s_axil_aresetn", "core_rst_n", "core_clk", "s_axil_aclk") + north_control[half:]
    south = []
    scan_in = bits("scan_in")
    scan_out = bits("scan_out")
    for index in range(len(scan_in) // 2):
        south += [scan_in[index], scan_out[index]]
    south += bits("test_mode", "scan_en")
    for index in range(len(scan_in) // 2, len(scan_in)):
        south += [scan_in[index], scan_out[index]]
    placed = set(west + east + north + south)
    if placed != known:
        raise SystemExit(f"ports without a side: {sorted(known - placed)}")

    def offset_x(value):
        return value + margin_x

    def offset_y(value):
        return value + margin_y

    windows = {
        "W": (offset_y(outline["tb_south_top"] + WINDOW_MARGIN), offset_y(outline["tb_north_bottom"] - WINDOW_MARGIN)),
        "E": (offset_y(east_window[0]), offset_y(east_window[1])),
        "N": (offset_x(outline["tb_east"] + WINDOW_MARGIN), offset_x(outline["ps_west"] - WINDOW_MARGIN)),
        "S": (offset_x(outline["tb_east"] + WINDOW_MARGIN), offset_x(outline["eq_west"] - WINDOW_MARGIN)),
    }
    pins = {}
    for side, names, pitches, track in (
        ("W", west, (2.52, 1.68, 0.84), PIN_PITCH_Y),
        ("E", east, (2.52, 1.68, 0.84), PIN_PITCH_Y),
        ("N", north, (4.8, 3.84, 2.88, 1.92), PIN_PITCH_X),
        ("S", south, (4.8, 3.84, 2.88, 1.92), PIN_PITCH_X),
    ):
        low, high = windows[side]
        for name, along in spread(names, low, high, pitches, track).items():
            pins[name] = {"side": side, "along": along}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Flow settings
    core_box = [margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3)]
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {' '.join(str(value) for value in core_box)}\n"
    )

    # Macros and keep-outs
    lines = ["# Generated by flow/floorplan.py", "set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]", ""]
    for name in sorted(places, key=index_key):
        place = places[name]
        x = round(place["x"] + margin_x, 3)
        y = round(place["y"] + margin_y, 3)
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x} {y}}} -orientation {place['orient']}")
    lines.append("")
    for blockage in blockages:
        a, b, c, d = blockage["box"]
        lines.append(f"odb::dbBlockage_create $block {to_dbu(a + margin_x)} {to_dbu(b + margin_y)} {to_dbu(c + margin_x)} {to_dbu(d + margin_y)}")
    lines.append("")
    for channel in channels:
        for (a, b, c, d), kind in split_mouths(channel, core_width):
            lines.append(f"set channel [odb::dbBlockage_create $block {to_dbu(a + margin_x)} {to_dbu(b + margin_y)} {to_dbu(c + margin_x)} {to_dbu(d + margin_y)}]")
            lines.append(f"$channel setMaxDensity {MOUTH_DENSITY if kind == 'mouth' else channel['density']}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    # Spare islands, which flow/spares.tcl builds after global placement
    island_boxes = {}
    for (column, row), (x, y) in sorted(islands.items()):
        island_boxes[(column, row)] = (round(x + margin_x, 3), round(y + margin_y, 3),
                                       round(x + margin_x + island_size[0], 3), round(y + margin_y + island_size[1], 3))
    lines = ["# Generated by flow/floorplan.py", "set spare_rows {"]
    lines += [f"  {{{' '.join(row)}}}" for row in SPARE_ROWS]
    lines += ["}", "set spare_islands {"]
    lines += [f"  {{{column} {row} {box[0]} {box[1]} {box[2]} {box[3]}}}" for (column, row), box in island_boxes.items()]
    lines += ["}"]
    (out / "islands.tcl").write_text("\n".join(lines) + "\n")

    # Placement regions, which the global placement stage creates and removes
    regions = placement_regions(places, sizes_by_name, groups, outline)
    lines = ["# Generated by flow/floorplan.py", "set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]"]
    for region in regions:
        lines.append("")
        lines.append(f"set region [odb::dbRegion_create $block {region['name']}]")
        for a, b, c, d in region["boxes"]:
            lines.append(f"odb::dbBox_create $region {to_dbu(a + margin_x)} {to_dbu(b + margin_y)} {to_dbu(c + margin_x)} {to_dbu(d + margin_y)}")
        lines.append(f"place_group $region {{{' '.join(region['units'])}}}")
    (out / "regions.tcl").write_text("\n".join(lines) + "\n")

    # Pins, north and south on Metal2 and east and west on Metal3
    lines = ["# Generated by flow/floorplan.py"]
    for name, pin in pins.items():
        side = pin["side"]
        if side in "NS":
            layer, size = "Metal2", "0.2 0.8"
            x = pin["along"]
            y = die_height - 0.4 if side == "N" else 0.4
        else:
            layer, size = "Metal3", "0.8 0.2"
            y = pin["along"]
            x = die_width - 0.4 if side == "E" else 0.4
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{round(x, 3)} {round(y, 3)}}} -pin_size {{{size}}}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    # Targets for the floorplan check
    record = {
        "utilization": UTILIZATION,
        "start_utilization": round(start_utilization, 4),
        "sized_core": [sized_width, sized_height],
        "cell_area_um2": round(cell_area, 1),
        "spare_area_um2": round(spare_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "flops": flops,
        "die": [0.0, 0.0, die_width, die_height],
        "core": core_box,
        "halo_um": HALO,
        "macros": {
            name: {
                "group": group,
                "x": round(places[name]["x"] + margin_x, 3),
                "y": round(places[name]["y"] + margin_y, 3),
                "orient": places[name]["orient"],
                "pins": places[name]["pins"],
            }
            for group, names in groups.items()
            for name in names
        },
        "keep_outs": [
            {**blockage, "box": shift(blockage["box"], margin_x, margin_y)} for blockage in blockages
        ],
        "channels": [{"name": channel["name"], "box": shift(channel["box"], margin_x, margin_y)} for channel in channels],
        "mouth_zones": [{**zone, "box": shift(zone["box"], margin_x, margin_y)} for zone in mouth_zones],
        "regions": [{**region, "boxes": [shift(box, margin_x, margin_y) for box in region["boxes"]]} for region in regions],
        "pin_windows": {side: [round(low, 3), round(high, 3)] for side, (low, high) in windows.items()},
        "pins": {name: pin["side"] for name, pin in pins.items()},
        "spares": {
            "pitch_um": [round(value, 3) for value in spare_pitch],
            "reach_um": round(reach, 1),
            "island_size_um": list(island_size),
            "cells": spare_cells,
            "islands": [{"name": f"spare_{column}_{row}", "box": list(box)} for (column, row), box in island_boxes.items()],
        },
    }
    (out / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")

    print(f"cells {cell_area / 1e6:.3f} mm2 ({flops} flops as scan flops), macros {macro_area / 1e6:.3f} mm2")
    print(f"core {core_width} x {core_height} um ({core_width * core_height / 1e6:.3f} mm2), die {die_width} x {die_height} um")
    print(f"spares {len(islands)} islands of {sum(len(row) for row in SPARE_ROWS)} cells on a "
          f"{spare_pitch[0]:.1f} x {spare_pitch[1]:.1f} um grid, {spare_area:.0f} um2 "
          f"({100 * spare_area / cell_area:.2f}% of the cells), reach {reach:.0f} um")
    print(f"starting utilization {100 * start_utilization:.2f}% with the spares, "
          f"{'core pinned by FROZEN_CORE' if frozen else 'core sized from this netlist'}")


def to_dbu(value):
    return f"[expr {{round({value:.3f} * $dbu)}}]"


def shift(box, dx, dy):
    return [round(box[0] + dx, 3), round(box[1] + dy, 3), round(box[2] + dx, 3), round(box[3] + dy, 3)]


if __name__ == "__main__":
    main()
