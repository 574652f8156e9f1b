#!/usr/bin/env python3
"""Build and run the lane testbench at four and eight lanes."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"

DESIGN = [
    "sdd_lane_pkg.sv",
    "sdd_clock_gate.sv",
    "sdd_sram_64x64.sv",
    "sdd_row_surface.sv",
    "sdd_lane.sv",
    "sdd_moment_reduce.sv",
]
KIT_MODELS = [
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
THREADS = "2"


def package_for(lanes, folder):
    source = RTL / "sdd_pkg.sv"
    text, count = re.subn(r"(localparam int LANES = )\d+;", rf"\g<1>{lanes};", source.read_text())
    if count != 1:
        raise SystemExit(f"LANES not found in {source}")
    copy = folder / "sdd_pkg.sv"
    copy.write_text(text)
    return copy


def sources(lanes, folder):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("PDK_ROOT is not set, so the SRAM models cannot be found")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    files = [package_for(lanes, folder)]
    files += [RTL / name for name in DESIGN]
    files += [ROOT / "tests" / "models" / "sg13g2_slgcp_1.sv"]
    files += [kit / name for name in KIT_MODELS]
    files += [HERE / "tb_lanes.sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit("missing: " + ", ".join(missing))
    return files


def lint(folder):
    files = sources(8, folder)
    design = [path for path in files if path.name != "tb_lanes.sv"]
    clean = True
    for top in ("sdd_row_surface", "sdd_lane", "sdd_moment_reduce"):
        command = ["verilator", "--lint-only", "-Wall", "+define+FUNCTIONAL", "--top-module", top,
                   str(HERE / "lint.vlt"), *map(str, design)]
        code, text = run(command, folder / f"lint_{top}.log")
        if code != 0:
            print(f"  lint of {top} failed")
            print(text[-2000:])
            clean = False
    return clean


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def simulate(lanes, simulator, vectors, jobs, folder, seed):
    folder.mkdir(parents=True, exist_ok=True)
    files = sources(lanes, folder)
    if simulator == "verilator":
        build = [
            "verilator", "--binary", "--timing", "-j", THREADS, "--assert", "-Wno-fatal",
            "+define+FUNCTIONAL", "--top-module", "tb_lanes", f"-GJOB_COUNT={jobs}",
            "--Mdir", str(folder / "obj"), "-o", "tb_lanes",
            str(HERE / "lint.vlt"), *map(str, files),
        ]
        code, text = run(build, folder / "build.log")
        if code != 0:
            print(text[-3000:])
            return False
        command = [str(folder / "obj" / "tb_lanes"), f"+vectors={vectors}", f"+verilator+seed+{seed}"]
    else:
        command = [
            *os.environ.get("BENCH_SIMULATOR", str(ROOT / "tools" / "four_state.sh")).split(),
            "--top", "tb_lanes", "--seed", str(seed),
            "+define+FUNCTIONAL", f"-GJOB_COUNT={jobs}", *map(str, files), f"+vectors={vectors}",
        ]
    code, text = run(command, folder / "run.log")
    summary = re.search(rf"tb_lanes {lanes} lanes: (\d+) passed, (\d+) failed", text)
    for line in text.splitlines():
        if line.startswith(("FAIL", "checked", "tb_lanes")) or "rror" in line:
            print(f"  {line}")
    if code != 0 or summary is None or int(summary.group(2)) != 0:
        print(f"  exit code {code}, log in {folder / 'run.log'}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(4, 8), action="append")
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "lanes" / "unit")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    vectors = arguments.build / "vectors"
    generate = [sys.executable, str(HERE / "gen_vectors.py"), str(vectors), "--seed", str(arguments.seed)]
    subprocess.run(generate, check=True)
    jobs = int((vectors / "job_count").read_text())

    passed = failed = 0
    lint_folder = arguments.build / "lint"
    lint_folder.mkdir(parents=True, exist_ok=True)
    if lint(lint_folder):
        passed += 1
    else:
        failed += 1
    for lanes in arguments.lanes or [8, 4]:
        folder = arguments.build / f"{arguments.simulator}_{lanes}"
        print(f"{arguments.simulator}, {lanes} lanes")
        if simulate(lanes, arguments.simulator, vectors.resolve(), jobs, folder, arguments.seed):
            passed += 1
        else:
            failed += 1
    print(f"lanes: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
