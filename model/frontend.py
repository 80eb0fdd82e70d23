"""Bit-exact, cycle-level model of rdc_frontend."""

FIR_TAPS = 10
FIR_MAIN = 1
FIR_HOLD = 2
ADAPTED_TAPS = (0, 3, 4, 5, 6, 7, 8, 9)

TAU_ONE = 1 << 16
TAU_MAX = (1 << 17) - 1
WRAP_LIMIT = 1 << 14         # a quarter sample
ADAPTED_ACC_W = 18           # adapted taps stay within +-0.5
HANG_WINDOW = 512            # symbols
HANG_LIMIT = 32              # rule breaks in one window that move the phase
LOCK_LIMIT = 16              # fewer breaks in a window mark the loop as locked
LOCK_NONZERO = 128           # with at least this many nonzero decisions
UNLOCK_WINDOWS = 8           # windows at HANG_LIMIT in a row that clear the lock
GAIN_ACC_MAX = (1 << 16) - 1

# Reset values of the live state
RESET_COEF = [0, 256 << 10] + [0] * (FIR_TAPS - 2)   # taps 1 and 2 never change
RESET_GAIN = 256 << 6
RESET_INTEG = 0

# Reset values of the shift registers that the register file holds
DEFAULT_KP_SHIFT = 4
DEFAULT_KI_SHIFT = 2
DEFAULT_FIR_SHIFT = 7
DEFAULT_GAIN_SHIFT = 12


def sat(value, bits):
    """Clamp to the range of a signed number of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def farrow_coefficients(xm1, x0, x1, x2):
    """Cubic Lagrange coefficients, six times scaled, for the point between x0 and x1."""
    k0 = 6 * x0
    k1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    k2 = 3 * xm1 - 6 * x0 + 3 * x1
    k3 = -xm1 + 3 * x0 - 3 * x1 + x2
    return k0, k1, k2, k3


def farrow_first(k, mu):
    """Second register: c3 mu + c2, c1 mu + c0 and mu squared."""
    k0, k1, k2, k3 = k
    upper = ((k3 * mu + 128) >> 8) + k2
    lower = ((k1 * mu + 128) >> 8) + k0
    square = (mu * mu + 32) >> 6
    return upper, lower, square


def farrow_last(upper, lower, square):
    """Third register: the interpolated sample, six times scaled."""
    return ((upper * square + 512) >> 10) + lower


def scaled(value, shift):
    """value times 2^(8 - shift), rounded to the nearest integer, halves up."""
    return (((value << 9) >> shift) + 1) >> 1


def decide(q):
    """PR4 ternary decision with thresholds at +-64."""
    if q >= 64:
        return 1
    if q <= -64:
        return -1
    return 0


class FrontEnd:
    """State and one clock cycle of rdc_frontend.

    step() takes the inputs of one cycle and returns the outputs that the
    flops show in the next one, so its result for cycle n is what the RTL's
    output ports show after the n-th rising edge.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        # Sample stages
        self.delay = [0, 0, 0]            # d1, d2, d3
        self.coef_stage = (0, 0, 0, 0)    # k0, k1, k2, k3
        self.upper = 0
        self.lower = 0
        self.square = 0
        self.strobe_stage = 0
        self.y = 0

        # Symbol stages
        self.taps = [0] * (FIR_TAPS - 1)  # taps 1 to 9
        self.signs = [0, 0, 0]            # sign bits of the symbols after tap 9
        self.pairs = [0] * (FIR_TAPS // 2)
        self.z = 0
        self.q = 0
        self.d = 0
        self.e = 0
        self.d_prev = 0
        self.e_prev = 0

        # Free-running flops
        self.y_strobe = 0
        self.new_symbol = 0
        self.tau = 0
        self.integ = RESET_INTEG
        self.polarity = [0, 0]            # last nonzero decision of each interleave, 1 if negative
        self.window = 0
        self.breaks = 0
        self.full = 0
        self.nonzero = 0
        self.locked = 0
        self.hung_windows = 0
        self.coef = list(RESET_COEF)
        self.gain = RESET_GAIN
        self.lol = 0

        # Observation only: the sample time of each interpolated point
        self.sample_count = 0
        self.hang_count = 0
        self.instant_stage = 0.0
        self.instant_y = 0.0
        self.instant_pipe = [0.0, 0.0, 0.0, 0.0]
        self.instant_out = 0.0

    def outputs(self):
        coef_state = list(self.coef)
        return {
            "coef_state": coef_state,
            "gain_state": self.gain,
            "integ_state": self.integ,
            "sym_valid": self.new_symbol,
            "sym_q": self.q,
            "sym_e": self.e,
            "sym_d": self.d,
            "lol_event": self.lol,
            "tau": self.tau,
        }

    def timing_error(self):
        """Mueller-Muller detector on the slicer's last two symbols."""
        return self.e * self.d_prev - self.e_prev * self.d

    def step(self, rst_n=1, enable=1, in_data=0, in_valid=1, ratio=0x10800,
             kp_shift=DEFAULT_KP_SHIFT, ki_shift=DEFAULT_KI_SHIFT,
             fir_shift=DEFAULT_FIR_SHIFT, gain_shift=DEFAULT_GAIN_SHIFT,
             adapt_freeze=0, state_load=0, coef_load=None, gain_load=0,
             integ_load=0):
        if not rst_n:
            self.reset()
            return self.outputs()

        advance = enable and in_valid
        symbol_advance = enable and self.y_strobe
        correct = enable and self.new_symbol
        adapt = correct and not adapt_freeze and not state_load

        # TIMING LOOP
        mu = (self.tau >> 8) & 0xFF
        strobe = 0 if self.tau >> 16 else 1
        error = self.timing_error()
        kick = scaled(error, kp_shift)

        # HANG-UP DETECTOR
        # On each interleave the nonzero PR4 levels alternate in sign, so a
        # repeated sign is a decision error. Many of them in one window of an
        # unlocked loop mean that it sits near half a symbol, where the timing
        # detector has no slope, and the phase then moves by half a symbol
        # instead of the kick. A quiet window with enough nonzero decisions
        # locks the loop, which then only counts, and a run of windows at the
        # limit clears the lock.
        polarity_next = list(self.polarity)
        window_next = self.window
        breaks_next = self.breaks
        full_next = self.full
        nonzero_next = self.nonzero
        locked_next = self.locked
        hung_next = self.hung_windows
        hang = False
        if correct:
            negative = 1 if self.d < 0 else 0
            rule_break = self.d != 0 and negative == self.polarity[1]
            at_limit = rule_break and self.breaks == HANG_LIMIT - 1
            hang = at_limit and not self.locked
            polarity_next = [negative if self.d != 0 else self.polarity[1], self.polarity[0]]
            if hang or self.window == HANG_WINDOW - 1:
                window_next = 0
                breaks_next = 0
                full_next = 0
                nonzero_next = 0
            else:
                window_next = self.window + 1
                if not self.full:
                    breaks_next = self.breaks + (1 if rule_break else 0)
                full_next = 1 if self.full or at_limit else 0
                if self.nonzero < LOCK_NONZERO and self.d != 0:
                    nonzero_next = self.nonzero + 1
            if self.window == HANG_WINDOW - 1 and not hang:
                if self.full or at_limit:
                    hung_next = self.hung_windows + 1 if self.locked else 0
                    if hung_next == UNLOCK_WINDOWS:
                        locked_next = 0
                        hung_next = 0
                else:
                    hung_next = 0
                    quiet = self.breaks + (1 if rule_break else 0) < LOCK_LIMIT
                    busy = self.nonzero + (1 if self.d != 0 else 0) >= LOCK_NONZERO
                    if quiet and busy:
                        locked_next = 1
        if hang:
            kick = ratio >> 1
            self.hang_count += 1
        step_raw = ratio + (self.integ >> 8)
        step = clamp(step_raw, TAU_ONE, TAU_MAX)
        step_low = step_raw < TAU_ONE
        increment = 0
        if advance:
            increment = step - TAU_ONE if strobe else -TAU_ONE
        tau_raw = self.tau + increment + (kick if correct else 0)
        tau_next = clamp(tau_raw, 0, TAU_MAX)
        lol_next = 1 if (advance and strobe and step_low) or tau_raw < -WRAP_LIMIT else 0

        if state_load:
            integ_next = to_signed(integ_load, 20)
        elif correct and not adapt_freeze:
            integ_next = sat(self.integ + scaled(error, ki_shift), 20)
        else:
            integ_next = self.integ

        # ADAPTATION
        coef_next = list(self.coef)
        gain_next = self.gain
        if state_load:
            loads = coef_load if coef_load is not None else [0] * FIR_TAPS
            # Taps 1 and 2 are constants, so their words load nothing; the
            # adapted taps keep the low 18 bits of theirs
            for tap in ADAPTED_TAPS:
                coef_next[tap] = to_signed(loads[tap], ADAPTED_ACC_W)
            gain_next = gain_load & GAIN_ACC_MAX
        elif adapt:
            delta = scaled(self.e, fir_shift)
            for tap in ADAPTED_TAPS:
                # The slicer's symbol saw tap i's data three symbols ago
                if tap + 3 < FIR_TAPS:
                    negative = self.taps[tap + 2] < 0
                else:
                    negative = self.signs[tap + 3 - FIR_TAPS] == 1
                update = -delta if negative else delta
                coef_next[tap] = sat(self.coef[tap] - update, ADAPTED_ACC_W)
            gain_delta = scaled(self.e * self.d, gain_shift)
            gain_next = clamp(self.gain - gain_delta, 0, GAIN_ACC_MAX)

        # SYMBOL STAGES
        if symbol_advance:
            values = [self.y] + self.taps
            live = [c >> 10 for c in self.coef]
            pairs_next = [live[2 * j] * values[2 * j] + live[2 * j + 1] * values[2 * j + 1]
                          for j in range(FIR_TAPS // 2)]
            z_next = sat((sum(self.pairs) + 128) >> 8, 10)
            q_next = sat(((self.gain >> 6) * self.z + 128) >> 8, 10)
            d_next = decide(q_next)
            e_next = q_next - 128 * d_next
            taps_next = [self.y] + self.taps[:-1]
            signs_next = [1 if self.taps[-1] < 0 else 0] + self.signs[:-1]

            self.instant_out = self.instant_pipe[2]
            self.instant_pipe = [self.instant_y] + self.instant_pipe[:-1]

            self.pairs = pairs_next
            self.z = z_next
            self.d_prev = self.d
            self.e_prev = self.e
            self.q = q_next
            self.d = d_next
            self.e = e_next
            self.taps = taps_next
            self.signs = signs_next

        # SAMPLE STAGES
        y_strobe_next = 1 if advance and self.strobe_stage else 0
        if advance:
            xm1 = self.delay[2]
            x0 = self.delay[1]
            x1 = self.delay[0]
            x2 = to_signed(in_data, 6)
            y_next = farrow_last(self.upper, self.lower, self.square)
            upper, lower, square = farrow_first(self.coef_stage, mu)

            self.instant_y = self.instant_stage
            self.instant_stage = self.sample_count - 3 + mu / 256.0
            self.sample_count += 1

            self.y = y_next
            self.upper = upper
            self.lower = lower
            self.square = square
            self.strobe_stage = strobe
            self.coef_stage = farrow_coefficients(xm1, x0, x1, x2)
            self.delay = [x2, x1, x0]

        self.y_strobe = y_strobe_next
        self.new_symbol = 1 if symbol_advance else 0
        self.tau = tau_next
        self.integ = integ_next
        self.polarity = polarity_next
        self.window = window_next
        self.breaks = breaks_next
        self.full = full_next
        self.nonzero = nonzero_next
        self.locked = locked_next
        self.hung_windows = hung_next
        self.coef = coef_next
        self.gain = gain_next
        self.lol = lol_next
        return self.outputs()


def run_signal(samples, ratio, valid=None, **settings):
    """Run the model over a sample sequence; returns one record per symbol."""
    front_end = FrontEnd()
    records = []
    for index, sample in enumerate(samples):
        in_valid = 1 if valid is None else int(valid[index])
        out = front_end.step(in_data=int(sample) & 0x3F, in_valid=in_valid, ratio=ratio, **settings)
        if out["sym_valid"]:
            records.append((index, out["sym_q"], out["sym_e"], out["sym_d"], front_end.instant_out,
                            out["lol_event"]))
    return records, front_end


def lock_figures(signal, records, tolerance=0.1, average=16):
    """Lock time, phase and slicer error, and decision error rate of one run.

    The lock time is the interface's settling time: from then on the phase,
    as a mean over `average` symbols, stays within `tolerance` of its final
    value.
    """
    import numpy as np

    cycles = np.array([r[0] for r in records])
    errors = np.array([r[2] for r in records])
    decisions = np.array([r[3] for r in records])
    instants = np.array([r[4] for r in records])

    # Position of each interpolated point in the channel's symbols
    position = np.interp(instants, signal["instants"], np.arange(len(signal["instants"])))
    nearest = np.round(position).astype(int)
    phase = position - nearest
    tail = slice(3 * len(records) // 4, None)
    reference = np.median(phase[tail])
    # The error against the final value, wrapped into a symbol so that a
    # phase near half a symbol averages as such, then each symbol's mean over
    # the symbols up to it
    error = np.mod(phase - reference + 0.5, 1.0) - 0.5
    mean = np.convolve(error, np.ones(average) / average)[:len(error)]
    mean[:average - 1] = error[:average - 1]
    outside = np.nonzero(np.abs(mean) > tolerance)[0]
    locked_from = outside[-1] + 1 if len(outside) else 0
    lock_cycle = cycles[locked_from] if locked_from < len(cycles) else None

    levels = 2 * signal["bits"] - 1
    usable = (nearest >= 2) & (nearest < len(levels)) & (np.arange(len(records)) >= locked_from)
    target = (levels[nearest[usable]] - levels[nearest[usable] - 2]) // 2
    wrong = int(np.sum(decisions[usable] != target))
    return {
        "lock_cycle": lock_cycle,
        "phase_offset": float(reference),
        "phase_rms": float(np.std(phase[tail])),
        "error_rms": float(np.sqrt(np.mean(errors[tail].astype(float) ** 2))),
        "decisions": int(np.sum(usable)),
        "decision_errors": wrong,
    }


def main():
    from model import channel

    # The first interpolated point of the model lies 3 samples before the
    # first sample, so a channel phase of 3 R - 2.5 starts half a sample off.
    cases = [
        ("R 1.03125", 1.03125, 0.0, 0.0),
        ("R 1.03125, period +0.5%", 1.03125, 0.005, 0.0),
        ("R 1.03125, period -0.5%", 1.03125, -0.005, 0.0),
        ("+0.5%, flutter 0.3%", 1.03125, 0.005, 0.003),
        ("-0.5%, flutter 0.3%", 1.03125, -0.005, 0.003),
        ("R 1.09375, +0.5%", 1.09375, 0.005, 0.002),
        ("R 1.0625, -0.5%", 1.0625, -0.005, 0.004),
        ("R 1.00390625", 1.00390625, 0.0, 0.0),
    ]
    samples = 20000
    header = ("case", "lock", "phase", "phase", "error", "decision", "loss of")
    units = ("", "sample", "offset T", "rms T", "rms", "errors", "lock")
    print("%-26s %7s %9s %7s %6s %13s %7s" % header)
    print("%-26s %7s %9s %7s %6s %13s %7s" % units)
    for name, ratio, ratio_error, flutter in cases:
        signal = channel.generate(samples, seed=7, ratio=ratio, ratio_error=ratio_error,
                                  phase=3.0 * ratio * (1.0 + ratio_error) - 2.5,
                                  flutter=flutter, flutter_period=3000.0, noise=1.0)
        records, _ = run_signal(signal["samples"], int(round(ratio * 65536)))
        figures = lock_figures(signal, records)
        print("%-26s %7s %9.3f %7.4f %6.1f %6d/%6d %7d" % (
            name, figures["lock_cycle"], figures["phase_offset"], figures["phase_rms"],
            figures["error_rms"], figures["decision_errors"], figures["decisions"],
            sum(record[5] for record in records)))


if __name__ == "__main__":
    main()
