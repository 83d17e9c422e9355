#!/usr/bin/env python3
# Power breakdown by group, unit and clock level

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

TOLERANCE_MW = 0.1

parser = argparse.ArgumentParser()
parser.add_argument("--roles", required=True)
parser.add_argument("--instances", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--activity", required=True)
args = parser.parse_args()


def fail(message):
    print(f"power_breakdown: {message}")
    print("POWER BREAKDOWN FAIL")
    sys.exit(1)


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows if row) for i in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(header)))
    print(line)
    for row in rows:
        if row is None:
            print(line)
            continue
        print("  ".join(str(cell).ljust(widths[0]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)))
    print(line)


def mw(value):
    return f"{value:.3f}"


# Read sign-off's figures and instance powers
with open(args.report) as file:
    figures = json.load(file)["figures"]
if "power_mw" not in figures:
    fail(f"no power_mw in {args.report}")
with open(args.limits, "rb") as file:
    macro_adders = tomllib.load(file).get("power", {}).get("macro_mw", {})

power = {}
cells = {}
with open(args.instances) as file:
    for row in csv.DictReader(file, delimiter="\t"):
        try:
            power[row["instance"]] = float(row["total_w"]) * 1e3
        except (TypeError, ValueError):
            fail(f"unreadable row for {row['instance']} in {args.instances}")
        cells[row["instance"]] = row["cell"]
print(f"power_breakdown: {len(power)} instances from {args.instances}")

# Check the sum against sign-off's total
adders = {name: macro_adders[cell] for name, cell in cells.items() if cell in macro_adders}
total = sum(power.values()) + sum(adders.values())
print(f"power_breakdown: instances {sum(power.values()):.3f} mW + {len(adders)} SRAM adders "
      f"{sum(adders.values()):.3f} mW = {total:.3f} mW, sign-off power_mw {figures['power_mw']:.3f} mW")
if abs(total - figures["power_mw"]) > TOLERANCE_MW:
    fail(f"the instances sum to {total:.3f} mW, not sign-off's {figures['power_mw']:.3f} mW")

# Join the roles from the timing graph
roles = {}
with open(args.roles) as file:
    for row in csv.DictReader(file, delimiter="\t"):
        roles[row["instance"]] = row
missing = sorted(set(power) - set(roles))
extra = sorted(set(roles) - set(power))
if missing or extra:
    fail(f"{len(missing)} powered instances have no role (first {missing[:3]}), "
         f"{len(extra)} roles have no power (first {extra[:3]})")
print(f"power_breakdown: {len(roles)} roles joined")

# Read the workload's pin activities
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(args.activity) as file:
    for line in file:
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
if not activity:
    fail(f"no pin activities in {args.activity}")


def pin_density(instance, pin):
    return activity.get(f"{instance}.{pin}")


def total_mw(names):
    return sum(power[name] + adders.get(name, 0.0) for name in names)


by_role = collections.defaultdict(list)
for name, row in roles.items():
    by_role[row["role"]].append(name)

# Estimate the clock pin part of the flops
# A flop whose output never toggles in the workload draws its clock pin's
# internal power and its leakage alone. Their average is taken per cell type
# and scaled by each flop's own clock pin activity, because cell types differ
# by about a factor of two and a closed gate would stop the pin.
flops = by_role["register"]
static = collections.defaultdict(list)
for name in flops:
    clock = pin_density(name, "CLK")
    if pin_density(name, "Q") == 0 and clock:
        static[cells[name]].append(power[name] / clock)
static_count = sum(len(values) for values in static.values())
static_average = sum(power[name] for name in flops if pin_density(name, "Q") == 0 and pin_density(name, "CLK")) / max(static_count, 1)
simple_estimate = static_average * len(flops)
if not static_count:
    fail("no clocked flop has a static output, so the clock pin part cannot be estimated")
every_type = [value for values in static.values() for value in values]
clock_pin_mw = 0.0
borrowed = 0
for name in flops:
    per_toggle = static.get(cells[name])
    clock = pin_density(name, "CLK")
    if clock is None:
        fail(f"no clock pin activity for {name}")
    if not per_toggle:
        per_toggle = every_type
        borrowed += 1
    clock_pin_mw += sum(per_toggle) / len(per_toggle) * clock
print(f"power_breakdown: {static_count} of {len(flops)} clocked flops have a static output; "
      f"{borrowed} flops of types with none take the average of all types")

# Group table
clock_levels = [("clock_trunk", "root and trunk"), ("clock_branch", "branch trees"), ("gate_clone", "lane gate and clones"),
                ("clock_gate", "other clock gates"), ("clock_leaf", "leaf buffers"), ("clock_pad", "delay pads")]
rows = []
srams = by_role["sram"]
rows.append(["SRAMs, Liberty internal power", len(srams), mw(sum(power[name] for name in srams))])
rows.append(["SRAMs, sign-off adder", len(adders), mw(sum(adders.values()))])
rows.append(None)
rows.append(["Flops, clocked", len(flops), mw(total_mw(flops))])
rows.append(["  of which clock pins (estimate)", "", mw(clock_pin_mw)])
rows.append(["  static-flop average times all flops", static_count, mw(simple_estimate)])
rows.append(["Flops, unclocked spares", len(by_role["register_unclocked"]), mw(total_mw(by_role["register_unclocked"]))])
rows.append(None)
clock_total = 0.0
for domain in ("clk", "ring_clk"):
    for role, label in clock_levels:
        names = [name for name in by_role[role] if roles[name]["domain"] == domain]
        if names:
            rows.append([f"Clock {domain}, {label}", len(names), mw(total_mw(names))])
            clock_total += total_mw(names)
clock_count = sum(len(by_role[role]) for role, label in clock_levels)
rows.append(["Clock network, all", clock_count, mw(clock_total)])
rows.append(None)
rows.append(["SRAM address and mask drivers", len(by_role["sram_driver"]), mw(total_mw(by_role["sram_driver"]))])
buffer_kinds = collections.defaultdict(list)
for name in by_role["data_buffer"]:
    origin = re.match(r"(hold|rebuffer|load_slew|input|output|antbuf|eco_cell|spare)", name)
    buffer_kinds[origin.group(1) if origin else "synthesis"].append(name)
rows.append(["Data buffers", len(by_role["data_buffer"]), mw(total_mw(by_role["data_buffer"]))])
for kind in sorted(buffer_kinds, key=lambda kind: -total_mw(buffer_kinds[kind])):
    rows.append([f"  {kind}", len(buffer_kinds[kind]), mw(total_mw(buffer_kinds[kind]))])
rows.append(["Other logic", len(by_role["logic"]), mw(total_mw(by_role["logic"]))])
rows.append(["Physical cells (tap, decap, fill, diode)", len(by_role["physical"]), mw(total_mw(by_role["physical"]))])
rows.append(None)
rows.append(["Total", len(roles), mw(total_mw(roles))])
rows.append(["Sign-off power_mw", "", mw(figures["power_mw"])])
table("Power by group (mW)", ["Group", "Cells", "mW"], rows)
if abs(total_mw(roles) - figures["power_mw"]) > TOLERANCE_MW:
    fail("the groups do not add up to sign-off's power_mw")

# Name the unit of each register and SRAM
lane_units = ("filter", "derotator", "vector", "oscillator", "discriminator", "lock_check", "admission",
              "configuration", "monitor", "registers", "output_stage")
shared_units = [("u_beacon_estimator", "beacon estimator"), ("u_global_registers", "global registers"),
                ("u_station_", "stations"), ("u_crossing_", "crossings"), ("u_core_reset_sync", "reset synchronizers"),
                ("u_ring_reset_sync", "reset synchronizers"), ("spare_", "spare cells")]


def register_unit(name):
    role = roles[name]
    prefix = ""
    if role["domain"] == "ring_clk":
        prefix = "ring side: "
    match = re.match(r"(u_lane\d)\.([A-Za-z0-9_]+)\.", name)
    if match:
        lane, unit = match.groups()
        if unit in lane_units:
            return prefix + f"{lane}.{unit}"
        if unit.endswith("_ram"):
            return prefix + f"{lane} state RAM wrappers"
        return prefix + f"{lane}.{unit}"
    if re.match(r"u_lane\d\.", name):
        return prefix + f"{name.split('.')[0]} pipeline registers"
    for start, unit in shared_units:
        if name.startswith(start):
            return prefix + unit
    return prefix + "top level"


unit_of = {}
for name, row in roles.items():
    if row["role"] in ("register", "register_unclocked", "sram"):
        unit_of[name] = register_unit(name)
    elif row["role"].startswith("clock") or row["role"] == "gate_clone":
        unit_of[name] = "clock network"
    elif row["role"] == "physical":
        unit_of[name] = "physical cells"
for name, row in roles.items():
    if name in unit_of:
        continue
    endpoint = row["reach"]
    if endpoint.startswith("port:"):
        unit_of[name] = "output ports"
    elif endpoint:
        unit_of[name] = unit_of[endpoint]
    else:
        unit_of[name] = "reaches no register (ties, spares)"

# Unit table
units = collections.defaultdict(lambda: collections.defaultdict(list))
for name, unit in unit_of.items():
    role = roles[name]["role"]
    kind = "sequential" if role in ("register", "register_unclocked") else "sram" if role == "sram" else "other"
    units[unit][kind].append(name)


def unit_order(unit):
    lane = re.search(r"u_lane(\d)", unit)
    return (unit.startswith("ring side"), unit in ("clock network", "physical cells", "output ports") or unit.startswith("reaches"),
            lane is None, lane.group(1) if lane else "", unit)


rows = []
for unit in sorted(units, key=unit_order):
    parts = units[unit]
    rows.append([unit, len(parts["sequential"]), mw(total_mw(parts["sequential"])), len(parts["other"]),
                 mw(total_mw(parts["other"])), mw(total_mw(parts["sram"])),
                 mw(total_mw(parts["sequential"] + parts["other"] + parts["sram"]))])
rows.append(None)
rows.append(["Total", sum(len(parts["sequential"]) for parts in units.values()), "", sum(len(parts["other"]) for parts in units.values()),
             "", "", mw(total_mw(unit_of))])
table("Power by unit (mW); a data cell goes to the unit of the first register, SRAM or port in its fanout",
      ["Unit", "Flops", "Flop mW", "Other cells", "Other mW", "SRAM mW", "Total mW"], rows)

# Clock domain and gating table
groups = collections.defaultdict(lambda: collections.defaultdict(list))
for name, row in roles.items():
    if row["role"] not in ("register", "register_unclocked", "sram"):
        continue
    if not row["domain"]:
        label = "no clock (spares)"
    elif row["gating"]:
        source = [part for part in row["gating"].split(",") if part != "test_mode"]
        label = f"{row['domain']} gated by {source[0].split('$')[0] if source else row['gating']}"
    else:
        label = f"{row['domain']} free running"
    groups[label]["sram" if row["role"] == "sram" else "flop"].append(name)
for name in by_role["gate_clone"] + by_role["clock_gate"]:
    source = [part for part in roles[name]["gating"].split(",") if part != "test_mode"]
    label = f"{roles[name]['domain']} gated by {source[0].split('$')[0] if source else roles[name]['gating']}"
    groups[label]["gate"].append(name)
rows = []
for label in sorted(groups):
    parts = groups[label]
    gates = parts["gate"]
    open_share = ""
    if gates:
        ratios = [pin_density(name, "GCLK") / pin_density(name, "CLK") for name in gates if pin_density(name, "CLK")]
        open_share = f"{100 * sum(ratios) / len(ratios):.1f}%" if ratios else "?"
    rows.append([label, len(parts["flop"]), mw(total_mw(parts["flop"])), len(parts["sram"]), mw(total_mw(parts["sram"])),
                 len(gates), mw(total_mw(gates)), open_share])
table("Sinks by clock domain and gating (mW); SRAMs include the sign-off adder; gate open time from the workload",
      ["Clock", "Flops", "Flop mW", "SRAMs", "SRAM mW", "Gates", "Gate mW", "Gate open"], rows)

# Plan's logic estimate
logic_mw = figures["power_mw"] - total_mw(srams)
print()
print(f"power_breakdown: logic without the SRAMs draws {logic_mw:.3f} mW against the plan's 30 mW "
      f"({logic_mw / 30:.2f} times); clock network {clock_total:.3f} mW, flops {total_mw(flops):.3f} mW "
      f"with {clock_pin_mw:.3f} mW at their clock pins")
print(f"power_breakdown: sign-off's own split is clock {figures['clock_power_mw']:.3f}, sequential "
      f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
      f"macro {figures['macro_power_mw']:.3f} mW")
print("POWER BREAKDOWN PASS")
