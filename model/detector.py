import argparse

import numpy as np

Q_W = 10
E_W = 8               # slicer error as the predictor takes it
W_W = 10              # whitened sample, units of 2 q
MAGNITUDE_W = 7       # |w - c|, units of 2 q
BM_W = 8              # branch metric, at most 252
PM_W = 12
PRED_ACC_W = 14
TAP_FRACTION = 8
ACC_TAP_SHIFT = 4     # the tap is accumulator bits 13:4
STATES = 16
GROUPS = 4            # states compared in the first stage of the best-state search
DEPTH = 30            # survivor bits; two readout stages follow the oldest
LATENCY = 38          # symbols from a q_k to the dec_valid pulse that carries its bit
PRED_SHIFT_RESET = 3

# Path metrics differ by at most four branch metrics, and two candidates by
# one more, which the modulo compare needs below 2^(PM_W-1).
BM_MAX = ((1 << MAGNITUDE_W) - 1) ** 2 >> 6
assert BM_MAX < 1 << BM_W
assert 5 * BM_MAX < 1 << (PM_W - 1)

PM_MASK = (1 << PM_W) - 1
SURVIVOR_MASK = (1 << DEPTH) - 1
ACC_MASK = (1 << PRED_ACC_W) - 1

# BRANCH CONSTANTS
# (sigma0, sigma1, sigma2) of the ten constants that are stored. The other ten
# are their negatives, and the all-zero branch needs no constant.
REPRESENTATIVES = (
    (1, -1, 0), (1, 0, 0), (1, 1, 0),
    (1, -1, -1), (1, 0, -1), (1, 1, -1),
    (0, -1, 1), (0, 0, 1), (0, 1, 1),
    (0, 1, 0),
)
CONSTANTS = len(REPRESENTATIVES)
METRICS = 1 + 2 * CONSTANTS


def state_bits(state):
    """x_k, x_(k-1), x_(k-2), x_(k-3) of a state; x = 1 for a = +1."""
    return [(state >> bit) & 1 for bit in range(4)]


def branch_sigma(state, oldest):
    """sigma = s / 128 at k, k-1 and k-2 of the branch into `state` whose oldest bit is `oldest`."""
    x = state_bits(state) + [oldest]
    return (x[0] - x[2], x[1] - x[3], x[2] - x[4])


def metric_index(sigma):
    if sigma == (0, 0, 0):
        return 0
    if sigma in REPRESENTATIVES:
        return 1 + REPRESENTATIVES.index(sigma)
    negated = tuple(-value for value in sigma)
    return 1 + CONSTANTS + REPRESENTATIVES.index(negated)


def predecessor(state, oldest):
    return (state >> 1) | (oldest << 3)


PREDECESSOR = np.array([[predecessor(j, b) for j in range(STATES)] for b in range(2)])
BRANCH_METRIC = np.array([[metric_index(branch_sigma(j, b)) for j in range(STATES)] for b in range(2)])
SIGMA = np.array(REPRESENTATIVES)


# ARITHMETIC
def saturate(value, width):
    return np.clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def to_signed(value, width):
    value = np.asarray(value, dtype=np.int64) & ((1 << width) - 1)
    return np.where(value >> (width - 1), value - (1 << width), value)


def taps(acc):
    """Live tap of a 14-bit accumulator: bits 13:4, signed, 8 fraction bits."""
    return np.asarray(acc, dtype=np.int64) >> ACC_TAP_SHIFT


def whiten(q0, q1, q2, p1, p2):
    """w_k = q_k - p1 q_(k-1) - p2 q_(k-2), in units of 2 q, saturated to 10 bits."""
    full = (q0 << TAP_FRACTION) - p1 * q1 - p2 * q2
    return saturate(full >> (TAP_FRACTION + 1), W_W)


def constants(p1, p2):
    """c = s_k - p1 s_(k-1) - p2 s_(k-2) in units of 2 q, for the ten stored branches."""
    p1 = np.asarray(p1)[..., None]
    p2 = np.asarray(p2)[..., None]
    half_units = 256 * SIGMA[:, 0] - p1 * SIGMA[:, 1] - p2 * SIGMA[:, 2]
    return half_units >> 2


def square_metric(difference):
    """(w - c)^2 / 256 in q^2, from |w - c| in units of 2 q clamped at 127.

    The magnitude of a negative difference is its ones' complement, one unit short.
    """
    magnitude = np.minimum(np.where(difference < 0, ~difference, difference), (1 << MAGNITUDE_W) - 1)
    return (magnitude * magnitude) >> 6


def branch_metrics(w, c):
    """The 21 distinct metrics: all-zero branch, then w - c, then w + c."""
    w = np.asarray(w)[..., None]
    zero = square_metric(w)
    plus = square_metric(w - c)
    minus = square_metric(w + c)
    return np.concatenate([zero, plus, minus], axis=-1)


def acs(pm, bm):
    """Radix-2 add-compare-select of all 16 states with a modulo compare."""
    x0 = (pm[..., PREDECESSOR[0]] + bm[..., BRANCH_METRIC[0]]) & PM_MASK
    x1 = (pm[..., PREDECESSOR[1]] + bm[..., BRANCH_METRIC[1]]) & PM_MASK
    decision = ((x1 - x0) & PM_MASK) >> (PM_W - 1)
    return np.where(decision == 1, x1, x0), decision


def exchange(survivor, decision):
    chosen = np.where(decision == 1, survivor[..., PREDECESSOR[1]], survivor[..., PREDECESSOR[0]])
    return ((chosen << 1) & SURVIVOR_MASK) | decision


def lower(metric_a, index_a, metric_b, index_b):
    """The smaller of two path metrics by the sign of their modulo difference; a tie keeps a."""
    take_b = ((metric_b - metric_a) & PM_MASK) >> (PM_W - 1)
    return np.where(take_b == 1, metric_b, metric_a), np.where(take_b == 1, index_b, index_a)


def pairwise_best(metrics, indices):
    """Tournament over the last axis (length 4): first with second, third with fourth, then the two winners."""
    first = lower(metrics[..., 0], indices[..., 0], metrics[..., 1], indices[..., 1])
    second = lower(metrics[..., 2], indices[..., 2], metrics[..., 3], indices[..., 3])
    return lower(*first, *second)


def group_winners(pm):
    """First readout stage: metric and index within its group of the best of each four states."""
    grouped = pm.reshape(pm.shape[:-1] + (GROUPS, STATES // GROUPS))
    positions = np.broadcast_to(np.arange(STATES // GROUPS), grouped.shape)
    return pairwise_best(grouped, positions)


def best_state(group_metric, group_index):
    """Second readout stage: the state with the smallest path metric, the lowest on a tie."""
    states = np.arange(GROUPS) * (STATES // GROUPS) + group_index
    return pairwise_best(group_metric, states)[1]


def oldest_column(survivor):
    """Oldest survivor bit of every state, state j at bit j."""
    bits = (survivor >> (DEPTH - 1)) & 1
    return np.sum(bits << np.arange(STATES), axis=-1)


def prediction_sign(e0, e1, e2, p1, p2):
    """Sign of eps_k = e_k - p1 e_(k-1) - p2 e_(k-2): +1, 0 or -1."""
    return np.sign((e0 << TAP_FRACTION) - p1 * e1 - p2 * e2)


def tap_update(acc, sign, data, shift):
    return saturate(acc + sign * (data >> shift), PRED_ACC_W)


def pack_state(acc1, acc2):
    """pred_state and pred_load word: p1 accumulator at bits 13:0, p2 at 27:14."""
    return (acc1 & ACC_MASK) | ((acc2 & ACC_MASK) << PRED_ACC_W)


# CYCLE MODEL
class Detector:
    """Registers of rdc_detector, stepped one clock cycle at a time.

    Data inputs and outputs are arrays over `batch` independent copies that
    share the control inputs.
    """

    def __init__(self, batch=1):
        self.batch = batch
        self.reset()

    def reset(self):
        zeros = lambda *shape: np.zeros((self.batch,) + shape, dtype=np.int64)
        self.q1, self.q2 = zeros(), zeros()
        self.e1, self.e2, self.e3 = zeros(), zeros(), zeros()
        self.w = zeros()
        self.c = zeros(CONSTANTS)
        self.bm = zeros(METRICS)
        self.pm = zeros(STATES)
        self.survivor = zeros(STATES)
        self.group_metric = zeros(GROUPS)
        self.group_index = zeros(GROUPS)
        self.best = zeros()
        self.column = zeros()
        self.column_late = zeros()
        self.dec_bit = zeros()
        self.eps_sign = zeros()
        self.acc1, self.acc2 = zeros(), zeros()
        self.fill = 0
        self.dec_valid = 0

    def outputs(self):
        pred_state = pack_state(self.acc1, self.acc2)
        return {"dec_bit": self.dec_bit.copy(), "dec_valid": self.dec_valid, "pred_state": pred_state}

    def cycle(self, sym_valid=1, sym_q=0, sym_e=0, enable=1, pred_shift=PRED_SHIFT_RESET,
              adapt_freeze=0, state_load=0, pred_load=0, rst_n=1):
        """Outputs seen during this cycle, then the clock edge at its end."""
        seen = self.outputs()
        if not rst_n:
            self.reset()
            return seen

        symbol = bool(sym_valid and enable)
        self.dec_valid = int(symbol and self.fill == LATENCY)

        p1 = taps(self.acc1)
        p2 = taps(self.acc2)

        # PREDICTOR
        if state_load:
            load = np.asarray(pred_load, dtype=np.int64) * np.ones(self.batch, dtype=np.int64)
            acc1 = to_signed(load, PRED_ACC_W)
            acc2 = to_signed(load >> PRED_ACC_W, PRED_ACC_W)
        elif symbol and not adapt_freeze:
            acc1 = tap_update(self.acc1, self.eps_sign, self.e2, pred_shift)
            acc2 = tap_update(self.acc2, self.eps_sign, self.e3, pred_shift)
        else:
            acc1, acc2 = self.acc1, self.acc2

        if symbol:
            q0 = np.asarray(sym_q, dtype=np.int64) * np.ones(self.batch, dtype=np.int64)
            e0 = saturate(np.asarray(sym_e, dtype=np.int64) * np.ones(self.batch, dtype=np.int64), E_W)

            # READOUT
            # The survivors and the readout registers are not reset, so the
            # output is held at 0 until the first bit that entered after
            # reset reaches it.
            filled = int(self.fill == LATENCY)
            self.dec_bit = filled * ((self.column_late >> self.best) & 1)
            self.best = best_state(self.group_metric, self.group_index)
            self.column_late = self.column
            self.group_metric, self.group_index = group_winners(self.pm)
            self.column = oldest_column(self.survivor)

            # TRELLIS
            pm, decision = acs(self.pm, self.bm)
            self.survivor = exchange(self.survivor, decision)
            self.pm = pm

            # BRANCH METRICS
            self.bm = branch_metrics(self.w, self.c)
            self.w = whiten(q0, self.q1, self.q2, p1, p2)
            self.c = constants(p1, p2)
            self.q2, self.q1 = self.q1, q0

            # PREDICTION ERROR
            self.eps_sign = prediction_sign(e0, self.e1, self.e2, p1, p2)
            self.e3, self.e2, self.e1 = self.e2, self.e1, e0

            self.fill = min(self.fill + 1, LATENCY)

        self.acc1, self.acc2 = acc1, acc2
        return seen


# SYNTHETIC CHANNEL
def ar2_noise(rng, shape, sigma, a1, a2):
    """Gaussian AR(2) noise n_k = a1 n_(k-1) + a2 n_(k-2) + v_k, scaled to standard deviation sigma."""
    batch, length = shape
    white = rng.standard_normal((batch, length + 200))
    noise = np.zeros_like(white)
    for k in range(2, white.shape[1]):
        noise[:, k] = a1 * noise[:, k - 1] + a2 * noise[:, k - 2] + white[:, k]
    noise = noise[:, 200:]
    return noise * (sigma / noise.std())


def pr4_symbols(rng, batch, length, snr_db, a1, a2):
    """Bits, gain outputs q, slicer errors e and decisions d of a PR4 stream.

    SNR is 10 log10(128^2 / noise variance), 128 being the PR4 level.
    """
    bits = rng.integers(0, 2, (batch, length))
    a = 2 * bits - 1
    previous = np.concatenate([-np.ones((batch, 2), dtype=np.int64), a[:, :-2]], axis=1)
    sigma = 128 / 10 ** (snr_db / 20)
    q = 64 * (a - previous) + ar2_noise(rng, (batch, length), sigma, a1, a2)
    q = saturate(np.rint(q).astype(np.int64), Q_W)
    d = np.where(q > 64, 1, np.where(q < -64, -1, 0))
    e = saturate(q - 128 * d, Q_W)
    return bits, q, e, d


def noise_free(bits):
    """Gain outputs q, slicer errors e and decisions d of noise-free PR4 for the given bits."""
    bits = np.asarray(bits, dtype=np.int64)
    a = 2 * bits - 1
    previous = np.concatenate([-np.ones(bits.shape[:-1] + (2,), dtype=np.int64), a[..., :-2]], axis=-1)
    q = 64 * (a - previous)
    d = np.sign(q)
    return q, q - 128 * d, d


def interleave_run(rng, length, lead):
    """`lead` random bits, then 2 length bits whose even ones are 1, then a 0."""
    run = rng.integers(0, 2, 2 * length)
    run[0::2] = 1
    return np.concatenate([rng.integers(0, 2, lead), run, [0]])


def run_stream(q, e, freeze=False, load=None, shift=PRED_SHIFT_RESET, trace_every=0):
    """Run the cycle model at the full symbol rate; returns decisions aligned to the input and tap traces."""
    batch, length = q.shape
    detector = Detector(batch)
    if load is not None:
        detector.cycle(sym_valid=0, state_load=1, pred_load=load)
    decisions = np.zeros((batch, length), dtype=np.int64)
    trace = []
    for k in range(length + LATENCY + 1):
        inside = k < length
        seen = detector.cycle(sym_valid=1, sym_q=q[:, k] if inside else 0, sym_e=e[:, k] if inside else 0,
                              pred_shift=shift, adapt_freeze=int(freeze))
        if seen["dec_valid"]:
            index = k - 1 - LATENCY
            if index < length:
                decisions[:, index] = seen["dec_bit"]
        if trace_every and k % trace_every == 0:
            trace.append((k, taps(detector.acc1).mean() / 256, taps(detector.acc2).mean() / 256))
    return decisions, trace


def pr4_viterbi(q):
    """Unquantized four-state PR4 Viterbi with full traceback, for reference."""
    batch, length = q.shape
    metric = np.zeros((batch, 4))
    choices = np.zeros((length, batch, 4), dtype=np.int8)
    # state = x_(k) + 2 x_(k-1); the branch into it brings x_(k-2)
    for k in range(length):
        candidates = np.zeros((batch, 4, 2))
        for state in range(4):
            for oldest in range(2):
                source = (state >> 1) | (oldest << 1)
                level = 128 * ((state & 1) - oldest)
                candidates[:, state, oldest] = metric[:, source] + (q[:, k] - level) ** 2
        choices[k] = np.argmin(candidates, axis=2)
        metric = candidates.min(axis=2)
        metric -= metric.min(axis=1, keepdims=True)
    state = metric.argmin(axis=1)
    bits = np.zeros((batch, length), dtype=np.int64)
    for k in range(length - 1, -1, -1):
        bits[:, k] = state & 1
        oldest = choices[k, np.arange(batch), state]
        state = (state >> 1) | (oldest.astype(np.int64) << 1)
    return bits


def least_squares_predictor(e):
    """Two-tap predictor of the slicer errors that minimizes the prediction error power."""
    rows = np.stack([e[:, 1:-1].ravel(), e[:, :-2].ravel()], axis=1).astype(float)
    target = e[:, 2:].ravel().astype(float)
    solution, *_ = np.linalg.lstsq(rows, target, rcond=None)
    return solution


def bit_errors(decided, bits, skip):
    """Errors and bits counted, leaving out the first `skip` and the last LATENCY bits of each stream.

    The last bits are decided on the zeros that flush the pipeline, so they are not counted.
    """
    window = slice(skip, bits.shape[1] - LATENCY)
    return int(np.count_nonzero(decided[:, window] != bits[:, window])), decided[:, window].size


def check(args):
    rng = np.random.default_rng(args.seed)
    a1, a2 = args.ar

    # NOISE-FREE STREAMS
    # Random bits, then runs of ones on one interleave, which keep a wrong
    # path close to the true one for the whole run.
    failed = 0
    bits, q, e, _ = pr4_symbols(rng, args.batch, args.length, 200.0, 0.0, 0.0)
    decided, _ = run_stream(q, e)
    errors, total = bit_errors(decided, bits, 0)
    failed += errors
    print(f"noise-free stream: {errors} errors in {total} bits at a latency of {LATENCY} symbols")
    print("ones on one interleave   streams with errors   errors")
    for length in range(13, 34):
        bits = np.stack([np.concatenate([interleave_run(rng, length, 100), rng.integers(0, 2, 100 + LATENCY)])
                         for _ in range(20)])
        q, e, _ = noise_free(bits)
        decided, _ = run_stream(q, e, freeze=True)
        wrong = np.count_nonzero(decided[:, :-LATENCY] != bits[:, :-LATENCY], axis=1)
        failed += int(wrong.sum())
        print(f"{length:21d}   {np.count_nonzero(wrong):12d} of 20   {int(wrong.sum()):6d}")
    if failed:
        raise SystemExit(f"{failed} wrong decisions on noise-free streams")

    # CONVERGENCE
    bits, q, e, _ = pr4_symbols(rng, args.batch, args.length, args.snr[0], a1, a2)
    _, trace = run_stream(q, e, shift=args.shift, trace_every=args.length // 8)
    optimum = least_squares_predictor(e)
    print(f"\npredictor at {args.snr[0]:.1f} dB, pred_shift {args.shift}, noise AR(2) ({a1}, {a2})")
    print(f"least-squares predictor of the slicer errors: p1 {optimum[0]:+.3f}, p2 {optimum[1]:+.3f}")
    print("symbol    p1      p2")
    for k, p1, p2 in trace:
        print(f"{k:6d}  {p1:+.3f}  {p2:+.3f}")

    # BIT ERROR RATE
    skip = args.length // 4
    ideal = pack_state(int(round(a1 * 256)) << ACC_TAP_SHIFT, int(round(a2 * 256)) << ACC_TAP_SHIFT)
    print(f"\nbit error rate, {args.batch} x {args.length} symbols per point, first {skip} of each stream not counted")
    print("SNR dB   PR4 float   PR4 (taps 0)   NPML adapted   NPML ideal taps")
    for snr in args.snr:
        bits, q, e, _ = pr4_symbols(rng, args.batch, args.length, snr, a1, a2)
        rates = []
        rates.append(bit_errors(pr4_viterbi(q), bits, skip))
        rates.append(bit_errors(run_stream(q, e, freeze=True)[0], bits, skip))
        rates.append(bit_errors(run_stream(q, e, shift=args.shift)[0], bits, skip))
        rates.append(bit_errors(run_stream(q, e, freeze=True, load=ideal)[0], bits, skip))
        print(f"{snr:6.1f}   " + "   ".join(f"{errors / total:.2e}".rjust(12) for errors, total in rates))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Check the detector model on synthetic PR4 streams.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--batch", type=int, default=32)
    parser.add_argument("--length", type=int, default=20000)
    parser.add_argument("--snr", type=float, nargs="+", default=[12.0, 13.0, 14.0])
    parser.add_argument("--ar", type=float, nargs=2, default=[0.6, -0.3])
    parser.add_argument("--shift", type=int, default=PRED_SHIFT_RESET)
    check(parser.parse_args())
