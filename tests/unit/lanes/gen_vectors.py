#!/usr/bin/env python3
"""Stimulus and expected results for the lane testbench, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import sdd_fit  # noqa: E402

PASS_CODE = {1: 0, 2: 1, 3: 2, 4: 3}
SHIFT = 1 << sdd_fit.COEF_FRACTION
JOB_WORDS = 16
ISSUES = 1024
ABORT_FLAG = 1
SIGNATURE = 0x53440000


def q(value):
    return max(sdd_fit.COEF_MIN, min(sdd_fit.COEF_MAX, round(value * SHIFT)))


def fitted_surface(generator):
    """Coefficients of a plausible reference surface, fraction bits included."""
    values = [
        generator.uniform(2000, 60000),
        generator.uniform(-40, 40),
        generator.uniform(-40, 40),
        generator.uniform(-0.3, 0.3),
        generator.uniform(-0.2, 0.2),
        generator.uniform(-0.3, 0.3),
    ]
    return [q(value) + generator.randrange(-SHIFT, SHIFT) for value in values]


def full_range(generator):
    return [generator.choice((sdd_fit.COEF_MIN, sdd_fit.COEF_MAX, generator.randint(sdd_fit.COEF_MIN, sdd_fit.COEF_MAX)))
            for _ in range(6)]


def noisy_tile(generator, coefficients, spread, defects):
    heights = []
    for y in range(64):
        for x in range(64):
            z = sdd_fit.surface_q(coefficients, x, y) / SHIFT
            h = z + generator.gauss(0, spread)
            if generator.random() < defects:
                h += generator.choice((-1, 1)) * generator.uniform(spread, 40 * spread + 600)
            heights.append(max(0, min(sdd_fit.HEIGHT_MAX, round(h))))
    return heights


def random_tile(generator):
    return [generator.choice((0, sdd_fit.HEIGHT_MAX, generator.randrange(1 << 16))) for _ in range(4096)]


def thresholds(generator):
    return [generator.choice((0, 1, 64, 256, 65535, generator.randrange(1, 2000))) for _ in range(4)]


def gaps(generator, density):
    return [generator.choice((1, 2, 3, 7)) if generator.random() < density else 0 for _ in range(ISSUES)]


def build_jobs(seed):
    generator = random.Random(seed)
    zero = [0] * 6
    jobs = []

    def job(pass_index, coefficients, heights, cutoff=256, limits=(64, 256, 64, 256), gap_density=0.0,
            abort_after=0):
        jobs.append({
            "pass": pass_index,
            "coefficients": coefficients,
            "heights": heights,
            "cutoff": cutoff,
            "limits": list(limits),
            "gaps": gaps(generator, gap_density),
            "abort_after": abort_after,
        })

    positive = [sdd_fit.HEIGHT_MAX if sdd_fit.centered(x) > 0 else 0 for _ in range(64) for x in range(64)]
    negative = [sdd_fit.HEIGHT_MAX if sdd_fit.centered(x) < 0 else 0 for _ in range(64) for x in range(64)]
    level = [sdd_fit.HEIGHT_MAX * SHIFT, 0, 0, 0, 0, 0]

    # Unweighted passes
    job(1, zero, random_tile(generator))
    job(1, full_range(generator), [sdd_fit.HEIGHT_MAX] * 4096, gap_density=0.1)

    # Tukey-weighted passes on plausible surfaces
    for pass_index in (2, 3, 2, 3):
        surface = fitted_surface(generator)
        cutoff = generator.choice((40, 256, 1000, generator.randrange(2, 4000)))
        heights = noisy_tile(generator, surface, cutoff / 3, 0.05)
        job(pass_index, surface, heights, cutoff=cutoff, gap_density=generator.choice((0.0, 0.2)))

    # Extremes of every record field, cutoffs 0, 1 and 65535
    job(2, level, positive, cutoff=1)
    job(3, level, negative, cutoff=1)
    job(2, zero, random_tile(generator), cutoff=0)
    job(3, zero, [generator.choice((0, 0, 1)) for _ in range(4096)], cutoff=1)
    job(2, fitted_surface(generator), random_tile(generator), cutoff=65535, gap_density=0.3)
    job(3, full_range(generator), random_tile(generator), cutoff=generator.randrange(1 << 16))

    # Final passes
    surface = fitted_surface(generator)
    job(4, surface, noisy_tile(generator, surface, 30, 0.08), limits=(64, 256, 64, 256))
    surface = fitted_surface(generator)
    job(4, surface, noisy_tile(generator, surface, 80, 0.1), limits=thresholds(generator), gap_density=0.3)
    job(4, full_range(generator), random_tile(generator), limits=thresholds(generator))
    job(4, [sdd_fit.COEF_MIN] * 6, random_tile(generator), limits=(0, 0, 0, 0))
    job(4, [sdd_fit.COEF_MAX] * 6, random_tile(generator), limits=(65535, 65535, 65535, 65535))

    # A core reset in mid-pass, then a pass from the first cycle after it
    surface = fitted_surface(generator)
    job(2, surface, noisy_tile(generator, surface, 100, 0.05), cutoff=300, abort_after=generator.randrange(100, 400))
    job(1, zero, random_tile(generator))
    surface = fitted_surface(generator)
    job(4, surface, noisy_tile(generator, surface, 50, 0.1), limits=thresholds(generator), abort_after=200)
    surface = fitted_surface(generator)
    job(3, surface, noisy_tile(generator, surface, 60, 0.05), cutoff=500, gap_density=0.5)
    return jobs, generator


def expected(job):
    coefficients = job["coefficients"]
    heights = job["heights"]
    records = [0] * 64
    classes = [0] * 4096
    if job["pass"] == 4:
        for y in range(64):
            for x in range(64):
                r = sdd_fit.residual(heights[64 * y + x], coefficients, x, y)
                classes[64 * y + x] = sdd_fit.class_bits(r, *job["limits"])
    else:
        for y in range(64):
            records[y] = sdd_fit.row_record(heights[64 * y:64 * y + 64], y, coefficients, job["pass"], job["cutoff"])
    return records, classes


def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    jobs, generator = build_jobs(arguments.seed)
    out = arguments.output
    out.mkdir(parents=True, exist_ok=True)

    job_words, heights, records, classes, gap_words, read_words = [], [], [], [], [], []
    for job in jobs:
        job_records, job_classes = expected(job)
        words = [PASS_CODE[job["pass"]], job["cutoff"], sdd_fit.tukey_k(job["cutoff"]), *job["limits"]]
        words += [c & ((1 << 40) - 1) for c in job["coefficients"]]
        words += [ABORT_FLAG if job["abort_after"] else 0, job["abort_after"]]
        words += [0] * (JOB_WORDS - 1 - len(words))
        words.append(SIGNATURE + len(job_words) // JOB_WORDS)
        job_words += words
        heights += job["heights"]
        records += job_records
        classes += job_classes
        gap_words += job["gaps"]
        for _ in range(64):
            delay = generator.randrange(16)
            extra = generator.random() < 0.5
            extra_delay = generator.randrange(16)
            extra_back = generator.randrange(1, 9)
            read_words.append((int(extra) << 12) | (extra_delay << 8) | (extra_back << 4) | delay)

    write_words(out / "jobs.hex", job_words, 16)
    write_words(out / "heights.hex", heights, 4)
    write_words(out / "records.hex", records, 80)
    write_words(out / "classes.hex", classes, 6)
    write_words(out / "gaps.hex", gap_words, 1)
    write_words(out / "reads.hex", read_words, 4)
    (out / "job_count").write_text(f"{len(jobs)}\n")
    print(f"{len(jobs)} jobs written to {out}")


if __name__ == "__main__":
    main()
