#!/usr/bin/env python3
"""Placement picture with the spare cells marked"""

import argparse
import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef  # noqa: E402
from spare_plan import load_plan  # noqa: E402

# Colours of the picture: cells, SRAMs, die, the spare groups by kind, and the
# spares that a metal-only fix uses
COLOURS = {"cells": 0x505050, "srams": 0x8c8c8c, "die": 0xc8c8c8,
           "lock": 0xff3030, "dense": 0xffb000, "sparse": 0x30c8ff, "used": 0xffffff}
SPARE_MARK_UM = 6.0
USED_MARK_UM = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--plan", default="flow/spares.toml")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"spare_picture: reading {arguments.def_file}")
    layout_data = read_def(arguments.def_file)
    masters = read_lef(arguments.lef)
    with open(arguments.map) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    _, groups = load_plan(arguments.plan, masters)
    kinds = {group["name"]: group["kind"] for group in groups}
    spares = {row["name"]: "used" if row.get("use") else kinds[row["group"]] for row in rows}

    # Draw every placed instance as its outline box
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(COLOURS)}
    counts = {name: 0 for name in COLOURS}
    for name, component in layout_data["components"].items():
        if component["x"] is None or "__fill" in component["master"] or "__tap" in component["master"]:
            continue
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in spares:
            layer = spares[name]
            mark = USED_MARK_UM if layer == "used" else SPARE_MARK_UM
            box = db.DBox(component["x"] + width / 2 - mark / 2, component["y"] + height / 2 - mark / 2,
                          component["x"] + width / 2 + mark / 2, component["y"] + height / 2 + mark / 2)
        else:
            layer = "srams" if masters[component["master"]]["class"] == "BLOCK" else "cells"
            box = db.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height)
        top.shapes(layers[layer]).insert(box)
        counts[layer] += 1
    die = layout_data["die"]
    corners = [(die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3]), (die[0], die[1])]
    top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x, y) for x, y in corners], 4.0))
    print("spare_picture: " + ", ".join(f"{count} {name}" for name, count in counts.items() if name != "die"))

    # Draw the spares above the cells, filled in their kind's colour
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name in ["die", "cells", "srams", "dense", "sparse", "lock", "used"]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(name)}/0@1"
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    used = sum(kind == "used" for kind in spares.values())
    print(f"spare_picture: {len(spares)} spares marked in {arguments.out}, {used} of them used")


if __name__ == "__main__":
    main()
