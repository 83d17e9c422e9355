#!/usr/bin/env python3
"""Floorplan and pin plan"""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
ROLES = ["cfg", "phase", "freq", "prev", "integ"]
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}
FLOP = re.compile(r"^(sky130_fd_sc_hd__)(e?df\w+)$")


def setting(name, kind=float):
    if name not in os.environ:
        sys.exit(f"floorplan: setting {name} is not set (flow/config.mk)")
    return kind(os.environ[name])


def snap(value, pitch, offset=0.0, mode="nearest"):
    steps = (value - offset) / pitch
    nudge = {"nearest": 0.0, "down": 1e-9, "up": -1e-9}[mode]
    rounding = {"nearest": round, "down": math.floor, "up": math.ceil}[mode]
    return round(offset + rounding(steps + nudge) * pitch, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_netlist(path, top):
    """Ports of the top module and the leaf cells under it, counted through the hierarchy."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    modules = {}
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        children = Counter()
        for cell in re.finditer(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", body, re.S | re.M):
            if cell.group(1) not in ("module", "input", "output", "inout", "wire", "reg", "assign"):
                children[cell.group(1).lstrip("\\")] += 1
        modules[name] = children
        if name == top:
            for port in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
                direction, left, right, names = port.groups()
                for raw in names.split(","):
                    raw = raw.strip()
                    if not raw:
                        continue
                    if left is None:
                        ports[raw.lstrip("\\")] = direction
                    else:
                        low, high = sorted((int(left), int(right)))
                        for bit in range(low, high + 1):
                            ports[f"{raw}[{bit}]"] = direction
    if top not in modules:
        sys.exit(f"floorplan: module {top} not found in {path}")

    leaves = Counter()

    def expand(module, count):
        for child, number in modules[module].items():
            if child in modules:
                expand(child, count * number)
            else:
                leaves[child] += count * number

    expand(top, 1)
    return ports, leaves


def cell_area(area_file, leaves, sizes):
    """Standard-cell area from synthesis, with the scan twin in place of every flop."""
    netlist_area = sum(sizes[cell][0] * sizes[cell][1] * count for cell, count in leaves.items() if cell in sizes and cell != SRAM)
    missing = sorted(cell for cell in leaves if cell not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    report = json.loads(Path(area_file).read_text())
    reported = None
    for key in ("stdcell_area_um2", "cell_area_um2", "standard_cell_area_um2", "logic_area_um2"):
        if isinstance(report.get(key), (int, float)):
            reported = (key, float(report[key]))
            break
    if reported is None:
        sys.exit(f"floorplan: {area_file} has none of stdcell_area_um2, cell_area_um2, standard_cell_area_um2")
    key, area = reported
    if abs(area - netlist_area) > 0.02 * netlist_area:
        print(f"floorplan: warning: {key} {area:.0f} um2 differs from the netlist's {netlist_area:.0f} um2 by over 2%")
    swap = 0.0
    flops = 0
    for cell, count in leaves.items():
        match = FLOP.match(cell)
        if not match:
            continue
        twin = f"{match.group(1)}s{match.group(2)}"
        if twin not in sizes:
            sys.exit(f"floorplan: {cell} has no scan twin in the LEF")
        swap += count * (sizes[twin][0] - sizes[cell][0]) * sizes[cell][1]
        flops += count
    print(f"floorplan: cell area {area:.0f} um2 ({key}), {flops} flops to swap, +{swap:.0f} um2 for scan")
    return area, swap, flops


def spread(names, low, high, axis_offset, pitch):
    """Centres for the names, evenly spread between low and high and snapped to tracks."""
    if len(names) == 1:
        return [snap((low + high) / 2, pitch, axis_offset)]
    step = (high - low) / (len(names) - 1)
    if abs(step) < 2 * pitch:
        sys.exit(f"floorplan: {len(names)} pins do not fit between {low:.1f} and {high:.1f}")
    return [snap(low + index * step, pitch, axis_offset) for index in range(len(names))]


def bit_order(names):
    def key(name):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        return (match.group(1), -int(match.group(2))) if match else (name, 0)
    return sorted(names, key=key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--area", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="doppler_tracker")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    utilization = setting("CORE_UTILIZATION") / 100
    aspect = setting("CORE_ASPECT_RATIO")
    margin = setting("CORE_MARGIN")
    row_start = setting("MACRO_ROW_START")
    gap = setting("MACRO_GAP")
    channel = setting("MACRO_CHANNEL")
    halo = setting("MACRO_HALO")
    top_pitch = setting("MACRO_TOP_PITCH")
    top_offset = setting("MACRO_TOP_OFFSET")
    mouth = setting("GAP_MOUTH")
    orients = setting("MACRO_ORIENT", str).split()
    if len(orients) != 2 or not set(orients) <= {"R0", "MX"}:
        sys.exit(f"floorplan: MACRO_ORIENT must give R0 or MX for the north and the south row, not {orients}")

    # Read the netlist and the views
    print(f"floorplan: reading {args.netlist}")
    sizes = lef_sizes(args.lef)
    ports, leaves = read_netlist(args.netlist, args.top)
    if leaves[SRAM] != 10:
        sys.exit(f"floorplan: expected 10 {SRAM}, found {leaves[SRAM]}")
    sram_width, sram_height = sizes[SRAM]
    macro_area = 10 * sram_width * sram_height
    area, swap, flops = cell_area(args.area, leaves, sizes)

    # Size the core, or take the outline fixed at RTL freeze
    frozen = os.environ.get("FROZEN_CORE", "").split()
    if frozen:
        core_width, core_height = (float(value) for value in frozen)
        print(f"floorplan: core fixed at {core_width} x {core_height} um")
    else:
        core_area = (macro_area + area + swap) / utilization
        core_height = snap(math.sqrt(core_area * aspect), ROW_HEIGHT)
        core_width = snap(core_height / aspect, SITE_WIDTH)

    # Make the die twice as wide as tall, in whole micrometres, around the core
    # The core origin snaps to the site and row grid, so the east and north
    # margins differ from the west and south ones by up to a site and a row.
    die_height = math.ceil(max(core_height + 2 * margin, (core_width + 2 * margin) / 2) - 1e-6)
    die_width = 2 * die_height
    core_x = snap((die_width - core_width) / 2, SITE_WIDTH, mode="down")
    core_y = snap((die_height - core_height) / 2, ROW_HEIGHT)
    if min(core_x, core_y, die_width - core_x - core_width, die_height - core_y - core_height) < margin - ROW_HEIGHT:
        sys.exit(f"floorplan: core {core_width} x {core_height} um leaves a margin under {margin - ROW_HEIGHT:.2f} um")
    core = [core_x, core_y, round(core_x + core_width, 3), round(core_y + core_height, 3)]
    die = [0.0, 0.0, float(die_width), float(die_height)]
    start_utilization = (macro_area + area + swap) / (core_width * core_height)
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"utilization {100 * start_utilization:.1f}%")

    # Place the SRAM rows
    row_west = snap(core[0] + row_start, SITE_WIDTH)
    row_east = row_west + 5 * sram_width + 4 * gap
    east_strip = core[2] - row_east
    if east_strip < 2 * halo + 14:
        sys.exit(f"floorplan: SRAM rows overrun the core ({east_strip:.1f} um left on the east)")
    north_top = snap(core[3] - channel - top_offset, top_pitch, mode="down") + top_offset
    south_top = snap(core[1] + channel + sram_height - top_offset, top_pitch, mode="up") + top_offset
    north_y = round(north_top - sram_height, 3)
    south_y = round(south_top - sram_height, 3)
    band = [round(south_y + sram_height, 3), north_y]
    if band[1] - band[0] < 200:
        sys.exit(f"floorplan: logic band of {band[1] - band[0]:.1f} um is too narrow")
    macros = []
    for lane, (y, orient) in enumerate(zip([north_y, south_y], orients)):
        for index, role in enumerate(ROLES):
            x = snap(row_west + index * (sram_width + gap), SITE_WIDTH)
            macros.append({"lane": lane, "role": role, "x": x, "y": y, "orient": orient,
                           "box": [x, y, round(x + sram_width, 3), round(y + sram_height, 3)]})
    print(f"floorplan: SRAM rows from x {row_west:.2f}, north at y {north_y:.2f} ({orients[0]}), "
          f"south at y {south_y:.2f} ({orients[1]}), "
          f"band {band[0]:.2f} to {band[1]:.2f}")

    # Mark gaps and their mouths
    gaps = []
    blockages = []
    for lane in (0, 1):
        row = [macro for macro in macros if macro["lane"] == lane]
        for west, east in zip(row, row[1:]):
            box = [west["box"][2], west["box"][1], east["box"][0], west["box"][3]]
            gaps.append({"lane": lane, "box": box})
            if lane == 0:
                blockage = [box[0], box[1] - mouth, box[2], core[3]]
            else:
                blockage = [box[0], core[1], box[2], box[3] + mouth]
            blockages.append(blockage)

    # Mark the strips along the pin faces
    faces = []
    face_depth = setting("FACE_DEPTH")
    for macro in macros:
        box = macro["box"]
        if macro["lane"] == 0:
            faces.append([box[0], round(box[1] - face_depth, 3), box[2], box[1]])
        else:
            faces.append([box[0], box[3], box[2], round(box[3] + face_depth, 3)])

    # Mark the channels between the rows and the core edge
    # Only a screen below 100% is written, so that layouts without one keep
    # their floorplan stage as it was.
    channels = []
    channel_density = setting("CHANNEL_DENSITY")
    if channel_density < 100:
        row_east = max(macro["box"][2] for macro in macros)
        channels = [[row_west, round(north_y + sram_height, 3), row_east, core[3]], [row_west, core[1], row_east, south_y]]

    # Choose the clock gap
    centre = (die[0] + die[2]) / 2
    south_gaps = [gap_entry["box"] for gap_entry in gaps if gap_entry["lane"] == 1]
    clock_gap = min(south_gaps, key=lambda box: abs((box[0] + box[2]) / 2 - centre))

    # Assign pins to edges
    groups = {"west_lane0": [], "west_lane1": [], "east_lane0": [], "east_lane1": [], "south": [], "clock": []}
    for name in ports:
        base = re.sub(r"\[\d+\]$", "", name)
        if base == "clk":
            groups["clock"].append(name)
        elif re.match(r"ch[01]_", base):
            groups[f"west_lane{base[2]}"].append(name)
        elif re.match(r"dm[01]_", base):
            groups[f"east_lane{base[2]}"].append(name)
        elif re.match(r"(ring_|rst_n$|scan_|test_mode$)", base):
            groups["south"].append(name)
        else:
            sys.exit(f"floorplan: port {name} has no edge")

    pins = []
    band_quarter = (band[1] - band[0]) / 4
    for side, layer, x in (("west", "met3", die[0]), ("east", "met3", die[2])):
        for lane, middle in ((0, band[1] - band_quarter), (1, band[0] + band_quarter)):
            names = bit_order(groups[f"{side}_lane{lane}"])
            order = [name for name in names if "valid" in name] + [name for name in names if "valid" not in name]
            span = min(band_quarter * 1.6, 4.0 * len(order))
            offset, pitch = TRACKS[layer]
            for name, y in zip(order, spread(order, middle + span / 2, middle - span / 2, offset, pitch)):
                pins.append({"name": name, "side": side, "layer": layer, "x": x, "y": y})

    south = bit_order(groups["south"])
    ring = [name for name in south if name.startswith("ring_") and "clk" not in name and "rst" not in name]
    control = [name for name in ("ring_clk", "ring_rst_n", "rst_n", "test_mode", "scan_en") if name in south]
    scan = []
    for chain in range(8):
        scan += [name for name in (f"scan_in[{chain}]", f"scan_out[{chain}]") if name in south]
    order = ring + control + scan
    leftover = sorted(set(south) - set(order))
    if leftover:
        sys.exit(f"floorplan: south ports without a place: {', '.join(leftover)}")
    offset, pitch = TRACKS["met2"]
    for name, x in zip(order, spread(order, core[0] + 20, row_west - 20, offset, pitch)):
        pins.append({"name": name, "side": "south", "layer": "met2", "x": x, "y": die[1]})
    for name in groups["clock"]:
        x = snap((clock_gap[0] + clock_gap[2]) / 2, pitch, offset)
        pins.append({"name": name, "side": "south", "layer": "met2", "x": x, "y": die[1]})

    # Write the plan
    plan = {
        "die": die, "core": core, "utilization_pct": round(100 * start_utilization, 2),
        "macro_area_um2": round(macro_area, 1), "cell_area_um2": round(area, 1), "scan_swap_um2": round(swap, 1),
        "flops": flops, "band": band, "row_west": row_west, "clock_gap": clock_gap,
        "macros": macros, "gaps": gaps, "blockages": blockages, "faces": faces, "channels": channels, "pins": pins,
    }
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    lines = [
        "# Floorplan plan",
        f"set die_area {{{' '.join(f'{value:.3f}' for value in die)}}}",
        f"set core_area {{{' '.join(f'{value:.3f}' for value in core)}}}",
        "set macro_places {",
    ]
    lines += [f"  {{{macro['lane']} {macro['role']} {macro['x']:.3f} {macro['y']:.3f} {macro['orient']}}}" for macro in macros]
    lines += ["}", "set gap_boxes {"]
    lines += [f"  {{{' '.join(f'{value:.3f}' for value in box)}}}" for box in blockages]
    lines += ["}", "set face_boxes {"]
    lines += [f"  {{{' '.join(f'{value:.3f}' for value in box)}}}" for box in faces]
    if channels:
        lines += ["}", "set channel_boxes {"]
        lines += [f"  {{{' '.join(f'{value:.3f}' for value in box)}}}" for box in channels]
    lines += ["}", "set pin_places {"]
    lines += [f"  {{{pin['name']} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}}}" for pin in pins]
    lines += ["}"]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"floorplan: {len(pins)} pins, {len(blockages)} gap blockages, plan in {args.json}")


if __name__ == "__main__":
    main()
