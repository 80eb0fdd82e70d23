"""When the hang-up detector's lock flag is set during acquisition, against the settling time.

    python3 tests/cases/frontend/flag_time.py [--levels 8.5,9,10,12,14] [--starts 24] [--limit 1000]

Each start runs 12,000 samples of the test signal from reset (noise of one
ADC step) at R 1.03125 and 1.10. Exits 1 when a start does not settle, its
flag is never set or is cleared later, or is set more than --limit samples
after the phase settled.
"""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import channel, frontend  # noqa: E402

RATIOS = (1.03125, 1.10)


def run(job):
    level, offset, seed, ratio = job
    # The model's first interpolated point lies 3 samples before the first sample
    signal = channel.generate(12000, seed=seed, ratio=ratio, phase=3.0 * ratio - 3.0 + offset,
                              amplitude=level, noise=1.0)
    front = frontend.FrontEnd()
    records = []
    first = None
    cleared = False
    for index, sample in enumerate(signal["samples"]):
        out = front.step(in_data=int(sample) & 0x3F, ratio=int(round(ratio * 65536)))
        if front.locked and first is None:
            first = index
        if first is not None and not front.locked:
            cleared = True
        if out["sym_valid"]:
            records.append((index, out["sym_q"], out["sym_e"], out["sym_d"], front.instant_out, out["lol_event"]))
    figures = frontend.lock_figures(signal, records)
    return level, figures["lock_cycle"], first, cleared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", default="8.5,9,10,12,14")
    parser.add_argument("--starts", type=int, default=24)
    parser.add_argument("--limit", type=int, default=1000)
    args = parser.parse_args()
    levels = [float(level) for level in args.levels.split(",")]
    jobs = [(level, start / args.starts, 3000 + start, ratio) for level in levels
            for start in range(args.starts) for ratio in RATIOS]
    with Pool(4) as pool:
        results = pool.map(run, jobs, chunksize=1)

    failed = False
    print("  A     runs  flag set, latest sample  latest after settling  not settled  never set  cleared")
    for level in levels:
        rows = [row for row in results if row[0] == level]
        unsettled = sum(1 for row in rows if row[1] is None)
        unset = sum(1 for row in rows if row[2] is None)
        cleared = sum(1 for row in rows if row[3])
        both = [row for row in rows if row[1] is not None and row[2] is not None]
        latest = max(row[2] for row in both) if both else 0
        after = max(row[2] - row[1] for row in both) if both else 0
        print(f"{level:5.1f}  {len(rows):5d}  {latest:22d}  {after:21d}  {unsettled:11d}  {unset:9d}  {cleared:7d}")
        if unsettled or unset or cleared or after > args.limit:
            failed = True
    if failed:
        print("FLAG TIME FAIL")
        return 1
    print("FLAG TIME PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
