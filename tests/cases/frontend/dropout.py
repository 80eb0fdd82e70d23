"""Alignment of one track across a dropout, with and without the hang-up detector.

    python3 tests/cases/frontend/dropout.py [--gains 0.5,0.6,0.8,1.0] [--length 600] [--seeds 6]

Each run locks for 4,000 samples at the test level, then the signal drops to
a fraction of its amplitude for --length samples and comes back. The
decisions are aligned with the bits sent before the dropout and again near
the end, and a run whose two alignments differ has slipped. Every run is
made twice, with the detector as built and with its limit out of reach.
"""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import channel, frontend, recovery  # noqa: E402

BUILT_LIMIT = frontend.HANG_LIMIT

RATIO = 1.03125
SAMPLES = 12000
DROPOUT_SAMPLE = 4000


def alignment(decisions, sent, first, last):
    return min((np.count_nonzero(decisions[first:last] != sent[first - o:last - o]), o) for o in range(80))[1]


def run(arguments):
    seed, gain, length, hang = arguments
    # A pool worker runs many jobs, so the limit is set for each one
    frontend.HANG_LIMIT = BUILT_LIMIT if hang else 1 << 30
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, size=int(SAMPLES / RATIO) + 100)
    phase = float(rng.uniform(0, 1))
    # The same noise in both, so only the amplitude differs
    normal = channel.generate(SAMPLES, seed=seed * 7 + 1, ratio=RATIO, phase=phase, bits=bits, noise=0.8)
    weak = channel.generate(SAMPLES, seed=seed * 7 + 1, ratio=RATIO, phase=phase, bits=bits, noise=0.8,
                            amplitude=10.0 * gain)
    end = DROPOUT_SAMPLE + length
    samples = np.concatenate([normal["samples"][:DROPOUT_SAMPLE], weak["samples"][DROPOUT_SAMPLE:end],
                              normal["samples"][end:]])
    front = frontend.FrontEnd()
    q, e = [], []
    for sample in samples:
        out = front.step(in_data=int(sample) & 0x3F, ratio=int(round(RATIO * 65536)))
        if out["sym_valid"]:
            q.append(out["sym_q"])
            e.append(out["sym_e"])
    decisions = recovery.detect([np.array(q)], [np.array(e)])[0]
    sent = normal["bits"]
    before = alignment(decisions, sent, 1000, 3000)
    after = alignment(decisions, sent, 9000, 10500)
    return front.hang_count, before != after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gains", default="0.5,0.6,0.8,1.0")
    parser.add_argument("--length", type=int, default=600)
    parser.add_argument("--seeds", type=int, default=6)
    args = parser.parse_args()
    gains = [float(gain) for gain in args.gains.split(",")]
    jobs = [(seed, gain, args.length, hang) for gain in gains for hang in (True, False)
            for seed in range(args.seeds)]
    with Pool(4) as pool:
        results = pool.map(run, jobs)
    print(f"dropout of {args.length} samples from sample {DROPOUT_SAMPLE}, {args.seeds} seeds each")
    print("gain  detector  runs with a move  slips")
    for gain in gains:
        for hang in (True, False):
            rows = [result for job, result in zip(jobs, results) if job[1] == gain and job[3] == hang]
            moves = sum(1 for count, _ in rows if count)
            slips = sum(1 for _, slipped in rows if slipped)
            print(f"{gain:4.2f}  {'on' if hang else 'off':8s}  {moves:16d}  {slips:5d}")


if __name__ == "__main__":
    main()
