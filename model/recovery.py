"""Recovery of one track after a jump in its signal's phase and amplitude.

    python3 -m model.recovery RATIO JUMPS GAINS SEEDS [FIRST_SEED [AMPLITUDE]]

JUMPS are in symbol periods and GAINS are amplitude factors, both
comma-separated. AMPLITUDE is A before the jump, 10 by default. Each run locks for 4,000 samples, jumps, and compares the
detector's decisions with the bits sent, aligned before the jump.
"""

import itertools
import sys

import numpy as np

from model import channel, detector, frontend

JUMP_SAMPLE = 4000
SAMPLES = 9000


def run_front_end(ratio, delta, gain, seed, noise=0.8, amplitude=10.0):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, size=int(SAMPLES / ratio) + 100)
    phase = float(rng.uniform(0, 1))
    before = channel.generate(SAMPLES, seed=seed * 7 + 1, ratio=ratio, phase=phase, bits=bits,
                              noise=noise, amplitude=amplitude)
    after = channel.generate(SAMPLES, seed=seed * 7 + 2, ratio=ratio, phase=phase + delta * ratio,
                             bits=bits, noise=noise, amplitude=amplitude * gain)
    samples = np.concatenate([before["samples"][:JUMP_SAMPLE], after["samples"][JUMP_SAMPLE:]])
    front = frontend.FrontEnd()
    q, e = [], []
    lol = 0
    for sample in samples:
        out = front.step(in_data=int(sample) & 0x3F, ratio=int(round(ratio * 65536)))
        lol += out["lol_event"]
        if out["sym_valid"]:
            q.append(out["sym_q"])
            e.append(out["sym_e"])
    return np.array(q), np.array(e), before["bits"], after["instants"], lol


def detect(q_runs, e_runs):
    """Decisions of every run, through one batched detector."""
    length = min(len(q) for q in q_runs)
    unit = detector.Detector(len(q_runs))
    q = np.stack([run[:length] for run in q_runs])
    e = np.stack([run[:length] for run in e_runs])
    decisions = []
    for k in range(length):
        unit.cycle(sym_valid=1, sym_q=q[:, k], sym_e=e[:, k])
        if unit.dec_valid:
            decisions.append(unit.dec_bit.copy())
    return np.array(decisions).T


def report(ratio, jumps, gains, seeds, amplitude=10.0):
    cases = list(itertools.product(jumps, gains, seeds))
    runs = [run_front_end(ratio, delta, gain, seed, amplitude=amplitude) for delta, gain, seed in cases]
    decided = detect([run[0] for run in runs], [run[1] for run in runs])
    for (delta, gain, seed), run, bits in zip(cases, runs, decided):
        sent, instants = run[2], run[3]

        # Alignment of the decisions with the bits sent, before the jump
        wrong_before, offset = min((np.count_nonzero(bits[1000:3000] != sent[1000 - o:3000 - o]), o)
                                   for o in range(80))

        position = np.arange(len(bits))
        index = position - offset
        usable = (index >= 0) & (index < len(instants))
        instant = np.full(len(bits), np.nan)
        instant[usable] = instants[index[usable]]
        after = usable & (instant > JUMP_SAMPLE) & (instant < SAMPLES - 200)
        wrong = after & (bits != sent[np.clip(index, 0, len(sent) - 1)])
        last = instant[wrong].max() - JUMP_SAMPLE if wrong.any() else 0

        # A slip is an alignment off by a bit or two at the end
        slip = ""
        tail = after & (instant > SAMPLES - 2000)
        for shift in (-2, -1, 1, 2):
            shifted = np.clip(index - shift, 0, len(sent) - 1)
            if wrong.any() and np.count_nonzero(tail & (bits == sent[shifted])) > 0.95 * np.count_nonzero(tail):
                slip = f", slip {shift}"
        print(f"R {ratio:.5f} jump {delta:+.2f} T gain {gain:.2f} seed {seed}: {wrong_before} wrong before, "
              f"{int(np.count_nonzero(wrong))} after, the last {last:.0f} samples after the jump{slip}, "
              f"loss of lock {run[4]}", flush=True)


def main():
    ratio = float(sys.argv[1])
    jumps = [float(value) for value in sys.argv[2].split(",")]
    gains = [float(value) for value in sys.argv[3].split(",")]
    first = int(sys.argv[5]) if len(sys.argv) > 5 else 0
    amplitude = float(sys.argv[6]) if len(sys.argv) > 6 else 10.0
    report(ratio, jumps, gains, range(first, int(sys.argv[4])), amplitude)


if __name__ == "__main__":
    main()
