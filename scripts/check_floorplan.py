#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import bisect
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Targets of the floorplan and scan plan
TARGETS = {
    "aspect": 2.0,
    "signal_layers": ("met1", "met2", "met3", "met4"),
    "supply_layer": "met5",
    "core_chains": 7,
    "ring_chains": 1,
    "tap_reach_um": 15.0,
}
# Outline targets by release
# Releases 1.0 to 1.5 keep the outline of RTL freeze, sized for 45% starting
# utilization. Release 1.6 fills the chip's slot of 4.0 mm2, whose core the
# plan fixes, so its starting utilization follows from the slot.
OUTLINES = {
    "frozen": {"core_utilization_setting": 45.0, "start_pct": 45.0, "placed_pct": 60.0,
               "die_area_um2": (5.40e6, 5.45e6)},
    "compact": {"frozen_core": "2813.82 1398.08", "start_pct": 61.4, "placed_pct": 66.0,
                "die_area_um2": (0.0, 4.0e6)},
}
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
ROLES = ["cfg", "phase", "freq", "prev", "integ"]
STRONG_INVERTERS = ("sky130_fd_sc_hd__inv_16", "sky130_fd_sc_hd__clkinv_16")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
CLOCK_PASS = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|inv|sdlclkp|dlclkp)_")
TAP = re.compile(r"__tap")
FILL = re.compile(r"__fill_[0-9]+$")

failures = []


def report(name, passed, detail):
    print(f"check_floorplan: {name}: {'pass' if passed else 'FAIL'}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(config):
    settings = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"^export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = os.environ.get(match.group(1), match.group(2))
    return settings


def read_lef(paths):
    """Sizes, pin directions and pin centres of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2))
                centre = None
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    centre = ((x1 + x2) / 2, (y1 + y2) / 2)
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", centre)
            masters[match.group(1)] = {
                "size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return [statement.strip() for statement in re.split(r";\s*\n", match.group(1)) if statement.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M):
        x, y, count, step = float(match.group(1)), float(match.group(2)), int(match.group(3)), float(match.group(4))
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient, "status": status}
        else:
            name, master = statement.split()[1:3]
            components[name] = {"master": master, "x": None, "y": None, "orient": None, "status": "UNPLACED"}
    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL", "layers": layers, "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else None,
            "x": float(place.group(1)) / units if place else None, "y": float(place.group(2)) / units if place else None,
        }
    blockages = []
    try:
        for statement in section(text, "BLOCKAGES"):
            if "PLACEMENT" in statement:
                soft = "SOFT" in statement
                for rect in re.findall(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement):
                    blockages.append(([float(value) / units for value in rect], soft))
    except ValueError:
        pass
    straps = []
    for statement in section(text, "SPECIALNETS"):
        net = statement.split()[1]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(met\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.append((net, layer, *(float(value) / units for value in (x1, y1, x2, y2))))
    nets = {}
    for statement in section(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "straps": straps, "nets": nets, "units": units}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_spares(plan_path, map_path, masters):
    """Spare plan, its groups and the rows of the spare map."""
    # Import the plan reader here, because it imports this script in turn
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
    import spare_plan
    plan, groups = spare_plan.load_plan(plan_path, masters)

    # Read the map below its comment line
    lines = Path(map_path).read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ValueError(f"{map_path} does not begin with a comment line")
    # A map of a metal-only fix adds the output nets of each used spare.
    reader = csv.DictReader(lines[1:])
    if reader.fieldnames not in (spare_plan.MAP_FIELDS, spare_plan.MAP_FIELDS + ["use"]):
        raise ValueError(f"{map_path} has columns {reader.fieldnames}, not {spare_plan.MAP_FIELDS} and maybe use")
    rows = []
    for row in reader:
        if None in row or None in row.values():
            raise ValueError(f"{map_path} line {reader.line_num + 1} does not have {len(reader.fieldnames)} fields")
        row["x_um"] = float(row["x_um"])
        row["y_um"] = float(row["y_um"])
        row["use"] = row.get("use", "").split()
        rows.append(row)
    return {"module": spare_plan, "plan": plan, "groups": groups, "rows": rows}


def check_spares(spares, layout, masters, pin_nets, anchor_layout):
    """Spare cells of the map against the plan and the layout."""
    spare_plan = spares["module"]
    plan = spares["plan"]
    groups = {group["name"]: group for group in spares["groups"]}
    rows = spares["rows"]
    components = layout["components"]
    nets = layout["nets"]
    print(f"check_floorplan: checking {len(rows)} spare cells of the map against {len(groups)} planned groups")

    # Count each group's cells and tie cells
    planned = {}
    tie_group = {}
    for name, group in groups.items():
        cells, ties = spare_plan.spare_names(plan, group)
        planned[name] = dict(cells + ties)
        tie_group.update((tie, name) for tie, _ in ties)
    mapped = defaultdict(Counter)
    problems = []
    seen = set()
    for row in rows:
        mapped[row["group"]][row["type"]] += 1
        if row["name"] in seen:
            problems.append(f"{row['name']} mapped twice")
        seen.add(row["name"])
        if row["group"] in planned and planned[row["group"]].get(row["name"], row["type"]) != row["type"]:
            problems.append(f"{row['name']} mapped as {row['type']}")
        elif row["group"] in planned and row["name"] not in planned[row["group"]]:
            problems.append(f"{row['name']} not planned in group {row['group']}")
    for name in sorted(set(planned) | set(mapped)):
        if name not in mapped:
            problems.append(f"group {name} missing")
            continue
        if name not in planned:
            problems.append(f"group {name} not planned")
            continue
        want = Counter(planned[name].values())
        for master in sorted(set(want) | set(mapped[name])):
            if mapped[name][master] != want[master]:
                problems.append(f"group {name} has {mapped[name][master]} {master}, plan {want[master]}")
    cell_count = sum(sum(group["cells"].values()) for group in groups.values())
    tie_count = sum(group["ties"] for group in groups.values())
    report("spare counts", not problems,
           f"{len(mapped)} of {len(groups)} groups mapped, plan {cell_count} cells and {tie_count} tie cells; "
           f"{'; '.join(problems[:4])}")

    # Match the map against the layout
    problems = []
    placed = []
    for row in rows:
        component = components.get(row["name"])
        if component is None or component["x"] is None:
            problems.append(f"{row['name']} not placed")
            continue
        placed.append({"name": row["name"], "group": row["group"], "master": component["master"],
                       "x": component["x"], "y": component["y"]})
        if component["master"] != row["type"]:
            problems.append(f"{row['name']} is {component['master']}")
        elif (round(component["x"], 3), round(component["y"], 3)) != (round(row["x_um"], 3), round(row["y_um"], 3)):
            problems.append(f"{row['name']} at {component['x']:.3f} {component['y']:.3f}")
        elif component["orient"] != row["orient"]:
            problems.append(f"{row['name']} placed {component['orient']}")
    unmapped = sorted(name for name in components if name.startswith(plan["prefix"]) and name not in seen)
    problems += [f"{name} not in the map" for name in unmapped]
    report("spare map", not problems,
           f"{len(rows)} rows, {len(placed)} of them placed, {len(problems) - len(unmapped)} differing from the layout, "
           f"{len(unmapped)} {plan['prefix']}* instances unmapped; {'; '.join(problems[:4])}")

    # Trace every spare input to its tie cell
    def drives(instance, pin):
        if instance == "PIN":
            return layout["pins"].get(pin, {}).get("direction") != "OUTPUT"
        if instance not in components:
            return True
        return masters[components[instance]["master"]]["pins"].get(pin, ("INOUT",))[0] != "INPUT"

    def tied(drivers):
        return len(drivers) == 1 and components.get(drivers[0][0], {}).get("master") == plan["tie"]

    spare_inputs = set()
    fanout = Counter()
    loose = []
    used = {row["name"]: row["use"] for row in rows if row["use"]}
    for row in placed:
        if row["master"] == plan["tie"]:
            continue
        for pin in spare_plan.signal_inputs(masters, row["master"]):
            net = pin_nets.get((row["name"], pin))
            drivers = [terminal for terminal in nets.get(net, []) if drives(*terminal)]
            if row["name"] in used and not tied(drivers):
                continue
            spare_inputs.add((row["name"], pin))
            if net is None:
                loose.append(f"{row['name']}/{pin} open")
                continue
            if (len(drivers) != 1 or drivers[0][1] not in ("LO", "HI") or tie_group.get(drivers[0][0]) != row["group"]
                    or components[drivers[0][0]]["master"] != plan["tie"]):
                loose.append(f"{row['name']}/{pin} on {net}")
                continue
            fanout[drivers[0]] += 1
    crowded = [f"{tie}/{pin} drives {count} inputs" for (tie, pin), count in sorted(fanout.items())
               if count > plan["tie_fanout"]]
    report("spare ties", not loose and not crowded,
           f"{len(spare_inputs)} spare inputs, {len(loose)} of them not on a tie cell of their own group, "
           f"largest tie fanout {max(fanout.values(), default=0)} (limit {plan['tie_fanout']}); "
           f"{'; '.join((loose + crowded)[:4])}")

    # Hold each used spare to its use
    # Its outputs drive the nets of the map, each with a load, and at least one
    # input leaves the tie cells.
    problems = []
    for row in placed:
        if row["name"] not in used:
            continue
        inputs = [pin_nets.get((row["name"], pin)) for pin in spare_plan.signal_inputs(masters, row["master"])]
        if all(tied([terminal for terminal in nets.get(net, []) if drives(*terminal)]) for net in inputs):
            problems.append(f"{row['name']} left tied")
            continue
        outputs = [pin for pin, (direction, _) in masters[row["master"]]["pins"].items() if direction == "OUTPUT"]
        driven = [pin_nets.get((row["name"], pin)) for pin in outputs]
        if driven != used[row["name"]]:
            problems.append(f"{row['name']} drives {driven}, map {used[row['name']]}")
        elif any(len(nets[net]) < 2 for net in driven):
            problems.append(f"{row['name']} output without load")
    missing = sorted(set(used) - {row["name"] for row in placed})
    problems += [f"{name} not placed" for name in missing]
    if used:
        report("spare use", not problems,
               f"{len(used)} spares used by the map; {'; '.join(problems[:4])}")

    # Keep spare outputs open
    problems = []
    outputs = 0
    for row in placed:
        if row["name"] in used:
            continue
        for pin, (direction, _) in masters[row["master"]]["pins"].items():
            if direction != "OUTPUT":
                continue
            outputs += 1
            net = pin_nets.get((row["name"], pin))
            if net is None:
                continue
            others = [terminal for terminal in nets[net] if terminal != (row["name"], pin)]
            if row["master"] == plan["tie"]:
                others = [terminal for terminal in others if terminal not in spare_inputs]
            if others:
                problems.append(f"{row['name']}/{pin} reaches {others[0][0]}/{others[0][1]}")
    report("spare outputs", not problems,
           f"{outputs} outputs of spares, {len(problems)} reaching a pin other than a spare input; {'; '.join(problems[:4])}")

    # Measure the distance to the group's centre and registers
    layout["sram_height"] = masters[SRAM]["size"][1]
    anchor_layout["sram_height"] = masters[SRAM]["size"][1]
    try:
        centres = spare_plan.anchors(plan, list(groups.values()), anchor_layout)
    except ValueError as error:
        report("spare distance", False, f"no group centres: {error}")
    else:
        registers = {name: spare_plan.region_registers(layout, group["registers"])
                     for name, group in groups.items() if "registers" in group}
        problems = []
        far = set()
        for row in placed:
            group = groups.get(row["group"])
            if group is None:
                continue
            centre = centres[group["name"]]
            distance = abs(row["x"] - centre[0]) + abs(row["y"] - centre[1])
            if distance > 2 * group["radius_um"]:
                problems.append(f"{row['name']} {distance:.1f} um from its centre")
                far.add(row["name"])
            if group["name"] in registers:
                nearest = min(abs(row["x"] - x) + abs(row["y"] - y) for x, y in registers[group["name"]])
                if nearest > group["reach_um"]:
                    problems.append(f"{row['name']} {nearest:.1f} um from the nearest register")
                    far.add(row["name"])
        report("spare distance", not problems,
               f"{len(placed)} spares, {len(far)} of them beyond twice the group's radius from its centre "
               f"or beyond reach of its registers; {'; '.join(problems[:4])}")

    # Keep spares out of the SRAM face strips
    # The north row faces the band with its bottom edge, the mirrored south row with its top edge.
    width, height = masters[SRAM]["size"]
    depth = plan["face_depth"]
    die_middle = (layout["die"][1] + layout["die"][3]) / 2
    strips = []
    for name, component in components.items():
        if component["master"] != SRAM or component["x"] is None:
            continue
        x, y = component["x"], component["y"]
        if y >= die_middle:
            strips.append((name, [x, y - depth, x + width, y]))
        else:
            strips.append((name, [x, y + height, x + width, y + height + depth]))
    problems = []
    for row in placed:
        size = masters[row["master"]]["size"]
        box = [row["x"], row["y"], row["x"] + size[0], row["y"] + size[1]]
        problems += [f"{row['name']} in the strip of {name}" for name, strip in strips if overlap(box, strip)]
    report("spare face strips", not problems and strips,
           f"{len(problems)} spares within {depth} um of the face of {len(strips)} SRAMs; {'; '.join(problems[:4])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--spare-plan", help="spare plan (TOML), checked with --spare-map")
    parser.add_argument("--spare-map", help="spare map (CSV) of the layout")
    parser.add_argument("--spare-anchors", help="layout (DEF) on which the spare groups were planned, the checked one when left out")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="frozen", help="outline targets of the release")
    args = parser.parse_args()
    outline = OUTLINES[args.outline]
    if (args.spare_plan is None) != (args.spare_map is None):
        parser.error("--spare-plan and --spare-map go together")

    # Read the layout, the views and the settings
    print(f"check_floorplan: reading {args.def_file}")
    try:
        settings = read_settings(args.config)
        masters = read_lef(args.lef)
        layout = read_def(args.def_file)
        anchor_layout = read_def(args.spare_anchors) if args.spare_anchors else layout
        plan = json.loads(Path(args.plan).read_text())
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"check_floorplan: FAIL: cannot read the inputs: {error}")
        return 1
    components = layout["components"]
    pins = layout["pins"]

    # Leave out the fill of a finished layout, which counts as no cell area
    fill = [name for name, item in components.items() if FILL.search(item["master"])]
    for name in fill:
        del components[name]
    if fill:
        print(f"check_floorplan: {len(fill)} fill cells left out")
    nets = layout["nets"]
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        print(f"check_floorplan: FAIL: no LEF for {', '.join(unknown[:5])}")
        return 1

    # Read the spare plan and map
    spares = None
    if args.spare_plan:
        print(f"check_floorplan: reading {args.spare_plan} and {args.spare_map}")
        try:
            spares = read_spares(args.spare_plan, args.spare_map, masters)
        except (OSError, ValueError, KeyError, ImportError) as error:
            print(f"check_floorplan: FAIL: cannot read the spare plan and map: {error}")
            return 1

    def setting(name):
        if name not in settings:
            raise KeyError(f"setting {name} missing from {args.config}")
        return settings[name]

    # Every instance placed
    unplaced = sorted(name for name, item in components.items() if item["x"] is None)
    report("placed", not unplaced, f"{len(components) - len(unplaced)} of {len(components)} instances placed")

    # Settings against the targets
    layers = (setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER"))
    report("routing layers", layers == (TARGETS["signal_layers"][0], TARGETS["signal_layers"][-1]),
           f"signals on {layers[0]} to {layers[1]}")
    if "core_utilization_setting" in outline:
        report("utilization setting", float(setting("CORE_UTILIZATION")) == outline["core_utilization_setting"],
               f"CORE_UTILIZATION {setting('CORE_UTILIZATION')}")
    if "frozen_core" in outline:
        report("core setting", setting("FROZEN_CORE").split() == outline["frozen_core"].split(),
               f"FROZEN_CORE {setting('FROZEN_CORE')}, want {outline['frozen_core']}")
    report("aspect setting", math.isclose(1 / float(setting("CORE_ASPECT_RATIO")), TARGETS["aspect"]),
           f"CORE_ASPECT_RATIO {setting('CORE_ASPECT_RATIO')}")

    # Outline and utilization
    die = layout["die"]
    core = [min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + 2.72]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if "frozen_core" in outline:
        want = [float(value) for value in outline["frozen_core"].split()]
        report("outline", abs(core_width - want[0]) < 0.01 and abs(core_height - want[1]) < 0.01,
               f"core {core_width:.2f} x {core_height:.2f} um, the largest on the site and row grid in the slot")
    else:
        report("outline", abs(core_width / core_height - TARGETS["aspect"]) < 0.01,
               f"core {core_width:.2f} x {core_height:.2f} um, ratio {core_width / core_height:.3f}")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report("die outline", abs(die_width - TARGETS["aspect"] * die_height) < 0.5 / layout["units"],
           f"die {die_width:.3f} x {die_height:.3f} um, ratio {die_width / die_height:.5f}")
    low, high = outline["die_area_um2"]
    report("die area", low <= die_width * die_height <= high,
           f"{die_width * die_height:,.0f} um2, within {low:,.0f} to {high:,.0f} um2")
    start = 100 * (plan["macro_area_um2"] + plan["cell_area_um2"] + plan["scan_swap_um2"]) / (core_width * core_height)
    report("starting utilization", abs(start - outline["start_pct"]) <= 0.5,
           f"{start:.2f}% of macros, synthesized cells and scan swap over the core (target {outline['start_pct']}%)")
    cell_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
                    for item in components.values() if not TAP.search(item["master"]))
    placed = 100 * cell_area / (core_width * core_height)
    report("placed utilization", placed <= outline["placed_pct"],
           f"{placed:.2f}% without taps (limit {outline['placed_pct']:.0f}%)")

    # SRAM rows
    srams = {name: item for name, item in components.items() if item["master"] == SRAM}
    width, height = masters[SRAM]["size"]
    rows_by_lane = defaultdict(list)
    named = True
    for name, item in srams.items():
        lane = re.search(r"lane_?([01])", name)
        role = re.search(r"(cfg|phase|freq|prev|integ)", name)
        if not lane or not role:
            named = False
            continue
        item["box"] = [item["x"], item["y"], item["x"] + width, item["y"] + height]
        rows_by_lane[int(lane.group(1))].append((item["x"], role.group(1), name, item))
    report("SRAM count", len(srams) == 10 and named, f"{len(srams)} SRAMs found by master, each naming a lane and role")
    def_orient = {"R0": "N", "MX": "FS"}
    expected = dict(enumerate(def_orient[orient] for orient in setting("MACRO_ORIENT").split()))
    for lane, members in sorted(rows_by_lane.items()):
        members.sort()
        order = [role for _, role, _, _ in members]
        orients = {item["orient"] for _, _, _, item in members}
        report(f"lane {lane} SRAM order", order == ROLES, " ".join(order))
        report(f"lane {lane} SRAM orientation", orients == {expected[lane]}, f"{' '.join(sorted(orients))}, want {expected[lane]}")
        ys = {round(item["y"], 3) for _, _, _, item in members}
        report(f"lane {lane} SRAM row", len(ys) == 1, f"y {' '.join(f'{y:.2f}' for y in sorted(ys))}")
        first = members[0][3]
        report(f"lane {lane} row start", abs(first["x"] - core[0] - float(setting("MACRO_ROW_START"))) < 1.0,
               f"{first['x'] - core[0]:.2f} um from the core's west edge")
        gaps = [right[3]["x"] - (left[3]["x"] + width) for left, right in zip(members, members[1:])]
        report(f"lane {lane} gaps", all(abs(gap - float(setting("MACRO_GAP"))) < 1.0 for gap in gaps),
               " ".join(f"{gap:.2f}" for gap in gaps))
        top = first["y"] + height
        remainder = (top - float(setting("MACRO_TOP_OFFSET"))) / float(setting("MACRO_TOP_PITCH"))
        report(f"lane {lane} top edge", abs(remainder - round(remainder)) * float(setting("MACRO_TOP_PITCH")) < 0.01,
               f"top edge at y {top:.2f}")
        channel = core[3] - top if lane == 0 else first["y"] - core[1]
        report(f"lane {lane} channel", channel >= max(14.0, float(setting("MACRO_CHANNEL"))),
               f"{channel:.2f} um to the core edge (rows under 14 um get no taps)")
    if len(rows_by_lane) == 2 and rows_by_lane[0] and rows_by_lane[1]:
        report("lane rows", rows_by_lane[0][0][3]["y"] > rows_by_lane[1][0][3]["y"], "lane 0 north of lane 1")

    # Keep-outs in the gaps
    halo = float(setting("MACRO_HALO"))
    gaps = []
    for lane, members in rows_by_lane.items():
        for left, right in zip(members, members[1:]):
            box = left[3]["box"]
            gaps.append((lane, [box[2], box[1], right[3]["box"][0], box[3]]))
    covered = 0
    for lane, gap in gaps:
        mouth = [gap[0], gap[1] - 1, gap[2], gap[3] + 1]
        if any(soft and blockage[0] <= gap[0] + 0.01 and blockage[2] >= gap[2] - 0.01
               and blockage[1] <= mouth[1] and blockage[3] >= mouth[3] for blockage, soft in layout["blockages"]):
            covered += 1
    report("gap blockages", covered == len(gaps) == 8, f"{covered} of {len(gaps)} gaps and mouths under a soft blockage")
    in_gaps = []
    under_macros = []
    for name, item in components.items():
        master = masters[item["master"]]
        if master["class"] == "BLOCK" or item["x"] is None:
            continue
        box = [item["x"], item["y"], item["x"] + master["size"][0], item["y"] + master["size"][1]]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if any(overlap(box, [sram["box"][0] - halo, sram["box"][1] - halo, sram["box"][2] + halo, sram["box"][3] + halo])
               for sram in srams.values() if "box" in sram):
            under_macros.append(name)
        if not TAP.search(item["master"]) and not name.startswith("sram_") and any(
                gap[0] <= centre[0] <= gap[2] and gap[1] <= centre[1] <= gap[3] for _, gap in gaps):
            in_gaps.append(master["size"][0] * master["size"][1])
    report("macro halo", not under_macros, f"{len(under_macros)} cells within {halo} um of an SRAM {' '.join(under_macros[:3])}")
    gap_area = sum((gap[2] - gap[0]) * (gap[3] - gap[1]) for _, gap in gaps)
    gap_density = 100 * sum(in_gaps) / gap_area if gap_area else 100.0
    report("gap cells", gap_density <= 5.0,
           f"{len(in_gaps)} cells other than SRAM drivers and taps fill {gap_density:.2f}% of the gaps (limit 5%)")

    # Address and mask drivers
    reach = float(setting("SRAM_DRIVER_REACH"))
    pin_nets = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            pin_nets[(instance, pin)] = net
    driven = constant = 0
    misses = []
    for name, item in srams.items():
        for pin, (direction, centre) in masters[SRAM]["pins"].items():
            if not re.match(r"(addr0|addr1|wmask0)\[", pin):
                continue
            net = pin_nets.get((name, pin))
            if net is None:
                continue
            terminals = nets[net]
            drivers = [(instance, term) for instance, term in terminals
                       if instance in components and masters[components[instance]["master"]]["pins"].get(term, ("",))[0] == "OUTPUT"]
            if drivers and "conb" in components[drivers[0][0]]["master"]:
                constant += 1
                continue
            x = item["x"] + centre[0]
            y = item["y"] + (height - centre[1] if item["orient"] == "FS" else centre[1])
            if len(drivers) != 1 or components[drivers[0][0]]["master"] not in STRONG_INVERTERS or len(terminals) != 2:
                misses.append(f"{name}/{pin} not driven by a strong inverter alone")
                continue
            driver = components[drivers[0][0]]
            size = masters[driver["master"]]["size"]
            distance = math.hypot(driver["x"] + size[0] / 2 - x, driver["y"] + size[1] / 2 - y)
            if distance > reach:
                misses.append(f"{name}/{pin} driver {distance:.1f} um away")
            else:
                driven += 1
    report("SRAM pin drivers", not misses and driven > 0,
           f"{driven} pins with a strong inverter within {reach:.0f} um, {constant} constant; {'; '.join(misses[:3])}")

    # Pin edges and layers
    row_west = min((item["x"] for item in srams.values()), default=0.0)
    centre_x = (die[0] + die[2]) / 2
    south_gaps = [gap for lane, gap in gaps if lane == 1]
    clock_gap = min(south_gaps, key=lambda gap: abs((gap[0] + gap[2]) / 2 - centre_x)) if south_gaps else None
    wrong = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {TARGETS["supply_layer"]}:
                wrong.append(f"{name} on {' '.join(sorted(set(pin['layers'])))}")
            continue
        if not pin["layers"] or pin["layers"][0] not in TARGETS["signal_layers"] or pin["x"] is None:
            wrong.append(f"{name} on {pin['layers']}")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith(("ch0_", "ch1_")):
            good = abs(pin["x"] - die[0]) < 1.0
        elif base.startswith(("dm0_", "dm1_")):
            good = abs(pin["x"] - die[2]) < 1.0
        elif base == "clk":
            good = abs(pin["y"] - die[1]) < 1.0 and clock_gap is not None and clock_gap[0] <= pin["x"] <= clock_gap[2]
        else:
            good = abs(pin["y"] - die[1]) < 1.0 and pin["x"] < row_west
        if not good:
            wrong.append(f"{name} at {pin['x']:.1f} {pin['y']:.1f}")
    report("pin sides", not wrong, f"{len(pins)} pins; {'; '.join(wrong[:4])}")

    # Straps over every region with rows
    regions = {"west strip": [core[0], core[1], row_west - halo, core[3]],
               "east strip": [max(item["box"][2] for item in srams.values() if "box" in item) + halo, core[1], core[2], core[3]]}
    if len(rows_by_lane) == 2:
        north = rows_by_lane[0][0][3]["box"]
        south = rows_by_lane[1][0][3]["box"]
        regions["band"] = [row_west, south[3] + halo, regions["east strip"][0], north[1] - halo]
        regions["north channel"] = [row_west, north[3] + halo, regions["east strip"][0], core[3]]
        regions["south channel"] = [row_west, core[1], regions["east strip"][0], south[1] - halo]
    for lane, gap in gaps:
        regions[f"gap {lane}.{int(gap[0])}"] = [gap[0] + halo, gap[1], gap[2] - halo, gap[3]]
    bare = []
    for region, box in regions.items():
        for net in ("VDD", "VSS"):
            if not any(strap[0] == net and strap[1] == "met4" and box[0] <= strap[2] <= box[2]
                       and min(strap[3], strap[5]) < box[3] and max(strap[3], strap[5]) > box[1]
                       for strap in layout["straps"]):
                bare.append(f"{region} has no {net}")
    report("met4 straps", not bare, f"{len(regions)} regions with rows; {'; '.join(bare[:4])}")
    met5 = [strap for strap in layout["straps"] if strap[1] == "met5"]
    spanning = {net for net, _, x1, _, x2, _ in met5 if min(x1, x2) <= core[0] + 1 and max(x1, x2) >= core[2] - 1}
    crossed = all(any(strap[0] == net and sram["box"][1] < strap[3] < sram["box"][3] for strap in met5)
                  for sram in srams.values() if "box" in sram for net in ("VDD", "VSS"))
    report("met5 straps", spanning == {"VDD", "VSS"} and crossed, "both nets span the block and cross every SRAM")

    # Taps within reach
    taps = defaultdict(list)
    for item in components.values():
        if TAP.search(item["master"]) and item["y"] is not None:
            taps[round(item["y"], 2)].append(item["x"] + masters[item["master"]]["size"][0] / 2)
    for row in taps.values():
        row.sort()
    far = 0
    checked = 0
    for item in components.values():
        master = masters[item["master"]]
        if master["class"] == "BLOCK" or TAP.search(item["master"]) or item["y"] is None:
            continue
        checked += 1
        centre = item["x"] + master["size"][0] / 2
        nearest = float("inf")
        for row_y in (item["y"] - 2.72, item["y"], item["y"] + 2.72):
            row = taps.get(round(row_y, 2), [])
            index = bisect.bisect_left(row, centre)
            nearest = min([nearest] + [abs(row[i] - centre) for i in (index - 1, index) if 0 <= i < len(row)])
        far += nearest > TARGETS["tap_reach_um"]
    report("taps", far == 0, f"{far} of {checked} cells farther than {TARGETS['tap_reach_um']:.0f} um from a tap in their row or the rows beside it")

    # Scan flops
    plain = [name for name, item in components.items() if PLAIN_FLOP.match(item["master"])]
    flops = {name for name, item in components.items() if SCAN_FLOP.match(item["master"])}
    report("flops swapped", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops {' '.join(plain[:3])}")

    # Leave the spare flops out of the scan checks
    # Their scan and clock pins are tied, so no chain or tree reaches them.
    # A used spare flop is held to the chains like any other.
    if spares:
        mapped_flops = {row["name"] for row in spares["rows"]
                        if spares["module"].FLOP.search(row["type"]) and not row["use"]}
        left_out = flops & mapped_flops
        flops -= left_out
        report("spare flops", left_out == mapped_flops,
               f"{len(left_out)} free spare flops of the map left out of the scan checks, "
               f"{len(mapped_flops - left_out)} mapped flops not scan flops of the layout")

    # Trace clocks back to ports
    drivers = {}
    loads = defaultdict(list)
    for net, terminals in nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif instance in components:
                direction = masters[components[instance]["master"]]["pins"].get(pin, ("INOUT",))[0]
                if direction == "OUTPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))

    def follow(net):
        """Loads of a net, through buffers and inverters, with the number of inversions on the way."""
        found = []
        fanouts = []
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            if current is None:
                continue
            sinks = loads.get(current, [])
            fanouts.append(len(sinks))
            for instance, pin in sinks:
                if instance != "PIN" and pin == "A":
                    master = components[instance]["master"]
                    if re.search(r"__(buf|clkbuf|bufbuf)_", master):
                        frontier.append((pin_nets.get((instance, "X")), parity))
                        continue
                    if re.search(r"__(inv|clkinv)_", master):
                        frontier.append((pin_nets.get((instance, "Y")), parity + 1))
                        continue
                found.append((instance, pin, parity % 2))
        return found, fanouts

    def source(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = components[driver[0]]["master"]
        match = CLOCK_PASS.search(master)
        if not match:
            return None
        upstream = pin_nets.get((driver[0], "CLK" if "lclkp" in match.group(1) else "A"))
        return source(upstream, depth + 1) if upstream else None

    domain = {}
    for name in flops:
        net = pin_nets.get((name, "CLK"))
        domain[name] = source(net) if net else None
    stray = sorted(name for name, clock in domain.items() if clock not in ("clk", "ring_clk"))
    report("flop clocks", not stray, f"{len(stray)} scan flops not on a rising edge of clk or ring_clk {' '.join(stray[:3])}")

    def first_stage(name):
        net = pin_nets.get((name, "D"))
        driver = drivers.get(net) if net else None
        if driver is None or driver[0] == "PIN":
            return True
        if "conb" in components[driver[0]]["master"]:
            return True
        return driver[0] in domain and domain[driver[0]] != domain[name]

    # Trace the chains
    chains = {}
    broken = []
    seen = set()
    for index in range(TARGETS["core_chains"] + TARGETS["ring_chains"]):
        net = pins.get(f"scan_in[{index}]", {}).get("net")
        members = []
        ends_at_port = False
        while net is not None:
            sinks, _ = follow(net)
            nexts = [(instance, parity) for instance, pin, parity in sinks if pin == "SCD" and instance in flops]
            if ("PIN", f"scan_out[{index}]", 0) in sinks:
                ends_at_port = True
                break
            if len(nexts) != 1 or nexts[0][1]:
                broken.append(f"chain {index} has {len(nexts)} successors after {len(members)} flops")
                break
            flop = nexts[0][0]
            if flop in seen:
                broken.append(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            members.append(flop)
            net = pin_nets.get((flop, "Q"))
        if not members or not ends_at_port:
            broken.append(f"chain {index} does not reach scan_out[{index}] ({len(members)} flops)")
        chains[index] = members
    report("chains stitched", not broken and len(seen) == len(flops),
           f"{len(chains)} chains hold {len(seen)} of {len(flops)} scan flops; {'; '.join(broken[:3])}")
    mixed = []
    for index, members in chains.items():
        clocks = {domain.get(flop) for flop in members}
        want = "ring_clk" if index >= TARGETS["core_chains"] else "clk"
        if clocks != {want}:
            mixed.append(f"chain {index} on {' '.join(sorted(str(clock) for clock in clocks))}")
        if members and first_stage(members[-1]):
            mixed.append(f"chain {index} ends on synchronizer first stage {members[-1]}")
    report("chain domains", not mixed,
           f"chains 0 to {TARGETS['core_chains'] - 1} on clk, the rest on ring_clk; {'; '.join(mixed[:3])}")
    lengths = [len(chains[index]) for index in range(TARGETS["core_chains"])]
    report("chain balance", lengths and max(lengths) - min(lengths) <= max(1, 0.01 * max(lengths)),
           f"clk chain lengths {' '.join(map(str, lengths))}")

    # Scan enable tree
    sinks, fanouts = follow(pins.get("scan_en", {}).get("net"))
    reached = {instance for instance, pin, parity in sinks if pin == "SCE" and parity == 0}
    inverted = {instance for instance, pin, parity in sinks if pin == "SCE" and parity == 1}
    limit = 2 * int(setting("SCAN_ENABLE_FANOUT"))

    # Count the register-group gates that scan_en opens apart
    gates = {instance for instance in reached - flops if "sdlclkp" in components[instance]["master"]}
    report("scan enable tree", reached - gates == flops and not inverted and max(fanouts, default=0) <= limit,
           f"{len(reached - gates)} of {len(flops)} SCE pins through {len(fanouts)} nets ({len(inverted)} inverted), "
           f"{len(gates)} clock gates, largest fanout {max(fanouts, default=0)} (limit {limit})")

    # Check the spare cells
    if spares:
        check_spares(spares, layout, masters, pin_nets, anchor_layout)

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed: {', '.join(failures)})"
          if failures else "check_floorplan: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
