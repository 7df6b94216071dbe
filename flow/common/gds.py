#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

# via layers in the kit's layer map
VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0),
              "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell GDS libraries")
    parser.add_argument("--out", required=True)
    parser.add_argument("--via-layers", nargs="*", default=["V1", "V2", "V3", "V4"],
                        help="via layers that the routing must contain")
    args = parser.parse_args()

    # The technology file names its LEFs relative to the DEF's folder, and a
    # DEF read with a LEF path that does not resolve loses its vias with no
    # more than a warning. Absolute paths are given instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: {args.def_file} has no cell {args.top}")

    # The cells come in from the DEF as LEF abstracts. Their contents are
    # cleared and then filled from the GDS libraries, except for the vias,
    # which only the DEF and the technology LEF describe.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Only the tree under the top cell is kept, which drops the unused
    # library cells.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    errors = []
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    if empty:
        errors.append(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
    orphans = sorted(cell.name for cell in merged.each_cell()
                     if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0)
    if orphans:
        errors.append(f"{len(orphans)} cells are not under {args.top}: {' '.join(orphans[:10])}")
    for name in args.via_layers:
        layer, datatype = VIA_LAYERS[name]
        index = merged.find_layer(layer, datatype)
        shapes = 0
        if index is not None:
            iterator = merged_top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        print(f"{name} ({layer}/{datatype}): {shapes} shapes")
        if shapes == 0:
            errors.append(f"no {name} shapes, so the DEF's vias were lost")

    merged.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")
    if errors:
        sys.exit("gds.py: " + "; ".join(errors))


if __name__ == "__main__":
    main()
