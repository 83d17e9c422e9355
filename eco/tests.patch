diff --git a/model/doppler_model.py b/model/doppler_model.py
index bbcecca..3a46da0 100644
--- a/model/doppler_model.py
+++ b/model/doppler_model.py
@@ -97,11 +97,12 @@ def make_cfg(slots, kp, ki, kf, mantissa=0, exponent=0, epoch=0):
 
 def scale_fields(scale):
     """Mantissa and exponent for a Doppler scale in 1/64..64."""
-    for exponent in range(16):
+    # Take the largest exponent whose mantissa fits, so that small scales keep 8 bits
+    for exponent in range(15, -1, -1):
         mantissa = round(scale * 128 / 2 ** (6 - exponent))
         if mantissa <= 255:
             return max(mantissa, 0), exponent
-    return 0, 15
+    raise ValueError(f"scale {scale} is above the largest cfg scale")
 
 
 def step_carrier(cfg_word, state, restart, sample_i, sample_q, aid, iterations):
@@ -132,12 +133,13 @@ def step_carrier(cfg_word, state, restart, sample_i, sample_q, aid, iterations):
     dot = previous_i * current_i + previous_q * current_q
     freq_error = wrap(cross if dot >= 0 else -cross, 21)
 
-    # lock detector
+    # lock detector, with steps scaled down by kp while unlocked
+    shift = 0 if lock else min(max(cfg["kp"] - 5, 0), 5)
     hit = abs(out_i) >= 2 * abs(out_q) and abs(out_i) >= 64
     if hit:
-        accumulator_new = min(accumulator + 32, 4095)
+        accumulator_new = min(accumulator + (32 >> shift), 4095)
     else:
-        accumulator_new = max(accumulator - 96, 0)
+        accumulator_new = max(accumulator - (96 >> shift), 0)
     if lock:
         lock_new = int(accumulator_new >= 1024)
     else:
diff --git a/model/loop_figures.py b/model/loop_figures.py
index 175bf63..d19e680 100644
--- a/model/loop_figures.py
+++ b/model/loop_figures.py
@@ -35,6 +35,15 @@ GAIN_ROWS = [(3, 0), (4, 1), (4, 2), (5, 2), (5, 3), (5, 4), (6, 4), (6, 5), (6,
              (7, 7), (7, 8), (8, 8), (8, 9), (8, 10), (9, 11), (10, 13)]
 QUICK_GAIN_ROWS = [(4, 1), (5, 3), (6, 5), (8, 9), (10, 13)]
 NOISE_ROWS = [(4, 1), (5, 3), (8, 9)]
+
+# take every row of the interface's gain table: kp 3 to 10 and damping 0.5 to 1.0
+BOUND_ROWS = [(kp, ki) for kp in range(3, 11) for ki in range(max(2 * kp - 8, 0), 2 * kp - 5)]
+QUICK_BOUND_ROWS = [(5, 3), (8, 8), (10, 14)]
+BOUND_FACTORS = [0.75, 0.95, 1.2]
+HIT_WINDOW = math.atan(0.5) / (2 * math.pi)
+BOUND_PHASES = [-HIT_WINDOW - 0.032, -HIT_WINDOW + 0.032, HIT_WINDOW]
+BOUND_AMPLITUDES = [300, 1500]
+BOUND_FLL_SHIFTS = [4, 15]
 FLL_SHIFTS = [0, 2, 4, 6, 8]
 AMPLITUDES = [200, 800, 2000]
 NOISES = [80, 250]
@@ -221,13 +230,13 @@ class Carrier:
         }
 
 
-def run_alone(carrier, count, state=(0, 0, 0, 0), after=None, label=""):
+def run_alone(carrier, count, state=(0, 0, 0, 0), after=None, label="", chunk=8192):
     """Step one unaided carrier through the model's per-carrier update.
 
-    With after set, the run stops once the carrier has stayed locked for that many samples.
+    With after set, the run stops once the carrier has stayed locked for that many samples,
+    checked every chunk samples.
     """
     begin = time.time()
-    chunk = 8192
     done = 0
     locked_since = None
     while done < count:
@@ -246,7 +255,8 @@ def run_alone(carrier, count, state=(0, 0, 0, 0), after=None, label=""):
         done += size
         if after is not None and locked_since is not None and carrier.count - locked_since >= after:
             break
-    progress(f"{label}: {done} samples in {time.time() - begin:.1f} s")
+    if label:
+        progress(f"{label}: {done} samples in {time.time() - begin:.1f} s")
     return state
 
 
@@ -1098,8 +1108,109 @@ def case_reselect(options):
           output)
 
 
+# Frequency error at lock
+
+def lock_bound(kp):
+    """Bound on the NCO frequency error at the lock declaration, in cycles per sample."""
+    hits = 96 << min(max(kp - 5, 0), 5)
+    return 2 * HIT_WINDOW / (hits - 1) + 2.0 ** -kp * HIT_WINDOW
+
+
+def bound_trial(gains, amplitude, offset, phase, window, limit):
+    """Noiseless one-slot tone from rest: error at the first lock and the losses after it."""
+    tone = Tone(1, offset, 0.0, amplitude, 0.0, 0)
+    tone.start = phase
+    carrier = Carrier("bound", tone, 1, gains)
+    run_alone(carrier, limit, after=window, chunk=max(window // 16, 256))
+    data = carrier.arrays()
+    lock = first_lock(data)
+    trial = {"amplitude": amplitude, "kf": gains[2], "offset": offset, "phase": phase,
+             "lock": lock, "error": None, "losses": 0, "lost_at": None, "covered": 0}
+    if lock is None:
+        return trial
+    drops = np.nonzero(data["lock_new"][lock:] == 0)[0]
+    trial.update({
+        "error": abs(float(frequency_error(carrier, data)[lock])),
+        "losses": unlocks(data, lock + 1),
+        "lost_at": int(lock + drops[0]) if len(drops) else None,
+        "covered": len(data["index"]) - lock - 1,
+    })
+    return trial
+
+
+def trial_name(trial):
+    return (f"A={trial['amplitude']} kf={trial['kf']} {trial['offset']:,.1f} Hz "
+            f"phase {trial['phase']:+.4f}")
+
+
+def case_bound(options):
+    report("Frequency error at the first lock declaration against the bound, and losses after it")
+    run_line("bound", options,
+             "noiseless one-slot tones without ramp from the zero state, amplitude "
+             f"{' and '.join(map(str, BOUND_AMPLITUDES))}, kf {' and '.join(map(str, BOUND_FLL_SHIFTS))}, "
+             f"offset {', '.join(f'{factor:g}' for factor in BOUND_FACTORS)} times the row's bound, "
+             f"start phase {', '.join(f'{phase:+.4f}' for phase in BOUND_PHASES)} cycle "
+             f"(W = {HIT_WINDOW:.5f}), at least 20 loop time constants after the first lock")
+    rows = QUICK_BOUND_ROWS if options.quick else BOUND_ROWS
+    output = []
+    losses = []
+    met = held = 0
+    for kp, ki in rows:
+        begin = time.time()
+        _, _, damping, natural, _ = loop_constants(kp, ki)
+        constant = 1 / (damping * natural)
+        window = max(int(math.ceil(20 * constant)), 1024)
+        hits = 96 << min(max(kp - 5, 0), 5)
+        limit = window + 32 * hits + 4096
+        bound = lock_bound(kp) * SLOT_RATE
+
+        # sweep amplitude, FLL shift, offset and start phase
+        trials = []
+        for amplitude in BOUND_AMPLITUDES:
+            for kf in BOUND_FLL_SHIFTS:
+                for factor in BOUND_FACTORS:
+                    for phase in BOUND_PHASES:
+                        trials.append(bound_trial((kp, ki, kf), amplitude, factor * bound, phase,
+                                                  window, limit))
+        locked = [trial for trial in trials if trial["lock"] is not None]
+        lost = [trial for trial in locked if trial["losses"]]
+        worst = max(locked, key=lambda trial: trial["error"]) if locked else None
+        shortest = min((trial["covered"] for trial in locked), default=0)
+        largest = worst["error"] if worst else None
+        if locked and len(locked) == len(trials) and largest <= bound:
+            met += 1
+        if locked and len(locked) == len(trials) and not lost:
+            held += 1
+        output.append((kp, ki, f"{damping:.2f}", f"{hits:,}", f"{bound:,.1f}", len(trials),
+                       len(trials) - len(locked), text(largest, 1),
+                       "-" if worst is None else f"{largest / bound:.3f}",
+                       "-" if worst is None else trial_name(worst), len(lost),
+                       f"{shortest / constant:.1f}"))
+        if lost:
+            first = max(lost, key=lambda trial: (trial["losses"], trial["error"]))
+            losses.append((kp, ki, trial_name(first), f"{first['lock']:,}", f"{first['error']:,.1f}",
+                           f"{first['error'] / bound:.3f}", f"{first['lost_at']:,}", first["losses"]))
+        progress(f"bound kp={kp} ki={ki}: {len(trials)} cases, largest error {text(largest, 1)} Hz "
+                 f"against {bound:,.1f} Hz, {len(lost)} lost, {time.time() - begin:.1f} s")
+    table(("kp", "ki", "zeta", "hits to lock", "bound Hz", "cases", "no lock", "largest error Hz",
+           "of bound", "largest error case", "lost", "window tau"), output)
+    report("bound is 2 W / (N - 1) + 2^-kp W at one slot, with N = 96 * 2^min(max(kp - 5, 0), 5) "
+           "hits. largest error is the largest NCO frequency error at the first lock declaration. "
+           "lost counts the cases that lost lock at least once after it, and window tau is the "
+           "shortest record after the first lock, in loop time constants 1 / (zeta wn) = 2^(kp + 1) "
+           "samples.")
+    report()
+    if losses:
+        report("Case with the most lock losses in each row that lost lock (sample numbers from the "
+               "start of the tone)")
+        table(("kp", "ki", "case", "lock at", "error Hz", "of bound", "lost at", "losses"), losses)
+    report(f"Rows within the bound in every case: {met} of {len(rows)}. Rows without a lock loss "
+           f"after the first declaration: {held} of {len(rows)}.")
+    report()
+
+
 CASES = {"gains": case_gains, "fll": case_fll, "ramp": case_ramp, "step": case_step,
-         "noise": case_noise, "fade": case_fade, "reselect": case_reselect}
+         "noise": case_noise, "fade": case_fade, "reselect": case_reselect, "bound": case_bound}
 
 
 def main():
diff --git a/model/make_cases.py b/model/make_cases.py
index da5231b..8ef8f44 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -75,6 +75,7 @@ class Case:
         self.alternatives = []
         self.records = []
         self.windows = []
+        self.lock_probe = None
 
     # script
     def op(self, code, station=0, address=0, data=0, mask=0, at=0, deadline=0):
@@ -215,6 +216,13 @@ class Case:
                     code, station, address, data, mask, at, deadline = item
                     self.script[index] = (code, station, address, unsigned(data + 1, 32),
                                           unsigned(mask + 1, 32), at, deadline)
+        elif kind == "lock":
+            # expect the lock of the probed carrier one sample later
+            line = min(n for n, line in enumerate(self.traffic)
+                       if line[0][1] and line[0][1][0] == self.lock_probe and line[0][1][3])
+            carrier, out_i, out_q, lock = self.traffic[line][0][1]
+            self.traffic[line][0][1] = (carrier, out_i, out_q, 0)
+            print(f"{self.name}: first lock flag of carrier {carrier} cleared at line {line}")
         elif kind == "output":
             lanes = self.model.lanes
             line = max(n for n, line in enumerate(self.traffic)
@@ -1009,12 +1017,14 @@ def case_monitor():
 
 
 # beacon rate and aiding
-MON_FREQ, MON_INTEG = 0x104, 0x105
+MON_FREQ, MON_INTEG, MON_PREV = 0x104, 0x105, 0x106
 RATE_LIMIT = 1 << 26
 # Between them, the averages at shifts 5 and 14 hold every bit of w both ways
 TRACK_SHIFT, SELECT_SHIFT, NOISE_SHIFT = 5, 0, 14
 FADE_SAMPLES = 50
 FADE_LOCKED = 32
+# Set by --corrupt scale: the model expects no aid on the scale carriers
+SCALE_FAULT = False
 
 
 class BeaconWatch:
@@ -1413,11 +1423,275 @@ def case_beacon():
     samples = sum(1 for line in case.traffic if line[0][1] and line[0][1][0] == fine)
     reads = sum(1 for item in case.script if item[:2] == (MONITOR_READ, 1) and item[4] == fine)
     print(f"beacon: carrier {fine} at 1/64 checked over {samples} samples and {reads} monitor reads")
+
+    # Carriers 50 and 51 of each lane take the two smallest table scales
+    # from scale_fields, and stand in for carriers 25 and 26 in the rotation.
+    case.step("scale carriers")
+    assert model.beacon_enable and model.rate != 0
+    scaled = {50: 1 / 64, 51: 1 / 8}
+    expected_fields = {50: (128, 12), 51: (128, 9)}
+    count = tones[0][beacon].count
+    beacon_ramp = ramp + jerk * count
+    for lane in range(2):
+        for carrier, scale in scaled.items():
+            mantissa, exponent = scale_fields(scale)
+            assert (mantissa, exponent) == expected_fields[carrier], (scale, mantissa, exponent)
+            word = make_cfg(8, 2 + lane, 4, 6, mantissa, exponent)
+            case.configure(lane, carrier, word)
+            tones[lane][carrier] = Tone(rng, rng.uniform(-0.002, 0.002), scale * beacon_ramp,
+                                        rng.randint(900, 1900), rng.randint(5, 30), jerk=scale * jerk)
+        case.read(lane + 1, 51)
+    rotation = carriers[:15] + list(scaled)
+    if SCALE_FAULT:
+        model_aid = model.aid
+        model.aid = lambda lane, carrier, word: 0 if carrier in scaled else model_aid(lane, carrier, word)
+    aided = {key: 0 for key in ((lane, carrier) for lane in range(2) for carrier in scaled)}
+
+    def count_aid(lane, carrier, restart, result):
+        watch(lane, carrier, restart, result)
+        if (lane, carrier) in aided and forced_aid(model, lane, carrier) != 0:
+            aided[(lane, carrier)] += 1
+
+    model.observer = count_aid
+    for first, second in ((50, 51), (51, 50)):
+        case.write(1, MON_SELECT, first)
+        case.write(2, MON_SELECT, second)
+        inputs = []
+        for cycle in range(1700):
+            row = []
+            for lane in range(2):
+                carrier = rotation[cycle % 17]
+                sample_i, sample_q = tones[lane][carrier].next()
+                row.append((carrier, sample_i, sample_q))
+            inputs.append(row)
+        actions = monitor_reads({}, 200, 1600, 180, watched)
+        case.segment(inputs, rate_reads(actions, 1500))
+        for lane in range(2):
+            for address in (MON_STATUS, MON_FREQ, MON_INTEG):
+                case.read(lane + 1, address)
+    model.observer = watch
+    assert all(aided.values()) or SCALE_FAULT, aided
+    for (lane, carrier), samples in sorted(aided.items()):
+        print(f"beacon: lane {lane} carrier {carrier} at scale {scaled[carrier]}: "
+              f"cfg {model.lanes[lane].cfg[carrier]:08x}, aided on {samples} samples")
+    return case
+
+
+# lock detector steps scaled by kp
+class LockWatch:
+    """Each carrier's sample count, lock changes and accumulator, as the model sees them."""
+
+    def __init__(self):
+        self.samples = {}
+        self.changes = {}
+        self.accumulator = {}
+
+    def __call__(self, lane, carrier, restart, result):
+        key = (lane, carrier)
+        number = self.samples.get(key, 0) + 1
+        self.samples[key] = number
+        if result["lock_new"] != (result["lock"] and not restart):
+            self.changes.setdefault(key, []).append((number, result["lock_new"]))
+        self.accumulator[key] = field(result["state"][3], 20, 12)
+
+
+class LockPlan:
+    """One lane's carriers in a rotation of 17 cycles, each with its own tone."""
+
+    def __init__(self, case, lane, first_carrier):
+        self.case = case
+        self.lane = lane
+        self.first_carrier = first_carrier
+        self.carriers = {}
+        self.tones = {}
+
+    def add(self, name, kp, ki, kf):
+        carrier = self.first_carrier + len(self.carriers)
+        self.carriers[name] = carrier
+        tone = Tone(self.case.rng, 0.0, 0.0, 1200, 6)
+        tone.phase = self.case.rng.uniform(-0.01, 0.01)
+        self.tones[name] = tone
+        self.case.configure(self.lane, carrier, make_cfg(1, kp, ki, kf))
+        return carrier
+
+    def set_kp(self, name, kp):
+        carrier = self.carriers[name]
+        word = self.case.model.lanes[self.lane].cfg[carrier]
+        self.case.configure(self.lane, carrier, (word & ~0xF0) | kp << 4)
+
+    def remove_tone(self, name, after):
+        """The tone falls to amplitude 0 after this many more samples."""
+        tone = self.tones[name]
+        tone.levels[tone.count + after] = 0
+
+    def fill(self, inputs, counts):
+        """Place each named carrier's next samples in its slot of the rotation."""
+        names = list(self.carriers)
+        for name, count in counts.items():
+            slot = names.index(name)
+            for index in range(count):
+                sample_i, sample_q = self.tones[name].next()
+                inputs[17 * index + slot][self.lane] = (self.carriers[name], sample_i, sample_q)
+
+
+def case_lock():
+    case = Case("lock", 21)
+    model = case.model
+    watch = LockWatch()
+    model.observer = watch
+    power_up(case)
+
+    # Both lanes run the same plan on their own tones. The tones sit on the
+    # I axis with little noise, so every sample is a hit until a tone is
+    # removed, and each lock change falls on a sample set by the steps.
+    case.step("configure")
+    plans = [LockPlan(case, lane, 0x20 + 0x40 * lane) for lane in range(2)]
+    for plan in plans:
+        plan.add("k6", 6, 6, 4)
+        plan.add("k7", 7, 7, 4)
+        plan.add("k8", 8, 9, 4)
+        plan.add("restart", 7, 8, 4)
+        for kp in (9, 10, 11, 12, 15):
+            plan.add(f"p{kp}", 5, 4, 4)
+        plan.add("low", 5, 4, 4)
+        plan.add("full", 5, 4, 4)
+        plan.add("trial", 5, 4, 4)
+        case.read(plan.lane + 1, plan.carriers["trial"])
+    case.write(1, MON_SELECT, plans[0].carriers["k8"])
+    case.write(2, MON_SELECT, plans[1].carriers["restart"])
+    case.lock_probe = plans[0].carriers["k8"]
+
+    def monitor_reads(first, last, spacing):
+        actions = {}
+        for number, at in enumerate(range(first, last, spacing)):
+            address = (MON_PREV, MON_INTEG)[number % 2]
+            actions[at] = [lambda edge, station=lane + 1, address=address:
+                           case.op(MONITOR_READ, station, address,
+                                   mask=model.lanes[station - 1].monitor_select, at=edge)
+                           for lane in range(2)]
+        return actions
+
+    def key(plan, name):
+        return (plan.lane, plan.carriers[name])
+
+    def expect(plan, name, changes, accumulator):
+        seen = watch.changes.get(key(plan, name), [])
+        assert seen == changes, (plan.lane, name, seen, changes)
+        assert watch.accumulator[key(plan, name)] == accumulator, \
+            (plan.lane, name, watch.accumulator[key(plan, name)], accumulator)
+
+    # From A = 0 a carrier locks after 96 * 2^s hits. The carriers for kp of
+    # 9 and above climb at kp = 5 to 2,944 and stop short of the threshold.
+    case.step("climb")
+    counts = {"k6": 256, "k7": 448, "k8": 768, "restart": 400, "low": 159, "full": 128,
+              "trial": 92}
+    counts.update({f"p{kp}": 92 for kp in (9, 10, 11, 12, 15)})
+    inputs = [[None, None] for _ in range(17 * max(counts.values()))]
+    for plan in plans:
+        plan.remove_tone("low", 128)
+        plan.fill(inputs, counts)
+    case.segment(inputs, monitor_reads(600, 13000, 550))
+    for plan in plans:
+        expect(plan, "k6", [(192, 1)], 4095)
+        expect(plan, "k7", [(384, 1)], 4095)
+        expect(plan, "k8", [(768, 1)], 3072)
+        expect(plan, "restart", [(384, 1)], 3584)
+        expect(plan, "low", [(96, 1)], 1119)
+        expect(plan, "full", [(96, 1)], 4095)
+        for name in ["trial"] + [f"p{kp}" for kp in (9, 10, 11, 12, 15)]:
+            expect(plan, name, [], 2944)
+    for station in (1, 2):
+        for address in (MON_STATUS, MON_INTEG, MON_PREV):
+            case.read(station, address)
+
+    # Write kp while the carriers are locked or near a threshold, and
+    # restart one locked carrier.
+    case.step("kp writes")
+    for plan in plans:
+        for kp in (9, 10, 11, 12, 15):
+            plan.set_kp(f"p{kp}", kp)
+        plan.set_kp("k6", 8)
+        plan.set_kp("low", 11)
+        plan.set_kp("full", 12)
+        plan.set_kp("trial", 10)
+        case.restart(plan.lane + 1, plan.carriers["restart"])
+        for name in ("k6", "low", "full", "trial", "restart"):
+            case.read(plan.lane + 1, plan.carriers[name])
+    case.write(1, MON_SELECT, plans[0].carriers["low"])
+    case.write(2, MON_SELECT, plans[1].carriers["full"])
+
+    # Locked carriers take the full steps, so they lose their tone and drop
+    # lock after 32 misses from 4,095, and fewer from lower down.
+    case.step("lock after kp writes")
+    counts = {"k6": 140, "k7": 90, "k8": 130, "restart": 400, "low": 40, "full": 100}
+    counts.update({f"p{kp}": 140 for kp in (9, 10, 11, 12, 15)})
+    inputs = [[None, None] for _ in range(17 * max(counts.values()))]
+    for plan in plans:
+        plan.remove_tone("k6", 0)
+        plan.remove_tone("k7", 0)
+        plan.remove_tone("full", 40)
+        plan.fill(inputs, counts)
+    case.segment(inputs, monitor_reads(300, 6600, 300))
+    for plan in plans:
+        expect(plan, "k6", [(192, 1), (256 + 32, 0)], 0)
+        expect(plan, "k7", [(384, 1), (448 + 32, 0)], 0)
+        expect(plan, "k8", [(768, 1)], 4095)
+        expect(plan, "restart", [(384, 1), (400 + 384, 1)], 3072 + 16 * 32)
+        expect(plan, "low", [(96, 1), (159 + 1, 0)], 1119 - 96 - 39 * 3)
+        expect(plan, "full", [(96, 1), (128 + 40 + 32, 0)], 4095 - 32 * 96 - 28 * 3)
+        for kp, hits in ((9, 64), (10, 128), (11, 128), (12, 128), (15, 128)):
+            expect(plan, f"p{kp}", [(92 + hits, 1)], min(3072 + (140 - hits) * 32, 4095))
+    for station in (1, 2):
+        for address in (MON_STATUS, MON_INTEG, MON_PREV):
+            case.read(station, address)
+
+    # A kp write meets the samples of a carrier that climbs at kp = 10 from
+    # 2,944. Its lock comes 4 samples after the switch to kp = 5, so every
+    # switch point is an allowed and distinct outcome.
+    case.step("kp write in traffic")
+    first = 200
+    inputs = [[None, None] for _ in range(first + 2 * 600)]
+    actions = {}
+    for trial, plan in enumerate(plans):
+        carrier = plan.carriers["trial"]
+        old_word = model.lanes[plan.lane].cfg[carrier]
+        new_word = (old_word & ~0xF0) | 5 << 4
+        write_at = first + 600 * trial
+        begin = write_at - 68
+        samples = [plan.tones["trial"].next() for _ in range(TRIAL_SAMPLES)]
+        for index, (sample_i, sample_q) in enumerate(samples):
+            inputs[begin + 17 * index][plan.lane] = ("alt", trial, index, carrier, sample_i, sample_q)
+        locks = []
+        for switch in range(TRIAL_SAMPLES + 1):
+            state = model.lanes[plan.lane].state[carrier]
+            lock_at = None
+            for index, (sample_i, sample_q) in enumerate(samples):
+                word = new_word if index >= switch else old_word
+                result = step_carrier(word, state, False, sample_i, sample_q, 0, 14)
+                state = result["state"]
+                if result["lock"] and lock_at is None:
+                    lock_at = index
+                case.alternatives.append(output_word(carrier, result))
+            locks.append(lock_at)
+        assert locks[:16] == [switch + 4 for switch in range(16)], locks
+        actions[write_at] = [lambda edge, plan=plan, carrier=carrier, new_word=new_word:
+                             case.write(plan.lane + 1, carrier, new_word, at=edge)]
+    case.segment(inputs, actions)
+    case.op(ALT_DONE, data=len(plans), mask=TRIAL_SAMPLES)
+    for plan in plans:
+        case.read(plan.lane + 1, plan.carriers["trial"])
+    case.read(1, COLLISIONS)
+    case.read(2, COLLISIONS)
+
+    for plan in plans:
+        for name, carrier in plan.carriers.items():
+            print(f"lock: lane {plan.lane} {name} (carrier {carrier}): lock changes at samples "
+                  f"{watch.changes.get(key(plan, name), [])}, A {watch.accumulator[key(plan, name)]}")
     return case
 
 
 CASES = [case_workload, case_loop, case_collide, case_gate, case_reset_core,
-         case_reset_ring, case_reset_transfer, case_ring, case_monitor, case_beacon]
+         case_reset_ring, case_reset_transfer, case_ring, case_monitor, case_beacon, case_lock]
 
 
 def main():
@@ -1425,16 +1699,19 @@ def main():
     parser.add_argument("--out", default=os.path.join(
         os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
     parser.add_argument("--only", nargs="*")
-    parser.add_argument("--corrupt", choices=("rate", "record", "output", "monitor", "alt", "either"),
+    parser.add_argument("--corrupt", choices=("rate", "record", "output", "monitor", "alt", "either",
+                                              "lock", "scale"),
                         help="write one wrong expectation, for the fault check")
     arguments = parser.parse_args()
+    global SCALE_FAULT
+    SCALE_FAULT = arguments.corrupt == "scale"
     os.makedirs(arguments.out, exist_ok=True)
     for build in CASES:
         name = build.__name__[5:]
         if arguments.only and name not in arguments.only:
             continue
         case = build()
-        if arguments.corrupt:
+        if arguments.corrupt and arguments.corrupt != "scale":
             case.corrupt(arguments.corrupt)
         case.save(arguments.out)
         print(f"{name}: {len(case.script)} ops, {len(case.traffic)} cycles, "
diff --git a/tb/doppler_tracker_tb.sv b/tb/doppler_tracker_tb.sv
index 294ef4f..d29c3a5 100644
--- a/tb/doppler_tracker_tb.sv
+++ b/tb/doppler_tracker_tb.sv
@@ -55,6 +55,7 @@ module doppler_tracker_tb;
 
     // options
     string test_name = "workload";
+    string cases_dir = "tests/cases";
     real   period_ns = 12.5;
     real   ring_ns = 50.0;
     int    ring_gaps = 0;
@@ -89,6 +90,7 @@ module doppler_tracker_tb;
 
     initial begin
         void'($value$plusargs("test=%s", test_name));
+        void'($value$plusargs("cases=%s", cases_dir));
         void'($value$plusargs("ring_ns=%f", ring_ns));
         void'($value$plusargs("ring_gaps=%d", ring_gaps));
         void'($value$plusargs("period_ns=%f", period_ns));
@@ -660,7 +662,7 @@ module doppler_tracker_tb;
     initial begin
         string prefix;
         #0.2;
-        prefix = {"tests/cases/", test_name};
+        prefix = {cases_dir, "/", test_name};
         // Clear the tables first, because gate-level runs fill every variable at random
         // and the script ends at the first word of operation 0.
         for (int index = 0; index < MAX_SCRIPT; index++) script[index] = '0;
