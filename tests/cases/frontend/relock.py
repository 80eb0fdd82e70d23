"""False lock of a locked track after a jump to half a symbol, and how long it lasts.

    python3 tests/cases/frontend/relock.py [--levels 10,11.5,14] [--seeds 4]

Each run locks at the given level (noise of one ADC step) for 4,000 samples,
then its symbol instants jump by 0.45, 0.5 or 0.55 T while the bits go on.
A run ends its false lock when its phase stays within 0.3 T of the symbol
instants from some sample on. Exits 1 when a run is near half a symbol in its
last 2,000 symbols or ends its false lock later than --limit samples after
the jump.
"""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import channel, frontend  # noqa: E402

SAMPLES = 16000
JUMP_SAMPLE = 4000
RATIOS = (1.03125, 1.10)
JUMPS = (0.45, 0.5, 0.55)


def run(job):
    level, jump, seed, ratio = job
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, size=int(SAMPLES / ratio) + 100)
    phase = float(rng.uniform(0, 1))
    before = channel.generate(SAMPLES, seed=seed * 7 + 1, ratio=ratio, phase=phase, bits=bits,
                              noise=1.0, amplitude=level)
    after = channel.generate(SAMPLES, seed=seed * 7 + 2, ratio=ratio, phase=phase + jump * ratio,
                             bits=bits, noise=1.0, amplitude=level)
    samples = np.concatenate([before["samples"][:JUMP_SAMPLE], after["samples"][JUMP_SAMPLE:]])
    front = frontend.FrontEnd()
    moves, records = [], []
    locked = 0
    for index, sample in enumerate(samples):
        count = front.hang_count
        out = front.step(in_data=int(sample) & 0x3F, ratio=int(round(ratio * 65536)))
        if index == JUMP_SAMPLE:
            locked = front.locked
        if front.hang_count > count:
            moves.append(index)
        if out["sym_valid"]:
            records.append((index, front.instant_out))
    cycles = np.array([record[0] for record in records])
    instants = np.array([record[1] for record in records])
    position = np.interp(instants, after["instants"], np.arange(len(after["instants"])))
    offset = position - np.round(position)
    far = np.nonzero((np.abs(offset) > 0.3) & (cycles > JUMP_SAMPLE))[0]
    ended = int(cycles[far[-1]]) - JUMP_SAMPLE if len(far) else 0
    hung = bool(np.any(np.abs(offset[-2000:]) > 0.3))
    return level, jump, seed, ratio, locked, moves, ended, hung


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="10,11.5,14")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--limit", type=int, default=6000)
    args = parser.parse_args()
    levels = [float(level) for level in args.levels.split(",")]
    jobs = [(level, jump, seed, ratio) for level in levels for jump in JUMPS
            for seed in range(args.seeds) for ratio in RATIOS]
    with Pool(4) as pool:
        results = pool.map(run, jobs, chunksize=1)

    failed = False
    print("  A     runs  locked at the jump  runs with a move  slowest end (samples after the jump)  still hung")
    for level in levels:
        rows = [row for row in results if row[0] == level]
        locked = sum(row[4] for row in rows)
        moved = sum(1 for row in rows if any(move > JUMP_SAMPLE for move in row[5]))
        slowest = max(row[6] for row in rows)
        hung = sum(row[7] for row in rows)
        print(f"{level:5.1f}  {len(rows):5d}  {locked:18d}  {moved:16d}  {slowest:36d}  {hung:10d}")
        if hung or slowest > args.limit:
            failed = True
    if failed:
        print("RELOCK FAIL: a run stayed near half a symbol")
        return 1
    print("RELOCK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
