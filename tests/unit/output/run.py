#!/usr/bin/env python3
"""Build and run the output unit's testbench: run.py [--rtl DIR] [--build DIR]."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
THREADS = os.environ.get("JOBS", "4")
TIMEOUT = 100

PASSED = "pass"
FAILED = "fail"
NOT_RUN = "not run"

# Start states of every flop in Verilator: all ones, then random two-state
# values from three seeds
STARTS = [("ones", ["+verilator+rand+reset+1"])] + [
    (f"random {seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]) for seed in (1, 2, 3)
]


def sources(rtl, folder):
    unit = rtl / "sdd_output.sv"
    if not unit.is_file():
        raise SystemExit(f"missing: {unit}")

    # The version-2 unit has a fourth event port, which the testbench then checks too
    defect_found = re.search(r"output\s+logic\s+event_defect_found\b", unit.read_text()) is not None
    header = folder / "defines.svh"
    header.write_text("`define DEFECT_FOUND\n" if defect_found else "\n")
    print("  events checked: tile_done, label_overflow, fit_fallback" + (", defect_found" if defect_found else ""))

    files = [
        header,
        rtl / "sdd_clock_gate.sv",
        rtl / "sdd_reset_sync.sv",
        unit,
        ROOT / "tests" / "models" / "sg13g2_slgcp_1.sv",
        ROOT / "tests" / "models" / "sg13g2_mux2_1.sv",
        HERE / "tb_output.sv",
    ]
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


def judge(code, text, log):
    summary = re.search(r"tb_output: (\d+) tiles, (\d+) resets, (\d+) of them .*, (\d+) failures", text)
    lines = [line for line in text.splitlines() if line.startswith("FAIL") or "rror" in line]
    for line in lines[:8]:
        print(f"    {line}")
    if len(lines) > 8:
        print(f"    ... {len(lines) - 8} more lines in {log}")
    if summary is None:
        print("    no summary line from the testbench, the run ended with:")
        print("\n".join(f"    {line}" for line in text.splitlines()[-5:]))
        print(f"    exit code {code}, log in {log}")
        return NOT_RUN
    print(f"    {summary.group(0)}")
    if code != 0 or int(summary.group(4)) != 0 or "TEST PASS tb_output" not in text:
        return FAILED
    return PASSED


def verilator_runs(rtl, folder):
    files = sources(rtl, folder)
    build = [
        "verilator", "--binary", "--timing", "-j", THREADS, "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--top-module", "tb_output", "--Mdir", str(folder / "obj"), "-o", "tb_output",
        *map(str, files),
    ]
    code, text = run(build, folder / "build.log")
    if code != 0:
        print(text[-3000:])
        print(f"  build failed, log in {folder / 'build.log'}")
        return [NOT_RUN]
    results = []
    for index, (name, plusargs) in enumerate(STARTS):
        print(f"  start {name}")
        log = folder / f"run_{index}.log"
        code, text = run([str(folder / "obj" / "tb_output"), *plusargs, f"+seed={index + 1}"], log)
        results.append(judge(code, text, log))
    return results


def four_state_run(rtl, folder):
    # Every flop starts unknown. The simulator's command comes from the
    # environment, as for the other unit testbenches.
    files = sources(rtl, folder)
    simulator_command = os.environ.get("BENCH_SIMULATOR", str(ROOT / "tools" / "four_state.sh")).split()
    listing = folder / "files.f"
    listing.write_text("\n".join(map(str, files)) + "\n")
    log = folder / "run.log"
    print("  start unknown")
    code, text = run([*simulator_command, "-f", str(listing), "--top", "tb_output", "+seed=1"], log)
    return [judge(code, text, log)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit_output")
    arguments = parser.parse_args()
    rtl = arguments.rtl.resolve()
    folder = arguments.build.resolve() / arguments.simulator
    folder.mkdir(parents=True, exist_ok=True)
    print(f"{arguments.simulator}, {rtl}")
    try:
        if arguments.simulator == "verilator":
            results = verilator_runs(rtl, folder)
        else:
            results = four_state_run(rtl, folder)
    except SystemExit as error:
        print(f"  {error}")
        results = [NOT_RUN]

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
