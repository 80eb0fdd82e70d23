"""Locked tracks through a stretch of isolated errors, with and without the hang-up detector's move.

    python3 tests/cases/frontend/impulses.py [--runs 30] [--cases imp14,imp20,full12,noise120] [--length 1000]

Each run sends the test signal (A 10, noise of one ADC step, first symbol 0.2
to 0.3 samples off) at R 1.03125, 1.0625 or 1.10, and from a sample between
5,000 and 5,500 on corrupts it for 1,000 samples (--length), then sends
7,000 samples more. The detector model's decisions are aligned with the bits sent before
the stretch and again from 600 samples after it, and a run whose two
alignments differ has slipped. Every run is made twice, with the front end as
built and with the move out of reach. Exits 1 when a move acts after sample
5,000, the first sample by which every track has locked.
"""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import channel, frontend, recovery  # noqa: E402

BUILT_LIMIT = frontend.HANG_LIMIT

RATIOS = (1.03125, 1.0625, 1.10)
LOCKED_SAMPLE = 5000
AFTER = 7000

CASES = {
    "imp14": "+-14 steps on every tenth sample",
    "imp20": "+-20 steps on every tenth sample",
    "full12": "full scale on every twelfth sample",
    "noise120": "120 samples of uniform full-scale noise",
}


def corrupt(samples, case, start, stretch, rng):
    samples = samples.copy()
    if case in ("imp14", "imp20"):
        size = 14 if case == "imp14" else 20
        for index in range(start, start + stretch, 10):
            samples[index] = np.clip(samples[index] + size * rng.choice([-1, 1]), channel.ADC_MIN, channel.ADC_MAX)
    elif case == "full12":
        for index in range(start, start + stretch, 12):
            samples[index] = rng.choice([channel.ADC_MIN, channel.ADC_MAX])
    elif case == "noise120":
        samples[start:start + 120] = rng.integers(channel.ADC_MIN, channel.ADC_MAX + 1, size=120)
    return samples


def run(job):
    case, number, move, stretch = job
    # A pool worker runs many jobs, so the limit is set for each one
    frontend.HANG_LIMIT = BUILT_LIMIT if move else 1 << 30
    rng = np.random.default_rng(7000 + 17 * number + sorted(CASES).index(case))
    ratio = RATIOS[number % len(RATIOS)]
    offset = float(rng.uniform(0.2, 0.3))
    start = LOCKED_SAMPLE + int(rng.integers(0, 501))
    total = start + stretch + AFTER
    bits = rng.integers(0, 2, size=int(total / ratio) + 100)
    # The model's first interpolated point lies 3 samples before the first sample
    signal = channel.generate(total, seed=int(rng.integers(1 << 30)), ratio=ratio,
                              phase=3.0 * ratio - 3.0 + offset, bits=bits, noise=1.0)
    samples = corrupt(signal["samples"], case, start, stretch, rng)
    front = frontend.FrontEnd()
    q, e, cycles = [], [], []
    late_moves = 0
    for index, sample in enumerate(samples):
        before = front.hang_count
        out = front.step(in_data=int(sample) & 0x3F, ratio=int(round(ratio * 65536)))
        if index >= LOCKED_SAMPLE and front.hang_count > before:
            late_moves += 1
        if out["sym_valid"]:
            q.append(out["sym_q"])
            e.append(out["sym_e"])
            cycles.append(index)
    return case, number, move, np.array(q), np.array(e), np.array(cycles), signal["bits"], start, late_moves, stretch


def alignment(decisions, sent, first, last):
    return min((np.count_nonzero(decisions[first:last] != sent[first - o:last - o]), o) for o in range(80))[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=int, default=30)
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--length", type=int, default=1000)
    args = parser.parse_args()
    cases = args.cases.split(",")
    jobs = [(case, number, move, args.length) for case in cases for number in range(args.runs)
            for move in (True, False)]
    with Pool(4) as pool:
        results = pool.map(run, jobs, chunksize=1)

    # The detector model is batched, so the runs of one case and build go through it together
    outcome = {}
    for case in cases:
        for move in (True, False):
            rows = [row for row in results if row[0] == case and row[2] == move]
            decided = recovery.detect([row[3] for row in rows], [row[4] for row in rows])
            for row, decisions in zip(rows, decided):
                cycles, sent, start, stretch = row[5], row[6], row[7], row[9]
                # Decision k is the symbol of cycles[k] less the detector's latency, so only
                # symbol counts matter: take windows by cycle and compare alignments
                first_clean = int(np.searchsorted(cycles, start + stretch + 600))
                last = len(decisions) - 100
                early = alignment(decisions, sent, 1000, 3000)
                late = alignment(decisions, sent, first_clean, last)
                outcome[(case, row[1], move)] = (early != late, row[8])

    failed = False
    print(f"stretches of {args.length} samples")
    print("case                                           runs  slips with the move  slips without  late moves")
    for case in cases:
        slips_on = sum(outcome[(case, n, True)][0] for n in range(args.runs))
        slips_off = sum(outcome[(case, n, False)][0] for n in range(args.runs))
        moves = sum(outcome[(case, n, True)][1] for n in range(args.runs))
        print(f"{CASES[case]:46s} {args.runs:4d}  {slips_on:19d}  {slips_off:13d}  {moves:10d}")
        if moves:
            failed = True
    if failed:
        print("IMPULSES FAIL: the hang-up detector moved a locked track")
        return 1
    print("IMPULSES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
