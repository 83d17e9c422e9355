#!/usr/bin/env python3
# SRAM timing budget against an earlier release

import argparse
import re
import sys


def read_budget(path):
    """Tolerated SRAM figures and the latest falling edge of one budget report."""
    print(f"compare_sram_budget: reading {path}", flush=True)
    figures = {}
    high_phase = None
    section = None
    for line in open(path):
        if line.startswith("SRAM figure tolerated"):
            section = "tolerated"
            continue
        if not line.strip() or line.startswith("An earliest") or line.startswith("Classes with"):
            section = None
        # The report rounds the high phase to 0.1%, so it is worked out again
        # from the falling edge's lateness and the period, both given in ns.
        match = re.search(r"can come ([0-9.]+) ns late, a high phase of [0-9.]+ % of the ([0-9.]+) ns period", line)
        if match:
            late, period = float(match.group(1)), float(match.group(2))
            high_phase = 100.0 * (period / 2 + late) / period
        if section != "tolerated" or line.startswith("class"):
            continue
        match = re.match(r"(\S+)\s+(\d)\s+(.+?)\s{2,}(\S+)\s+(\S+)$", line.rstrip())
        if not match:
            sys.exit(f"compare_sram_budget: unparsed line in {path}: {line.rstrip()}")
        pins, lane, figure, slow, fast = match.groups()
        figures[(pins, lane, figure)] = (slow, fast)
    if not figures or high_phase is None:
        sys.exit(f"compare_sram_budget: {path} has no tolerated figures or no high phase")
    return figures, high_phase


def read_pulse_windows(paths):
    """Duty-cycle window that the views' pulse-width checks leave for clk."""
    windows = []
    for path in paths:
        found = False
        for line in open(path):
            match = re.match(r"views: model clk pulse width .* duty cycle ([0-9.]+)% to ([0-9.]+)%", line)
            if match:
                windows.append((path, float(match.group(1)), float(match.group(2))))
                found = True
        if not found:
            sys.exit(f"compare_sram_budget: {path} gives no pulse-width window for clk")
    return windows


def number(text):
    return None if text in ("-", "none") else float(text)


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--views-log", action="append", default=[], help="view session log of the later layout")
parser.add_argument("--low", type=float, required=True, help="lowest high phase the chip may give, in percent")
parser.add_argument("--high", type=float, required=True, help="highest high phase the chip may give, in percent")
arguments = parser.parse_args()

before, before_high = read_budget(arguments.before)
after, after_high = read_budget(arguments.after)
if set(before) != set(after):
    sys.exit("compare_sram_budget: the reports list different pins or figures")

# List each figure, and the change that the later layout brings
print(f"{'pins':10} {'lane':>4}  {'figure':40} {'before ss':>9} {'after ss':>9} {'change':>8} {'before ff':>9} {'after ff':>9} {'change':>8}")
for key in sorted(before):
    pins, lane, figure = key
    columns = []
    for index in (0, 1):
        old, new = number(before[key][index]), number(after[key][index])
        change = f"{1000 * (new - old):+.0f} ps" if old is not None and new is not None else "-"
        columns += [before[key][index], after[key][index], change]
    print(f"{pins:10} {lane:>4}  {figure:40} {columns[0]:>9} {columns[1]:>9} {columns[2]:>8} "
          f"{columns[3]:>9} {columns[4]:>9} {columns[5]:>8}")

# Judge the duty-cycle window
failures = []
print(f"compare_sram_budget: read paths allow a high phase up to {before_high:.2f}% before, {after_high:.2f}% after")
if after_high < arguments.high:
    failures.append(f"read paths allow a high phase up to {after_high:.2f}% only, not {arguments.high:.1f}%")
for path, low, high in read_pulse_windows(arguments.views_log):
    print(f"compare_sram_budget: pulse widths allow {low:.1f}% to {high:.1f}% ({path})")
    if low > arguments.low or high < arguments.high:
        failures.append(f"pulse widths allow {low:.1f}% to {high:.1f}% only ({path})")
if not arguments.views_log:
    failures.append("no view session log, so the pulse widths were not read")
for failure in failures:
    print(f"compare_sram_budget: fail: {failure}")
print(f"SRAM BUDGET {'FAIL' if failures else 'PASS'}: high phase {arguments.low:.0f}% to {arguments.high:.0f}%")
sys.exit(1 if failures else 0)
