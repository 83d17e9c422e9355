diff --git a/model/doppler_model.py b/model/doppler_model.py
index 3a46da0..c720973 100644
--- a/model/doppler_model.py
+++ b/model/doppler_model.py
@@ -145,8 +145,10 @@ def step_carrier(cfg_word, state, restart, sample_i, sample_q, aid, iterations):
     else:
         lock_new = int(accumulator_new >= 3072)
 
-    # loop filter and NCO
-    fll = 0 if lock else wrap(freq_error << 12, 32) >> cfg["kf"]
+    # loop filter and NCO, with the FLL handed over at 3072 in full steps
+    unlocked_shift = min(max(cfg["kp"] - 5, 0), 5)
+    handover = accumulator >= 3072 >> unlocked_shift
+    fll = 0 if lock or handover else wrap(freq_error << 12, 32) >> cfg["kf"]
     integral = (phase_error << 8) >> cfg["ki"]
     step = wrap(aid + fll + integral, 32)
     freq_new = wrap(freq + step, 32)
diff --git a/model/loop_figures.py b/model/loop_figures.py
index d19e680..0509cb8 100644
--- a/model/loop_figures.py
+++ b/model/loop_figures.py
@@ -4,6 +4,7 @@
 import argparse
 import copy
 import math
+import multiprocessing
 import os
 import sys
 import time
@@ -11,7 +12,8 @@ import time
 import numpy as np
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
-from doppler_model import DEFAULT_AVERAGE_SHIFT, Tracker, cordic_vector, make_cfg, step_carrier, wrap
+from doppler_model import (ATAN, DEFAULT_AVERAGE_SHIFT, Tracker, cordic_vector, make_cfg, step_carrier,
+                           wrap)
 
 ITERATIONS = 14
 SLOT_RATE = 312500.0
@@ -156,6 +158,10 @@ class Tone:
         return self.frequency + self.ramp * (np.asarray(index, dtype=float) + 0.5)
 
     def samples(self, first, count):
+        sample_i, sample_q = self.sample_arrays(first, count)
+        return sample_i.tolist(), sample_q.tolist()
+
+    def sample_arrays(self, first, count):
         index = np.arange(first, first + count)
         angle = 2 * np.pi * (self.phase(index) % 1.0)
         amplitude = np.full(count, float(self.amplitude))
@@ -170,7 +176,7 @@ class Tone:
         sine = np.sin(angle)
         sample_i = np.clip(np.rint(real * cosine - noise[1] * sine), -2048, 2047)
         sample_q = np.clip(np.rint(real * sine + noise[1] * cosine), -2048, 2047)
-        return sample_i.astype(np.int64).tolist(), sample_q.astype(np.int64).tolist()
+        return sample_i.astype(np.int64), sample_q.astype(np.int64)
 
 
 class Carrier:
@@ -1209,8 +1215,374 @@ def case_bound(options):
     report()
 
 
+# Acquisition against SNR
+
+RULES = ("1.0", "1.1", "1.3")
+ACQUIRE_ROWS = [(5, 3), (6, 5), (7, 7), (8, 9), (9, 11), (10, 13)]
+QUICK_ACQUIRE_ROWS = [(5, 3), (10, 13)]
+ACQUIRE_SNRS = list(range(4, 13))
+QUICK_ACQUIRE_SNRS = [4, 8, 12]
+ACQUIRE_SLOTS = (1, 8)
+ACQUIRE_AMPLITUDE = 800
+ACQUIRE_FLL_SHIFT = 4
+ACQUIRE_SAMPLES = 125000
+ACQUIRE_RUNS = 100
+QUICK_ACQUIRE_RUNS = 20
+BLOCK = 1024
+WILSON_Z = 1.96
+
+# hold the batch update to the model on these runs: slots, kp, ki, SNR in dB and samples
+CHECK_RUNS = [(1, 5, 3, 4, 4000), (1, 5, 3, 6, 4000), (1, 7, 7, 8, 4000), (1, 10, 13, 4, 4000),
+              (8, 8, 9, 6, 4000), (8, 8, 9, 12, 4000), (8, 10, 13, 12, 24000)]
+
+
+def noise_for(snr):
+    """Noise rms per rail for an SNR of A^2 / (2 sigma^2) in dB at the sweep's amplitude."""
+    return ACQUIRE_AMPLITUDE / math.sqrt(2 * 10 ** (snr / 10))
+
+
+def wrap_array(values, bits):
+    half = 1 << (bits - 1)
+    return ((values + half) & ((1 << bits) - 1)) - half
+
+
+def rotate_batch(sample_i, sample_q, phase):
+    """Derotator of the model on arrays of samples and NCO phases."""
+    x = sample_i << 4
+    y = sample_q << 4
+    angle = (-(phase >> 12)) & 0xFFFFF
+    quadrant = ((angle + (1 << 17)) & 0xFFFFF) >> 18
+    z = wrap_array(angle - (quadrant << 18), 20)
+
+    # pre-rotate by quarter turns
+    odd = (quadrant & 1).astype(bool)
+    x, y = np.where(odd, y, x), np.where(odd, x, y)
+    x *= 1 - 2 * ((quadrant ^ (quadrant >> 1)) & 1)
+    y *= 1 - 2 * (quadrant >> 1)
+
+    for i in range(ITERATIONS):
+        sign = (z >> 63) | 1
+        x, y = x - sign * (y >> i), y + sign * (x >> i)
+        z -= sign * ATAN[i]
+    return x >> 4, y >> 4
+
+
+def vector_batch(sample_i, sample_q):
+    """Angle of the vectoring CORDIC on arrays of samples."""
+    x = sample_i << 4
+    y = sample_q << 4
+    negative = x < 0
+    x = np.where(negative, -x, x)
+    y = np.where(negative, -y, y)
+    z = np.where(negative, 1 << 19, 0)
+
+    for i in range(ITERATIONS):
+        sign = (y >> 63) | 1
+        x, y = x + sign * (y >> i), y - sign * (x >> i)
+        z += sign * ATAN[i]
+    return z & 0xFFFFF
+
+
+class CarrierBatch:
+    """Unaided one-carrier updates of a batch of runs, each run with its own gains and rule.
+
+    The model's 18-bit wraps in the CORDICs, the 10-bit wraps of the stored sample and the
+    21-bit wrap of the cross product are left out, because a 12-bit sample grows to at most
+    4,770 and never reaches them.
+    """
+
+    def __init__(self, kp, ki, kf, rules):
+        self.kp = np.asarray(kp, dtype=np.int64)
+        self.ki = np.asarray(ki, dtype=np.int64)
+        self.kf = np.asarray(kf, dtype=np.int64)
+        rule = np.array([RULES.index(name) for name in rules])
+        size = len(rule)
+
+        # Set the step shift while unlocked (none in release 1.0) and the accumulator that hands
+        # the FLL over. Only 1.3 hands it over, and the others take 4096, which the 12-bit
+        # accumulator never reaches.
+        self.unlocked_shift = np.where(rule == 0, 0, np.clip(self.kp - 5, 0, 5))
+        self.handover = np.where(rule == 2, 3072 >> self.unlocked_shift, 4096)
+
+        self.phase = np.zeros(size, dtype=np.int64)
+        self.frequency = np.zeros(size, dtype=np.int64)
+        self.lock = np.zeros(size, dtype=np.int64)
+        self.rate = np.zeros(size, dtype=np.int64)
+        self.accumulator = np.zeros(size, dtype=np.int64)
+        self.previous_i = np.zeros(size, dtype=np.int64)
+        self.previous_q = np.zeros(size, dtype=np.int64)
+        self.count = 0
+        self.first_lock = np.full(size, -1, dtype=np.int64)
+        self.last_unlocked = np.full(size, -1, dtype=np.int64)
+        self.losses = np.zeros(size, dtype=np.int64)
+
+    def run(self, sample_i, sample_q, record=None):
+        """Step every run through a block of samples shaped (samples, runs)."""
+        theta = vector_batch(sample_i, sample_q)
+        for t in range(sample_i.shape[0]):
+            index = self.count + t
+            out_i, out_q = rotate_batch(sample_i[t], sample_q[t], self.phase)
+
+            # measure phase and frequency error
+            difference = (theta[t] - (self.phase >> 12)) & 0xFFFFF
+            phase_error = wrap_array(difference, 19)
+            current_i = out_i >> 4
+            current_q = out_q >> 4
+            cross = self.previous_i * current_q - self.previous_q * current_i
+            dot = self.previous_i * current_i + self.previous_q * current_q
+            frequency_error = np.where(dot >= 0, cross, -cross)
+
+            # update the lock detector
+            shift = np.where(self.lock, 0, self.unlocked_shift)
+            magnitude = np.abs(out_i)
+            hit = (magnitude >= 2 * np.abs(out_q)) & (magnitude >= 64)
+            accumulator = np.where(hit, np.minimum(self.accumulator + (32 >> shift), 4095),
+                                   np.maximum(self.accumulator - (96 >> shift), 0))
+            lock_new = np.where(self.lock, accumulator >= 1024, accumulator >= 3072).astype(np.int64)
+
+            # update the loop filter and NCO
+            stopped = (self.lock == 1) | (self.accumulator >= self.handover)
+            fll = np.where(stopped, 0, (frequency_error << 12) >> self.kf)
+            integral = (phase_error << 8) >> self.ki
+            step = wrap_array(fll + integral, 32)
+            frequency = wrap_array(self.frequency + step, 32)
+            proportional = (phase_error << 12) >> self.kp
+            phase = (self.phase + (frequency >> 4) + proportional) & 0xFFFFFFFF
+            scaled = np.clip(step << 4, -(1 << 26), (1 << 26) - 1)
+            rate = np.clip(self.rate + (wrap_array(scaled - self.rate + 8, 28) >> 4),
+                           -(1 << 26), (1 << 26) - 1)
+
+            # note the first declaration, the last unlocked sample and the losses
+            self.first_lock = np.where((self.first_lock < 0) & (lock_new == 1), index, self.first_lock)
+            self.last_unlocked = np.where(lock_new == 0, index, self.last_unlocked)
+            self.losses += self.lock & (1 - lock_new)
+
+            if record is not None:
+                record.append((out_i, out_q, self.lock, phase, frequency, lock_new, rate, accumulator,
+                               current_i, current_q))
+            self.phase, self.frequency, self.lock, self.rate = phase, frequency, lock_new, rate
+            self.accumulator, self.previous_i, self.previous_q = accumulator, current_i, current_q
+        self.count += sample_i.shape[0]
+
+
+def compare_batch(options, reference=step_carrier, rule="1.3"):
+    """Step the check runs through a per-sample model and the batch; first difference or None."""
+    tones = [Tone(slots, OFFSET, RAMP, ACQUIRE_AMPLITUDE, noise_for(snr), options.seed * 1000 + 900 + k)
+             for k, (slots, _, _, snr, _) in enumerate(CHECK_RUNS)]
+    samples = [tone.sample_arrays(0, count) for tone, (_, _, _, _, count) in zip(tones, CHECK_RUNS)]
+    length = max(count for *_, count in CHECK_RUNS)
+
+    # pad the shorter runs with zeros, which are compared only up to their own length
+    sample_i = np.zeros((length, len(CHECK_RUNS)), dtype=np.int64)
+    sample_q = np.zeros((length, len(CHECK_RUNS)), dtype=np.int64)
+    for k, (run_i, run_q) in enumerate(samples):
+        sample_i[:len(run_i), k] = run_i
+        sample_q[:len(run_q), k] = run_q
+    batch = CarrierBatch([run[1] for run in CHECK_RUNS], [run[2] for run in CHECK_RUNS],
+                         [ACQUIRE_FLL_SHIFT] * len(CHECK_RUNS), [rule] * len(CHECK_RUNS))
+    record = []
+    batch.run(sample_i, sample_q, record)
+
+    coverage = {"samples": 0, "locked": 0, "handed over": 0, "declarations": 0}
+    for k, (slots, kp, ki, snr, count) in enumerate(CHECK_RUNS):
+        cfg = make_cfg(slots, kp, ki, ACQUIRE_FLL_SHIFT)
+        state = (0, 0, 0, 0)
+        for t in range(count):
+            result = reference(cfg, state, False, int(sample_i[t, k]), int(sample_q[t, k]), 0, ITERATIONS)
+            out_i, out_q, lock, phase, frequency, lock_new, rate, accumulator, current_i, current_q = (
+                int(values[k]) for values in record[t])
+            integ = lock_new << 27 | (rate & 0x7FFFFFF)
+            prev = accumulator << 20 | (current_q & 0x3FF) << 10 | (current_i & 0x3FF)
+            expected = (result["out_i"], result["out_q"], result["lock"], *result["state"])
+            found = (out_i, out_q, lock, phase, frequency & 0xFFFFFFFF, integ, prev)
+            if expected != found:
+                return (f"run {k} (slots {slots}, kp {kp}, ki {ki}, {snr} dB) differs at sample {t}: "
+                        f"model (out_i, out_q, lock, phase, freq, integ, prev) = {expected}, "
+                        f"batch {found}"), coverage
+            coverage["locked"] += lock
+            coverage["handed over"] += int(not lock and (state[3] >> 20) >= 3072 >> min(max(kp - 5, 0), 5))
+            coverage["declarations"] += int(lock_new and not lock)
+            state = result["state"]
+        coverage["samples"] += count
+    return None, coverage
+
+
+def acquire_unit(task):
+    """Paired runs of every rule for one width and gain row at a few SNRs."""
+    slots, kp, ki, snrs, runs, seed, count = task
+    begin = time.time()
+    tones = [Tone(slots, OFFSET, RAMP, ACQUIRE_AMPLITUDE, noise_for(snr),
+                  seed * 100000 + slots * 10000 + snr * 100 + run) for snr in snrs for run in range(runs)]
+    size = len(tones) * len(RULES)
+    batch = CarrierBatch([kp] * size, [ki] * size, [ACQUIRE_FLL_SHIFT] * size, list(RULES) * len(tones))
+    for first in range(0, count, BLOCK):
+        length = min(BLOCK, count - first)
+        drawn = [tone.sample_arrays(first, length) for tone in tones]
+        sample_i = np.repeat(np.array([pair[0] for pair in drawn]).T, len(RULES), axis=1)
+        sample_q = np.repeat(np.array([pair[1] for pair in drawn]).T, len(RULES), axis=1)
+        batch.run(np.ascontiguousarray(sample_i), np.ascontiguousarray(sample_q))
+
+    # shape the figures as (SNR, runs, rules)
+    shape = (len(snrs), runs, len(RULES))
+    figures = {"first_lock": batch.first_lock.reshape(shape), "held": batch.lock.reshape(shape),
+               "held_from": (batch.last_unlocked + 1).reshape(shape), "losses": batch.losses.reshape(shape)}
+    results = [{"slots": slots, "kp": kp, "ki": ki, "snr": snr,
+                **{name: values[k] for name, values in figures.items()}} for k, snr in enumerate(snrs)]
+    return results, time.time() - begin
+
+
+def wilson(successes, trials):
+    share = successes / trials
+    z2 = WILSON_Z ** 2
+    centre = (share + z2 / (2 * trials)) / (1 + z2 / trials)
+    half = WILSON_Z / (1 + z2 / trials) * math.sqrt(share * (1 - share) / trials + z2 / (4 * trials ** 2))
+    return max(centre - half, 0.0), min(centre + half, 1.0)
+
+
+def mcnemar(gained, lost):
+    """Two-sided exact McNemar p from the discordant pairs of a paired comparison."""
+    pairs = gained + lost
+    if not pairs:
+        return 1.0
+    tail = sum(math.comb(pairs, k) for k in range(min(gained, lost) + 1)) / 2 ** pairs
+    return min(1.0, 2 * tail)
+
+
+def share_text(successes, trials):
+    low, high = wilson(successes, trials)
+    return f"{100 * successes / trials:.0f} ({100 * low:.0f}-{100 * high:.0f})"
+
+
+def milliseconds(samples, slots, quantile):
+    if not len(samples):
+        return None
+    return float(np.quantile(samples, quantile)) / (SLOT_RATE * slots) * 1e3
+
+
+def compare_rules(result, rule):
+    """Held share of a rule against 1.0 on the same noise: difference, p, and whether intervals part."""
+    held = result["held"]
+    other = RULES.index(rule)
+    gained = int(np.count_nonzero((held[:, other] == 1) & (held[:, 0] == 0)))
+    lost = int(np.count_nonzero((held[:, other] == 0) & (held[:, 0] == 1)))
+    runs = held.shape[0]
+    low, high = wilson(int(held[:, other].sum()), runs)
+    reference_low, reference_high = wilson(int(held[:, 0].sum()), runs)
+    apart = high < reference_low or low > reference_high
+    return (gained - lost) / runs * 100, mcnemar(gained, lost), apart
+
+
+def case_acquire(options):
+    report("Acquisition against SNR: releases 1.0, 1.1 and 1.3 on the same noise")
+    rows = QUICK_ACQUIRE_ROWS if options.quick else ACQUIRE_ROWS
+    snrs = QUICK_ACQUIRE_SNRS if options.quick else ACQUIRE_SNRS
+    runs = QUICK_ACQUIRE_RUNS if options.quick else ACQUIRE_RUNS
+    low, high = wilson(runs // 2, runs)
+    run_line("acquire", options,
+             f"{OFFSET:.0f} Hz on a {RAMP:.0f} Hz/s ramp from a random start phase, amplitude "
+             f"{ACQUIRE_AMPLITUDE} per rail, noise sigma = A / sqrt(2 * 10^(SNR/10)), kf = "
+             f"{ACQUIRE_FLL_SHIFT}, {runs} runs a point on the same noise for every rule and gain row, "
+             f"{ACQUIRE_SAMPLES:,} samples a run (0.4 s at one slot, 50 ms at eight), {options.jobs} "
+             "processes")
+    report(f"Held means locked at the last sample. Shares are in percent with the 95% Wilson "
+           f"interval, which spans {100 * low:.0f} to {100 * high:.0f} at 50% with {runs} runs.")
+    report()
+
+    # hold the batch update to the model before the sweep
+    begin = time.time()
+    difference, coverage = compare_batch(options)
+    if difference:
+        raise SystemExit(f"batch update differs from the model: {difference}")
+    progress(f"batch update equals the model on {len(CHECK_RUNS)} runs, {coverage['samples']:,} samples "
+             f"({coverage['declarations']} declarations, {coverage['locked']:,} locked and "
+             f"{coverage['handed over']:,} handed-over samples) in {time.time() - begin:.1f} s")
+
+    # hand each process three SNRs of a row, which keeps the arrays long and the processes busy
+    groups = [snrs[k:k + 3] for k in range(0, len(snrs), 3)]
+    tasks = [(slots, kp, ki, group, runs, options.seed, ACQUIRE_SAMPLES)
+             for slots in ACQUIRE_SLOTS for kp, ki in rows for group in groups]
+    results = {}
+    begin = time.time()
+    with multiprocessing.Pool(options.jobs) as pool:
+        for done, (unit, seconds) in enumerate(pool.imap_unordered(acquire_unit, tasks), 1):
+            for result in unit:
+                results[result["slots"], result["kp"], result["snr"]] = result
+            progress(f"acquire {unit[0]['slots']} slot kp={unit[0]['kp']} "
+                     f"{unit[0]['snr']} to {unit[-1]['snr']} dB: {len(unit) * runs * len(RULES)} runs in "
+                     f"{seconds:.0f} s, {done} of {len(tasks)} after {time.time() - begin:.0f} s")
+    report(f"Sweep: {len(results) * runs * len(RULES):,} runs of {ACQUIRE_SAMPLES:,} samples in "
+           f"{time.time() - begin:.0f} s on {options.jobs} processes")
+    report()
+
+    worse = {rule: [] for rule in RULES[1:]}
+    for slots in ACQUIRE_SLOTS:
+        shares, detail = [], []
+        for kp, ki in rows:
+            for snr in snrs:
+                result = results[slots, kp, snr]
+                share_row = [kp, ki, snr, f"{noise_for(snr):.0f}"]
+                detail_row = [kp, ki, snr]
+                for column, rule in enumerate(RULES):
+                    first = result["first_lock"][:, column]
+                    declared = first[first >= 0] + 1
+                    held = result["held"][:, column] == 1
+                    share_row += [share_text(int(held.sum()), runs),
+                                 text(milliseconds(declared, slots, 0.5), 2, "-")]
+                    detail_row += [len(declared), text(milliseconds(declared, slots, 0.9), 2, "-"),
+                                   text(milliseconds(result["held_from"][held, column], slots, 0.5), 2, "-"),
+                                   int(np.count_nonzero(result["losses"][:, column]))]
+                for rule in RULES[1:]:
+                    change, p, apart = compare_rules(result, rule)
+                    share_row.append(f"{change:+.0f} ({p:.2g})")
+                    if change < 0 and p < 0.05:
+                        worse[rule].append((slots, kp, snr, change, p, apart))
+                shares.append(share_row)
+                detail.append(detail_row)
+        report(f"{'One slot' if slots == 1 else 'Eight slots'}: share held at {ACQUIRE_SAMPLES:,} samples "
+               f"({ACQUIRE_SAMPLES / (SLOT_RATE * slots) * 1e3:.0f} ms) and median time to the first "
+               "declaration")
+        table(("kp", "ki", "SNR dB", "sigma",
+               *(f"{rule} {name}" for rule in RULES for name in ("held %", "lock ms")),
+               "1.1-1.0 (p)", "1.3-1.0 (p)"), shares)
+        report(f"{'One slot' if slots == 1 else 'Eight slots'}: runs that declared, 90th percentile of "
+               "the first declaration, median time from which the lock is held, runs that lost lock "
+               "after the first declaration")
+        table(("kp", "ki", "SNR dB",
+               *(f"{rule} {name}" for rule in RULES for name in ("declared", "lock 90% ms", "held ms",
+                                                                   "lost"))), detail)
+    report("The last columns of the first tables give the change of the held share against 1.0 in "
+           "points and the two-sided exact McNemar p of the paired runs. Lock times are counted "
+           "from the first sample, over the runs that declared, and held ms over the runs held at "
+           "the end.")
+    report()
+
+    # restate the design review's points, kp 10 at 6 and 8 dB, as declared and held runs
+    for slots in ACQUIRE_SLOTS:
+        for snr in (6, 8):
+            result = results.get((slots, 10, snr))
+            if result is None:
+                continue
+            counts = ", ".join(f"{rule} {np.count_nonzero(result['first_lock'][:, column] >= 0)} declared "
+                               f"and {int(result['held'][:, column].sum())} held"
+                               for column, rule in enumerate(RULES))
+            report(f"kp 10, ki 13 at {snr} dB, {slots} slot: {counts}, of {runs} runs.")
+    report()
+
+    for rule in RULES[1:]:
+        points = worse[rule]
+        if not points:
+            report(f"{rule} against 1.0: no point with a lower held share at p < 0.05.")
+            continue
+        listed = "; ".join(f"{slots} slot kp {kp} {snr} dB {change:+.0f} (p {p:.2g}"
+                           f"{', intervals apart' if apart else ''})"
+                           for slots, kp, snr, change, p, apart in points)
+        report(f"{rule} against 1.0, lower held share at p < 0.05 (exact McNemar, paired runs): {listed}.")
+    report()
+
+
 CASES = {"gains": case_gains, "fll": case_fll, "ramp": case_ramp, "step": case_step,
-         "noise": case_noise, "fade": case_fade, "reselect": case_reselect, "bound": case_bound}
+         "noise": case_noise, "fade": case_fade, "reselect": case_reselect, "bound": case_bound,
+         "acquire": case_acquire}
 
 
 def main():
@@ -1218,7 +1590,10 @@ def main():
     parser.add_argument("--case", choices=[*CASES, "all"], default="all")
     parser.add_argument("--quick", action="store_true", help="fewer rows, seeds and samples")
     parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--jobs", type=int, default=8, help="worker processes of the acquire case")
     options = parser.parse_args()
+    if options.jobs < 1:
+        parser.error("--jobs must be at least 1")
     begin = time.time()
     names = list(CASES) if options.case == "all" else [options.case]
     for name in names:
diff --git a/model/make_cases.py b/model/make_cases.py
index 8ef8f44..ed5d93e 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -21,6 +21,7 @@ WRITE, READ, RESTART, PACKET, SEGMENT, WAIT_SEGMENT, RESET, IDLE = range(1, 9)
 READ_COLLISIONS, MONITOR_READ, SWEEP_WAIT, LOOP_PAIR, MSPS, ALT_DONE = range(9, 15)
 STEP, RESET_ASSERT, RESET_WAIT, RING_WAIT, READ_EITHER, TRANSFER_RESET = range(15, 21)
 READ_PAIR, NOISE, CUT, BACK_TO_BACK, RATE_READ, TEST_MODE = range(21, 27)
+LOCK_WATCH, LOCK_TALLY = 27, 28
 LOST = 4
 
 GLOBAL = 0
@@ -1690,8 +1691,144 @@ def case_lock():
     return case
 
 
+# low-SNR acquisition of narrow loops
+ACQUIRE_SAMPLES = 12000
+ACQUIRE_CARRIERS = 32
+ACQUIRE_AMPLITUDE = 800
+ACQUIRE_OFFSET = 2000 / (8 * 312500)
+# SNR in dB for each kp, with A^2 / (2 sigma^2)
+ACQUIRE_SNR = {8: 6.0, 9: 7.5, 10: 8.0}
+# Of the 28 carriers at kp 8 and at kp 9 each, release 1.3 must hold
+# lock at the end on this many, and release 1.1 on at most half as many.
+ACQUIRE_HELD = 24
+
+
+def step_without_handover(cfg_word, state, sample_i, sample_q, iterations):
+    """One sample of an unaided carrier under release 1.1's rule, where the FLL runs until lock."""
+    result = step_carrier(cfg_word, state, False, sample_i, sample_q, 0, iterations)
+    phase, freq, integ, prev = state
+    shift = min(max(field(cfg_word, 4, 4) - 5, 0), 5)
+    if field(integ, 27, 1) or field(prev, 20, 12) < 3072 >> shift:
+        return result
+
+    # Show the filter an empty accumulator, so that its FLL runs, and keep the detector's own update
+    filtered = step_carrier(cfg_word, (phase, freq, integ, prev & 0xFFFFF), False,
+                            sample_i, sample_q, 0, iterations)
+    phase_new, freq_new, integ_new, _ = filtered["state"]
+    integ_new = integ_new & ~(1 << 27) | result["lock_new"] << 27
+    return dict(filtered, lock_new=result["lock_new"],
+                state=(phase_new, freq_new, integ_new, result["state"][3]))
+
+
+class AcquireWatch:
+    """First lock, last lock flag, drops and hand-over samples of each carrier."""
+
+    def __init__(self):
+        self.samples = {}
+        self.first = {}
+        self.last = {}
+        self.drops = {}
+        self.handover = {}
+        self.state = {}
+
+    def __call__(self, lane, carrier, restart, result, cfg_word):
+        key = (lane, carrier)
+        number = self.samples.get(key, 0) + 1
+        self.samples[key] = number
+        _, _, integ, prev = self.state.get(key, (0, 0, 0, 0))
+        shift = min(max(field(cfg_word, 4, 4) - 5, 0), 5)
+        if not field(integ, 27, 1) and field(prev, 20, 12) >= 3072 >> shift:
+            self.handover[key] = self.handover.get(key, 0) + 1
+        if result["lock_new"] and key not in self.first:
+            self.first[key] = number
+        if result["lock"] and not result["lock_new"]:
+            self.drops[key] = self.drops.get(key, 0) + 1
+        self.last[key] = result["lock"]
+        self.state[key] = result["state"]
+
+
+def case_acquire():
+    case = Case("acquire", 31)
+    model = case.model
+    watch = AcquireWatch()
+    model.observer = lambda lane, carrier, restart, result: watch(
+        lane, carrier, restart, result, model.lanes[lane].cfg[carrier])
+    power_up(case)
+
+    # Fill both lanes with eight-slot carriers at 2 kHz, each on its own noise
+    # seed. Carrier n of a lane takes slots n, n + 32 and so on, so it gets a
+    # sample every 32 cycles. Damping is 0.71 (ki = 2 kp - 7).
+    case.step("configure")
+    carriers = {}
+    for lane in range(2):
+        for index in range(ACQUIRE_CARRIERS):
+            kp = 10 if index >= 28 else 8 + index % 2
+            carrier = 0x40 + index
+            sigma = ACQUIRE_AMPLITUDE / math.sqrt(2 * 10 ** (ACQUIRE_SNR[kp] / 10))
+            tone = Tone(random.Random(1000 * lane + carrier), ACQUIRE_OFFSET, 0.0,
+                        ACQUIRE_AMPLITUDE, sigma)
+            carriers[(lane, carrier)] = (kp, make_cfg(8, kp, 2 * kp - 7, 4), tone, [])
+            case.configure(lane, carrier, carriers[(lane, carrier)][1])
+        case.read(lane + 1, 0x40)
+    case.lock_probe = 0x40
+
+    # Run every carrier for its samples, counting lock flags at the ports
+    case.step("acquire")
+    print(f"acquire: {ACQUIRE_SAMPLES} samples of {len(carriers)} carriers, "
+          f"{ACQUIRE_SAMPLES * ACQUIRE_CARRIERS} cycles")
+    inputs = []
+    for cycle in range(ACQUIRE_SAMPLES * ACQUIRE_CARRIERS):
+        row = []
+        for lane in range(2):
+            carrier = 0x40 + cycle % ACQUIRE_CARRIERS
+            _, _, tone, samples = carriers[(lane, carrier)]
+            sample_i, sample_q = tone.next()
+            samples.append((sample_i, sample_q))
+            row.append((carrier, sample_i, sample_q))
+        inputs.append(row)
+    case.op(LOCK_WATCH)
+    case.segment(inputs)
+    case.op(LOCK_TALLY, data=sum(watch.last[(0, carrier)] for carrier in range(0x40, 0x60)),
+            mask=sum(watch.last[(1, carrier)] for carrier in range(0x40, 0x60)))
+    case.read(1, COLLISIONS)
+    case.read(2, COLLISIONS)
+
+    # Replay the same samples under release 1.1's rule
+    print("acquire: replaying the carriers without the hand-over")
+    held = {}
+    for (lane, carrier), (kp, word, _, samples) in sorted(carriers.items()):
+        state = (0, 0, 0, 0)
+        first = None
+        for number, (sample_i, sample_q) in enumerate(samples, 1):
+            result = step_without_handover(word, state, sample_i, sample_q, model.iterations)
+            state = result["state"]
+            if result["lock_new"] and first is None:
+                first = number
+        key = (lane, carrier)
+        assert watch.handover.get(key, 0) > 0, (key, "never reached the hand-over")
+        counts = held.setdefault(kp, [0, 0, 0])
+        counts[0] += 1
+        counts[1] += watch.last[key]
+        counts[2] += result["lock"]
+        print(f"acquire: lane {lane} carrier {carrier} kp {kp}: 1.3 lock at sample {watch.first.get(key)}, "
+              f"{watch.drops.get(key, 0)} drops, {watch.handover[key]} samples handed over, "
+              f"lock at the end {watch.last[key]}; 1.1 lock at sample {first}, "
+              f"lock at the end {result['lock']}")
+
+    # Check the case's property
+    for kp, (total, release13, release11) in sorted(held.items()):
+        print(f"acquire: kp {kp} at {ACQUIRE_SNR[kp]} dB: lock held at the end by {release13} of "
+              f"{total} carriers under release 1.3 and by {release11} under release 1.1")
+    for kp in (8, 9):
+        _, release13, release11 = held[kp]
+        assert release13 >= ACQUIRE_HELD, (kp, release13)
+        assert 2 * release11 <= release13, (kp, release11, release13)
+    return case
+
+
 CASES = [case_workload, case_loop, case_collide, case_gate, case_reset_core,
-         case_reset_ring, case_reset_transfer, case_ring, case_monitor, case_beacon, case_lock]
+         case_reset_ring, case_reset_transfer, case_ring, case_monitor, case_beacon, case_lock,
+         case_acquire]
 
 
 def main():
diff --git a/tb/doppler_tracker_tb.sv b/tb/doppler_tracker_tb.sv
index d29c3a5..e49aa2b 100644
--- a/tb/doppler_tracker_tb.sv
+++ b/tb/doppler_tracker_tb.sv
@@ -4,7 +4,7 @@
 module doppler_tracker_tb;
 
     localparam int MAX_SCRIPT = 4096;
-    localparam int MAX_LINES = 40960;
+    localparam int MAX_LINES = 393216;
     localparam int MAX_ALT = 8192;
     localparam int MAX_RECORDS = 8192;
     localparam int MAX_TRIALS = 32;
@@ -18,6 +18,7 @@ module doppler_tracker_tb;
     localparam int OP_RESET_ASSERT = 16, OP_RESET_WAIT = 17, OP_RING_WAIT = 18;
     localparam int OP_READ_EITHER = 19, OP_TRANSFER_RESET = 20, OP_READ_PAIR = 21;
     localparam int OP_NOISE = 22, OP_CUT = 23, OP_BACK_TO_BACK = 24, OP_RATE_READ = 25, OP_TEST_MODE = 26;
+    localparam int OP_LOCK_WATCH = 27, OP_LOCK_TALLY = 28;
     localparam int RATE_RECORD_LANE = 2;
 
     localparam int ST_OK = 1, ST_RETRY = 2, ST_ERROR = 3, ST_LOST = 4;
@@ -54,7 +55,7 @@ module doppler_tracker_tb;
     );
 
     // options
-    string test_name = "workload";
+    string tests = "workload";
     string cases_dir = "tests/cases";
     real   period_ns = 12.5;
     real   ring_ns = 50.0;
@@ -84,16 +85,26 @@ module doppler_tracker_tb;
     int     resets_active = 0;
     int     loop_cycles = 0;
     event   byte7_sent;
+    bit     lock_watch = 0;
+    bit     lock_expected [2][256];
+    bit     lock_seen [2][256];
+
+    // cases of the run, in their +test order
+    string  cases [$];
+    string  test_name;
+    int     case_number = 0;
+    bit     changing_case = 0;
 
     // ring receiver
     logic [8:0] received [$];
 
     initial begin
-        void'($value$plusargs("test=%s", test_name));
+        void'($value$plusargs("test=%s", tests));
         void'($value$plusargs("cases=%s", cases_dir));
         void'($value$plusargs("ring_ns=%f", ring_ns));
         void'($value$plusargs("ring_gaps=%d", ring_gaps));
         void'($value$plusargs("period_ns=%f", period_ns));
+        split_tests();
     end
 
     // clocks
@@ -109,22 +120,31 @@ module doppler_tracker_tb;
 
     always @(posedge clk) cycle <= cycle + 1;
 
-    // watchdog
-    initial begin
+    // watchdog, beyond the time of the case's traffic
+    task automatic watchdog(int number);
+        longint lines = 0;
+        real limit_ns;
         #1;
-        #(watchdog_us * 1000.0);
-        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
-    end
+        for (int index = 0; index < MAX_SCRIPT && script[index][159:152] != 0; index++)
+            if (script[index][159:152] == OP_SEGMENT)
+                lines += script[index][95:64];
+        limit_ns = watchdog_us * 1000.0 + lines * period_ns;
+        #(limit_ns);
+        if (number == case_number)
+            fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_ns / 1000.0));
+    endtask
+
+    initial watchdog(0);
 
     // reporting
     function automatic void note_error(string message);
-        if (failed) return;
+        if (failed || changing_case) return;
         errors++;
         if (errors == 1)
             first_error = message;
         if (errors <= 8)
             $display("[%0t] mismatch: %s", $time, message);
-        if (errors >= 8)
+        if (errors >= 8 && !lock_watch)
             fail(first_error);
     endfunction
 
@@ -132,6 +152,8 @@ module doppler_tracker_tb;
     function automatic void fail(string message);
         if (failed) return;
         failed = 1;
+        if (cases.size() > 1)
+            message = {test_name, ": ", message};
         $display("BENCH FAIL: %s", message);
         $finish;
     endfunction
@@ -165,6 +187,10 @@ module doppler_tracker_tb;
             logic [39:0] expected = half[46:7];
             logic [39:0] seen_word = observed(lane);
             seen[lane][line] = seen_word[37] === 1'b1;
+            if (lock_watch && !expected[38] && expected[37]) begin
+                lock_expected[lane][expected[36:29]] = expected[0];
+                lock_seen[lane][expected[36:29]] = seen_word[0] === 1'b1;
+            end
             if (expected[38]) begin
                 check_alternative(lane, line, expected);
             end else if (seen_word[37:0] !== expected[37:0]) begin
@@ -649,6 +675,41 @@ module doppler_tracker_tb;
                             note_error($sformatf("cfg write of trial %0d never took effect", trial));
                 end
 
+                // Output mismatches run on until the tally, so that a lock difference is reported
+                OP_LOCK_WATCH: begin
+                    for (int lane = 0; lane < 2; lane++)
+                        for (int carrier = 0; carrier < 256; carrier++) begin
+                            lock_expected[lane][carrier] = 0;
+                            lock_seen[lane][carrier] = 0;
+                        end
+                    lock_watch = 1;
+                end
+
+                OP_LOCK_TALLY: begin
+                    int expected_count [2] = '{0, 0};
+                    int seen_count [2] = '{0, 0};
+                    int differ_count [2] = '{0, 0};
+                    lock_watch = 0;
+                    for (int lane = 0; lane < 2; lane++)
+                        for (int carrier = 0; carrier < 256; carrier++) begin
+                            expected_count[lane] += lock_expected[lane][carrier];
+                            seen_count[lane] += lock_seen[lane][carrier];
+                            differ_count[lane] += lock_expected[lane][carrier] != lock_seen[lane][carrier];
+                        end
+                    if (expected_count[0] != int'(data) || expected_count[1] != int'(mask))
+                        fail($sformatf("lock tally: traffic expects %0d and %0d locked carriers, script %0d and %0d",
+                                       expected_count[0], expected_count[1], data, mask));
+                    for (int lane = 0; lane < 2; lane++)
+                        if (!failed)
+                            $display("[%0t] %s: lane %0d carriers locked at their last sample: expected %0d, seen %0d, %0d differ",
+                                     $time, test_name, lane, expected_count[lane], seen_count[lane], differ_count[lane]);
+                    if (differ_count[0] != 0 || differ_count[1] != 0)
+                        fail($sformatf("lock tally: lane 0 expected %0d carriers locked at the end, seen %0d; lane 1 expected %0d, seen %0d; %0d output mismatches",
+                                       expected_count[0], seen_count[0], expected_count[1], seen_count[1], errors));
+                    else if (errors >= 8)
+                        fail(first_error);
+                end
+
                 default: fail($sformatf("unknown script operation %0d", op));
             endcase
 
@@ -658,11 +719,72 @@ module doppler_tracker_tb;
         end
     endtask
 
-    // main
-    initial begin
-        string prefix;
-        #0.2;
-        prefix = {cases_dir, "/", test_name};
+    // case list
+    function automatic void split_tests();
+        int first = 0;
+        for (int index = 0; index <= tests.len(); index++)
+            if (index == tests.len() || tests[index] == ",") begin
+                cases.push_back(tests.substr(first, index - 1));
+                first = index + 1;
+            end
+    endfunction
+
+    function automatic longint common_period_ps(longint first, longint second);
+        longint a = first;
+        longint b = second;
+        while (b != 0) begin
+            longint rest = a % b;
+            a = b;
+            b = rest;
+        end
+        return first / a * second;
+    endfunction
+
+    // Hold both resets and clear the bench between two cases of one run. The next
+    // case then starts where both clocks have the phase of time zero, so that it
+    // sees the same reset release and ring timing as when it runs alone.
+    task automatic next_case(int number);
+        longint common_ps;
+        longint now_ps;
+        $display("[%0t] %s: passed, %s follows", $time, test_name, cases[number]);
+        changing_case = 1;
+        case_number = number;
+        wait (resets_active == 0);
+        @(negedge clk);
+        rst_n = 1'b0;
+        ring_rst_n = 1'b0;
+        segment_active = 0;
+        noise = 0;
+        test_mode = 1'b0;
+        scan_en = 1'b0;
+        lock_watch = 0;
+
+        // wait for the clock phases of time zero
+        common_ps = common_period_ps(2 * longint'(period_ns * 500.0), 2 * longint'(ring_ns * 500.0));
+        now_ps = longint'($realtime * 1000.0);
+        #(((now_ps / common_ps + 1) * common_ps - now_ps) / 1000.0);
+
+        // clear the run state
+        cycle = 0;
+        errors = 0;
+        first_error = "";
+        segment_start = 0;
+        segment_length = 0;
+        segment_cycle = 0;
+        segment_done_cycle = 0;
+        collisions_seen = '{0, 0};
+        loop_cycles = 0;
+        for (int lane = 0; lane < 2; lane++)
+            for (int line = 0; line < MAX_LINES; line++)
+                seen[lane][line] = 0;
+        changing_case = 0;
+        fork
+            watchdog(number);
+        join_none
+    endtask
+
+    task automatic load_case();
+        string prefix = {cases_dir, "/", test_name};
         // Clear the tables first, because gate-level runs fill every variable at random
         // and the script ends at the first word of operation 0.
         for (int index = 0; index < MAX_SCRIPT; index++) script[index] = '0;
@@ -676,15 +798,31 @@ module doppler_tracker_tb;
         for (int trial = 0; trial < MAX_TRIALS; trial++) candidates[trial] = '1;
         if (script[0][159:152] == 0)
             fail($sformatf("no script for test %s", test_name));
-        $display("[%0t] %s: clk %0.2f ns, ring_clk %0.2f ns", $time, test_name, period_ns, ring_ns);
+    endtask
 
-        // power-up reset at its minimum length
-        #(4 * ring_ns);
-        rst_n = 1'b1;
-        ring_rst_n = 1'b1;
+    // main
+    initial begin
+        #0.2;
+        for (int number = 0; number < cases.size(); number++) begin
+            if (number > 0) begin
+                next_case(number);
+                #0.2;
+            end
+            test_name = cases[number];
+            load_case();
+            $display("[%0t] %s: clk %0.2f ns, ring_clk %0.2f ns", $time, test_name, period_ns, ring_ns);
+
+            // power-up reset at its minimum length
+            #(4 * ring_ns);
+            rst_n = 1'b1;
+            ring_rst_n = 1'b1;
+
+            run_script();
+            repeat (20) @(posedge clk);
+            if (errors != 0 || failed)
+                break;
+        end
 
-        run_script();
-        repeat (20) @(posedge clk);
         if (errors != 0 || failed) begin
             fail(first_error);
         end else begin
