#!/usr/bin/env python3
"""Build and run the labeler testbench at eight and four lanes.

Exits 0 when every tile passes, 1 when the testbench ran and reported a
failure, and 2 when it could not run to its summary.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

# A runner that cannot load its maps or the model has not run
try:
    import maps
    import region_bound
    import sdd_labeler as model
except Exception:
    traceback.print_exc()
    sys.exit(2)

DESIGN = [
    "sdd_labeler_pkg.sv",
    "sdd_clock_gate.sv",
    "sdd_sram_256x16.sv",
    "sdd_sram_256x48.sv",
    "sdd_labeler_input.sv",
    "sdd_labeler_label.sv",
    "sdd_labeler_queue.sv",
    "sdd_labeler_scan.sv",
    "sdd_labeler_engine.sv",
    "sdd_labeler_trailer.sv",
    "sdd_labeler.sv",
    "sdd_output.sv",
]
KIT_MODELS = [
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
THREADS = "2"
TABLE_BOUND = 32

# Maps that reach the region table's bound, the live regions that they reach,
# whether their last pixel may go without a label, and whether they carry a
# region without a slot over every group edge. The carry's run covers the
# last pair of its group, so the carry and the 32 slots never hold more than
# 32 regions.
WORST_CASES = [
    ("checkerboard", 32, True, False),
    ("carried regions", 32, False, True),
]

# Output ready patterns
READY_HIGH = 0
READY_RANDOM = 1
READY_MOSTLY = 2


def tile_list(seed):
    rng = random.Random(seed)
    return [
        ("random sparse", maps.random_sparse(rng), READY_HIGH, False),
        ("groove and burr", maps.groove_and_burr(), READY_HIGH, True),
        ("5 stripes", maps.stripes(5), READY_HIGH, False),
        ("32 stripes", maps.stripes(32), READY_HIGH, False),
        ("255 pixels and a scratch", maps.exhaustion(), READY_HIGH, False),
        ("worst merge map", maps.worst_merge(), READY_HIGH, False),
        ("random blobs", maps.random_blobs(rng), READY_RANDOM, False),
        ("checkerboard", maps.checkerboard(), READY_HIGH, False),
        ("combs", maps.combs(), READY_HIGH, False),
        ("nested arches", maps.nested_arches(), READY_HIGH, False),
        ("forking bands", maps.forking_bands(rng), READY_HIGH, True),
        ("scratches", maps.scratches(rng), READY_MOSTLY, False),
        ("full tile", maps.full(), READY_HIGH, False),
        ("empty tile", maps.empty_map(), READY_HIGH, False),
        ("random sparse, back-pressure", maps.random_sparse(rng, 0.15), READY_RANDOM, False),
        ("arch ends", maps.arch_ends(), READY_HIGH, False),
        ("owing merges", maps.owing_merges(), READY_HIGH, False),
        ("paid twice", maps.paid_twice(), READY_HIGH, False),
        ("nested ends", maps.nested_ends(), READY_HIGH, False),
        ("nested ends, mirrored", maps.nested_ends(mirror=True), READY_RANDOM, False),
        ("fork rows", maps.fork_rows(), READY_HIGH, False),
        ("long runs", maps.long_runs(rng), READY_HIGH, False),
        ("dense random", maps.random_sparse(rng, 0.45), READY_HIGH, False),
        ("stall bound", maps.stall_bound(), READY_HIGH, False),
        ("carried regions", maps.carried_regions(), READY_HIGH, False),
        ("shifted checkerboard", maps.shifted_checkerboard(), READY_HIGH, False),
    ]


def class_word(pixel):
    present, strong, pit, bump, r = pixel
    if not present:
        return 0
    return 1 << 21 | int(strong) << 20 | int(pit) << 19 | int(bump) << 18 | (r & 0x3FFFF)


def write_cases(lanes, folder, seed):
    folder.mkdir(parents=True, exist_ok=True)
    tiles = tile_list(seed)
    group_lines, beat_lines, tile_lines, limits = [], [], [], []
    digits = (10 + 22 * lanes + 3) // 4
    for number, (name, classes, ready, fallback) in enumerate(tiles):
        tile_number = (0xFFF0 + number) & 0xFFFF
        labels, label_map, records, overflow = model.label_tile(classes)
        _, label_count, _ = model.provisional_labels(classes)
        live = region_bound.peak(classes, lanes)
        limits.append((name, ready == READY_HIGH, model.stall_bound(label_count, lanes), live))
        beats = model.label_beats(labels)
        trailer = model.trailer_beats(label_map, records, overflow, fallback, tile_number)
        for y in range(64):
            for group in range(64 // lanes):
                word = y << 4 | group
                for lane in range(lanes):
                    word = word << 22 | class_word(classes[y][group * lanes + lanes - 1 - lane])
                group_lines.append(f"{word:0{digits}x}")
        for beat in beats:
            beat_lines.append(f"{beat:017x}")
        for index, beat in enumerate(trailer):
            last = index == len(trailer) - 1
            beat_lines.append(f"{(int(last) << 65 | 1 << 64 | beat):017x}")
        count = len(beats) + len(trailer)
        tile_lines.append(f"{ready << 33 | int(fallback) << 32 | tile_number << 16 | count:010x}")
        print(f"  tile {number}: {name}, {len(records)} records, overflow {int(overflow)}, {live} live regions")
    tile_lines.append(f"{0xF << 36:010x}")
    (folder / "groups.hex").write_text("\n".join(group_lines) + "\n")
    (folder / "beats.hex").write_text("\n".join(beat_lines) + "\n")
    (folder / "tiles.hex").write_text("\n".join(tile_lines) + "\n")
    return limits


class NotRun(Exception):
    pass


def check_worst_cases(lanes, seed):
    # A worst-case map that no thresholds give, that runs out of labels or
    # that falls short of its reach leaves the bound untested
    tiles = {name: classes for name, classes, _, _ in tile_list(seed)}
    problems = []
    for name, reach, overflow_allowed, carries in WORST_CASES:
        if name not in tiles:
            problems.append(f"{name} is not in the map list")
            continue
        classes = tiles[name]
        problems += [f"{name}: {problem}" for problem in region_bound.legality_problems(classes)[:5]]
        _, label_count, overflow = model.provisional_labels(classes)
        if overflow and not overflow_allowed:
            problems.append(f"{name}: needs more than 255 labels")
        live = region_bound.peak(classes, lanes)
        if live != reach:
            problems.append(f"{name}: reaches {live} live regions at {lanes} lanes, not {reach}")
        edges = {group for _, group, count in region_bound.carries_without_slot(classes, lanes) if count == reach}
        missing = sorted(set(range(64 // lanes - 1)) - edges)
        if carries and missing:
            problems.append(f"{name}: no carry without a slot at {reach} live regions after groups {missing}")
        print(f"  {name}: {label_count} labels, overflow {int(overflow)}, {live} live regions at {lanes} lanes")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        raise NotRun("a worst-case map failed its model check")


def package_for(lanes, folder, rtl):
    source = rtl / "sdd_pkg.sv"
    text, count = re.subn(r"(localparam int LANES = )\d+;", rf"\g<1>{lanes};", source.read_text())
    if count != 1:
        raise NotRun(f"LANES not found in {source}")
    copy = folder / "sdd_pkg.sv"
    copy.write_text(text)
    return copy


def sources(lanes, folder, rtl):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise NotRun("PDK_ROOT is not set, so the SRAM models cannot be found")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    files = [package_for(lanes, folder, rtl)]
    files += [rtl / name for name in DESIGN]
    files += [ROOT / "tests" / "models" / "sg13g2_slgcp_1.sv"]
    files += [kit / name for name in KIT_MODELS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise NotRun("missing: " + ", ".join(missing))
    return files


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def lint(lanes, folder, rtl):
    files = sources(lanes, folder, rtl)
    clean = True
    for top in ("sdd_labeler", "sdd_output"):
        command = ["verilator", "--lint-only", "-Wall", "+define+FUNCTIONAL", "--top-module", top,
                   str(HERE / "lint.vlt"), *map(str, files)]
        code, text = run(command, folder / f"lint_{top}.log")
        if code != 0:
            print(f"  lint of {top} at {lanes} lanes failed")
            print(text[-3000:])
            clean = False
    return clean


def simulate(lanes, simulator, folder, seed, limits, rtl):
    files = sources(lanes, folder, rtl) + [HERE / "tb_labeler.sv"]
    cases = folder / "cases"
    if simulator == "verilator":
        build = [
            "verilator", "--binary", "--timing", "-j", THREADS, "--assert", "-Wno-fatal",
            "+define+FUNCTIONAL", "--top-module", "tb_labeler",
            "--Mdir", str(folder / "obj"), "-o", "tb_labeler",
            str(HERE / "lint.vlt"), *map(str, files),
        ]
        code, text = run(build, folder / "build.log")
        if code != 0:
            print(text[-3000:])
            raise NotRun(f"build at {lanes} lanes failed")
        # Every flop starts at zero, the start that mutant 100 needs to show
        command = [str(folder / "obj" / "tb_labeler"), f"+cases={cases}", f"+verilator+seed+{seed}",
                   "+verilator+rand+reset+0"]
    else:
        # The four-state simulator's command comes from the environment, as
        # for the top-level bench
        simulator_command = os.environ.get("BENCH_SIMULATOR", str(ROOT / "tools" / "four_state.sh")).split()
        if not simulator_command:
            raise NotRun("no four-state simulator command in BENCH_SIMULATOR")
        listing = folder / "files.f"
        listing.write_text("\n".join(map(str, files)) + "\n")
        command = [*simulator_command, "-f", str(listing), "--top", "tb_labeler", "--seed", str(seed),
                   "+define+FUNCTIONAL", f"+cases={cases}"]
    code, text = run(command, folder / "run.log")
    summary = re.search(rf"tb_labeler {lanes} lanes: (\d+) tiles, (\d+) failures", text)
    for line in text.splitlines():
        match = re.match(r"tile (\d+):", line)
        if match and int(match.group(1)) < len(limits):
            print(f"  {line}, model {limits[int(match.group(1))][3]}")
        elif line.startswith(("FAIL", "tile ", "tb_labeler")) or "rror" in line:
            print(f"  {line}")
    if summary is None:
        print(f"  exit code {code}, log in {folder / 'run.log'}")
        raise NotRun(f"no summary line at {lanes} lanes")
    if code != 0 or int(summary.group(2)) != 0:
        print(f"  exit code {code}, log in {folder / 'run.log'}")
        return False
    return check_tiles(text, limits)


def check_tiles(text, limits):
    # With the output always ready no tile may stall past its label count's
    # bound. The region table holds an entry for every live region and never
    # more than its bound, so a peak below the model's live count means that
    # the valid bits do not show the table.
    passed = True
    found = 0
    for line in text.splitlines():
        match = re.match(r"tile (\d+): stall (\d+),.*region peak (\d+)$", line)
        if not match:
            continue
        found += 1
        number, stall, peak = map(int, match.groups())
        if number >= len(limits):
            print(f"  FAIL tile line for tile {number} of {len(limits)}")
            passed = False
            continue
        name, ready_high, bound, live = limits[number]
        if ready_high and stall > bound:
            print(f"  FAIL tile {number} ({name}): stall {stall} above the bound of {bound}")
            passed = False
        if peak > TABLE_BOUND:
            print(f"  FAIL tile {number} ({name}): region peak {peak} above the bound of {TABLE_BOUND}, model {live}")
            passed = False
        if peak < live:
            print(f"  FAIL tile {number} ({name}): region peak {peak} below the model's {live} live regions")
            passed = False
    if found != len(limits):
        print(f"  FAIL {found} tile lines for {len(limits)} tiles")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--lanes", type=int, choices=(4, 8), action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "labeler" / "unit")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--model-only", action="store_true", help="check the maps and write the cases, without a simulation")
    arguments = parser.parse_args()
    rtl = arguments.rtl.resolve()
    passed = True
    try:
        for lanes in arguments.lanes or [8, 4]:
            folder = arguments.build / f"{arguments.simulator}_{lanes}"
            folder.mkdir(parents=True, exist_ok=True)
            print(f"{lanes} lanes, {arguments.simulator}, RTL in {rtl}")
            check_worst_cases(lanes, arguments.seed)
            limits = write_cases(lanes, folder / "cases", arguments.seed)
            if arguments.model_only:
                continue
            if not lint(lanes, folder, rtl):
                raise NotRun(f"lint at {lanes} lanes failed")
            if not simulate(lanes, arguments.simulator, folder, arguments.seed, limits, rtl):
                passed = False
    except NotRun as reason:
        print(f"NOT RUN: {reason}")
        return 2
    if arguments.model_only:
        print("MAPS CHECKED, no simulation")
        return 0
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    # A crash of the runner is no test failure
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
