#!/usr/bin/env python3
"""Proof of one register's next state that the whole-register proof left open: case by case, else bit by bit."""

import argparse
import fnmatch
import itertools
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("aiger", help="the swept miter")
parser.add_argument("points")
parser.add_argument("map", help="the map that Yosys wrote with the miter")
parser.add_argument("cases", help="table of registers and the state bits to split them on")
parser.add_argument("first", type=int)
parser.add_argument("count", type=int)
parser.add_argument("name")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--case-budget", type=int, default=900, help="seconds for each case")
parser.add_argument("--bit-budget", type=int, default=300, help="seconds for each bit")
args = parser.parse_args()

points = Path(args.points).read_text().split()
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
register = args.name.removeprefix("next:")
start = time.monotonic()


def expand(bus):
    """u.tag[5:2] -> [u.tag[2], u.tag[3], u.tag[4], u.tag[5]]"""
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", bus)
    if not match:
        return [bus]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]


def iprove(prepare, stem, budget):
    """UNSATISFIABLE, SATISFIABLE with the output index, or UNDECIDED."""
    script = f"&r {args.aiger}; {prepare}; &w {stem}.aig; read {stem}.aig; strash; iprove"
    with open(f"{stem}.log", "w") as log:
        try:
            subprocess.run(["yosys-abc", "-c", script], stdout=log, stderr=subprocess.STDOUT, timeout=budget)
        except subprocess.TimeoutExpired:
            return "UNDECIDED", None
    text = Path(f"{stem}.log").read_text()
    if re.search(r"^UNSATISFIABLE", text, re.M):
        return "UNSATISFIABLE", None
    found = re.search(r"^SATISFIABLE \(output = (\d+)\)", text, re.M)
    if found:
        return "SATISFIABLE", int(found.group(1))
    return "UNDECIDED", None


def run_in_order(jobs):
    """Run the jobs on the threads, first ones first; stop taking new ones after a SAT or an undecided job."""
    stop = threading.Event()

    def guarded(job):
        if stop.is_set():
            return None
        result = job()
        if result[1] != "UNSATISFIABLE":
            stop.set()
        return result

    with ThreadPoolExecutor(args.threads) as pool:
        return [result for result in pool.map(guarded, jobs) if result is not None]


# Split variables
split_bits = []
for line in Path(args.cases).read_text().splitlines():
    fields = line.split("#")[0].split()
    if len(fields) >= 2 and fnmatch.fnmatchcase(register, fields[0].replace("[", "[[]")):
        split_bits = [bit for bus in fields[1:] for bit in expand(bus)]
        break

inputs = {}
for line in open(args.map):
    fields = line.split()
    if fields[0] == "input" and fields[2] == "0":
        inputs[fields[3]] = int(fields[1])

# Case by case
# Each case fixes the split bits in the register's cone and keeps every one
# of its compare points, so a satisfiable case is a real difference.
if split_bits:
    missing = [bit for bit in split_bits if f"state:{bit}" not in inputs]
    if missing:
        print(f"{args.name}: split bits not in the miter: {' '.join(missing)}")
        print(f"{args.first} {args.count} {args.name} UNDECIDED")
        sys.exit(2)
    variables = [inputs[f"state:{bit}"] for bit in split_bits]

    def case_job(values):
        def job():
            number = sum(value << index for index, value in enumerate(values))
            fixes = " ".join(f"&cof -V {variable} -C {value};" for variable, value in zip(variables, values))
            began = time.monotonic()
            verdict, output = iprove(f"&cone -O {args.first} -R {args.count} -a; {fixes}",
                                     str(work / f"case{number}"), args.case_budget)
            print(f"  case {number}: {verdict} in {time.monotonic() - began:.0f} s", flush=True)
            point = points[args.first + output] if output is not None else None
            return number, verdict, point
        return job

    cases = [tuple(reversed(values)) for values in itertools.product((0, 1), repeat=len(variables))]
    print(f"{args.name}: {len(cases)} cases of {' '.join(split_bits)}", flush=True)
    results = run_in_order([case_job(values) for values in cases])
    proved = sum(1 for _, verdict, _ in results if verdict == "UNSATISFIABLE")
    total = len(cases)
    summary = f"{proved} of {total} cases in {time.monotonic() - start:.0f} s"

# Bit by bit
# Each bit is proved on its own cone, lowest bit first, since the low bits of
# a sum or product have the smallest cones.
else:
    bits = []
    for index in range(args.first, args.first + args.count):
        match = re.fullmatch(re.escape(args.name) + r"(\[(\d+)\])?", points[index])
        if match:
            bits.append((int(match.group(2) or 0), index))
    bits.sort()

    def bit_job(bit, index):
        def job():
            began = time.monotonic()
            verdict, _ = iprove(f"&cone -O {index} -R 1", str(work / f"bit{bit}"), args.bit_budget)
            print(f"  bit {bit}: {verdict} in {time.monotonic() - began:.0f} s", flush=True)
            return bit, verdict, points[index]
        return job

    print(f"{args.name}: {len(bits)} bits one by one", flush=True)
    results = run_in_order([bit_job(bit, index) for bit, index in bits])
    proved = sum(1 for _, verdict, _ in results if verdict == "UNSATISFIABLE")
    total = len(bits)
    summary = f"{proved} of {total} bits in {time.monotonic() - start:.0f} s"

# Verdict
failing = [point for _, verdict, point in results if verdict == "SATISFIABLE"]
if failing:
    print(f"{args.first} {args.count} {args.name} SATISFIABLE at {failing[0]} ({summary})")
    sys.exit(1)
if proved == total and total > 0:
    print(f"{args.first} {args.count} {args.name} UNSATISFIABLE ({summary})")
    sys.exit(0)
print(f"{args.first} {args.count} {args.name} UNDECIDED ({summary})")
sys.exit(2)
