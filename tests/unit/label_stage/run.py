#!/usr/bin/env python3
"""Build and run the label stage testbench: run.py [RTL_FOLDER]."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit" / "labeler"))

import maps  # noqa: E402
import sdd_labeler as model  # noqa: E402

PASSED = "pass"
FAILED = "fail"
NOT_RUN = "not run"
THREADS = "4"
TIMEOUT = 100

# Field offsets of an expected entry, shared with tb_label_stage.sv
ENTRY_NEW = 64
ENTRY_CURRENT = 72
ENTRY_FIRST_DEFECT = 80
ENTRY_GROUP = 84
ENTRY_Y = 88
ENTRY_BLANK = 96
ENTRY_LAST = 97
ENTRY_COUNT = 104
ENTRY_OVERFLOW = 112


def tile_list(seed):
    # Every tile but the first follows the previous one without a gap unless
    # it has one, and a hold keeps the engine from taking anything for that
    # many cycles after the tile's first group enters stage one. The tile
    # before each held one leaves labels (or an overflow) behind.
    rng = random.Random(seed)
    return [
        # name, map, gap, hold, entry ready %, beat ready %
        ("random sparse", maps.random_sparse(rng), 4, 0, 100, 100),
        ("random blobs", maps.random_blobs(rng), 0, 3, 100, 100),
        ("255 pixels and a scratch", maps.exhaustion(), 0, 2, 70, 70),
        ("random sparse, 15%", maps.random_sparse(rng, 0.15), 0, 4, 100, 100),
        ("5 stripes", maps.stripes(5), 20, 0, 60, 60),
        ("random blobs, back-pressure", maps.random_blobs(rng), 0, 1, 80, 50),
        ("full tile", maps.full(), 0, 3, 100, 100),
        ("empty tile", maps.empty_map(), 0, 3, 100, 100),
        ("random sparse, 45%", maps.random_sparse(rng, 0.45), 0, 2, 90, 90),
        ("checkerboard", maps.checkerboard(), 0, 5, 100, 100),
    ]


def group_entries(classes, labels, lanes):
    """Expected engine entries of a tile's groups and of its blank row."""
    entries = []
    counter = 0
    overflow = False
    for y in range(64):
        for group in range(64 // lanes):
            word = y << ENTRY_Y | group << ENTRY_GROUP
            for lane in range(lanes):
                x = group * lanes + lane
                present = classes[y][x][0]
                label = labels[y][x]
                run_start = present and not (x > 0 and classes[y][x - 1][0])
                above = labels[y - 1][x] if y > 0 else 0
                if run_start and above == 0:
                    if label == 0:
                        overflow = True
                    else:
                        word |= 1 << (ENTRY_NEW + lane)
                        counter = label
                if present and label:
                    word |= 1 << (ENTRY_CURRENT + lane)
                word |= label << (8 * lane)
            word |= int(classes[y][group * lanes][0]) << ENTRY_FIRST_DEFECT
            word |= counter << ENTRY_COUNT | int(overflow) << ENTRY_OVERFLOW
            entries.append(word)
    for group in range(64 // lanes):
        word = 63 << ENTRY_Y | group << ENTRY_GROUP | 1 << ENTRY_BLANK
        word |= int(group == 64 // lanes - 1) << ENTRY_LAST
        word |= counter << ENTRY_COUNT | int(overflow) << ENTRY_OVERFLOW
        entries.append(word)
    return entries, counter, overflow


def write_cases(lanes, folder, seed):
    folder.mkdir(parents=True, exist_ok=True)
    tiles = tile_list(seed)
    group_lines, entry_lines, beat_lines, tile_lines = [], [], [], []
    for name, classes, gap, hold, entry_ready, beat_ready in tiles:
        labels, label_count, overflow = model.provisional_labels(classes)
        entries, counter, seen = group_entries(classes, labels, lanes)
        if (counter, seen) != (label_count, overflow):
            raise SystemExit(f"{name}: entries give {counter} labels and overflow {seen}, "
                             f"the model {label_count} and {overflow}")
        for y in range(64):
            for group in range(64 // lanes):
                word = y << 8 | group << 16 | int(y == 63 and group == 64 // lanes - 1) << 20
                for lane in range(lanes):
                    word |= int(classes[y][group * lanes + lane][0]) << lane
                group_lines.append(f"{word:06x}")
        entry_lines += [f"{word:032x}" for word in entries]
        beat_lines += [f"{beat:016x}" for beat in model.label_beats(labels)]
        tile_lines.append(f"{beat_ready << 32 | entry_ready << 24 | hold << 16 | gap:010x}")
        print(f"  {name}: {label_count} labels, overflow {int(overflow)}, gap {gap}, hold {hold}")
    (folder / "groups.hex").write_text("\n".join(group_lines) + "\n")
    (folder / "entries.hex").write_text("\n".join(entry_lines) + "\n")
    (folder / "beats.hex").write_text("\n".join(beat_lines) + "\n")
    (folder / "tiles.hex").write_text("\n".join(tile_lines) + "\n")
    return len(tiles)


def sources(rtl, lanes, folder):
    package = rtl / "sdd_pkg.sv"
    if not package.is_file():
        raise SystemExit(f"missing: {package}")
    text, count = re.subn(r"(localparam int LANES = )\d+;", rf"\g<1>{lanes};", package.read_text())
    if count != 1:
        raise SystemExit(f"LANES not found in {package}")
    copy = folder / "sdd_pkg.sv"
    copy.write_text(text)
    files = [copy, rtl / "sdd_labeler_pkg.sv", rtl / "sdd_labeler_label.sv", HERE / "tb_label_stage.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit("missing: " + ", ".join(missing))
    return files


def run(command, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return -1, f"timed out after {TIMEOUT} s"
        except OSError as error:
            return -1, f"cannot run {command[0]}: {error}"
    return result.returncode, Path(log).read_text()


def simulate(rtl, lanes, simulator, folder, seed):
    files = sources(rtl, lanes, folder)
    cases = folder / "cases"
    tile_count = write_cases(lanes, cases, seed)
    plusargs = [f"+cases={cases}", f"+tiles={tile_count}", f"+seed={seed}"]
    if simulator == "verilator":
        build = [
            "verilator", "--binary", "--timing", "-j", THREADS, "--assert", "-Wno-fatal",
            "--top-module", "tb_label_stage", "--Mdir", str(folder / "obj"), "-o", "tb_label_stage",
            *map(str, files),
        ]
        code, text = run(build, folder / "build.log")
        if code != 0:
            print(text[-3000:])
            print(f"  build failed, log in {folder / 'build.log'}")
            return NOT_RUN
        command = [str(folder / "obj" / "tb_label_stage"), *plusargs]
    else:
        # The four-state simulator's command comes from the environment, as
        # for the labeler's testbench
        simulator_command = os.environ.get("BENCH_SIMULATOR", str(ROOT / "tools" / "four_state.sh")).split()
        listing = folder / "files.f"
        listing.write_text("\n".join(map(str, files)) + "\n")
        command = [*simulator_command, "-f", str(listing), "--top", "tb_label_stage", *plusargs]
    code, text = run(command, folder / "run.log")
    summary = re.search(rf"tb_label_stage {lanes} lanes: {tile_count} tiles, (\d+) failures", text)
    lines = [line for line in text.splitlines() if line.startswith("FAIL") or "rror" in line]
    for line in lines[:12]:
        print(f"  {line}")
    if len(lines) > 12:
        print(f"  ... {len(lines) - 12} more lines in {folder / 'run.log'}")
    for line in text.splitlines():
        if line.startswith(("tile ", "tiles after", "tb_label_stage")):
            print(f"  {line}")
    if summary is None:
        print("  no summary line from the testbench, the run ended with:")
        print("\n".join(f"  {line}" for line in text.splitlines()[-5:]))
        print(f"  exit code {code}, log in {folder / 'run.log'}")
        return NOT_RUN
    if code != 0 or int(summary.group(1)) != 0:
        print(f"  exit code {code}, log in {folder / 'run.log'}")
        return FAILED
    return PASSED


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", type=Path, nargs="?", default=ROOT / "rtl")
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--lanes", type=int, choices=(4, 8), action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "label_stage")
    arguments = parser.parse_args()
    rtl = arguments.rtl.resolve()
    results = []
    for lanes in arguments.lanes or [4, 8]:
        folder = arguments.build / f"{arguments.simulator}_{lanes}"
        folder.mkdir(parents=True, exist_ok=True)
        print(f"{lanes} lanes, {arguments.simulator}, {rtl}")
        try:
            results.append(simulate(rtl, lanes, arguments.simulator, folder, arguments.seed))
        except SystemExit as error:
            print(f"  {error}")
            results.append(NOT_RUN)

    # A run without a result is no failure of the design under test
    if NOT_RUN in results:
        print("FAIL, not run")
        return 2
    if FAILED in results:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
