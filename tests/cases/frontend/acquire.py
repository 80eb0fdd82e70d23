"""Acquisition of the front-end model from reset over signal levels and start phases.

    python3 tests/cases/frontend/acquire.py [--levels A,A,...] [--starts N | --phases P,P,...]
                                            [--seeds N] [--samples N] [--limit N] [--ratio R] [--gap N]

Each start runs the test signal at R 1.03125 unless given, with noise of one
ADC step and the reset shifts. With --gap, the first N valid samples carry
the noise alone, as an erased stretch of tape does, and the lock time counts
from the first sample of the signal. A start locks when its phase stays within 0.1 T of its
final value from some sample on, and that final value lies within a quarter
symbol of the channel's symbol instants. Exits 1 when a start does not lock,
or locks later than the limit.
"""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import channel, frontend  # noqa: E402

def acquire(job):
    level, offset, seed, samples, ratio, gap = job
    # The model's first interpolated point lies 3 samples before the first
    # sample, so this phase puts the first symbol offset samples off.
    signal = channel.generate(samples, seed=seed, ratio=ratio, phase=3.0 * ratio - 3.0 + offset,
                              amplitude=level, noise=1.0)
    data = signal["samples"]
    if gap:
        rng = np.random.default_rng(seed + 99)
        quiet = np.clip(np.floor(rng.standard_normal(gap) + 0.5), channel.ADC_MIN, channel.ADC_MAX)
        data = np.concatenate([quiet.astype(int), data[gap:]])
    records, _ = frontend.run_signal(data, int(round(ratio * 65536)))
    # Points that still hold samples of the gap are left out
    figures = frontend.lock_figures(signal, [record for record in records if record[0] >= gap + 4])
    locked = figures["lock_cycle"] is not None and abs(figures["phase_offset"]) < 0.25
    return level, offset, seed, figures["lock_cycle"] - gap if locked else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="8.5,9,9.5,10,10.5,11,11.5,12,12.5,13,13.5,14")
    parser.add_argument("--starts", type=int, default=48)
    parser.add_argument("--phases", default=None)
    parser.add_argument("--seeds", type=int, default=1)
    parser.add_argument("--first-seed", type=int, default=1000)
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--limit", type=int, default=10000)
    parser.add_argument("--ratio", type=float, default=1.03125)
    parser.add_argument("--gap", type=int, default=0)
    arguments = parser.parse_args()

    levels = [float(value) for value in arguments.levels.split(",")]
    if arguments.phases:
        phases = [float(value) for value in arguments.phases.split(",")]
    else:
        phases = [index / arguments.starts for index in range(arguments.starts)]
    jobs = []
    for level in levels:
        for index, offset in enumerate(phases):
            for repeat in range(arguments.seeds):
                seed = arguments.first_seed + index * arguments.seeds + repeat
                jobs.append((level, offset, seed, arguments.samples, arguments.ratio, arguments.gap))
    with Pool(4) as pool:
        results = pool.map(acquire, jobs, chunksize=1)

    failed = False
    print("%6s %7s %7s %9s %9s  %s" % ("level", "starts", "failed", "slowest", "median", "phases that failed"))
    for level in levels:
        runs = [result for result in results if result[0] == level]
        locks = [result[3] for result in runs if result[3] is not None]
        misses = sorted({round(result[1], 3) for result in runs if result[3] is None})
        late = [lock for lock in locks if lock > arguments.limit]
        slowest = max(locks) if locks else "-"
        median = int(np.median(locks)) if locks else "-"
        print("%6.2f %7d %7d %9s %9s  %s" % (level, len(runs), len(runs) - len(locks), slowest, median,
                                            " ".join("%.3f" % phase for phase in misses)))
        if misses or late:
            failed = True
    if failed:
        print("ACQUIRE FAIL: a start did not lock within %d samples" % arguments.limit)
        return 1
    print("ACQUIRE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
