#!/usr/bin/env python3
"""Spare cell plan"""

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import read_def, read_lef  # noqa: E402

LIBRARY = "sky130_fd_sc_hd__"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
FLOP = re.compile(r"__s?e?df")
MAP_FIELDS = ["name", "type", "group", "x_um", "y_um", "orient"]


def signal_inputs(masters, master):
    return [pin for pin, (direction, _) in masters[master]["pins"].items()
            if direction == "INPUT" and pin not in ("VPWR", "VGND", "VPB", "VNB")]


def load_plan(path, masters):
    """Groups of the plan, each with its cells, tie cells and anchor rule."""
    plan = tomllib.loads(Path(path).read_text())
    groups = [dict(group) for group in plan["group"]]
    grid = plan["grid"]
    for column in range(grid["columns"]):
        for row in range(grid["rows"]):
            groups.append({"name": f"grid_{column}_{row}", "kind": grid["kind"], "column": column, "row": row})
    for group in groups:
        kind = plan["kind"][group["kind"]]
        cells = {LIBRARY + short: count for short, count in kind["cells"].items()}
        inputs = sum(count * len(signal_inputs(masters, master)) for master, count in cells.items())
        group["cells"] = cells
        group["ties"] = math.ceil(inputs / plan["tie_fanout"])
        group["radius_um"] = kind["radius_um"]
    return plan, groups


def band(layout):
    """Logic band between the two SRAM rows, and the core's extent."""
    die_middle = (layout["die"][1] + layout["die"][3]) / 2
    south_tops = []
    north_bottoms = []
    for component in layout["components"].values():
        if component["master"] != SRAM:
            continue
        if component["y"] < die_middle:
            south_tops.append(component["y"] + layout["sram_height"])
        else:
            north_bottoms.append(component["y"])
    rows = layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + 2.72)
    return max(south_tops), min(north_bottoms), core


def region_registers(layout, prefixes):
    """Places of the flops whose names begin with one of the prefixes."""
    return [(component["x"], component["y"]) for name, component in layout["components"].items()
            if name.startswith(tuple(prefixes)) and FLOP.search(component["master"]) and component["x"] is not None]


def anchors(plan, groups, layout):
    """Centre of each group, kept clear of the strips along the SRAM faces."""
    low, high, core = band(layout)
    margin = plan["face_depth"]
    result = {}
    for group in groups:
        if "registers" in group:
            points = region_registers(layout, group["registers"])
            if not points:
                raise ValueError(f"group {group['name']}: no register matches {group['registers']}")
            # Take the register nearest to the centre of the region's registers
            # A unit's registers can lie in several clusters, so the centre
            # itself may have no register near it.
            middle_x = sum(point[0] for point in points) / len(points)
            middle_y = sum(point[1] for point in points) / len(points)
            x, y = min(points, key=lambda point: abs(point[0] - middle_x) + abs(point[1] - middle_y))
        else:
            width = core[2] - core[0]
            x = core[0] + (group["column"] + 0.5) * width / plan["grid"]["columns"]
            y = low + (group["row"] + 0.5) * (high - low) / plan["grid"]["rows"]
        clear = margin + group["radius_um"]
        y = min(max(y, low + clear), high - clear)
        x = min(max(x, core[0] + group["radius_um"]), core[2] - group["radius_um"])
        result[group["name"]] = (round(x, 2), round(y, 2))
    return result


def spare_names(plan, group):
    """Names of a group's cells and tie cells, in a fixed order."""
    names = []
    for master, count in sorted(group["cells"].items()):
        short = master[len(LIBRARY):]
        for index in range(count):
            names.append((f"{plan['prefix']}{group['name']}_{short}_{index}", master))
    ties = [(f"{plan['prefix']}{group['name']}_tie_{index}", plan["tie"]) for index in range(group["ties"])]
    return names, ties


def read_leakage(path):
    """Leakage of each cell in a Liberty file, in its own unit."""
    leakage = {}
    name = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*cell_leakage_power\s*:\s*(\S+);", line)
        if match and name:
            leakage[name] = float(match.group(1))
    return leakage


def read_tables(path, cells):
    """Delay and transition tables of each output arc of the given cells."""
    text = Path(path).read_text()
    arcs = {}
    for cell in cells:
        start = text.find(f'cell ("{cell}")')
        if start < 0:
            raise ValueError(f"{path} has no cell {cell}")
        end = text.find("\n    cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        tables = []
        for kind, index_1, index_2, values in re.findall(
                r'(cell_rise|cell_fall|rise_transition|fall_transition)\s*\("[^"]*"\)\s*\{\s*'
                r'index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);', body, re.S):
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
            tables.append((kind, [float(value) for value in index_1.split(",")],
                           [float(value) for value in index_2.split(",")], rows))
        arcs[cell] = tables
    return arcs


def drive_figures(tables, input_slew, max_transition):
    """Worst drive resistance (kOhm) and the load (pF) at which the output edge reaches the limit."""
    resistance = 0.0
    limit_load = None
    for kind, slews, loads, rows in tables:
        row = min(range(len(slews)), key=lambda index: abs(slews[index] - input_slew))
        values = rows[row]
        if kind.startswith("cell"):
            resistance = max(resistance, (values[4] - values[3]) / (loads[4] - loads[3]))
            continue
        for index in range(1, len(loads)):
            if values[index] >= max_transition:
                share = (max_transition - values[index - 1]) / (values[index] - values[index - 1])
                load = loads[index - 1] + share * (loads[index] - loads[index - 1])
                limit_load = load if limit_load is None else min(limit_load, load)
                break
    return resistance, limit_load


def load_layout(def_file, lefs):
    layout = read_def(def_file)
    masters = read_lef(lefs)
    layout["sram_height"] = masters[SRAM]["size"][1]
    return layout, masters


def write_tcl(plan, groups, centres, masters, path):
    """Cells to create, with each spare input on an output of a tie cell of its group."""
    lines = ["# Spare cells, generated by flow/spare_plan.py from flow/spares.toml; do not edit", ""]
    for group in groups:
        cells, ties = spare_names(plan, group)
        x, y = centres[group["name"]]
        lines.append(f"# Group {group['name']}, {len(cells)} cells and {len(ties)} tie cells at ({x}, {y}) um")
        for name, master in ties:
            lines.append(f"spare_tie {name} {master} {x} {y}")
        for name, master in cells:
            lines.append(f"spare_cell {name} {master} {x} {y} {group['name']}")

        # Deal the inputs round the tie outputs, low ones first
        # The inputs of one cell then sit on different nets. With every input
        # of a full adder or xor on one net, the router put contacts of that
        # net on neighbouring pins closer than the contact spacing (run r14).
        outputs = [(tie, "LO") for tie, _ in ties] + [(tie, "HI") for tie, _ in ties]
        pins = [(name, pin) for name, master in cells for pin in signal_inputs(masters, master)]
        for index, (name, pin) in enumerate(pins):
            tie, output = outputs[index % len(outputs)]
            lines.append(f"spare_tie_input {name} {pin} {tie} {output}")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_map(plan, groups, layout, path):
    """Each spare cell of the layout with its type, group and place."""
    rows = []
    for group in groups:
        cells, ties = spare_names(plan, group)
        for name, master in cells + ties:
            component = layout["components"].get(name)
            if component is None or component["x"] is None:
                raise ValueError(f"spare {name} of group {group['name']} is not placed in the layout")
            if component["master"] != master:
                raise ValueError(f"spare {name} is {component['master']}, but the plan has {master}")
            rows.append({"name": name, "type": master, "group": group["name"],
                         "x_um": f"{component['x']:.3f}", "y_um": f"{component['y']:.3f}",
                         "orient": component["orient"]})
    with open(path, "w", newline="") as handle:
        handle.write("# Spare cells of the layout, generated by flow/spare_plan.py map; do not edit\n")
        writer = csv.DictWriter(handle, fieldnames=MAP_FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["place", "map", "summary", "drives"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", default="flow/spares.toml")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", help="Liberty file for the leakage of the summary")
    parser.add_argument("--wire-ff-per-um", type=float, default=0.18)
    parser.add_argument("--input-slew", type=float, default=0.224)
    parser.add_argument("--max-transition", type=float, default=0.75)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    layout, masters = load_layout(arguments.def_file, arguments.lef)
    plan, groups = load_plan(arguments.plan, masters)

    # Plan the groups on the start layout
    if arguments.action == "place":
        centres = anchors(plan, groups, layout)
        write_tcl(plan, groups, centres, masters, arguments.out)
        cells = sum(sum(group["cells"].values()) for group in groups)
        ties = sum(group["ties"] for group in groups)
        print(f"spare_plan: {len(groups)} groups, {cells} cells and {ties} tie cells written to {arguments.out}")

    # Map the spares of the finished layout
    elif arguments.action == "map":
        rows = write_map(plan, groups, layout, arguments.out)
        print(f"spare_plan: {len(rows)} spare cells mapped to {arguments.out}")

    # Drive of each spare type and of the weakest register at the Liberty's corner
    # The reach is the wire that brings the output edge to the transition limit.
    elif arguments.action == "drives":
        types = sorted({master for group in groups for master in group["cells"]} | {LIBRARY + "sdfxtp_1"})
        arcs = read_tables(arguments.liberty, types)
        print(f"spare_plan: input transition {arguments.input_slew} ns, limit {arguments.max_transition} ns, "
              f"wire {arguments.wire_ff_per_um} fF/um, from {arguments.liberty}")
        for master in types:
            resistance, load = drive_figures(arcs[master], arguments.input_slew, arguments.max_transition)
            reach = load * 1000 / arguments.wire_ff_per_um
            print(f"spare_plan: {master[len(LIBRARY):]:10s} {resistance:5.1f} kOhm, "
                  f"{resistance * arguments.wire_ff_per_um:4.2f} ps/um, limit at {load * 1000:5.1f} fF, "
                  f"{reach:5.0f} um of wire")

    # Count the set and its area
    else:
        total = {}
        for group in groups:
            cells, ties = spare_names(plan, group)
            for _, master in cells + ties:
                total[master] = total.get(master, 0) + 1
        leakage = read_leakage(arguments.liberty) if arguments.liberty else {}
        area = 0.0
        power = 0.0
        for master, count in sorted(total.items()):
            width, height = masters[master]["size"]
            area += count * width * height
            power += count * leakage.get(master, 0.0)
            print(f"spare_plan: {master} {count} cells, {count * width * height:.1f} um2")
        print(f"spare_plan: {len(groups)} groups, {sum(total.values())} cells, {area:.1f} um2")

        # Share of the start layout's cells
        # Fill, taps and the SRAMs are left out of the cell area.
        start_area = 0.0
        start_power = 0.0
        for component in layout["components"].values():
            master = component["master"]
            if master == SRAM or re.search(r"__(fill|tap)", master):
                continue
            width, height = masters[master]["size"]
            start_area += width * height
            start_power += leakage.get(master, 0.0)
        print(f"spare_plan: {100 * area / start_area:.2f}% of the start layout's {start_area:.0f} um2 of cells")
        if leakage:
            print(f"spare_plan: leakage {power:.1f} nW, {100 * power / start_power:.2f}% of the start layout's "
                  f"{start_power:.0f} nW in {arguments.liberty}")


if __name__ == "__main__":
    main()
