#!/usr/bin/env python3
"""Masks changed between two GDS files of one block"""

import argparse
import sys
from collections import Counter

import klayout.db as db

# GDS layer and datatype of the kit's drawing layers
LAYER_NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (81, 4): "areaid.standardc",
    (235, 4): "prBoundary",
}


def layer_name(info):
    return LAYER_NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def shapes_of(cell, index):
    """Shapes of one cell on one layer, without its children, as comparable text."""
    return Counter(str(shape.polygon if shape.is_box() or shape.is_polygon() or shape.is_path() else shape)
                   for shape in cell.shapes(index).each())


def layers_of(layout, cell):
    """Layers drawn in a cell or any cell below it."""
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            found.add(layer_name(layout.get_info(index)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tech", help="technology file, read only to name it in the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (args.before, args.after):
        print(f"compare_masks: reading {path}", flush=True)
        layout = db.Layout()
        layout.read(path)
        if len(list(layout.top_cells())) != 1:
            print(f"compare_masks: FAIL: {path} has {len(list(layout.top_cells()))} top cells")
            return 1
        layouts.append(layout)
    before, after = layouts
    top_before, top_after = before.top_cell(), after.top_cell()
    if top_before.name != top_after.name:
        print(f"compare_masks: FAIL: top cells {top_before.name} and {top_after.name}")
        return 1

    changed = Counter()

    # Compare the cells below the top, which hold the base layers
    # A cell of either file that the other lacks, or with other shapes, counts
    # on every layer that it draws.
    names_before = {cell.name for cell in before.each_cell()} - {top_before.name}
    names_after = {cell.name for cell in after.each_cell()} - {top_after.name}
    for name in sorted(names_before ^ names_after):
        layout = before if name in names_before else after
        for layer in layers_of(layout, layout.cell(name)):
            changed[layer] += 1
    for name in sorted(names_before & names_after):
        cell_before, cell_after = before.cell(name), after.cell(name)
        for info in {before.get_info(index) for index in before.layer_indexes()} | \
                {after.get_info(index) for index in after.layer_indexes()}:
            index_before = before.find_layer(info)
            index_after = after.find_layer(info)
            shapes_before = shapes_of(cell_before, index_before) if index_before is not None else Counter()
            shapes_after = shapes_of(cell_after, index_after) if index_after is not None else Counter()
            if shapes_before != shapes_after:
                changed[layer_name(info)] += sum(((shapes_before - shapes_after) + (shapes_after - shapes_before)).values())
    print(f"compare_masks: {len(names_before & names_after)} cells in both files, "
          f"{len(names_before ^ names_after)} in one only", flush=True)

    # Compare the top cell's instances
    # An instance that moved, appeared or went changes every layer of its cell.
    def placements(layout, top):
        return Counter((layout.cell(instance.cell_index).name, str(instance.dcplx_trans)) for instance in top.each_inst())
    placed_before = placements(before, top_before)
    placed_after = placements(after, top_after)
    differing = (placed_before - placed_after) + (placed_after - placed_before)
    for (name, _), count in differing.items():
        layout = before if name in names_before else after
        for layer in layers_of(layout, layout.cell(name)):
            changed[layer] += count
    print(f"compare_masks: {sum(placed_before.values())} and {sum(placed_after.values())} instances in the top cells, "
          f"{sum(differing.values())} placed differently", flush=True)

    # Compare the top cell's own shapes, the routing
    infos = {before.get_info(index) for index in before.layer_indexes()} | \
        {after.get_info(index) for index in after.layer_indexes()}
    for info in sorted(infos, key=lambda item: (item.layer, item.datatype)):
        index_before = before.find_layer(info)
        index_after = after.find_layer(info)
        shapes_before = shapes_of(top_before, index_before) if index_before is not None else Counter()
        shapes_after = shapes_of(top_after, index_after) if index_after is not None else Counter()
        difference = sum(((shapes_before - shapes_after) + (shapes_after - shapes_before)).values())
        if difference:
            changed[layer_name(info)] += difference

    # Report every layer with a changed shape
    lines = [f"# Layers with changed shapes from {args.before} to {args.after}, written by scripts/compare_masks.py",
             "layer,changed_shapes"]
    lines += [f"{layer},{count}" for layer, count in sorted(changed.items())]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        print(f"compare_masks: {line}")
    print(f"compare_masks: {len(changed)} layers changed, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
