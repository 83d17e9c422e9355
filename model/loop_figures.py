#!/usr/bin/env python3
# Loop figures on the reference model

import argparse
import copy
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doppler_model import DEFAULT_AVERAGE_SHIFT, Tracker, cordic_vector, make_cfg, step_carrier, wrap

ITERATIONS = 14
SLOT_RATE = 312500.0
FRAME = 256
CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(ITERATIONS))
PHASE_LSB = 2.0 ** -32
FREQUENCY_LSB = 2.0 ** -36
RATE_LSB = 2.0 ** -40
ERROR_LSB = 2.0 ** -20

RAMP = 1000.0
OFFSET = 2000.0
BEACON_GAINS = (5, 3, 4)
NARROW_GAINS = (8, 9, 4)
TRUE_RATE = RAMP / SLOT_RATE ** 2 / RATE_LSB
NOISE_BLOCK = 4096
LOCKED_STATE_INTEG = 1 << 27
LOCKED_STATE_PREV = 4095 << 20

GAIN_ROWS = [(3, 0), (4, 1), (4, 2), (5, 2), (5, 3), (5, 4), (6, 4), (6, 5), (6, 6),
             (7, 7), (7, 8), (8, 8), (8, 9), (8, 10), (9, 11), (10, 13)]
QUICK_GAIN_ROWS = [(4, 1), (5, 3), (6, 5), (8, 9), (10, 13)]
NOISE_ROWS = [(4, 1), (5, 3), (8, 9)]
FLL_SHIFTS = [0, 2, 4, 6, 8]
AMPLITUDES = [200, 800, 2000]
NOISES = [80, 250]


def report(text=""):
    print(text, flush=True)


def progress(text):
    print(f"  .. {text}", file=sys.stderr, flush=True)


def scale_code(scale):
    """m and e of a beacon scale, with m in 128 to 255 for full precision."""
    for exponent in range(16):
        mantissa = round(scale * 128 * 2.0 ** (exponent - 6))
        if 128 <= mantissa <= 255:
            return mantissa, exponent
    raise ValueError(f"scale {scale} out of range")


def fold(cycles):
    """Phase error folded to a quarter cycle, as the Costas discriminator sees it."""
    return (cycles + 0.25) % 0.5 - 0.25


def loop_constants(kp, ki):
    """Linear gains, damping, natural frequency and noise bandwidth per sample."""
    proportional = 2.0 ** -kp
    integral = 2.0 ** -(8 + ki)
    damping = proportional / (2 * math.sqrt(integral))
    bandwidth = (proportional + integral / proportional) / 4
    return proportional, integral, damping, math.sqrt(integral), bandwidth


def discrete_loop(kp, ki):
    """Damping, natural frequency and noise bandwidth of the exact sampled loop."""
    proportional, integral, _, natural, _ = loop_constants(kp, ki)
    poles = np.roots([1.0, proportional + integral - 2.0, 1.0 - proportional])
    damping, natural = pole_damping(poles)

    # sum the squared phase impulse response of the linear loop
    length = int(60 / (damping * natural)) + 64
    phase = frequency = 0.0
    previous = 0.0
    energy = 0.0
    for _ in range(length):
        error = 1.0 - phase
        frequency += integral * error
        phase += frequency + proportional * error
        energy += (phase - previous) ** 2
        previous = phase
    return damping, natural, energy / 2


def pole_damping(poles):
    logs = np.log(np.asarray(poles, dtype=complex))
    if abs(logs[0].imag) > 1e-12:
        natural = abs(logs[0])
        return -logs[0].real / natural, natural
    natural = math.sqrt((logs[0] * logs[1]).real)
    return -(logs[0] + logs[1]).real / (2 * natural), natural


def fll_constant(amplitude, kf):
    """Linear FLL gain per sample for a tone of this amplitude per rail."""
    magnitude = CORDIC_GAIN * amplitude / 16
    return magnitude ** 2 * 2 * math.pi * 2.0 ** (-24 - kf)


class Tone:
    """A tone with a Doppler ramp and Gaussian noise on each rail."""

    def __init__(self, slots, offset, ramp, amplitude, noise, seed):
        self.sample_rate = SLOT_RATE * slots
        self.frequency = offset / self.sample_rate
        self.ramp = ramp / self.sample_rate ** 2
        self.amplitude = amplitude
        self.noise = noise
        self.rng = np.random.default_rng(seed)
        self.start = float(self.rng.random())
        self.steps = []
        self.fades = []
        self.drawn = 0
        self.noise_block = np.zeros((2, 0))

    def draw(self, first, count):
        """Noise of samples first to first + count, in fixed blocks so that it depends on the index alone."""
        base = self.drawn - self.noise_block.shape[1]
        if first < base:
            raise ValueError("noise is drawn in sample order")
        while self.drawn < first + count:
            self.noise_block = np.concatenate(
                [self.noise_block, self.rng.normal(0.0, self.noise, (2, NOISE_BLOCK))], axis=1)
            self.drawn += NOISE_BLOCK
        base = self.drawn - self.noise_block.shape[1]
        part = self.noise_block[:, first - base:first - base + count]
        self.noise_block = self.noise_block[:, first - base + count:]
        return part

    def phase(self, index):
        n = np.asarray(index, dtype=float)
        theta = self.start + self.frequency * n + self.ramp * n * n / 2
        for at, size in self.steps:
            theta = theta + np.where(n >= at, size, 0.0)
        return theta

    def frequency_at(self, index):
        return self.frequency + self.ramp * (np.asarray(index, dtype=float) + 0.5)

    def samples(self, first, count):
        index = np.arange(first, first + count)
        angle = 2 * np.pi * (self.phase(index) % 1.0)
        amplitude = np.full(count, float(self.amplitude))
        for begin, end, level in self.fades:
            amplitude[(index >= begin) & (index < end)] = level

        # Draw the noise in the tone's own frame so that a phase step leaves the noise that
        # the loop sees unchanged, which lets a run be compared with one without the step.
        noise = self.draw(first, count)
        real = amplitude + noise[0]
        cosine = np.cos(angle)
        sine = np.sin(angle)
        sample_i = np.clip(np.rint(real * cosine - noise[1] * sine), -2048, 2047)
        sample_q = np.clip(np.rint(real * sine + noise[1] * cosine), -2048, 2047)
        return sample_i.astype(np.int64).tolist(), sample_q.astype(np.int64).tolist()


class Carrier:
    """One carrier's settings, input and per-sample record."""

    def __init__(self, name, tone, slots, gains, scale=0.0, lane=1, number=0, first_slot=0):
        self.name = name
        self.tone = tone
        self.slots = slots
        self.gains = gains
        self.lane = lane
        self.number = number
        self.first_slot = first_slot
        self.set_scale(scale)
        self.count = 0
        self.skip = 0
        self.active = True
        self.buffer = ([], [])
        self.position = 0
        self.index, self.phase, self.frequency = [], [], []
        self.lock, self.lock_new, self.rate, self.aid = [], [], [], []

    def set_scale(self, scale):
        mantissa, exponent = scale_code(scale) if scale else (0, 0)
        kp, ki, kf = self.gains
        self.scale = scale
        self.cfg = make_cfg(self.slots, kp, ki, kf, mantissa, exponent)

    def fill(self, count):
        self.buffer = self.tone.samples(self.count, count)
        self.position = 0

    def next_sample(self):
        position = self.position
        self.position += 1
        self.count += 1
        return self.buffer[0][position], self.buffer[1][position]

    def record(self, index, phase, state, lock, aid):
        self.index.append(index)
        self.phase.append(phase)
        self.frequency.append(wrap(state[1], 32))
        self.lock.append(lock)
        self.lock_new.append((state[2] >> 27) & 1)
        self.rate.append(wrap(state[2] & 0x7FFFFFF, 27))
        self.aid.append(aid)

    def arrays(self):
        return {
            "index": np.array(self.index, dtype=np.int64),
            "phase": np.array(self.phase, dtype=np.float64),
            "frequency": np.array(self.frequency, dtype=np.float64),
            "lock": np.array(self.lock, dtype=np.int64),
            "lock_new": np.array(self.lock_new, dtype=np.int64),
            "rate": np.array(self.rate, dtype=np.float64),
            "aid": np.array(self.aid, dtype=np.float64),
        }


def run_alone(carrier, count, state=(0, 0, 0, 0), after=None, label=""):
    """Step one unaided carrier through the model's per-carrier update.

    With after set, the run stops once the carrier has stayed locked for that many samples.
    """
    begin = time.time()
    chunk = 8192
    done = 0
    locked_since = None
    while done < count:
        size = min(chunk, count - done)
        carrier.fill(size)
        for _ in range(size):
            index = carrier.count
            sample_i, sample_q = carrier.next_sample()
            result = step_carrier(carrier.cfg, state, False, sample_i, sample_q, 0, ITERATIONS)
            carrier.record(index, state[0], result["state"], result["lock"], 0)
            state = result["state"]
            if not result["lock_new"]:
                locked_since = None
            elif locked_since is None:
                locked_since = index
        done += size
        if after is not None and locked_since is not None and carrier.count - locked_since >= after:
            break
    progress(f"{label}: {done} samples in {time.time() - begin:.1f} s")
    return state


class Link:
    """A beacon and aided carriers, run through the cycle model one frame at a time."""

    def __init__(self, shift=DEFAULT_AVERAGE_SHIFT, beacon=(0, 0)):
        self.model = Tracker(ITERATIONS)
        self.model.set_beacon_select(beacon[0], beacon[1], shift)
        self.model.set_ctrl(7)
        self.frame = 0
        self.carriers = []
        self.rate = []
        self.average = []

    def add(self, carrier):
        self.carriers.append(carrier)
        self.model.write_cfg(carrier.lane, carrier.number, carrier.cfg)

    def write_scale(self, carrier, scale):
        carrier.set_scale(scale)
        self.model.write_cfg(carrier.lane, carrier.number, carrier.cfg)

    def schedule(self):
        entries = []
        for carrier in self.carriers:
            if carrier.active:
                for slot in range(carrier.slots):
                    entries.append((carrier.first_slot + slot * FRAME // carrier.slots, carrier))
        entries.sort(key=lambda entry: entry[0])
        return entries

    def refresh(self, end):
        for carrier in self.carriers:
            needed = (end - self.frame) * carrier.slots
            if carrier.active and len(carrier.buffer[0]) - carrier.position < needed:
                carrier.fill(needed)
        return self.schedule()

    def run(self, frames, events=None, label=""):
        events = events or {}
        begin = time.time()
        model = self.model
        end = self.frame + frames
        entries = self.refresh(end)
        samples = 0
        while self.frame < end:
            base = self.frame * FRAME
            model.time = base
            if self.frame in events:
                for action in events[self.frame]:
                    action()
                entries = self.refresh(end)
            for offset, carrier in entries:
                index = carrier.count
                sample_i, sample_q = carrier.next_sample()
                if carrier.skip:
                    carrier.skip -= 1
                    continue
                model.time = base + offset
                states = model.lanes[carrier.lane].state
                before = states[carrier.number]
                kind, output = model.sample(carrier.lane, carrier.number, sample_i, sample_q)
                if output is None:
                    continue
                samples += 1
                phase = 0 if kind == "restart" else before[0]
                aid = model.aid(carrier.lane, carrier.number, carrier.cfg)
                carrier.record(index, phase, states[carrier.number], output[3], aid)
            model.settle(base + FRAME - 1)
            self.rate.append(model.rate)
            self.average.append(model.average / 65536)
            self.frame += 1
        progress(f"{label}: {frames} frames, {samples} samples in {time.time() - begin:.1f} s")


# measurements on a record

def phase_error(carrier, data=None):
    data = data or carrier.arrays()
    return fold(carrier.tone.phase(data["index"]) - data["phase"] * PHASE_LSB)


def frequency_error(carrier, data=None):
    """NCO frequency after each update less the true frequency, in Hz."""
    data = data or carrier.arrays()
    error = data["frequency"] * FREQUENCY_LSB - carrier.tone.frequency_at(data["index"])
    return ((error + 1 / 32) % (1 / 16) - 1 / 32) * carrier.tone.sample_rate


def slips(error):
    """Half-cycle slips of a folded phase error, with hysteresis."""
    if len(error) == 0:
        return 0
    unwrapped = np.unwrap(np.asarray(error) * 4 * np.pi) / (4 * np.pi)
    level = 0.0
    count = 0
    for value in unwrapped.tolist():
        if abs(value - level) > 0.375:
            level = round(value * 2) / 2
            count += 1
    return count


def first_lock(data):
    hits = np.nonzero(data["lock_new"])[0]
    return int(hits[0]) if len(hits) else None


def unlocks(data, start=0):
    lock = data["lock"][start:]
    lock_new = data["lock_new"][start:]
    return int(np.count_nonzero((lock == 1) & (lock_new == 0)))


def settle_samples(gains):
    _, _, damping, natural, _ = loop_constants(gains[0], gains[1])
    return max(256, int(math.ceil(8 / (damping * natural))))


def held_lock(data):
    """Position from which the carrier stays locked to the end of the record."""
    if not len(data["lock_new"]) or not data["lock_new"][-1]:
        return None
    drops = np.nonzero(data["lock_new"] == 0)[0]
    return int(drops[-1]) + 1 if len(drops) else 0


def tracking(carrier):
    """Lock times and steady-state figures of one carrier's record."""
    data = carrier.arrays()
    rate = carrier.tone.sample_rate
    lock = first_lock(data)
    held = held_lock(data)
    figures = {"lock_ms": None, "held_ms": None, "unlocks": None, "phase_mean": None,
               "phase_rms": None, "phase_peak": None, "frequency_mean": None,
               "frequency_rms": None, "slips": None, "window_ms": 0.0}
    if lock is None:
        return figures
    origin = data["index"][0]
    figures["lock_ms"] = (data["index"][lock] - origin + 1) / rate * 1e3
    figures["unlocks"] = unlocks(data, lock + 1)
    if held is not None:
        figures["held_ms"] = (data["index"][held] - origin + 1) / rate * 1e3
    start = (lock if held is None else held) + settle_samples(carrier.gains)
    end = len(data["index"])
    if end - start < 64:
        return figures
    error = phase_error(carrier, data)[start:end] * 360
    frequency = frequency_error(carrier, data)[start:end]
    figures.update({
        "phase_mean": float(np.mean(error)),
        "phase_rms": float(np.sqrt(np.mean(error ** 2))),
        "phase_peak": float(np.max(np.abs(error))),
        "frequency_mean": float(np.mean(frequency)),
        "frequency_rms": float(np.sqrt(np.mean(frequency ** 2))),
        "slips": slips(error / 360),
        "window_ms": (end - start) / rate * 1e3,
    })
    return figures


def text(value, digits=1, missing="none"):
    if value is None:
        return missing
    if isinstance(value, (int, np.integer)):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    line = "  ".join(f"{item:>{width}}" for item, width in zip(header, widths))
    report(line)
    report("  ".join("-" * width for width in widths))
    for row in rows:
        report("  ".join(f"{str(item):>{width}}" for item, width in zip(row, widths)))
    report()


def run_line(case, options, settings):
    command = f"model/loop_figures.py --case {case} --seed {options.seed}"
    if options.quick:
        command += " --quick"
    report(f"run: {command}")
    report(f"settings: {settings}, N = {ITERATIONS}")
    report()


# PLL gains

def step_response(kp, ki):
    """Noiseless phase step of 1/16 cycle on a locked carrier."""
    _, _, damping, natural, _ = loop_constants(kp, ki)

    # Keep the step inside the hit window of 26.6 degrees, so that the carrier stays locked
    # and the FLL stays off.
    size = 1 / 16
    lead = 16
    length = lead + int(12 / (damping * natural)) + 256
    tone = Tone(1, 0.0, 0.0, 2000, 0.0, 0)
    tone.start = 0.0
    tone.steps.append((lead, size))
    carrier = Carrier("step", tone, 1, (kp, ki, 15))
    state = (0, 0, LOCKED_STATE_INTEG, LOCKED_STATE_PREV)
    run_alone(carrier, length, state, label=f"step kp={kp} ki={ki}")
    data = carrier.arrays()
    phase = data["phase"][lead:] * PHASE_LSB
    phase = (phase + 0.5) % 1.0 - 0.5
    error = size - phase

    # fit the error recurrence while it is well above the quantization
    usable = np.nonzero(np.abs(error) > size * 2e-3)[0]
    last = int(usable[-1]) if len(usable) else 2
    span = error[: max(last, 8)]
    matrix = np.column_stack([span[1:-1], span[:-2]])
    coefficients = np.linalg.lstsq(matrix, span[2:], rcond=None)[0]
    poles = np.roots([1.0, -coefficients[0], -coefficients[1]])
    fitted_damping, _ = pole_damping(poles)

    # take the impulse response as the difference of the step response
    impulse = np.diff(np.concatenate([[0.0], phase])) / size
    energy = float(np.sum(impulse ** 2))
    overshoot = float(max(0.0, -np.min(error)) / size * 100)
    return fitted_damping, energy / 2, overshoot


def noise_bandwidth(kp, ki, options):
    """Noise bandwidth from the NCO error variance at two noise levels."""
    _, _, _, _, bandwidth = loop_constants(kp, ki)
    count = max(60000, int(150 / bandwidth))
    if options.quick:
        count //= 2
    skip = settle_samples((kp, ki))
    measured = []
    for level, noise in enumerate((20, 100)):
        tone = Tone(1, 0.0, 0.0, 800, noise, options.seed * 100 + level)
        start = (round(tone.start * 2 ** 32) % 2 ** 32, 0, LOCKED_STATE_INTEG, LOCKED_STATE_PREV)
        carrier = Carrier("noise", tone, 1, (kp, ki, 15))
        run_alone(carrier, count + skip, start, label=f"noise kp={kp} ki={ki} sigma={noise}")
        data = carrier.arrays()
        output = phase_error(carrier, data)[skip:]
        output_variance = float(np.var(output))

        # measure the discriminator's own noise with the vectoring CORDIC on a fresh draw
        probe = Tone(1, 0.0, 0.0, 800, noise, options.seed * 100 + level + 50)
        sample_i, sample_q = probe.samples(0, 20000)
        angles = np.array([cordic_vector(sample_i[k], sample_q[k], ITERATIONS) for k in range(20000)])
        input_error = fold(angles * ERROR_LSB - probe.phase(np.arange(20000)))
        measured.append((output_variance, float(np.var(input_error)),
                         unlocks(data), slips(output)))
    (out_low, in_low, unlock_low, slip_low), (out_high, in_high, unlock_high, slip_high) = measured
    energy = (out_high - out_low) / (in_high - in_low)
    return energy / 2, unlock_low + unlock_high, slip_low + slip_high


def case_gains(options):
    report("PLL gains: damping, noise bandwidth and lock time")
    run_line("gains", options,
             "step of 1/16 cycle at amplitude 2000 without noise; lock from "
             f"{OFFSET:.0f} Hz on a {RAMP:.0f} Hz/s ramp at amplitude 800, noise 80 rms "
             "per rail, kf = 4, one slot")
    rows = QUICK_GAIN_ROWS if options.quick else GAIN_ROWS
    output = []
    for kp, ki in rows:
        _, _, damping, _, bandwidth = loop_constants(kp, ki)
        exact_damping, _, exact_bandwidth = discrete_loop(kp, ki)
        fitted_damping, step_bandwidth, overshoot = step_response(kp, ki)

        # measure lock and steady-state figures on the reference ramp
        settle = settle_samples((kp, ki))
        window = max(15625, int(25 / bandwidth))
        tone = Tone(1, OFFSET, RAMP, 800, 80, options.seed * 1000 + kp * 16 + ki)
        carrier = Carrier("lock", tone, 1, (kp, ki, 4))
        limit = int(0.5 * SLOT_RATE)
        run_alone(carrier, limit + settle + window, after=settle + window,
                  label=f"lock kp={kp} ki={ki}")
        figures = tracking(carrier)
        data = carrier.arrays()
        lock = first_lock(data)
        residual = None if lock is None else float(frequency_error(carrier, data)[lock])
        jitter = math.degrees(0.1 * math.sqrt(2 * exact_bandwidth))
        lag = RAMP / SLOT_RATE ** 2 / 2.0 ** -(8 + ki) * 360
        output.append((
            kp, ki, f"{damping:.2f}", f"{exact_damping:.2f}", f"{fitted_damping:.2f}",
            f"{overshoot:.0f}",
            f"{bandwidth * SLOT_RATE:,.0f}", f"{exact_bandwidth * SLOT_RATE:,.0f}",
            f"{step_bandwidth * SLOT_RATE:,.0f}", f"{step_bandwidth * SLOT_RATE * 8:,.0f}",
            text(figures["lock_ms"]), text(residual, 0), text(figures["held_ms"], 1, "not held"),
            text(figures["unlocks"]), text(figures["slips"]),
            f"{math.sqrt(jitter ** 2 + lag ** 2):.2f}", text(figures["phase_rms"], 2),
            text(figures["phase_mean"], 2)))
    table(("kp", "ki", "zeta", "zeta z", "zeta meas", "overshoot %",
           "BL Hz", "BL z Hz", "BL meas Hz", "BL 8 slots", "lock ms", "error at lock Hz",
           "held ms", "unlocks", "slips",
           "rms calc deg", "rms meas deg", "mean deg"), output)
    report("zeta and BL are the continuous approximations 2^(3 + ki/2 - kp) and "
           "fs (2^-kp + 2^(kp - 8 - ki)) / 4. zeta z and BL z come from the poles and the "
           "impulse response of the sampled linear loop, and the measured columns from the "
           "model's step response (fitted poles and summed squared impulse response). BL is "
           "one-sided, at one slot unless named. error at lock is the NCO frequency error at "
           "the first lock, held ms the time from which the carrier stays locked and unlocks "
           "the lock losses after the first lock. The rms columns are for the window after "
           "the held lock and settling, the calculated one from BL z, 0.1 rad of discriminator "
           "noise and the ramp lag.")
    report()

    rows = NOISE_ROWS[1:2] if options.quick else NOISE_ROWS
    output = []
    for kp, ki in rows:
        _, _, exact_bandwidth = discrete_loop(kp, ki)
        bandwidth, lost, slipped = noise_bandwidth(kp, ki, options)
        output.append((kp, ki, f"{exact_bandwidth * SLOT_RATE:,.0f}", f"{bandwidth * SLOT_RATE:,.0f}",
                       lost, slipped))
    report("Noise bandwidth from the NCO error variance at noise 20 and 100 rms per rail, "
           "amplitude 800, locked start, no offset")
    table(("kp", "ki", "BL z Hz", "BL noise Hz", "unlocks", "slips"), output)


# FLL assist

def case_fll(options):
    report("FLL assist: time constant, lock time and pull-in range")
    run_line("fll", options,
             f"PLL kp = {NARROW_GAINS[0]}, ki = {NARROW_GAINS[1]} (and {BEACON_GAINS[0]}, "
             f"{BEACON_GAINS[1]} where named), one slot, noise 80 rms per rail, offset "
             f"{OFFSET:.0f} Hz without ramp, limit 0.4 s")
    limit = int(0.4 * SLOT_RATE)
    shifts = [2, 4, 6] if options.quick else FLL_SHIFTS
    output = []
    for amplitude in AMPLITUDES:
        for kf in shifts:
            constant = fll_constant(amplitude, kf)
            seed = options.seed * 1000 + amplitude + kf
            narrow = Carrier("fll", Tone(1, OFFSET, 0.0, amplitude, 80, seed), 1,
                             (NARROW_GAINS[0], NARROW_GAINS[1], kf))
            run_alone(narrow, limit, after=4096, label=f"fll A={amplitude} kf={kf}")
            data = narrow.arrays()
            error = np.abs(frequency_error(narrow, data))
            smooth = np.convolve(error, np.ones(64) / 64, mode="valid")
            below = np.nonzero(smooth < OFFSET / math.e)[0]
            measured = (int(below[0]) + 32) / SLOT_RATE * 1e3 if len(below) else None
            figures = tracking(narrow)
            wide = Carrier("fll", Tone(1, OFFSET, 0.0, amplitude, 80, seed), 1,
                           (BEACON_GAINS[0], BEACON_GAINS[1], kf))
            run_alone(wide, limit, after=4096, label=f"fll A={amplitude} kf={kf}, wide PLL")
            wide_figures = tracking(wide)
            output.append((amplitude, kf, f"{constant:.2e}", f"{1e3 / (constant * SLOT_RATE):,.2f}",
                           text(measured, 2), text(figures["lock_ms"], 2, "no lock"),
                           text(figures["held_ms"], 2, "not held"), text(figures["unlocks"]),
                           text(wide_figures["lock_ms"], 2, "no lock"),
                           text(wide_figures["held_ms"], 2, "not held")))
    table(("amplitude", "kf", "gain/sample", "tau calc ms", "tau meas ms", "lock ms", "held ms",
           "unlocks", "lock ms wide", "held ms wide"), output)
    report("The calculated time constant is 1 / (2 pi (1.6468 A / 16)^2 2^(-24 - kf)) "
           "samples. The measured one is the time for the NCO frequency error, averaged over "
           "64 samples, to fall to 1/e of the offset, with the narrow PLL. held ms is the time "
           "from which the carrier stays locked, and unlocks counts lock losses after the "
           "first lock. Wide means kp = 5 and ki = 3. At eight slots every time is eight "
           "times shorter for the same offset in cycles per sample.")
    report()

    offsets = [8000, 9900] if options.quick else [4000, 8000, 9500, 9700, 9900]
    output = []
    for gains in (NARROW_GAINS, BEACON_GAINS):
        for offset in offsets:
            tone = Tone(1, offset, 0.0, 800, 80, options.seed * 1000 + offset)
            carrier = Carrier("range", tone, 1, gains)
            run_alone(carrier, limit, after=8192, label=f"pull-in {offset} Hz, kp={gains[0]}")
            data = carrier.arrays()
            figures = tracking(carrier)
            final = frequency_error(carrier, data)[-2048:]
            output.append((f"{gains[0]}/{gains[1]}/{gains[2]}", f"{offset:,}", f"{offset / SLOT_RATE:.5f}",
                           text(figures["lock_ms"], 2, "no lock"), text(figures["held_ms"], 2, "not held"),
                           text(figures["unlocks"]), f"{float(np.mean(final)):,.0f}"))
    report("Pull-in range: amplitude 800, noise 80, one slot (F spans +-9,766 Hz)")
    table(("kp/ki/kf", "offset Hz", "cycle/sample", "lock ms", "held ms", "unlocks",
           "final error Hz"), output)


# Doppler ramp

def beacon_tone(amplitude, noise, seed):
    return Tone(1, OFFSET, RAMP, amplitude, noise, seed)


RATE_WINDOWS_MS = (0, 10, 30, 60, 100, 150)


def rate_windows(link, start_frame):
    """Largest |R - true rate| in time windows after a frame, from R's first publication on."""
    rate = np.array(link.rate[start_frame:], dtype=float)
    published = np.nonzero(rate)[0]
    first = int(published[0]) if len(published) else len(rate)
    result = []
    for low, high in zip(RATE_WINDOWS_MS, RATE_WINDOWS_MS[1:]):
        part = rate[max(first, int(low * 1e-3 * SLOT_RATE)):int(high * 1e-3 * SLOT_RATE)]
        result.append(f"{float(np.max(np.abs(part - TRUE_RATE))):,.0f}" if len(part) else "-")
    return result


RATE_WINDOW_HEADER = tuple(f"{low}-{high} ms" for low, high in zip(RATE_WINDOWS_MS, RATE_WINDOWS_MS[1:]))


def ramp_row(label, carrier, extra=()):
    figures = tracking(carrier)
    return (label, *extra, text(figures["lock_ms"], 2, "no lock"),
            text(figures["held_ms"], 2, "not held"), text(figures["unlocks"]),
            text(figures["slips"]), text(figures["phase_mean"], 2), text(figures["phase_rms"], 2),
            text(figures["frequency_mean"], 1), text(figures["frequency_rms"], 0),
            text(figures["window_ms"], 0))


RAMP_HEADER = ("lock ms", "held ms", "unlocks", "slips", "phase mean deg", "phase rms deg",
               "freq mean Hz", "freq rms Hz", "window ms")


def case_ramp(options):
    report("Doppler ramp: one-slot beacon alone")
    run_line("ramp", options,
             f"beacon kp, ki, kf = {BEACON_GAINS}, one slot, offset {OFFSET:.0f} Hz, "
             f"ramp {RAMP:.0f} Hz/s, limit 0.4 s, window 50 ms after lock and settling")
    amplitudes = [800] if options.quick else AMPLITUDES
    ki = BEACON_GAINS[1]
    lag = RAMP / SLOT_RATE ** 2 / 2.0 ** -(8 + ki) * 360
    report(f"Calculated ramp lag of the beacon: {lag:.4f} deg (rate / 2^-(8 + ki))")
    output = []
    for amplitude in amplitudes:
        for noise in NOISES:
            snr = 10 * math.log10(amplitude ** 2 / (2 * noise ** 2))
            carrier = Carrier("beacon", beacon_tone(amplitude, noise, options.seed * 1000 + amplitude + noise),
                              1, BEACON_GAINS)
            settle = settle_samples(BEACON_GAINS)
            run_alone(carrier, int(0.4 * SLOT_RATE), after=settle + 15625,
                      label=f"beacon A={amplitude} sigma={noise}")
            output.append(ramp_row(f"{amplitude}/{noise}", carrier, (f"{snr:.1f}",)))
    table(("A/noise", "SNR dB", *RAMP_HEADER), output)

    # eight-slot carriers at scale 1/64 beside a one-slot beacon
    lead = 0.1 if options.quick else 0.25
    span = 0.01 if options.quick else 0.02
    for noise in NOISES:
        report(f"Doppler ramp: eight-slot carriers at scale 1/64, beacon at amplitude 800 and "
               f"noise {noise}, carriers at noise {noise}")
        link = Link()
        seed = options.seed * 1000 + noise
        beacon = Carrier("beacon", beacon_tone(800, noise, seed), 1, BEACON_GAINS, lane=0, number=0,
                         first_slot=2)
        link.add(beacon)

        # add one-slot carriers at scale 1 that start with the beacon
        cold = []
        for aided in (True, False):
            carrier = Carrier(f"cold {'aided' if aided else 'unaided'}",
                              Tone(1, -1000.0, RAMP, 800, noise, seed + 1 + aided), 1, NARROW_GAINS,
                              1.0 if aided else 0.0, lane=1, number=40 + aided,
                              first_slot=20 + 32 * aided)
            cold.append(carrier)
            link.add(carrier)
        link.run(int(lead * SLOT_RATE), label=f"beacon lead, noise {noise}")
        beacon_data = beacon.arrays()
        beacon_lock = first_lock(beacon_data)

        # start eight-slot carriers once R has settled
        eight = []
        settings = [(amplitude, BEACON_GAINS) for amplitude in amplitudes]
        settings.append((800, NARROW_GAINS))
        for amplitude, gains in settings:
            for aided in (True, False):
                number = len(eight) + 1
                carrier = Carrier(f"{amplitude} kp={gains[0]} ki={gains[1]}",
                                  Tone(8, OFFSET, RAMP, amplitude, noise, seed + 10 + number), 8,
                                  gains, 1 / 64 if aided else 0.0, lane=1, number=number,
                                  first_slot=3 + number)
                carrier.aided = aided
                eight.append(carrier)
                link.add(carrier)
        link.run(int(span * SLOT_RATE), label=f"eight-slot carriers, noise {noise}")

        lock_ms = None if beacon_lock is None else (beacon_lock + 1) / SLOT_RATE * 1e3
        rate = np.array(link.rate, dtype=float)
        published = np.nonzero(rate)[0]
        first = rate[published[0]] if len(published) else None
        tail = rate[-int(span * SLOT_RATE):]
        jitter, scatter = rate_scatter(beacon, int(span * SLOT_RATE), DEFAULT_AVERAGE_SHIFT)
        report(f"Beacon lock at {text(lock_ms, 2, 'none')} ms, first published R {text(first, 0)} "
               f"against {TRUE_RATE:,.1f}. R over the eight-slot window: mean {float(np.mean(tail)):,.0f}, "
               f"standard deviation {float(np.std(tail)):,.0f}, against {scatter:,.0f} calculated "
               f"from the beacon's frequency jitter of {jitter:.1f} Hz rms. Largest "
               f"|R - {TRUE_RATE:,.0f}| from the beacon's lock on:")
        if beacon_lock is not None:
            table(RATE_WINDOW_HEADER, [rate_windows(link, beacon_lock)])
        output = []
        for carrier in eight:
            data = carrier.arrays()
            aid = float(np.mean(data["aid"])) if len(data["aid"]) else 0.0
            output.append(ramp_row(carrier.name, carrier, ("on" if carrier.aided else "off",
                                                           f"{aid:.2f}")))
        table(("carrier", "aid", "aid LSB", *RAMP_HEADER), output)
        output = [ramp_row(carrier.name, carrier) for carrier in cold]
        report(f"One-slot carriers at scale 1, kp, ki, kf = {NARROW_GAINS}, started with the beacon, "
               f"1 kHz/s, offset -1 kHz, amplitude 800, noise {noise}")
        table(("carrier", *RAMP_HEADER), output)
        if options.quick:
            break


# phase step, lane gap, fade and reselection of the beacon

def aided_set(noise, seed):
    """Aided one-slot carriers of the review: scale 1 narrow, scale 8 wide."""
    narrow = Carrier("scale 1, kp=8 ki=9", Tone(1, -1000.0, RAMP, 800, noise, seed + 1), 1,
                     NARROW_GAINS, 1.0, lane=1, number=1, first_slot=9)
    wide = Carrier("scale 8, kp=5 ki=3", Tone(1, -3000.0, 8 * RAMP, 800, noise, seed + 2), 1,
                   BEACON_GAINS, 8.0, lane=1, number=2, first_slot=11)
    return [narrow, wide]


def start_later(link, carriers, frame):
    def action():
        for carrier in carriers:
            carrier.active = True
            link.add(carrier)
    for carrier in carriers:
        carrier.active = False
    return {frame: [action]}


def after_event(carrier, first_index):
    data = carrier.arrays()
    keep = data["index"] >= first_index
    return data, keep


def event_figures(carrier, first_index):
    """Peak error, lock losses and slips of a carrier from a sample index on."""
    data, keep = after_event(carrier, first_index)
    error = phase_error(carrier, data)[keep] * 360
    position = int(np.argmax(keep)) if keep.any() else len(keep)
    lost = unlocks(data, position)
    unlocked = int(np.count_nonzero(data["lock_new"][keep] == 0))
    return (float(np.max(np.abs(error))) if len(error) else None, lost, unlocked,
            slips(error / 360))


def rate_scatter(beacon, frames, shift):
    """R's standard deviation predicted from the beacon's frequency jitter, 2^(4 - w) std(F)."""
    data = beacon.arrays()
    jitter = frequency_error(beacon, data)[-frames:]
    hertz = float(np.std(jitter))
    return hertz, 2.0 ** (4 - shift) * hertz / beacon.tone.sample_rate / FREQUENCY_LSB


def hertz_per_second(rate):
    return rate * RATE_LSB * SLOT_RATE ** 2


def reseed(carrier, seed):
    """New noise for a carrier from its next sample on."""
    carrier.tone.rng = np.random.default_rng(seed)
    carrier.tone.noise_block = np.zeros((2, 0))
    carrier.tone.drawn = carrier.count


def aid_of(rate, scale):
    mantissa, exponent = scale_code(scale)
    return (np.asarray(rate, dtype=np.int64) * mantissa + (1 << (4 + exponent))) >> (5 + exponent)


def average_change(trial, control, frame):
    """R and average differences from a run without the event, from a frame on."""
    rate = np.array(trial.rate[frame:], dtype=float) - np.array(control.rate[frame:], dtype=float)
    peak = float(rate[np.argmax(np.abs(rate))])

    # judge the average, because a run with a gap or an unlock publishes on other frames
    average = np.array(trial.average[frame:]) - np.array(control.average[frame:])
    outside = np.nonzero(np.abs(average) > 0.1 * TRUE_RATE)[0]
    if not len(outside):
        back = 0.0
    elif outside[-1] == len(average) - 1:
        back = None
    else:
        back = (outside[-1] + 1) / SLOT_RATE * 1e3
    return peak, average, back


def case_step(options):
    report("Beacon phase step and lane gap: rate error on aided carriers")
    run_line("step", options,
             f"beacon kp, ki, kf = {BEACON_GAINS}, amplitude 800, w = 12, {OFFSET:.0f} Hz, "
             f"{RAMP:.0f} Hz/s; carriers at amplitude 800, noise 80; event 0.2 s after the start, "
             "80 ms observed, each event against a run without it on the same noise")
    step_at = int(0.2 * SLOT_RATE)
    span = int(0.08 * SLOT_RATE)
    seeds = 1 if options.quick else 3
    noises = [80] if options.quick else NOISES
    for noise in noises:
        seed = options.seed * 1000 + noise
        link = Link()
        beacon = Carrier("beacon", beacon_tone(800, noise, seed), 1, BEACON_GAINS, lane=0, number=0,
                         first_slot=2)
        link.add(beacon)
        carriers = aided_set(80, seed)
        eight = Carrier("eight slots, scale 1/64, kp=5 ki=3", Tone(8, OFFSET, RAMP, 800, 80, seed + 3),
                        8, BEACON_GAINS, 1 / 64, lane=1, number=3, first_slot=13)
        events = start_later(link, carriers, int(0.15 * SLOT_RATE))
        events.update(start_later(link, [eight], step_at - int(0.005 * SLOT_RATE)))
        link.run(step_at, events, label=f"lead to the event, beacon noise {noise}")

        branches = [(f"none, seed {k}", None, None, k) for k in range(seeds)]
        branches += [(f"90 deg, seed {k}", "step", 0.25, k) for k in range(seeds)]
        branches += [("43 deg, seed 0", "step", 0.12, 0), ("gap 10, seed 0", "gap", 10, 0),
                     ("gap 40, seed 0", "gap", 40, 0)]
        trials = {}
        for name, kind, size, branch_seed in branches:
            trial = copy.deepcopy(link)
            for number, carrier in enumerate(trial.carriers):
                reseed(carrier, seed * 7 + branch_seed * 101 + number)
                if carrier.slots == 8:
                    carrier.active = name in ("none, seed 0", "90 deg, seed 0")
            trial_beacon = trial.carriers[0]
            if kind == "gap":
                trial_beacon.skip = size
            elif kind == "step":
                trial_beacon.tone.steps.append((trial_beacon.count, size))

            # watch the eight-slot carrier for the first 20 ms only, which holds its peak
            eight_carrier = trial.carriers[3]
            eight_carrier.start = eight_carrier.count
            def stop_watching(carrier=eight_carrier):
                carrier.active = False
            trial.run(span, {trial.frame + int(0.02 * SLOT_RATE): [stop_watching]},
                      label=f"{name}, beacon noise {noise}")
            trials[name] = trial

        output = []
        eight_rows = []
        for name, kind, size, branch_seed in branches:
            trial = trials[name]
            control = trials[f"none, seed {branch_seed}"]
            peak, average, back = average_change(trial, control, step_at)
            left = float(average[int(0.005 * SLOT_RATE)])
            trial_beacon = trial.carriers[0]
            _, beacon_lost, beacon_unlocked, beacon_slips = event_figures(trial_beacon, step_at)
            row = [name, text(beacon_lost), text(beacon_unlocked), text(beacon_slips),
                   f"{trial.rate[step_at]:,.0f}", f"{peak:+,.0f}", f"{hertz_per_second(peak):+,.0f}",
                   f"{left:+,.0f}", text(back, 1, "open")]
            for carrier in trial.carriers[1:3]:
                peak_error, lost, _, slipped = event_figures(carrier, carrier.count - span)
                row += [text(peak_error, 1), f"{lost}/{slipped}"]
            output.append(row)
            eight_carrier = trial.carriers[3]
            if eight_carrier.count > eight_carrier.start:
                aid = aid_of(trial.rate[step_at:], 1 / 64) - aid_of(control.rate[step_at:], 1 / 64)
                worst = int(aid[np.argmax(np.abs(aid))])
                peak_error, lost, _, slipped = event_figures(eight_carrier, eight_carrier.start)
                eight_rows.append((name, f"{worst:+d}",
                                   f"{worst * FREQUENCY_LSB * (8 * SLOT_RATE) ** 2:+,.0f}",
                                   text(peak_error, 2), f"{lost}/{slipped}"))
        report(f"Beacon noise {noise} rms per rail. R at event is the published rate then. The "
               "change peak is the largest difference of R from the run without the event (also "
               "as Hz/s at the beacon). The next two columns take the estimator's average instead "
               "of R: the difference left 5 ms after the event, and the time until it stays "
               f"within {0.1 * TRUE_RATE:,.0f} (10% of the true rate). Carrier columns give the peak phase "
               "error in the 80 ms and unlocks/slips.")
        table(("event", "beacon unlocks", "unlocked wb", "beacon slips", "R at event", "change peak",
               "Hz/s", "left at 5 ms", "back ms", "scale 1 deg", "unl/slip", "scale 8 deg",
               "unl/slip"), output)
        report("Eight-slot carrier at scale 1/64: largest aid change in the 80 ms against the run "
               "without the event (2^-36 cycle per sample per sample, and Hz/s), and the peak "
               "phase error and unlocks/slips in the first 20 ms")
        table(("event", "aid change", "Hz/s", "peak deg", "unl/slip"), eight_rows)


def case_noise(options):
    report("Beacon noise on aided carriers: average of R at w = 12 and w = 14")
    run_line("noise", options,
             f"beacon kp, ki, kf = {BEACON_GAINS}, amplitude 800, noise 250 (7 dB), {OFFSET:.0f} Hz, "
             f"{RAMP:.0f} Hz/s; carriers at amplitude 800, noise 80, started once R has settled, "
             "100 ms window")
    shifts = [12] if options.quick else [12, 14]
    window = int(0.1 * SLOT_RATE)
    output = []
    for shift in shifts:
        seed = options.seed * 1000 + shift
        lead = int((0.2 if shift == 12 else 0.55) * SLOT_RATE)
        link = Link(shift)
        beacon = Carrier("beacon", beacon_tone(800, 250, seed), 1, BEACON_GAINS, lane=0, number=0,
                         first_slot=2)
        link.add(beacon)
        carriers = aided_set(80, seed)
        unaided = Carrier("scale 1, kp=8 ki=9", Tone(1, -1000.0, RAMP, 800, 80, seed + 5), 1,
                          NARROW_GAINS, 0.0, lane=1, number=5, first_slot=15)
        everyone = carriers + [unaided]
        events = start_later(link, everyone, lead)
        link.run(lead + window + 4096, events, label=f"w = {shift}")
        rate = np.array(link.rate[-window:], dtype=float)
        _, scatter = rate_scatter(beacon, window, shift)
        for carrier, label in zip(everyone, ("aided", "aided", "unaided")):
            figures = tracking(carrier)
            output.append((f"w = {shift}", carrier.name, label, f"{float(np.mean(rate)):,.0f}",
                           f"{float(np.std(rate)):,.0f}", f"{scatter:,.0f}",
                           f"{float(np.max(np.abs(rate - TRUE_RATE))):,.0f}",
                           text(figures["phase_rms"], 2), text(figures["phase_peak"], 1),
                           text(figures["unlocks"]), text(figures["slips"])))

    # give an exact aid from a fixed R with no beacon selected
    link = Link(beacon=(0, 200))
    link.model.rate = round(TRUE_RATE)
    carriers = aided_set(80, options.seed * 1000 + 99)
    for carrier in carriers:
        link.add(carrier)
    link.run(window + 4096, label="exact aid")
    for carrier in carriers:
        figures = tracking(carrier)
        output.append(("fixed R", carrier.name, "exact", f"{round(TRUE_RATE):,}", "0", "-", "0",
                       text(figures["phase_rms"], 2), text(figures["phase_peak"], 1),
                       text(figures["unlocks"]), text(figures["slips"])))
    table(("estimator", "carrier", "aid", "R mean", "R std", "R std calc", "R peak dev", "rms deg",
           "peak deg", "unlocks", "slips"), output)
    report("R columns cover the carriers' window. R std calc is 2^(4 - w) times the beacon's NCO "
           "frequency jitter in 2^-36 cycle per sample over the same window. unlocks counts lock "
           "losses after the first lock, acquisition included.")


def case_fade(options):
    report("Beacon fade to noise for 6,000 samples")
    run_line("fade", options,
             f"beacon kp, ki, kf = {BEACON_GAINS}, amplitude 800, noise 80 (17 dB), w = 12, "
             f"{OFFSET:.0f} Hz, {RAMP:.0f} Hz/s; fade to amplitude 0 at 0.2 s; carriers at amplitude "
             "800, noise 80; 100 ms observed, each fade against a run without it on the same noise")
    seed = options.seed * 1000 + 7
    fade_at = int(0.2 * SLOT_RATE)
    fade_end = fade_at + 6000
    span = int(0.1 * SLOT_RATE)
    link = Link()
    beacon = Carrier("beacon", beacon_tone(800, 80, seed), 1, BEACON_GAINS, lane=0, number=0,
                     first_slot=2)
    link.add(beacon)
    carriers = aided_set(80, seed)
    link.run(fade_at, start_later(link, carriers, int(0.15 * SLOT_RATE)), label="lead to the fade")
    output = []
    for trial_seed in range(2 if options.quick else 5):
        runs = []
        for faded in (False, True):
            trial = copy.deepcopy(link)
            for number, carrier in enumerate(trial.carriers):
                reseed(carrier, seed * 13 + trial_seed * 101 + number)
            if faded:
                trial.carriers[0].tone.fades.append((fade_at, fade_end, 0.0))
            trial.run(span, label=f"{'fade' if faded else 'no fade'}, seed {trial_seed}")
            runs.append(trial)
        control, trial = runs
        data = trial.carriers[0].arrays()
        inside = (data["index"] >= fade_at) & (data["index"] < fade_end)
        qualified = int(np.count_nonzero(inside & (data["lock"] == 1) & (data["lock_new"] == 1)))
        lost = np.nonzero(inside & (data["lock"] == 1) & (data["lock_new"] == 0))[0]
        lost_at = int(data["index"][lost[0]] - fade_at) if len(lost) else None
        relock = np.nonzero((data["index"] >= fade_end) & (data["lock_new"] == 1))[0]
        relock_ms = (data["index"][relock[0]] - fade_end + 1) / SLOT_RATE * 1e3 if len(relock) else None
        peak, average, back = average_change(trial, control, fade_at)
        after_fade = average[fade_end - fade_at]
        row = [trial_seed, text(lost_at), qualified, text(relock_ms, 2, "none"), f"{peak:+,.0f}",
               f"{hertz_per_second(peak):+,.0f}", f"{after_fade:+,.0f}", text(back, 1, "open")]
        for carrier, reference in zip(trial.carriers[1:3], control.carriers[1:3]):
            peak_error, unlocked, _, slipped = event_figures(carrier, carrier.count - span)
            reference_error = event_figures(reference, reference.count - span)[0]
            row += [f"{text(peak_error, 1)} ({text(reference_error, 1)})", f"{unlocked}/{slipped}"]
        output.append(row)
    report("lost at counts beacon samples into the fade at the lock loss, qualified the locked "
           "write-backs inside the fade, relock the time from the end of the fade. The R change "
           "is the largest difference of R from the run without the fade, the average change "
           "the difference of the estimator's average at the end of the fade, and back the time "
           "from the start of the fade until that difference stays within 10% of the true rate. "
           "Carrier columns give the peak phase error (in the run without the fade) and "
           "unlocks/slips.")
    table(("seed", "lost at", "qualified", "relock ms", "R change", "Hz/s", "average change",
           "back ms", "scale 1 deg", "unl/slip", "scale 8 deg", "unl/slip"), output)


def case_reselect(options):
    report("Reselection from an eight-slot to a one-slot beacon in one band")
    run_line("reselect", options,
             f"both beacons kp, ki, kf = {BEACON_GAINS}, amplitude 800, noise 80, {OFFSET:.0f} Hz, "
             f"{RAMP:.0f} Hz/s, w = 12; carrier one slot, kp, ki, kf = {NARROW_GAINS}, amplitude 800, "
             "noise 80, scale 64 for the eight-slot beacon and 1 for the one-slot beacon; "
             "reselection at 60 ms, 150 ms observed")
    seed = options.seed * 1000 + 11
    select_at = int(0.06 * SLOT_RATE)
    span = int(0.15 * SLOT_RATE)
    link = Link(beacon=(0, 1))
    one = Carrier("one-slot beacon", beacon_tone(800, 80, seed), 1, BEACON_GAINS, lane=0, number=0,
                  first_slot=2)
    eight = Carrier("eight-slot beacon", Tone(8, OFFSET, RAMP, 800, 80, seed + 1), 8, BEACON_GAINS,
                    lane=0, number=1, first_slot=5)
    carrier = Carrier("carrier", Tone(1, -1000.0, RAMP, 800, 80, seed + 2), 1, NARROW_GAINS, 64.0,
                      lane=1, number=2, first_slot=9)
    link.add(one)
    link.add(eight)
    link.run(select_at, start_later(link, [carrier], int(0.02 * SLOT_RATE)),
             label="lead with the eight-slot beacon")
    one_lock = first_lock(one.arrays())
    eight_rate = TRUE_RATE / 64
    last = np.array(link.rate[-int(0.03 * SLOT_RATE):], dtype=float)
    status = tracking(carrier)
    report(f"Eight-slot beacon's R over the 30 ms before the reselection: mean {float(np.mean(last)):,.0f}, "
           f"standard deviation {float(np.std(last)):,.0f}, against {eight_rate:,.1f}. The carrier at "
           f"scale 64, started at 20 ms: first lock {text(status['lock_ms'], 2, 'none')} ms after its "
           f"start, held from {text(status['held_ms'], 2, 'none')} ms, then {text(status['phase_rms'], 2)} "
           f"deg rms, {text(status['phase_peak'], 1)} deg peak and {text(status['slips'])} slips over "
           f"{text(status['window_ms'], 1)} ms. One-slot beacon lock at "
           f"{text(None if one_lock is None else (one_lock + 1) / SLOT_RATE * 1e3, 2)} ms.")

    def plain(trial):
        trial.model.set_beacon_select(0, 0, DEFAULT_AVERAGE_SHIFT)

    def ordered(trial, scale):
        model = trial.model
        model.set_ctrl(3)
        model.set_beacon_select(0, 0, DEFAULT_AVERAGE_SHIFT)
        trial.write_scale(trial.carriers[2], scale)
        model.set_ctrl(7)

    branches = [("select only, scale 64 kept", plain, None),
                ("stated order, scale 1", lambda trial: ordered(trial, 1.0), None),
                ("stated order, scale 0, scale 1 at 100 ms", lambda trial: ordered(trial, 0.0),
                 int(0.1 * SLOT_RATE))]
    output = []
    for name, action, rescale in branches:
        trial = copy.deepcopy(link)
        trial.carriers[1].active = False
        action(trial)
        events = {}
        if rescale is not None:
            events[trial.frame + rescale] = [lambda trial=trial: trial.write_scale(trial.carriers[2], 1.0)]
        trial.run(span, events, label=name)
        rate = np.array(trial.rate[select_at:], dtype=float)
        published = np.nonzero(rate)[0]
        first = float(rate[published[0]]) if len(published) else None
        target = trial.carriers[2]
        peak_error, lost, unlocked, slipped = event_figures(target, target.count - span)
        output.append((name, text(first, 0), *rate_windows(trial, select_at), text(peak_error, 1),
                       lost, unlocked, slipped))
    report("R first is the first value published after the reselection. The ms columns give the "
           f"largest |R - {TRUE_RATE:,.0f}| in each time window after the reselection. The carrier "
           "columns cover the 150 ms after it: peak phase error, lock losses, unlocked write-backs "
           "and slips.")
    table(("order", "R first", *RATE_WINDOW_HEADER, "peak deg", "unlocks", "unlocked wb", "slips"),
          output)


CASES = {"gains": case_gains, "fll": case_fll, "ramp": case_ramp, "step": case_step,
         "noise": case_noise, "fade": case_fade, "reselect": case_reselect}


def main():
    parser = argparse.ArgumentParser(description="Loop figures measured on the reference model.")
    parser.add_argument("--case", choices=[*CASES, "all"], default="all")
    parser.add_argument("--quick", action="store_true", help="fewer rows, seeds and samples")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    begin = time.time()
    names = list(CASES) if options.case == "all" else [options.case]
    for name in names:
        progress(f"case {name}")
        CASES[name](options)
    report(f"total {time.time() - begin:.0f} s")


if __name__ == "__main__":
    main()
