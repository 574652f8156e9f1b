#!/usr/bin/env python3
"""Builds the solver's test vectors with the reference model and runs the unit testbench."""

import argparse
import os
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import check_solver  # noqa: E402
import sdd_fit  # noqa: E402
import sdd_solver as solver  # noqa: E402

HERE = Path(__file__).resolve().parent
SOURCES = [
    "rtl/sdd_pkg.sv",
    "tests/models/sg13g2_slgcp_1.sv",
    "rtl/sdd_clock_gate.sv",
    "rtl/sdd_float_multiplier.sv",
    "rtl/sdd_float_adder.sv",
    "rtl/sdd_float_from_integer.sv",
    "rtl/sdd_float_to_fixed.sv",
    "rtl/sdd_solver_digit_multiplier.sv",
    "rtl/sdd_solver_ring.sv",
    "rtl/sdd_solver_fold.sv",
    "rtl/sdd_solver_reciprocal.sv",
    "rtl/sdd_solver_program.sv",
    "rtl/sdd_solver.sv",
    "tests/unit/solver/tb_solver.sv",
]
PASS_CODE = {1: 0, 2: 1, 3: 2}


class Passes:
    """Fit passes in the order the testbench drives them, each with its expected result."""

    def __init__(self, rng):
        self.rng = rng
        self.entries = []
        self.coefficients = [0] * 6

    def add(self, pass_index, records, spacing=None):
        rng = self.rng
        previous = [0] * 6 if pass_index == 1 else self.coefficients
        m_sums, r_sums = solver.fold(records)
        result, fallback = solver.solve(m_sums, r_sums, previous)
        self.coefficients = result
        if spacing is None:
            spacing = rng.choice((8, 8, 8, 16, 9, 11))
        late = sum(1 << y for y in range(64) if rng.random() < 0.3)
        gap = rng.choice((1, 2, 5, 40))
        self.entries.append((pass_index, records, spacing, late, gap, result, fallback))
        return result

    def tile(self, heights, cutoff):
        coefficients = [0] * 6
        for pass_index in (1, 2, 3):
            records = [sdd_fit.row_record(heights[y], y, coefficients, pass_index, cutoff) for y in range(64)]
            coefficients = self.add(pass_index, records)


def build_passes(seed, tiles):
    rng = random.Random(seed)
    passes = Passes(rng)
    for name, heights in check_solver.test_tiles(rng, tiles):
        passes.tile(heights, rng.choice((64, 256, 2000)))
    for name, records in check_solver.sparse_cases(rng, 8):
        passes.add(rng.choice((2, 3)), records)
    for name, records in check_solver.singular_cases():
        passes.add(2, records)
        passes.add(3, records, spacing=16)
    # A pass 1 that falls back leaves zero coefficients
    passes.add(1, check_solver.records_from_weights([[0] * 64] * 64, [[0] * 64] * 64))
    # A steep bowl weighted only in a corner extrapolates past Q19.20 at the center
    weights = [[(1024 if x < 6 and y < 6 else 0) for x in range(64)] for y in range(64)]
    for offset, curvature in ((0, 700), (65535, -700)):
        heights = [[offset + curvature * ((x - 3) ** 2 + (y - 3) ** 2) if x < 6 and y < 6 else 0
                    for x in range(64)] for y in range(64)]
        passes.add(2, check_solver.records_from_weights(heights, weights))
    return passes.entries


def write_vectors(entries, folder):
    folder.mkdir(parents=True, exist_ok=True)
    lines = {"records": [], "settings": [], "late": [], "expected": []}
    for pass_index, records, spacing, late, gap, result, fallback in entries:
        lines["records"] += [f"{record:080x}" for record in records]
        setting = (gap << 16) | (spacing << 8) | (int(fallback) << 2) | PASS_CODE[pass_index]
        lines["settings"].append(f"{setting:08x}")
        lines["late"].append(f"{late:016x}")
        packed = 0
        for k, value in enumerate(result):
            packed |= (value & ((1 << 40) - 1)) << (40 * k)
        lines["expected"].append(f"{packed:060x}")
    for name, content in lines.items():
        (folder / f"{name}.hex").write_text("\n".join(content) + "\n")
    (folder / "count.hex").write_text(f"{len(entries):08x}\n")
    saturated = sum(1 for entry in entries if any(abs(v) >= (1 << 39) - 1 for v in entry[5]))
    fallbacks = sum(1 for entry in entries if entry[6])
    print(f"{len(entries)} passes, {fallbacks} fall back, {saturated} with a saturated coefficient")


def lint():
    """Verilator's full lint of the solver alone, with the waivers in lint.vlt."""
    design = [str(ROOT / source) for source in SOURCES if not source.startswith("tests/")]
    command = ["verilator", "--lint-only", "-Wall", "--top-module", "sdd_solver", str(HERE / "lint.vlt"),
               str(ROOT / "tests/models/sg13g2_slgcp_1.sv")] + design
    result = subprocess.run(command, capture_output=True, text=True)
    problems = [line for line in result.stderr.splitlines() if line.startswith("%")]
    if result.returncode != 0 or problems:
        print("\n".join(problems[:40]))
        print("FAIL solver lint")
        return False
    print("solver lint clean")
    return True


def run_verilator(folder, threads):
    build = folder / "obj_dir"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "tb_solver",
               "--Mdir", str(build)] + [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, cwd=folder, stdout=subprocess.DEVNULL)
    return subprocess.run([str(build / "Vtb_solver"), "+verilator+quiet"], cwd=folder).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors-only", action="store_true",
                        help="write the vectors and the file list for another simulator, and stop")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--tiles", type=int, default=10, help="random surfaces, three passes each")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "solver" / "unit")
    arguments = parser.parse_args()

    if not lint():
        return 1
    folder = arguments.build
    if folder.exists():
        shutil.rmtree(folder)
    entries = build_passes(arguments.seed, arguments.tiles)
    write_vectors(entries, folder)
    # The testbench reads its vectors from the folder it runs in
    (folder / "files.f").write_text("\n".join(str(ROOT / source) for source in SOURCES) + "\n")
    if arguments.vectors_only:
        print(f"vectors and files.f in {folder}")
        return 0
    status = run_verilator(folder, arguments.threads)
    if status != 0:
        print(f"FAIL solver unit test (exit {status})")
        return 1
    print("solver unit test passed")
    return 0


if __name__ == "__main__":
    os.environ.setdefault("PYTHONHASHSEED", "0")
    sys.exit(main())
