"""GDS merge"""

import argparse
import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 16) are also drawn (datatype 20)
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF with absolute LEF paths, so that no via is lost
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds_merge: {args.def_file}: top {top.name}, {layout.cells()} cells")

    # Replace each cell abstract with its layout
    pending = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
               and not cell.name.startswith("VIA_")}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        found = 0
        for name in sorted(pending):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            pending.discard(name)
            found += 1
        print(f"gds_merge: {path}: {found} cells")
    if pending:
        print(f"gds_merge: FAIL, no layout for {' '.join(sorted(pending))}")
        return 1

    # Draw the top's pin shapes as metal
    copied = 0
    for number in PIN_LAYERS:
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(source)
        top.shapes(target).insert(shapes)
        copied += shapes.size()
    print(f"gds_merge: {copied} pin shapes drawn")

    layout.write(args.out)
    print(f"gds_merge: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
