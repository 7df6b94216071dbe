#!/usr/bin/env python3
# The tile's abstract for the top: the pins as write_abstract_lef gives them,
# and on every obstructed layer one rectangle over the core grown by a fixed
# allowance, down to the south edge where the pins are. Its obstructions then
# do not depend on the tile's routing, so that the abstract of the tree stage,
# on which the top is floorplanned, equals that of the routed tile. With the
# routed tile's GDS, every shape on the tile's layers must lie inside it.

import argparse
import re
import sys

# GDS layer numbers of the kit: M1 to M5 with the vias between them
TILE_LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50}
UPPER_LAYERS = {"V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}


def fail(message):
    sys.exit(f"abstract.py: {message}")


def inside(box, cover):
    return box[0] >= cover[0] and box[1] >= cover[1] and box[2] <= cover[2] and box[3] <= cover[3]


def check_gds(path, cover):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        for name, number in TILE_LAYERS.items():
            if info.layer == number:
                found.add(name)
                if not inside((box.left, box.bottom, box.right, box.top), cover):
                    fail(f"{name} ({info.layer}/{info.datatype}) reaches {box}, outside the cover {cover}")
        for name, number in UPPER_LAYERS.items():
            if info.layer == number:
                fail(f"the tile has shapes on {name}, which the abstract leaves to the top")
    missing = set(TILE_LAYERS) - found
    if missing:
        fail(f"no shapes on {' '.join(sorted(missing))} in {path}")
    print(f"every shape on M1 to M5 lies inside the cover {cover}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--allowance", type=float, required=True)
    parser.add_argument("--gds", help="routed tile, whose shapes must lie inside the cover")
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    size = re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if len(size) != 1:
        fail(f"{args.lef} has {len(size)} SIZE statements")
    width, height = (float(value) for value in size[0])
    blocks = list(re.finditer(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S))
    if len(blocks) != 1:
        fail(f"{args.lef} has {len(blocks)} OBS blocks")
    block = blocks[0]

    cover = (round(args.core_margin - args.allowance, 3), 0.0,
             round(width - args.core_margin + args.allowance, 3),
             round(height - args.core_margin + args.allowance, 3))
    layers = []
    for line in block.group(1).splitlines():
        layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        rect = re.match(r"\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", line)
        if layer:
            layers.append(layer.group(1))
        elif rect:
            box = tuple(float(value) for value in rect.groups())
            if not inside(box, cover):
                fail(f"obstruction {box} on {layers[-1]} lies outside the cover {cover}")
        else:
            fail(f"unexpected line in the obstructions: {line.strip()}")
    if not set(TILE_LAYERS) - {name for name in TILE_LAYERS if name.startswith("V")} <= set(layers):
        fail(f"the obstructions of {args.lef} leave out some of M1 to M5 ({' '.join(layers)})")

    if args.gds:
        check_gds(args.gds, cover)

    rect = " ".join(f"{value:g}" for value in cover)
    obstructions = "".join(f"    LAYER {layer} ;\n     RECT  {rect} ;\n" for layer in layers)
    with open(args.out, "w") as handle:
        handle.write(text[:block.start()] + "  OBS\n" + obstructions + "  END\n" + text[block.end():])


if __name__ == "__main__":
    main()
