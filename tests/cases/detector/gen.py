import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2]))

from model import detector as model  # noqa: E402

# Vector word, most significant field first; one word per clock cycle.
FIELDS = (
    ("check", 1),
    ("rst_n", 1),
    ("enable", 1),
    ("sym_valid", 1),
    ("sym_q", 10),
    ("sym_e", 10),
    ("sym_d", 2),
    ("pred_shift", 4),
    ("adapt_freeze", 1),
    ("state_load", 1),
    ("pred_load", 28),
    ("dec_bit", 1),
    ("dec_valid", 1),
    ("pred_state", 28),
)
WORD_BITS = sum(width for _, width in FIELDS)
DIGITS = (WORD_BITS + 3) // 4
MAX_CYCLES = 12000


def pack(values):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (int(values.get(name, 0)) & ((1 << width) - 1))
    return word


class Stimulus:
    """Per-cycle inputs of one test; `run` adds the model's outputs."""

    def __init__(self, rng, length, snr_db=13.0, ar=(0.6, -0.3), bits=None, samples=None):
        self.rng = rng
        self.sent = bits
        if samples is not None:
            self.q, self.e, self.d = sliced(samples)
        elif bits is None:
            _, q, e, d = model.pr4_symbols(rng, 1, length, snr_db, *ar)
            self.q, self.e, self.d = q[0], e[0], d[0]
        else:
            self.q, self.e, self.d = model.noise_free(bits)
        self.cycles = [dict(rst_n=0, check=0)] + [dict(rst_n=0) for _ in range(3)]
        self.next_symbol = 0

    def symbol(self, **controls):
        k = self.next_symbol % len(self.q)
        self.next_symbol += 1
        ternary = {1: 1, 0: 0, -1: 3}[int(self.d[k])]
        self.idle(sym_valid=1, sym_q=self.q[k], sym_e=self.e[k], sym_d=ternary, **controls)

    def idle(self, **controls):
        cycle = dict(rst_n=1, enable=1, pred_shift=model.PRED_SHIFT_RESET)
        if not controls.get("sym_valid"):
            # inputs that must be ignored carry noise
            cycle.update(sym_q=self.rng.integers(1024), sym_e=self.rng.integers(1024), sym_d=self.rng.integers(4))
        cycle.update(controls)
        self.cycles.append(cycle)

    def run(self):
        detector = model.Detector()
        words = []
        for cycle in self.cycles:
            inputs = {name: cycle.get(name, 0) for name in
                      ("rst_n", "enable", "sym_valid", "pred_shift", "adapt_freeze", "state_load", "pred_load")}
            inputs["sym_q"] = model.to_signed(cycle.get("sym_q", 0), 10)
            inputs["sym_e"] = model.to_signed(cycle.get("sym_e", 0), 10)
            seen = detector.cycle(**inputs)
            values = dict(cycle)
            values.setdefault("check", 1)
            values.update(dec_bit=seen["dec_bit"][0], dec_valid=seen["dec_valid"], pred_state=seen["pred_state"][0])
            words.append(pack(values))
        return words


def sliced(samples):
    """Errors and decisions of given gain outputs, as the slicer makes them."""
    q = np.asarray(samples, dtype=np.int64)
    d = np.where(q > 64, 1, np.where(q < -64, -1, 0))
    return q, q - 128 * d, d


def random_state(rng, extreme=False):
    if extreme:
        accumulators = rng.choice([-8192, -8191, -4096, 4095, 8190, 8191], 2)
    else:
        accumulators = rng.integers(-3000, 3000, 2)
    return int(model.pack_state(int(accumulators[0]), int(accumulators[1])))


# TESTS
def basic(rng):
    """Full symbol rate with adaptation from reset."""
    stimulus = Stimulus(rng, 8000)
    for _ in range(8000):
        stimulus.symbol()
    return stimulus


def sparse(rng):
    """Symbols in random cycles, the track disabled for a while, and several adaptation steps."""
    stimulus = Stimulus(rng, 6000)
    shift = model.PRED_SHIFT_RESET
    for cycle in range(9000):
        if cycle % 1500 == 0:
            shift = int(rng.integers(0, 6))
        if 4000 <= cycle < 4300:
            stimulus.idle(enable=0, sym_valid=int(rng.integers(2)), pred_shift=shift)
        elif rng.random() < 0.6:
            stimulus.symbol(pred_shift=shift)
        else:
            stimulus.idle(pred_shift=shift)
    return stimulus


def freeze_load(rng):
    """Freeze and state loads in every kind of cycle, and every pred_shift."""
    stimulus = Stimulus(rng, 8000, snr_db=11.0)
    frozen = 0
    for cycle in range(9000):
        shift = (cycle // 500) % 16
        if cycle % 700 == 350:
            frozen ^= 1
        controls = dict(pred_shift=shift, adapt_freeze=frozen)
        if rng.random() < 0.01:
            controls.update(state_load=1, pred_load=random_state(rng, extreme=rng.random() < 0.3))
        if cycle % 2000 >= 1900:
            controls.update(enable=0)
        if rng.random() < 0.85:
            stimulus.symbol(**controls)
        else:
            stimulus.idle(**controls)
    return stimulus


def resets(rng):
    """Resets in mid-stream, some with a load or a symbol in the same cycle."""
    stimulus = Stimulus(rng, 8000)
    for cycle in range(8000):
        if cycle % 1300 == 1000:
            for _ in range(int(rng.integers(1, 4))):
                stimulus.idle(rst_n=0, sym_valid=int(rng.integers(2)), state_load=int(rng.integers(2)),
                              pred_load=random_state(rng))
        elif cycle % 1300 == 1001:
            stimulus.symbol(state_load=1, pred_load=random_state(rng))
        elif rng.random() < 0.9:
            stimulus.symbol()
        else:
            stimulus.idle()
    return stimulus


def extremes(rng):
    """Samples and errors over their whole range and taps at their limits, for every saturation."""
    stimulus = Stimulus(rng, 8000)
    for cycle in range(8000):
        controls = dict(pred_shift=0 if cycle < 4000 else int(rng.integers(16)))
        if cycle % 400 == 0:
            controls.update(state_load=1, pred_load=random_state(rng, extreme=True))
        if (cycle // 1000) % 2:
            stimulus.idle(sym_valid=1, sym_q=rng.integers(1024), sym_e=rng.integers(1024), sym_d=rng.integers(4),
                          **controls)
        else:
            stimulus.symbol(**controls)
    return stimulus


def long_runs(rng):
    """Noise-free PR4 with runs of 13 to 33 ones on one interleave, taps held at 0, a symbol every cycle."""
    runs = [model.interleave_run(rng, length, 100) for length in range(13, 34) for _ in range(2)]
    bits = np.concatenate(runs + [rng.integers(0, 2, 100)])
    stimulus = Stimulus(rng, len(bits), bits=bits)
    for _ in range(len(bits)):
        stimulus.symbol(adapt_freeze=1)
    return stimulus


def close_metrics(rng):
    """Hand-made samples that leave the best state one unit ahead of states whose survivors differ from its own."""
    # With the taps at 0 each interleave is a dicode channel of its own. A
    # sample of 63 or 64 lies on the boundary between levels 0 and 128, so it
    # leaves that interleave's paths of all zeros and all ones one unit apart,
    # and the zeros after it keep both for longer than the survivors. The last
    # sample of an episode, on the other interleave, puts the best state's
    # pair neighbour 1 unit (63) or 64 units (128) behind it, while a state on
    # the first interleave's other path lies 1 unit behind.
    samples = [0] * 40
    for index in range(32):
        ones_ahead = index % 2 == 0
        samples += [128, 128, -128, -128, 0, 0]
        # each pair adds 1 to the metrics compared, so the episodes step through their low bits
        samples += [16, 0] * (index // 2 % 8)
        samples += [0, 64 if ones_ahead else 63]
        samples += [0] * 34
        samples += [63 if ones_ahead else 128, 0, 0, 0, 0, 0]

    # In the second set the 64 puts the first interleave's ones 1 unit ahead,
    # and a 128 and a -128 on the other interleave then leave state 14 best,
    # with state 4 on the zeros 1 unit behind as its group's winner. Zero to 15
    # pairs of 16s give state 4's metric each value of its low four bits there.
    for pairs in range(16):
        samples += [128, 128, -128, -128, 0, 0]
        samples += [16, 0] * pairs
        samples += [0, 64]
        samples += [0] * 34
        samples += [128, 0, -128, 0, 0, 0, 0, 0, 0, 0]
    stimulus = Stimulus(rng, len(samples), samples=samples)
    for _ in range(len(samples)):
        stimulus.symbol(adapt_freeze=1)
    return stimulus


TESTS = {"basic": basic, "sparse": sparse, "freeze_load": freeze_load, "resets": resets, "extremes": extremes,
         "long_runs": long_runs, "close_metrics": close_metrics}


def write(name, words):
    path = HERE / f"{name}.hex"
    assert len(words) <= MAX_CYCLES
    with open(path, "w") as output:
        output.write("// Generated by tests/cases/detector/gen.py from the detector model; do not edit.\n")
        output.write(f"{len(words):0{DIGITS}x}\n")
        for word in words:
            output.write(f"{word:0{DIGITS}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the detector's test vectors from its model.")
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    for name in args.tests:
        rng = np.random.default_rng(args.seed + list(TESTS).index(name))
        stimulus = TESTS[name](rng)
        words = stimulus.run()
        decided = [(word >> 29) & 1 for word in words if (word >> 28) & 1]
        print(f"{name}: {len(words)} cycles, {len(decided)} decisions")
        if stimulus.sent is not None:
            # The noise-free cases must decide every bit sent.
            wrong = int(np.count_nonzero(np.array(decided) != stimulus.sent[:len(decided)]))
            if wrong:
                raise SystemExit(f"{name}: the model makes {wrong} wrong decisions on a noise-free stream")
        write(name, words)


if __name__ == "__main__":
    main()
