#!/usr/bin/env python3
# Release 1.5 review cases

import argparse
import importlib
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Ring writes issued 200 cycles apart, a multiple of 20 cycles, all meet
# ring_clk in the same phase at 10 ns and at 12.5 ns, so each lands the same
# number of cycles after its issue.
TRIAL_SPACING = 200
WARM_SAMPLES = 3

# A ring write of CFG[c] that collide_idle issues at segment cycle t reaches
# cfg port 0 at edge 1 of the sample of line t + WRITE_LANDING at 10 ns, as
# seen in simulation. The ops ahead of the segment set the phase of ring_clk
# at its start, so a change there moves these figures. At 12.5 ns the ring
# bytes take fewer cycles, and every write lands 9 or 10 cycles earlier, still
# between the last two samples of its trial.
WRITE_LANDING = {1: 49, 2: 54}
LANDING_OFFSETS = range(5)

# Monitor selections 800 cycles apart step through the 17 cycles of a
# carrier's write-back period one cycle at a time (800 = 47 * 17 + 1).
SELECT_SPACING = 800
SELECT_TRIALS = 17


def load_cases(folder):
    if not os.path.isfile(os.path.join(folder, "make_cases.py")):
        sys.exit(f"grade_cases: no make_cases.py in {folder}; make the release's sources first")
    sys.path.insert(0, os.path.abspath(folder))
    return importlib.import_module("make_cases")


# idle write between two samples 16 or 18 cycles apart
def case_collide_idle(cases):
    case = cases.Case("collide_idle", 41)
    rng = case.rng
    model = case.model
    cases.power_up(case)

    # Configure one carrier for each trial
    case.step("configure")
    active_word = cases.make_cfg(2, 2, 4, 6)
    idle_word = cases.make_cfg(0, 2, 4, 6)
    trials = []
    for station in (1, 2):
        for spacing in (16, 18):
            for offset in LANDING_OFFSETS:
                carrier = 60 + len(trials)
                case.configure(station - 1, carrier, active_word)
                trials.append((station, spacing, offset, carrier))
    case.read(1, trials[0][3])
    case.read(2, trials[-1][3])
    tones = {carrier: cases.random_tone(rng) for _, _, _, carrier in trials}

    # Land each idle write between the last two samples of its carrier
    # The write reaches edge 1 of the second sample less one cycle per offset,
    # so offset 0 takes the cfg bypass. That sample is dropped as idle and
    # must not count as a collision, although the first is still in flight.
    case.step("idle write trials")
    first = 100
    length = first + TRIAL_SPACING * len(trials) + 100
    inputs = [[None, None] for _ in range(length)]
    actions = {}
    for number, (station, spacing, offset, carrier) in enumerate(trials):
        lane = station - 1
        issue = first + TRIAL_SPACING * number
        second = issue + WRITE_LANDING[station] + offset
        lines = [second - spacing - 17 * index for index in range(WARM_SAMPLES, 0, -1)]
        lines += [second - spacing, second, second + 17]
        for line in lines:
            assert inputs[line][lane] is None
            sample_i, sample_q = tones[carrier].next()
            inputs[line][lane] = (carrier, sample_i, sample_q)
        actions.setdefault(issue, []).append(
            lambda edge, station=station, carrier=carrier, deadline=issue + TRIAL_SPACING:
            case.op(cases.WRITE, station, carrier, idle_word, at=edge, deadline=deadline))

        # Let the model take the idle word from the second sample on
        actions.setdefault(second, []).append(
            lambda edge, lane=lane, carrier=carrier: model.write_cfg(lane, carrier, idle_word))
    case.segment(inputs, actions)

    # Check that no trial counted
    case.step("counters")
    case.read(1, cases.COLLISIONS)
    case.read(2, cases.COLLISIONS)
    for station, _, _, carrier in trials[::5]:
        case.read(station, carrier)
    return case


# MON_SELECT write at the edge of the old carrier's write-back
def case_monitor_select(cases):
    case = cases.Case("monitor_select", 42)
    rng = case.rng
    cases.power_up(case)

    # Run one carrier a lane every 17 cycles, the shortest return
    case.step("configure")
    watched = (30, 31)
    other = (130, 131)
    for lane in range(2):
        case.configure(lane, watched[lane], cases.make_cfg(1, 2, 4, 6))
        case.configure(lane, other[lane], cases.make_cfg(1, 2, 4, 6))
        case.write(lane + 1, cases.MON_SELECT, watched[lane])
        case.read(lane + 1, cases.MON_STATUS)
    tones = [cases.random_tone(rng) for _ in range(2)]

    # Move the selection to a carrier without traffic and back, once a
    # trial on each lane. One trial of each lane meets a write-back of the
    # watched carrier, and valid must still read 0 after it.
    case.step("selection trials")
    first = 100
    length = first + SELECT_SPACING * SELECT_TRIALS + 100
    inputs = [[None, None] for _ in range(length)]
    for line in range(length):
        lane = 0 if line % 17 == 0 else 1 if line % 17 == 5 else None
        if lane is not None:
            sample_i, sample_q = tones[lane].next()
            inputs[line][lane] = (watched[lane], sample_i, sample_q)
    actions = {}
    half = SELECT_SPACING // 2
    for trial in range(SELECT_TRIALS):
        for lane in range(2):
            station = lane + 1
            actions[first + SELECT_SPACING * trial + half * lane] = [
                lambda edge, station=station, lane=lane:
                case.write(station, cases.MON_SELECT, other[lane], at=edge),
                lambda edge, station=station:
                case.read(station, cases.MON_STATUS, at=edge),
                lambda edge, station=station, lane=lane:
                case.write(station, cases.MON_SELECT, watched[lane], at=edge, deadline=edge + half)]
    case.segment(inputs, actions)

    # Read the watched carriers' monitors once more
    case.step("watched again")
    for station in (1, 2):
        case.read(station, cases.MON_STATUS)
        case.read(station, cases.MON_SELECT)
    return case


# packets from the first ring edges after a ring reset
def case_reset_ring_edges(cases):
    case = cases.Case("reset_ring_edges", 43)
    cases.power_up(case)
    case.step("configure")
    old_word = cases.make_cfg(2, 2, 4, 6, 0x40, 6)
    new_word = cases.make_cfg(3, 1, 3, 5, 0x21, 4)
    case.configure(0, 5, old_word)
    case.configure(1, 9, old_word)
    case.read(2, 9)

    # Release the ring reset a fixed number of ring edges ahead of a packet
    # The reset op asserts at the first falling clk edge after a ring_clk
    # rising edge and holds for four ring periods, so the fifth rising edge is
    # ring edge 1 at any clk period below the ring period. A packet op drives
    # byte 0 for the rising edge after its wait, which is then ring edge
    # (wait - 3).
    def packet_at(edge, packet, allowed):
        case.op(cases.RING_WAIT, data=1)
        case.reset(2, 4)
        case.op(cases.RING_WAIT, data=edge + 3)
        case.packet(packet, allowed)
        case.op(cases.RESET_WAIT)

    case.step("ring edge 2")
    packet_at(2, [0x40, 0, 5, 0, 0, 0, 0, 0], (cases.LOST,))
    case.read(1, 5)

    case.step("ring edge 3")
    packet_at(3, [0x40, 0, 5, 0, 0, 0, 0, 0], (cases.RETRY,))
    case.read(1, 5)
    packet_at(3, [0x00, 0, cases.STATUS, 0, 0, 0, 0, 0], (cases.RETRY,))
    case.read(0, cases.STATUS)

    case.step("ring edge 4")
    data = list(new_word.to_bytes(4, "big"))
    packet_at(4, [0x90, 0, 9] + data + [0], (cases.OK, cases.RETRY))
    case.op(cases.READ_EITHER, 2, 9, old_word, new_word)
    case.write(2, 9, new_word)
    case.read(2, 9)
    return case


CASES = (case_collide_idle, case_monitor_select, case_reset_ring_edges)


def main():
    parser = argparse.ArgumentParser(description="Write the cases of release 1.5's review.")
    parser.add_argument("--model", default=os.path.join(ROOT, "build", "grade", "src", "model"),
                        help="folder of the release's patched model (default: release 1.5's)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    cases = load_cases(arguments.model)
    cases.HEADER = "// generated by tests/grade_cases.py with release 1.5's model, do not edit"
    os.makedirs(arguments.out, exist_ok=True)
    for build in CASES:
        case = build(cases)
        case.save(arguments.out)
        print(f"{case.name}: {len(case.script)} ops, {len(case.traffic)} cycles, written to {arguments.out}")


if __name__ == "__main__":
    main()
