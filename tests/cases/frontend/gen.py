"""Write the front end's unit-bench vectors from the channel and front-end models."""

import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2]))

from model import channel, frontend  # noqa: E402

# Vector word, most significant field first; one word per clock cycle.
FIELDS = (
    ("rst_n", 1),
    ("enable", 1),
    ("in_valid", 1),
    ("in_data", 6),
    ("ratio", 17),
    ("kp_shift", 4),
    ("ki_shift", 4),
    ("fir_shift", 4),
    ("gain_shift", 4),
    ("adapt_freeze", 1),
    ("state_load", 1),
    ("sym_valid", 1),
    ("sym_q", 10),
    ("sym_e", 10),
    ("sym_d", 2),
    ("lol_event", 1),
    ("gain_state", 16),
    ("integ_state", 20),
    ("coef_fold", 20),
)
WORD_BITS = sum(width for _, width in FIELDS)
LOAD_FIELDS = (("coef_load", 200), ("gain_load", 16), ("integ_load", 20))
LOAD_BITS = sum(width for _, width in LOAD_FIELDS)

RUNS = ("lock", "half_rate", "freeze", "load", "latency", "latency_limit", "impulses")


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (int(values[name]) & ((1 << width) - 1))
    return word


def coef_fold(coefs):
    """XOR of the ten 20-bit tap accumulators, tap i rotated left by i bits."""
    fold = 0
    for tap, value in enumerate(coefs):
        value &= 0xFFFFF
        fold ^= ((value << tap) | (value >> (20 - tap))) & 0xFFFFF
    return fold


def load_word(coefs, gain, integ):
    coef_bits = 0
    for tap in reversed(range(frontend.FIR_TAPS)):
        coef_bits = (coef_bits << 20) | (coefs[tap] & 0xFFFFF)
    return pack(LOAD_FIELDS, {"coef_load": coef_bits, "gain_load": gain, "integ_load": integ})


class Stimulus:
    """Per-cycle inputs of one run, with defaults."""

    def __init__(self, cycles, samples, ratio):
        self.cycles = cycles
        self.inputs = []
        for cycle in range(cycles):
            self.inputs.append({
                "rst_n": 1 if cycle >= 4 else 0,
                "enable": 1,
                "in_valid": 1,
                "in_data": 0,
                "ratio": ratio,
                "kp_shift": frontend.DEFAULT_KP_SHIFT,
                "ki_shift": frontend.DEFAULT_KI_SHIFT,
                "fir_shift": frontend.DEFAULT_FIR_SHIFT,
                "gain_shift": frontend.DEFAULT_GAIN_SHIFT,
                "adapt_freeze": 0,
                "state_load": 0,
            })
        self.loads = {}
        self.samples = iter(samples)

    def set(self, start, stop, **values):
        for cycle in range(start, min(stop, self.cycles)):
            self.inputs[cycle].update(values)

    def load(self, cycle, coefs, gain, integ):
        self.inputs[cycle]["state_load"] = 1
        self.loads[cycle] = (list(coefs), gain, integ)

    def feed(self, rng=None):
        """Give every valid cycle after reset the next sample, others junk."""
        for cycle, entry in enumerate(self.inputs):
            if entry["in_valid"] and entry["rst_n"]:
                entry["in_data"] = int(next(self.samples)) & 0x3F
            elif rng is not None:
                entry["in_data"] = int(rng.integers(0, 64))


def simulate(stimulus):
    model = frontend.FrontEnd()
    words = []
    loads = []
    for cycle, entry in enumerate(stimulus.inputs):
        arguments = {name: entry[name] for name in (
            "rst_n", "enable", "in_data", "in_valid", "ratio", "kp_shift", "ki_shift",
            "fir_shift", "gain_shift", "adapt_freeze", "state_load")}
        if entry["state_load"]:
            coefs, gain, integ = stimulus.loads[cycle]
            arguments.update(coef_load=coefs, gain_load=gain, integ_load=integ)
            loads.append(load_word(coefs, gain, integ))
        out = model.step(**arguments)
        values = dict(entry)
        values.update({
            "sym_valid": out["sym_valid"],
            "sym_q": out["sym_q"],
            "sym_e": out["sym_e"],
            "sym_d": out["sym_d"],
            "lol_event": out["lol_event"],
            "gain_state": out["gain_state"],
            "integ_state": out["integ_state"],
            "coef_fold": coef_fold(out["coef_state"]),
        })
        words.append(pack(FIELDS, values))
    return words, loads


def half_sample_phase(ratio, ratio_error=0.0):
    """Channel phase that puts the first interpolated point half a sample off."""
    return 3.0 * ratio * (1.0 + ratio_error) - 2.5


def run_lock():
    ratio = 1.03125
    signal = channel.generate(6000, seed=101, ratio=ratio, ratio_error=0.005,
                              phase=half_sample_phase(ratio, 0.005), flutter=0.003,
                              flutter_period=2000.0)
    stimulus = Stimulus(5000, signal["samples"], 0x10800)
    stimulus.feed()
    return stimulus


def run_half_rate():
    ratio = 1.0625
    signal = channel.generate(4000, seed=102, ratio=ratio, ratio_error=-0.005,
                              phase=half_sample_phase(ratio, -0.005))
    stimulus = Stimulus(6000, signal["samples"], 0x11000)
    for cycle in range(stimulus.cycles):
        stimulus.inputs[cycle]["in_valid"] = 1 - (cycle & 1)
    stimulus.feed(np.random.default_rng(1))
    return stimulus


def run_freeze():
    rng = np.random.default_rng(3)
    ratio = 1.09375
    signal = channel.generate(6000, seed=103, ratio=ratio, ratio_error=0.005,
                              phase=half_sample_phase(ratio, 0.005), flutter=0.002,
                              flutter_period=1500.0)
    stimulus = Stimulus(5000, signal["samples"], 0x11800)
    for cycle in range(stimulus.cycles):
        stimulus.inputs[cycle]["in_valid"] = int(rng.random() < 0.9)
    stimulus.set(1500, 2500, adapt_freeze=1)
    stimulus.set(2700, 2760, enable=0)
    stimulus.set(3000, 3600, kp_shift=3, ki_shift=1, fir_shift=5, gain_shift=10)
    stimulus.set(3600, 3650, kp_shift=0, ki_shift=0, fir_shift=0, gain_shift=0)
    stimulus.set(3650, 3900, kp_shift=0, ki_shift=15, fir_shift=15, gain_shift=15, adapt_freeze=1)
    stimulus.set(3900, 4100, ratio=0x0F000)
    stimulus.set(4100, 4300, ratio=0x1FF00)
    stimulus.set(4300, 5000, ratio=0x11800)
    stimulus.feed(rng)

    # Full-scale noise with the largest proportional gain, so that the phase
    # clamps at both ends
    for cycle in range(3650, 3900):
        stimulus.inputs[cycle]["in_data"] = int(rng.integers(0, 64))
    return stimulus


def run_load():
    rng = np.random.default_rng(4)
    ratio = 1.03125
    signal = channel.generate(6000, seed=104, ratio=ratio, ratio_error=-0.004,
                              phase=half_sample_phase(ratio, -0.004))
    stimulus = Stimulus(5000, signal["samples"], 0x10800)

    def random_coefs():
        return [int(value) for value in rng.integers(-(1 << 14), 1 << 14, size=10)]

    settled = [0, 256 << 10, 0] + [0] * 7
    stimulus.load(1200, random_coefs(), int(rng.integers(12000, 22000)), int(rng.integers(-60000, 60000)))
    stimulus.load(1201, settled, 19000, 50000)
    stimulus.set(1800, 1900, enable=0)
    stimulus.load(1850, settled, 18000, -40000)
    stimulus.set(2100, 2300, adapt_freeze=1)
    stimulus.load(2200, settled, 18500, 30000)

    # Accumulators at their limits, so that every saturation is reached
    edge = [(1 << 19) - 1, -(1 << 19), (1 << 19) - 1] + [(-(1 << 19)) if tap % 2 else (1 << 19) - 1
                                                           for tap in range(3, 10)]
    stimulus.set(2500, 2700, fir_shift=0, gain_shift=0, ki_shift=0)
    stimulus.load(2500, edge, 65535, (1 << 19) - 1)
    stimulus.load(2600, [-value for value in edge], 0, -(1 << 19))
    stimulus.load(2700, settled, 16384, 0)
    stimulus.set(3000, 3200, ratio=0x10100)
    stimulus.load(3000, settled, 19000, -(1 << 19))
    stimulus.load(3200, settled, 19000, 0)
    stimulus.set(3300, 3400, ratio=0x1FF00)
    stimulus.load(3300, settled, 19000, (1 << 19) - 1)
    stimulus.load(3400, settled, 19000, 0)

    # Full-scale noise at the largest gain and proportional gain, so that the
    # phase clamps at both ends and wraps back
    stimulus.set(3500, 3700, adapt_freeze=1, kp_shift=0)
    stimulus.load(3500, settled, 65535, 0)
    stimulus.load(3700, settled, 19000, 0)

    # A reset in mid-traffic
    stimulus.set(4000, 4005, rst_n=0)
    stimulus.feed(rng)
    for cycle in range(3500, 3700):
        stimulus.inputs[cycle]["in_data"] = int(rng.integers(0, 64))
    return stimulus


def run_latency():
    ratio = 1.03125
    signal = channel.generate(4000, seed=105, ratio=ratio, phase=half_sample_phase(ratio))
    stimulus = Stimulus(3000, signal["samples"], 0x10800)
    stimulus.set(0, 3000, adapt_freeze=1)
    stimulus.feed()
    return stimulus


def run_latency_limit():
    # RATIO at the top of the operating range (1.10) and a tape 3.1% slower,
    # which asks for more than the integrator's span, so the loop holds the
    # integrator at its upper limit and makes up the rest with kicks. The
    # integrator is loaded at the limit at the start to save the climb.
    ratio = 1.10
    ratio_error = 0.031
    signal = channel.generate(4100, seed=106, ratio=ratio, ratio_error=ratio_error,
                              phase=3.0 * ratio * (1.0 + ratio_error) - 3.0)
    stimulus = Stimulus(4000, signal["samples"], round(ratio * 65536))
    stimulus.load(10, frontend.RESET_COEF, frontend.RESET_GAIN, (1 << 19) - 1)
    stimulus.feed()
    return stimulus


def run_impulses():
    # A locked track through 3,500 samples with +-20 steps on every tenth,
    # less than the eight windows at the limit that clear the lock flag. A
    # front end whose flag never sets, or clears after four such windows,
    # moves the phase during the stretch, and its outputs then differ.
    ratio = 1.03125
    signal = channel.generate(8200, seed=107, ratio=ratio, phase=3.0 * ratio - 3.0 + 0.25)
    samples = signal["samples"].copy()
    rng = np.random.default_rng(7)
    for index in range(2000, 5500, 10):
        samples[index] = int(np.clip(samples[index] + 20 * rng.choice([-1, 1]), channel.ADC_MIN, channel.ADC_MAX))
    stimulus = Stimulus(7800, samples, 0x10800)
    stimulus.feed()
    return stimulus


def main():
    builders = {"lock": run_lock, "half_rate": run_half_rate, "freeze": run_freeze,
                "load": run_load, "latency": run_latency, "latency_limit": run_latency_limit,
                "impulses": run_impulses}
    digits = (WORD_BITS + 3) // 4
    load_digits = (LOAD_BITS + 3) // 4
    for name in RUNS:
        words, loads = simulate(builders[name]())
        with open(HERE / f"{name}.hex", "w") as out:
            out.write(f"// Written by tests/cases/frontend/gen.py: {len(words)} cycles\n")
            for word in words:
                out.write(f"{word:0{digits}x}\n")
        if loads:
            with open(HERE / f"{name}.loads.hex", "w") as out:
                out.write(f"// Written by tests/cases/frontend/gen.py: {len(loads)} loads\n")
                for word in loads:
                    out.write(f"{word:0{load_digits}x}\n")
        print(f"{name}: {len(words)} cycles, {len(loads)} loads")


if __name__ == "__main__":
    main()
