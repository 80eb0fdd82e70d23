"""Breaks of the PR4 sign rule in the hang-up detector's own windows, locked and hung.

    python3 tests/cases/frontend/breaks.py [--levels 8.5,10,12,14] [--starts 12] [--samples 20000]

Locked runs start at the symbol instants with the detector as built. Hung
runs start half a symbol off with the detector's limit out of reach, and
only those whose phase stays near half a symbol count. Each window that
ends after --settle samples gives its count of breaks.
"""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import channel, frontend  # noqa: E402

BUILT_LIMIT = frontend.HANG_LIMIT

RATIO = 1.03125


def run(job):
    level, offset, seed, samples, settle, hang = job
    # A pool worker runs many jobs, so the limit is set for each one
    frontend.HANG_LIMIT = BUILT_LIMIT if hang else 1 << 30
    signal = channel.generate(samples, seed=seed, ratio=RATIO, phase=3.0 * RATIO - 3.0 + offset,
                              amplitude=level, noise=1.0)
    front = frontend.FrontEnd()
    counts = []
    window = breaks = 0
    for index, sample in enumerate(signal["samples"]):
        front.step(in_data=int(sample) & 0x3F, ratio=int(round(RATIO * 65536)))
        if front.window < window and index >= settle:
            counts.append(breaks)
        window, breaks = front.window, front.breaks
    records, _ = frontend.run_signal(signal["samples"], int(round(RATIO * 65536)))
    figures = frontend.lock_figures(signal, records)
    return level, hang, figures["phase_offset"], counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="8.5,10,12,14")
    parser.add_argument("--starts", type=int, default=12)
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--settle", type=int, default=5000)
    args = parser.parse_args()
    levels = [float(level) for level in args.levels.split(",")]
    jobs = []
    for level in levels:
        for start in range(args.starts):
            jobs.append((level, 0.02 * (start - args.starts / 2) / args.starts, 2000 + start,
                         args.samples, args.settle, True))
            jobs.append((level, 0.45 + 0.1 * start / args.starts, 3000 + start,
                         args.samples, args.settle, False))
    with Pool(4) as pool:
        results = pool.map(run, jobs, chunksize=1)
    print(f"breaks in each window of {frontend.HANG_WINDOW} symbols ending after sample {args.settle}")
    print("  A     loop     runs  windows  least  median  most")
    for level in levels:
        for hang, kind in ((True, "locked"), (False, "hung")):
            # A hung run is one whose phase stays near half a symbol
            chosen = [counts for lv, hg, offset, counts in results
                      if lv == level and hg == hang and (abs(offset) < 0.25) == hang and counts]
            counts = [count for run_counts in chosen for count in run_counts]
            if counts:
                print(f"{level:5.1f}  {kind:7s}  {len(chosen):4d}  {len(counts):7d}  {min(counts):5d}  "
                      f"{int(np.median(counts)):6d}  {max(counts):4d}")
            else:
                print(f"{level:5.1f}  {kind:7s}     0")


if __name__ == "__main__":
    main()
