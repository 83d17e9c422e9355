#!/usr/bin/env python3
# Power-mode windows

import argparse
import collections
import os
import re
import sys
import tomllib

TOLERANCE_NS = 0.005

# The probe stands above the bench, whose own files stay as they are. The
# sign-off command models the clock gate cell for its runs, so the probe
# brings a plain latch model of it.
PROBE = """\
// Bench with its segments and lane enables reported
module mode_windows_probe;
    doppler_tracker_tb bench ();

    // Track the last clock edge that takes a sample
    realtime last_sample = 0.0;
    always @(posedge bench.clk)
        if (bench.ch0_valid || bench.ch1_valid)
            last_sample = $realtime;

    // Report each segment's edges
    always @(posedge bench.segment_active)
        $display("PROBE segment start %0.3f ns", $realtime);
    always @(negedge bench.segment_active)
        $display("PROBE segment end %0.3f ns, last sample %0.3f ns", $realtime, last_sample);

    // Report the lane enables of CTRL
    always @(bench.dut.lane0_enable)
        $display("PROBE lane 0 enable %b at %0.3f ns", bench.dut.lane0_enable, $realtime);
    always @(bench.dut.lane1_enable)
        $display("PROBE lane 1 enable %b at %0.3f ns", bench.dut.lane1_enable, $realtime);
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
    logic enable;
    always_latch
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
"""

Interval = collections.namedtuple("Interval", "case first last margin enables samples note")

# Intervals of the power modes
# A mark is a step's start as the log prints it, the start or the last sample
# of the step's first segment, or a clock edge counted from that start.
INTERVALS = {
    "full": Interval("workload", ("start", "full load"), ("last", "full load"), 512, (1, 1), True,
                     "the full-load segment"),
    "no_samples": Interval("workload", ("step", "configure"), ("start", "full load"), 512, (1, 1), False,
                           "the configure step up to the full-load segment"),
    # CTRL = 2 must land by segment cycle 1064, where lane 0's idle samples
    # end, or the bench fails, and CTRL = 3 is sent from cycle 1668.
    "lane0_off": Interval("gate", ("cycle", "disable lane 0", 1064), ("cycle", "disable lane 0", 1668), 100, (0, 1),
                          True, "cycles 1064 to 1668 of the disable-lane-0 segment"),
    "lanes_off": Interval("lanes_off", ("start", "lanes off"), ("last", "lanes off"), 512, (0, 0), True,
                          "the lanes-off segment"),
}


class Run:
    """One bench run under the probe, read from its log."""

    def __init__(self, path):
        self.path = path
        self.case = None
        self.period = None
        self.steps = []
        self.segments = []
        self.enables = {0: [], 1: []}
        self.passed = False
        with open(path) as handle:
            lines = handle.read().splitlines()

        # The bench prints its $time in ps, rounded to whole ns
        for line in lines:
            found = re.match(r"\[(\d+)\] (\S+): clk (\S+) ns", line)
            if found:
                self.case = found[2]
                self.period = float(found[3])
                continue
            # A step's name is printed padded to 19 characters
            found = re.match(r"\[(\d+)\] \S+: (.{19})$", line)
            if found:
                self.steps.append((int(found[1]) / 1000.0, found[2].strip()))
                continue
            found = re.match(r"PROBE segment start (\S+) ns", line)
            if found:
                self.segments.append({"start": float(found[1]), "step": self.current_step()})
                continue
            found = re.match(r"PROBE segment end (\S+) ns, last sample (\S+) ns", line)
            if found and self.segments:
                self.segments[-1]["end"] = float(found[1])
                self.segments[-1]["last"] = float(found[2])
                continue
            found = re.match(r"PROBE lane (\d) enable (\S+) at (\S+) ns", line)
            if found:
                self.enables[int(found[1])].append((float(found[3]), found[2]))
                continue
            if line.startswith("BENCH PASS"):
                self.passed = True

    def current_step(self):
        return self.steps[-1][1] if self.steps else None

    def cycles(self, first, last):
        count = (last - first) / self.period
        if abs(count - round(count)) > TOLERANCE_NS / self.period:
            raise ValueError(f"{self.path}: {first} to {last} ns is not a whole number of {self.period} ns cycles")
        return round(count)

    def mark(self, mark):
        kind, step = mark[0], mark[1]
        if kind == "step":
            times = [time for time, name in self.steps if name == step]
            if not times:
                raise ValueError(f"{self.path}: no step '{step}'")
            return times[0]
        # Take the first segment after the step's line
        times = [time for time, name in self.steps if name == step]
        segments = [segment for segment in self.segments if times and segment["start"] >= times[0]]
        if not segments or "end" not in segments[0]:
            raise ValueError(f"{self.path}: no whole segment in step '{step}'")
        segment = segments[0]
        if kind == "start":
            return segment["start"]
        if kind == "last":
            return segment["last"]
        return segment["start"] + mark[2] * self.period

    def enable_over(self, lane, first, last):
        """The enable's value over first to last ns and the span that it holds, or None if it changes there."""
        value, since, until = None, None, None
        for time, level in self.enables[lane]:
            if time <= first:
                value, since = level, time
            elif time <= last:
                return None, None, None
            elif until is None:
                until = time
        return value, since, until


def show_segments(run):
    print(f"mode_windows: {run.case} at {run.period:g} ns, {run.path}")
    print(f"  {'step':<20} {'start ns':>12} {'last sample ns':>15} {'cycles':>7}")
    for segment in run.segments:
        if "end" not in segment:
            print(f"  {segment['step']:<20} {segment['start']:>12.2f} {'(no end)':>15}")
            continue
        print(f"  {segment['step']:<20} {segment['start']:>12.2f} {segment['last']:>15.2f} "
              f"{run.cycles(segment['start'], segment['last']):>7}")


def check_mode(mode, interval, run, mode_file):
    """Check one mode's window against its interval; returns the errors."""
    first = run.mark(interval.first)
    last = run.mark(interval.last)
    derived = (round(first + interval.margin * run.period, 2), round(last - interval.margin * run.period, 2))
    print(f"mode_windows: {mode}: {interval.note}, {first:.2f} to {last:.2f} ns "
          f"({(last - first) / run.period:.0f} cycles)")
    print(f"mode_windows: {mode}: derived window {derived[0]:.2f} to {derived[1]:.2f} ns, "
          f"{interval.margin} cycles in from each end")
    errors = []

    # Check that the mode holds over the whole interval
    for lane, wanted in enumerate(interval.enables):
        level, since, until = run.enable_over(lane, first, last)
        if level != str(wanted):
            errors.append(f"{mode}: lane {lane} enable is {level or 'changing'} over {first:.2f} to {last:.2f} ns, "
                          f"the mode needs {wanted}")
            continue
        print(f"mode_windows: {mode}: lane {lane} enable is {level} from {since:.2f} to "
              f"{'the end' if until is None else f'{until:.2f} ns'}")
    for segment in run.segments:
        overlaps = "last" in segment and segment["start"] < last and segment["last"] > first
        if not interval.samples and overlaps:
            errors.append(f"{mode}: the segment of '{segment['step']}' brings samples into "
                          f"{first:.2f} to {last:.2f} ns")

    # Hold the mode file's window to the interval
    power = mode_file.get("power", {})
    test = re.search(r"\+test=(\S+)", power.get("workload", ""))
    if not test or test[1] != interval.case:
        errors.append(f"{mode}: the mode file runs {power.get('workload')}, the interval is in case {interval.case}")
    if "from_ns" not in power or "to_ns" not in power:
        errors.append(f"{mode}: the mode file has no window")
        return errors
    start, end = float(power["from_ns"]), float(power["to_ns"])
    before = (start - first) / run.period
    after = (last - end) / run.period
    print(f"mode_windows: {mode}: mode file window {start:.2f} to {end:.2f} ns, "
          f"{before:.1f} cycles after the start and {after:.1f} before the end")
    if start < first - TOLERANCE_NS or end > last + TOLERANCE_NS or start >= end:
        errors.append(f"{mode}: the window {start:.2f} to {end:.2f} ns does not lie inside {first:.2f} to {last:.2f} ns")
    elif min(before, after) < interval.margin - TOLERANCE_NS / run.period:
        errors.append(f"{mode}: the window {start:.2f} to {end:.2f} ns leaves fewer than {interval.margin} cycles "
                      f"at an end of {first:.2f} to {last:.2f} ns")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the windows of the power modes against bench runs.")
    parser.add_argument("--write-probe", metavar="FILE", help="write the probe top and stop")
    parser.add_argument("--logs", help="folder with CASE.log of each case, run under the probe")
    parser.add_argument("--period", type=float, help="clock period in ns that the runs must have")
    parser.add_argument("--windows", default="", help="mode files signoff/doppler_tracker_modes_MODE<this>.toml")
    parser.add_argument("--modes", nargs="*", default=list(INTERVALS))
    arguments = parser.parse_args()

    if arguments.write_probe:
        with open(arguments.write_probe, "w") as handle:
            handle.write(PROBE)
        return 0
    if not arguments.logs or not arguments.period:
        parser.error("--logs and --period are needed")

    errors = []
    runs = {}
    for case in sorted({INTERVALS[mode].case for mode in arguments.modes if mode in INTERVALS}):
        path = os.path.join(arguments.logs, f"{case}.log")
        if not os.path.isfile(path):
            errors.append(f"{path} is missing")
            continue
        run = Run(path)
        if not run.passed:
            errors.append(f"{path}: the bench did not pass")
        if run.period is None or abs(run.period - arguments.period) > TOLERANCE_NS:
            errors.append(f"{path}: the run is at {run.period} ns, not {arguments.period:g} ns")
            continue
        show_segments(run)
        runs[case] = run

    for mode in arguments.modes:
        if mode not in INTERVALS:
            print(f"mode_windows: {mode}: no window to check")
            continue
        interval = INTERVALS[mode]
        if interval.case not in runs:
            errors.append(f"{mode}: no run of case {interval.case}")
            continue
        path = f"signoff/doppler_tracker_modes_{mode}{arguments.windows}.toml"
        with open(path, "rb") as handle:
            mode_file = tomllib.load(handle)
        try:
            found = check_mode(mode, interval, runs[interval.case], mode_file)
        except ValueError as error:
            found = [str(error)]
        print(f"mode_windows: {mode}: {path}: {'FAIL' if found else 'pass'}")
        errors += found

    for error in errors:
        print(f"mode_windows: {error}")
    print(f"MODE WINDOWS {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
