#!/usr/bin/env python3

import argparse
import json
import re
import sys

VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def flavour(cell):
    match = re.search(r"_ASAP7_75t(_[A-Z]+)$", cell)
    return VT_SUFFIX.get(match.group(1), "other") if match else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_json", help="yosys stat -json output")
    parser.add_argument("report")
    parser.add_argument("--slvt-limit", type=float, default=32.0,
                        help="largest SLVT share of the cells, percent")
    args = parser.parse_args()

    with open(args.stat_json) as handle:
        design = json.load(handle)["design"]
    by_type = {cell: n for cell, n in design["num_cells_by_type"].items()
               if "_ASAP7_" in cell}
    cells = sum(by_type.values())

    flops = sum(n for cell, n in by_type.items() if re.match(r"(DFF|SDF)", cell))
    gates = sum(n for cell, n in by_type.items() if cell.startswith("ICG"))
    latches = sum(n for cell, n in by_type.items() if re.match(r"D[HL]L", cell))
    mix = {}
    for cell, n in by_type.items():
        mix[flavour(cell)] = mix.get(flavour(cell), 0) + n

    lines = [
        f"cells          {cells}",
        f"area_um2       {design['area']:.1f}",
        f"sequential_um2 {design.get('sequential_area', 0.0):.1f}",
        f"flops          {flops}",
        f"clock_gates    {gates}",
        f"latches        {latches}",
    ]
    for name in ("LVT", "RVT", "SLVT", "other"):
        count = mix.get(name, 0)
        lines.append(f"{name.lower() + '_cells':<14} {count} ({100.0 * count / cells:.1f}%)")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)

    slvt_share = 100.0 * mix.get("SLVT", 0) / cells
    failed = False
    if slvt_share > args.slvt_limit:
        print(f"error: SLVT share {slvt_share:.1f}% is over {args.slvt_limit}%")
        failed = True
    if latches:
        print(f"error: {latches} latches in the netlist")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
