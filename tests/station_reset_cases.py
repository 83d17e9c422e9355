#!/usr/bin/env python3
# Station answers around a core reset

import argparse
import collections
import importlib
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Ring edges of a trial, as seen in simulation
# The ring wait ahead of each segment starts it at the first rising clk edge
# after ring edge 0 of the trial, 8.8 ns later at 10 ns and 5.05 ns later at
# 12.5 ns. A packet op at segment cycle PACKET_CYCLE then brings byte 3 into
# station s at ring edge byte3_edge + s. A reset op at segment cycle
# ring_cycles * e - reset_ahead drops rst_n 1 ps after a falling clk edge, the
# first of the leads ahead of ring edge e, and each cycle earlier adds one clk
# period to the lead. Another period or gaps in the ring bytes move these
# edges and the expected answers with them, so run each case at its own
# period without ring gaps.
PACKET_CYCLE = 101
Timing = collections.namedtuple(
    "Timing", "name seed period_ns ring_cycles byte3_edge reset_ahead fall_leads_ns station_shifts")

# Cases by clk period
# At 10 ns rst_n falls at least 3.8 ns away from every ring edge. At 12.5 ns
# the leads are 1.2, 13.7, 26.2 and 38.7 ns, so rst_n falls at least 1.2 ns
# away from every ring edge, and two of the leads lie within the window.
TIMINGS = (
    Timing("reset_station", 44, 10.0, 5, 24, 2, (6.2, 16.2, 26.2, 36.2, 46.2), (0, 0, 0)),
    Timing("reset_station_80mhz", 45, 12.5, 4, 29, 1, (1.2, 13.7, 26.2, 38.7), (0, 1, 1)),
)

# A station must answer ERROR at a ring edge that comes at least WINDOW_NS
# after the fall, and may give either answer at an edge within it, because
# the clear takes up to that long to reach the station's registers in the
# layout.
WINDOW_NS = 15.0

# Byte 3 at ring edges -3 to +3 of the fall, where edge 0 is the first ring
# edge after rst_n falls. Edge +3 still comes before the end of a reset of the
# specification's minimum length (four ring periods), whatever the lead.
EDGE_OFFSETS = range(-3, 4)
RESET_PERIODS = 4

# Traffic runs on until the answer has returned
SEGMENT_LINES = PACKET_CYCLE + 160

# Samples every 17 cycles per carrier, the shortest return
TRAFFIC_CARRIERS = ((30, 31, 32, 33), (40, 41, 42, 43))
TRAFFIC_SLOTS = ((0, 4, 8, 12), (2, 6, 10, 14))
RETURN_CYCLES = 17

BEACON_WORD = 0x00050014
MONITOR_WORD = 0x0000000E


def load_cases(folder):
    if not os.path.isfile(os.path.join(folder, "make_cases.py")):
        sys.exit(f"station_reset_cases: no make_cases.py in {folder}; make the release's sources first")
    sys.path.insert(0, os.path.abspath(folder))
    return importlib.import_module("make_cases")


def read_packet(station, address):
    return [station << 6, address >> 8, address & 0xFF, 0, 0, 0, 0, 0]


def write_packet(station, address, value):
    return [station << 6 | 0x10, address >> 8, address & 0xFF] + list(value.to_bytes(4, "big")) + [0]


# writes and held reads whose byte 3 meets a core reset
def case_reset_station(cases, timing):
    case = cases.Case(timing.name, timing.seed)
    leads = timing.fall_leads_ns
    cases.power_up(case)
    tones = [[cases.random_tone(case.rng) for _ in carriers] for carriers in TRAFFIC_CARRIERS]
    cfg_word = cases.make_cfg(2, 2, 4, 6, 0x40, 6)

    trials = []
    for station in range(3):
        for kind in ("write", "held"):
            for offset in EDGE_OFFSETS:
                # Rotate the lead, so that each offset is tried with every lead
                # The shifts give every station a lead of at least the window at
                # edge 0, where the first edge after the fall must answer ERROR.
                lead_index = (len(trials) + timing.station_shifts[station]) % len(leads)
                trials.append((station, kind, offset, lead_index))

    for number, (station, kind, offset, lead_index) in enumerate(trials):
        case.step(f"station {station} {kind} {offset:+d}")

        # Configure the carriers of the traffic
        for lane in range(2):
            for carrier in TRAFFIC_CARRIERS[lane]:
                case.configure(lane, carrier, cases.make_cfg(1, 2, 4, 6))

        # Pick the register and the packet of the trial
        if station == 0:
            address, value = cases.BEACON_SELECT, BEACON_WORD
        elif kind == "write":
            address, value = 100 + number, cfg_word
        else:
            address, value = cases.MON_SELECT, MONITOR_WORD
        if kind == "write":
            packet = write_packet(station, address, value)
        else:
            packet = read_packet(station, address)

        # Fetch the word with a first read, answered RETRY
        if kind == "held":
            case.write(station, address, value)
            case.op(cases.RING_WAIT, data=10)
            case.packet(read_packet(station, address), (cases.RETRY,))
            case.op(cases.RING_WAIT, data=10)

        # Expect OK before the fall and ERROR once the window has passed
        if offset < 0:
            allowed = (cases.OK,)
        elif offset == 0 and leads[lead_index] < WINDOW_NS:
            allowed = (cases.OK, cases.ERROR)
        else:
            allowed = (cases.ERROR,)

        # Fill the segment with samples
        inputs = [[None, None] for _ in range(SEGMENT_LINES)]
        for line in range(SEGMENT_LINES):
            slot = line % RETURN_CYCLES
            for lane in range(2):
                if slot in TRAFFIC_SLOTS[lane]:
                    index = TRAFFIC_SLOTS[lane].index(slot)
                    sample_i, sample_q = tones[lane][index].next()
                    inputs[line][lane] = (TRAFFIC_CARRIERS[lane][index], sample_i, sample_q)

        # Reset the core in traffic, with byte 3 at the chosen ring edge
        # The reset op must come ahead of the packet op in the script, because
        # the packet op holds the script until its answer has returned.
        fall_edge = timing.byte3_edge + station - offset
        reset_cycle = timing.ring_cycles * fall_edge - timing.reset_ahead - lead_index
        actions = {reset_cycle: [lambda edge, packet=packet, allowed=allowed:
                                 case.packet(packet, allowed, at=PACKET_CYCLE)]}
        case.op(cases.RING_WAIT, data=1)
        case.segment(inputs, actions, resets={reset_cycle: (1, RESET_PERIODS)})

        # Check the reset value after the sweep
        # A write answered OK before the fall passes byte 7 after it, so it is
        # dropped or lost in the reset, and a held word must not survive.
        case.op(cases.RESET_WAIT)
        case.op(cases.SWEEP_WAIT)
        case.read(station, address)

    return case, trials


def main():
    parser = argparse.ArgumentParser(
        description="Write the reset_station cases at 10 ns and 12.5 ns (script, traffic, mon and alt "
                    "hex files) into tests/cases, where the generated files are committed.")
    parser.add_argument("--model", default=os.path.join(ROOT, "build", "grade", "src", "model"),
                        help="folder of the grade's patched model (default: build/grade/src/model)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    cases = load_cases(arguments.model)
    cases.HEADER = "// generated by tests/station_reset_cases.py with the grade's model, do not edit"
    os.makedirs(arguments.out, exist_ok=True)
    for timing in TIMINGS:
        case, trials = case_reset_station(cases, timing)
        stations = sorted({station for station, _, _, _ in trials})
        print(f"{case.name}: clk {timing.period_ns} ns, {len(trials)} trials, byte 3 at ring edges "
              f"{EDGE_OFFSETS[0]:+d} to {EDGE_OFFSETS[-1]:+d} of the fall, stations "
              f"{', '.join(map(str, stations))}, leads {', '.join(map(str, timing.fall_leads_ns))} ns")
        case.save(arguments.out)
        print(f"{case.name}: {len(case.script)} ops, {len(case.traffic)} cycles, "
              f"written to {arguments.out} as {case.name}.*.hex")


if __name__ == "__main__":
    main()
