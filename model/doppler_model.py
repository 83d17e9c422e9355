# Doppler tracker reference model

import math

ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]
LOOP_CYCLES = 17
OUTPUT_LATENCY = 11
WRITEBACK_LATENCY = 17
AID_SAMPLE_EDGE = 3
RATE_RECORD_LANE = 2
AVERAGE_FRACTION = 16
PUBLISH_COUNT = 128
DEFAULT_AVERAGE_SHIFT = 12


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def cordic_rotate(sample_i, sample_q, phase, iterations):
    x = wrap(sample_i << 4, 18)
    y = wrap(sample_q << 4, 18)
    angle = unsigned(-(phase >> 12), 20)
    quadrant = unsigned(angle + (1 << 17), 20) >> 18
    z = wrap(angle - quadrant * (1 << 18), 20)

    # pre-rotate by quarter turns
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    x = wrap(x, 18)
    y = wrap(y, 18)

    for i in range(iterations):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        x = wrap(x, 18)
        y = wrap(y, 18)
        z = wrap(z, 20)
    return x >> 4, y >> 4


def cordic_vector(sample_i, sample_q, iterations):
    x = wrap(sample_i << 4, 18)
    y = wrap(sample_q << 4, 18)
    z = 0
    if x < 0:
        x, y, z = wrap(-x, 18), wrap(-y, 18), 1 << 19

    for i in range(iterations):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = wrap(x, 18)
        y = wrap(y, 18)
        z = unsigned(z, 20)
    return z


def split_cfg(word):
    return {
        "slots": field(word, 0, 4),
        "kp": field(word, 4, 4),
        "ki": field(word, 8, 4),
        "kf": field(word, 12, 4),
        "mantissa": field(word, 16, 8),
        "exponent": field(word, 24, 4),
        "epoch": field(word, 28, 4),
    }


def make_cfg(slots, kp, ki, kf, mantissa=0, exponent=0, epoch=0):
    return (slots | kp << 4 | ki << 8 | kf << 12 | mantissa << 16
            | exponent << 24 | epoch << 28)


def scale_fields(scale):
    """Mantissa and exponent for a Doppler scale in 1/64..64."""
    for exponent in range(16):
        mantissa = round(scale * 128 / 2 ** (6 - exponent))
        if mantissa <= 255:
            return max(mantissa, 0), exponent
    return 0, 15


def step_carrier(cfg_word, state, restart, sample_i, sample_q, aid, iterations):
    """One sample of one carrier; returns outputs, new state and beacon fields."""
    cfg = split_cfg(cfg_word)
    if restart:
        phase, freq, integ, prev = 0, 0, 0, 0
    else:
        phase, freq, integ, prev = state

    lock = field(integ, 27, 1)
    rate = wrap(field(integ, 0, 27), 27)
    accumulator = field(prev, 20, 12)
    previous_i = wrap(field(prev, 0, 10), 10)
    previous_q = wrap(field(prev, 10, 10), 10)
    freq = wrap(freq, 32)

    # derotate and measure phase error
    out_i, out_q = cordic_rotate(sample_i, sample_q, phase, iterations)
    theta = cordic_vector(sample_i, sample_q, iterations)
    difference = unsigned(theta - (phase >> 12), 20)
    phase_error = wrap(difference, 19)

    # frequency error
    current_i = out_i >> 4
    current_q = out_q >> 4
    cross = previous_i * current_q - previous_q * current_i
    dot = previous_i * current_i + previous_q * current_q
    freq_error = wrap(cross if dot >= 0 else -cross, 21)

    # lock detector
    hit = abs(out_i) >= 2 * abs(out_q) and abs(out_i) >= 64
    if hit:
        accumulator_new = min(accumulator + 32, 4095)
    else:
        accumulator_new = max(accumulator - 96, 0)
    if lock:
        lock_new = int(accumulator_new >= 1024)
    else:
        lock_new = int(accumulator_new >= 3072)

    # loop filter and NCO
    fll = 0 if lock else wrap(freq_error << 12, 32) >> cfg["kf"]
    integral = (phase_error << 8) >> cfg["ki"]
    step = wrap(aid + fll + integral, 32)
    freq_new = wrap(freq + step, 32)
    proportional = wrap(phase_error << 12, 32) >> cfg["kp"]
    phase_new = unsigned(phase + (freq_new >> 4) + proportional, 32)

    # smooth the carrier's own rate
    scaled_step = saturate(step << 4, 27)
    rate_new = saturate(rate + (wrap(scaled_step - rate + 8, 28) >> 4), 27)

    integ_new = (cfg["epoch"] << 28 | lock_new << 27
                 | unsigned(rate_new, 27))
    prev_new = (accumulator_new << 20 | unsigned(current_q, 10) << 10
                | unsigned(current_i, 10))
    return {
        "out_i": out_i,
        "out_q": out_q,
        "lock": lock,
        "lock_new": lock_new,
        "integral": integral,
        "step": step,
        "rate_new": rate_new,
        "state": (phase_new, unsigned(freq_new, 32), integ_new, prev_new),
    }


class Lane:
    def __init__(self, number, iterations):
        self.number = number
        self.iterations = iterations
        self.reset()

    def reset(self):
        self.cfg = [0] * 256
        self.state = [(0, 0, 0, 0)] * 256
        self.last_accept = [-1000] * 256
        self.collisions = 0
        self.enable = True
        self.monitor_select = 0
        self.monitor_valid = False
        self.monitor = (0, 0, 0, 0)


class Tracker:
    """Cycle model of both lanes and the shared units, at the ports."""

    def __init__(self, iterations=14):
        self.iterations = iterations
        self.lanes = [Lane(0, iterations), Lane(1, iterations)]
        self.time = 0
        self.track_rate = False
        self.observer = None
        self.core_reset()

    def core_reset(self):
        for lane in self.lanes:
            lane.reset()
        self.beacon_enable = False
        self.beacon_lane = 0
        self.beacon_carrier = 0
        self.average_shift = DEFAULT_AVERAGE_SHIFT
        self.average = 0
        self.primed = False
        self.count = 0
        self.candidate = 0
        self.rate = 0
        self.publications = []
        self.pending = []
        self.records = []

    # beacon estimator
    def settle(self, edge):
        """Apply write-back events up to and including this edge."""
        self.pending.sort(key=lambda item: item[0])
        while self.pending and self.pending[0][0] <= edge:
            edge_of_event, kind, payload = self.pending.pop(0)
            if kind == "beacon":
                rate = self.rate
                self.beacon_update(edge_of_event, *payload)
                if self.track_rate and self.rate != rate:
                    self.records.append((edge_of_event, RATE_RECORD_LANE, 0,
                                         (unsigned(self.rate, 32), 0, 0, 0)))
            else:
                lane, carrier, state = payload
                if carrier == lane.monitor_select:
                    lane.monitor = state
                    lane.monitor_valid = True
                    self.records.append((edge_of_event, lane.number, carrier, state))

    def beacon_update(self, edge, lane, carrier, lock_read, lock_new, restart, rate_new):
        if not self.beacon_enable or (lane, carrier) != (self.beacon_lane, self.beacon_carrier):
            return
        if not (lock_read and lock_new and not restart):
            self.count = 0
            return

        # average in 27.16 fixed point
        target = rate_new << AVERAGE_FRACTION
        if self.primed:
            self.average += (target - self.average) >> self.average_shift
        else:
            self.average = target
            self.primed = True

        # publish the candidate after 127 further updates
        if self.count == 0:
            rounded = (self.average + (1 << (AVERAGE_FRACTION - 1))) >> AVERAGE_FRACTION
            self.candidate = saturate(rounded, 27)
        if self.count == PUBLISH_COUNT - 1:
            self.rate = self.candidate
            self.count = 0
            self.publications.append((edge, self.rate))
        else:
            self.count += 1

    def restart_average(self):
        # a reselection restarts the average and clears the published rate
        self.primed = False
        self.count = 0
        self.rate = 0

    def aid(self, lane_number, carrier, cfg_word):
        beacon_here = (lane_number, carrier) == (self.beacon_lane, self.beacon_carrier)
        if not self.beacon_enable or beacon_here:
            return 0
        cfg = split_cfg(cfg_word)
        rounding = 1 << (4 + cfg["exponent"])
        return wrap((self.rate * cfg["mantissa"] + rounding) >> (5 + cfg["exponent"]), 32)

    # register writes that the model applies at once
    def set_beacon_select(self, lane, carrier, shift):
        self.settle(self.time)
        self.beacon_lane = lane
        self.beacon_carrier = carrier
        self.average_shift = shift
        rate = self.rate
        self.restart_average()
        if self.track_rate and rate:
            self.records.append((self.time, RATE_RECORD_LANE, 0, (0, 0, 0, 0)))

    def set_ctrl(self, value):
        self.settle(self.time)
        self.lanes[0].enable = bool(value & 1)
        self.lanes[1].enable = bool(value & 2)
        self.beacon_enable = bool(value & 4)
        if not self.beacon_enable:
            self.count = 0

    def ctrl(self):
        return (int(self.lanes[0].enable) | int(self.lanes[1].enable) << 1
                | int(self.beacon_enable) << 2)

    def write_cfg(self, lane, carrier, value):
        old = self.lanes[lane].cfg[carrier]
        self.lanes[lane].cfg[carrier] = (value & 0x0FFFFFFF) | (old & 0xF0000000)

    def restart(self, lane, carrier):
        old = self.lanes[lane].cfg[carrier]
        epoch = (field(old, 28, 4) + 1) & 15
        self.lanes[lane].cfg[carrier] = (old & 0x0FFFFFFF) | epoch << 28

    def set_monitor(self, lane, carrier):
        self.settle(self.time)
        self.lanes[lane].monitor_select = carrier
        self.lanes[lane].monitor_valid = False

    def read_register(self, station, address):
        self.settle(self.time)
        if station == 0:
            if address == 0:
                return self.ctrl()
            if address == 1:
                return (self.average_shift << 16 | self.beacon_lane << 8
                        | self.beacon_carrier)
            if address == 2:
                return unsigned(self.rate, 32)
            if address == 3:
                return 1 | int(self.lanes[0].enable) << 1 | int(self.lanes[1].enable) << 2
            raise ValueError("no such register")
        lane = self.lanes[station - 1]
        if address < 0x100:
            return lane.cfg[address]
        if address == 0x100:
            return lane.collisions
        if address == 0x101:
            return lane.monitor_select
        if address == 0x102:
            return int(lane.monitor_valid) << 8 | lane.monitor_select
        if 0x103 <= address <= 0x106:
            return lane.monitor[address - 0x103]
        raise ValueError("no such register")

    def sample(self, lane_number, carrier, sample_i, sample_q, enabled=True):
        """Sample registered at edge self.time; returns (kind, output, writeback)."""
        lane = self.lanes[lane_number]
        edge = self.time
        if not enabled or not lane.enable:
            return "disabled", None
        cfg_word = lane.cfg[carrier]
        if field(cfg_word, 0, 4) == 0:
            return "idle", None
        if edge - lane.last_accept[carrier] < LOOP_CYCLES:
            lane.collisions = min(lane.collisions + 1, 0xFFFF)
            return "collision", None
        lane.last_accept[carrier] = edge

        state = lane.state[carrier]
        restart = field(cfg_word, 28, 4) != field(state[2], 28, 4)
        self.settle(edge + AID_SAMPLE_EDGE)
        result = step_carrier(cfg_word, state, restart, sample_i, sample_q,
                              self.aid(lane_number, carrier, cfg_word), self.iterations)
        lane.state[carrier] = result["state"]
        if self.observer:
            self.observer(lane_number, carrier, restart, result)

        writeback = edge + WRITEBACK_LATENCY
        self.pending.append((writeback, "beacon",
                             (lane_number, carrier, result["lock"], result["lock_new"],
                              restart, result["rate_new"])))
        self.pending.append((writeback, "monitor", (lane, carrier, result["state"])))
        output = (carrier, unsigned(result["out_i"], 14),
                  unsigned(result["out_q"], 14), result["lock"])
        return ("restart" if restart else "accepted"), output
