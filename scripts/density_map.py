#!/usr/bin/env python3
# Local cell density by floorplan region

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import lef_sizes  # noqa: E402

TAP = re.compile(r"__tap")


def read_components(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit(f"density_map: FAIL: no COMPONENTS in {path}")
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(0), re.M | re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            components.append((match.group(1), match.group(2), int(place.group(1)) / units, int(place.group(2)) / units))
    return components


def main():
    parser = argparse.ArgumentParser(description="Cell density in square bins, by region of the floorplan plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", type=float, default=50.0, help="bin edge in um")
    parser.add_argument("--taps", action="store_true", help="count tap cells too")
    args = parser.parse_args()

    # Read the plan, views and placement
    print(f"density_map: reading {args.def_file}", flush=True)
    plan = json.loads(Path(args.plan).read_text())
    sizes = lef_sizes(args.lef)
    components = read_components(args.def_file)
    core = plan["core"]
    band = plan["band"]
    macros = [macro["box"] for macro in plan["macros"]]
    row_west = min(box[0] for box in macros)

    # Sum cell area into bins
    area = defaultdict(float)
    missing = set()
    for name, master, x, y in components:
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith("sky130_sram") or (TAP.search(master) and not args.taps) or "__fill" in master:
            continue
        width, height = sizes[master]
        area[(int((x + width / 2 - core[0]) // args.bin), int((y + height / 2 - core[1]) // args.bin))] += width * height
    if missing:
        sys.exit(f"density_map: FAIL: no LEF size for {', '.join(sorted(missing)[:5])}")

    # Free area of each bin, macros taken out
    def free_area(column, row):
        box = [core[0] + column * args.bin, core[1] + row * args.bin,
               min(core[0] + (column + 1) * args.bin, core[2]), min(core[1] + (row + 1) * args.bin, core[3])]
        free = (box[2] - box[0]) * (box[3] - box[1])
        for macro in macros:
            dx = min(box[2], macro[2]) - max(box[0], macro[0])
            dy = min(box[3], macro[3]) - max(box[1], macro[1])
            if dx > 0 and dy > 0:
                free -= dx * dy
        return free, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def region(point):
        x, y = point
        if x < row_west:
            return "west strip"
        if band[0] <= y <= band[1]:
            return "band"
        if y > band[1]:
            return "north row and channel"
        return "south row and channel"

    # Report by region
    columns = int((core[2] - core[0]) // args.bin) + 1
    rows = int((core[3] - core[1]) // args.bin) + 1
    regions = defaultdict(list)
    for column in range(columns):
        for row in range(rows):
            free, centre = free_area(column, row)
            if free < 0.25 * args.bin * args.bin:
                continue
            regions[region(centre)].append((area[(column, row)] / free, centre))
    print(f"density_map: {args.bin:.0f} um bins, {'with' if args.taps else 'without'} taps")
    for name in ("west strip", "band", "north row and channel", "south row and channel"):
        values = sorted(regions[name], reverse=True)
        if not values:
            continue
        densities = [value for value, _ in values]
        mean = sum(densities) / len(densities)
        share = sum(value > 0.7 for value in densities) / len(densities)
        print(f"density_map: {name}: {len(densities)} bins, mean {100 * mean:.1f}%, 95th percentile "
              f"{100 * densities[len(densities) // 20]:.1f}%, highest {100 * densities[0]:.1f}% at "
              f"({values[0][1][0]:.0f}, {values[0][1][1]:.0f}) um, {100 * share:.1f}% of bins above 70%")


if __name__ == "__main__":
    main()
