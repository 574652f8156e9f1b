"""Tile and stream reference model of Rubavu-SDD, as seen at the ports."""

import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdd_fit  # noqa: E402
import sdd_labeler  # noqa: E402
import sdd_solver  # noqa: E402

TILE_SIZE = 64
TILE_BEATS = 1024
LABEL_BEATS = 512
FIT_PASSES = 3

DEFAULT_CONFIG = {
    "cutoff": 0x0100,
    "depth_weak": 0x0040,
    "depth_strong": 0x0100,
    "height_weak": 0x0040,
    "height_strong": 0x0100,
}


def heights_from_beats(beats):
    """64 rows of 64 samples from 1024 input beats, four samples a beat."""
    if len(beats) != TILE_BEATS:
        raise ValueError(f"a tile is {TILE_BEATS} beats, got {len(beats)}")
    heights = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    for beat, data in enumerate(beats):
        y = beat // 16
        for sample in range(4):
            heights[y][4 * (beat % 16) + sample] = (data >> (16 * sample)) & 0xFFFF
    return heights


def beats_from_heights(heights):
    beats = []
    for beat in range(TILE_BEATS):
        y = beat // 16
        data = 0
        for sample in range(4):
            h = heights[y][4 * (beat % 16) + sample]
            if not 0 <= h <= 0xFFFF:
                raise ValueError(f"height {h} at row {y} outside 16 bits")
            data |= h << (16 * sample)
        beats.append(data)
    return beats


@dataclass
class TileResult:
    coefficients: list = field(default_factory=list)
    fallback: bool = False
    residuals: list = field(default_factory=list)
    classes: list = field(default_factory=list)
    labels: list = field(default_factory=list)
    label_map: list = field(default_factory=list)
    records: list = field(default_factory=list)
    overflow: bool = False
    beats: list = field(default_factory=list)


def run_tile(heights, config, tile_number):
    """Three fit passes, the final pass and labeling of one tile."""
    coefficients = [0] * 6
    result = TileResult()
    cutoff = config["cutoff"]

    # Fit passes
    for pass_index in range(1, FIT_PASSES + 1):
        records = [sdd_fit.row_record(heights[y], y, coefficients, pass_index, cutoff) for y in range(TILE_SIZE)]
        moments, right_sides = sdd_solver.fold(records)
        coefficients, fell_back = sdd_solver.solve(moments, right_sides, coefficients)
        result.fallback = result.fallback or bool(fell_back)
        result.coefficients.append(list(coefficients))

    # Final pass
    thresholds = (config["depth_weak"], config["depth_strong"], config["height_weak"], config["height_strong"])
    for y in range(TILE_SIZE):
        residual_row = []
        class_row = []
        for x in range(TILE_SIZE):
            r = sdd_fit.residual(heights[y][x], coefficients, x, y)
            residual_row.append(r)
            defect, strong, pit, bump = sdd_fit.classify(r, *thresholds)
            class_row.append((defect, strong, pit, bump, r))
        result.residuals.append(residual_row)
        result.classes.append(class_row)

    # Labels and trailer
    result.labels, result.label_map, result.records, result.overflow = sdd_labeler.label_tile(result.classes)
    label_words = sdd_labeler.label_beats(result.labels)
    trailer_words = sdd_labeler.trailer_beats(result.label_map, result.records, result.overflow,
                                              result.fallback, tile_number)
    if len(label_words) != LABEL_BEATS:
        raise ValueError(f"{len(label_words)} label beats")
    result.beats = [(word, 0, 0) for word in label_words]
    result.beats += [(word, 1, 0) for word in trailer_words[:-1]]
    result.beats.append((trailer_words[-1], 1, 1))
    return result


def process_tile(beats, config, tile_number):
    """Output beats of one well-formed tile as (tdata, tuser, tlast)."""
    return run_tile(heights_from_beats(beats), config, tile_number).beats


@dataclass
class StreamResult:
    beats: list = field(default_factory=list)
    tiles_done: int = 0
    tiles_dropped: int = 0
    events: int = 0


EVENT_TILE_DONE = 1
EVENT_MALFORMED = 2
EVENT_LABEL_OVERFLOW = 4
EVENT_FIT_FALLBACK = 8


def process_stream(beats_with_tlast, config):
    """Output of a stream of (tdata, tlast) beats under the framing rules.

    config is one configuration for every tile, or a list with one entry for
    each accepted tile in order.
    """
    result = StreamResult()
    frame = []
    discarding = False
    for data, last in beats_with_tlast:
        if discarding:
            if last:
                discarding = False
                result.tiles_dropped += 1
                result.events |= EVENT_MALFORMED
            continue
        frame.append(data)
        if last:
            if len(frame) == TILE_BEATS:
                tile_config = config[result.tiles_done] if isinstance(config, list) else config
                tile = run_tile(heights_from_beats(frame), tile_config, result.tiles_done % 65536)
                result.beats += tile.beats
                result.tiles_done += 1
                result.events |= EVENT_TILE_DONE
                if tile.overflow:
                    result.events |= EVENT_LABEL_OVERFLOW
                if tile.fallback:
                    result.events |= EVENT_FIT_FALLBACK
            else:
                result.tiles_dropped += 1
                result.events |= EVENT_MALFORMED
            frame = []
        elif len(frame) == TILE_BEATS:
            discarding = True
            frame = []
    return result
