#!/usr/bin/env python3
import argparse
import os
import re
import sys


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def expected_order():
    south = []
    for link in range(4):
        south += bus(f"stub_link_{link}", 42)
    stub_count = len(south)
    for link in range(2):
        south += [f"seed_valid_{link}", f"seed_ready_{link}"] + bus(f"seed_data_{link}", 162)
    west = ["clk", "rst_n", "pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite"]
    west += bus("apb_paddr", 16) + bus("apb_pwdata", 32) + bus("apb_prdata", 32)
    west += ["apb_pready", "apb_pslverr"]
    north = ["scan_en"]
    for chain in range(344):
        north += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    return {"south": south, "west": west, "north": north, "east": []}, stub_count


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        placed = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name is None:
            continue
        if placed is None:
            pins[name.group(1)] = None
            continue
        pins[name.group(1)] = (int(placed.group(1)), int(placed.group(2)))
    return die, pins, units


def read_lef(path):
    text = open(path).read()
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    units = int(match.group(1)) if match else 1000
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if macro is None:
        raise ValueError(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if size is None:
        raise ValueError(f"{path} gives macro {macro.group(1)} no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    die = [0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units)]

    # A pin stands where the centre of its first rectangle lies, as the
    # first pin location does in a database.
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, entry = pin.groups()
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", entry, re.M):
            continue
        rect = re.search(r"\bRECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", entry)
        if rect is None:
            pins[name] = None
            continue
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        pins[name] = (round(((x1 + x2) / 2 + shift[0]) * units), round(((y1 + y2) / 2 + shift[1]) * units))
    return die, pins, units


def read_odb(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    area = block.getDieArea()
    die = [area.xMin(), area.yMin(), area.xMax(), area.yMax()]
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        placed, x, y = bterm.getFirstPinLocation()
        pins[bterm.getName()] = (x, y) if placed else None
    return die, pins, block.getDbUnitsPerMicron()


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(
        description="Checks the edge and order of every dts_top pin against the pin order.",
        epilog="An .odb is read with OpenROAD's Python: openroad -python check_pin_order.py FILE.odb")
    parser.add_argument("layout", help="placed or routed dts_top, .def or .odb, or its abstract .lef")
    args = parser.parse_args()

    try:
        if args.layout.endswith(".odb"):
            die, pins, units = read_odb(args.layout)
        elif args.layout.endswith(".lef"):
            die, pins, units = read_lef(args.layout)
        else:
            die, pins, units = read_def(args.layout)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        print("pin order: FAIL")
        return 1
    pins = {name.replace("\\", ""): point for name, point in pins.items()}

    expected, stub_count = expected_order()
    errors = []

    listed = {name for names in expected.values() for name in names}
    for name in sorted(set(pins) - listed):
        errors.append(f"{name} is not in the pin order")
    for name in sorted(listed - set(pins)):
        errors.append(f"{name} is missing from the layout")
    for name, point in sorted(pins.items()):
        if point is None:
            errors.append(f"{name} is not placed")

    placed = {name: point for name, point in pins.items() if point is not None and name in listed}
    found = {side: [] for side in expected}
    for name, point in placed.items():
        found[side_of(point, die)].append(name)

    for side, names in expected.items():
        along = 1 if side in ("west", "east") else 0
        order = sorted(found[side], key=lambda name: placed[name][along])
        if order == names:
            continue
        wrong_side = sorted(set(names) - set(order))
        if wrong_side:
            errors.append(f"{side}: {len(wrong_side)} pins on another edge, first {wrong_side[0]}")
        extra = sorted(set(order) - set(names))
        if extra:
            errors.append(f"{side}: {len(extra)} pins that belong elsewhere, first {extra[0]}")
        common = [name for name in order if name in names]
        wanted = [name for name in names if name in common]
        for index, (got, want) in enumerate(zip(common, wanted)):
            if got != want:
                errors.append(f"{side}: position {index} holds {got}, expected {want}")
                break

    middle = (die[0] + die[2]) / 2
    south = expected["south"]
    west_half = [name for name in south[:stub_count] if name in placed and placed[name][0] >= middle]
    east_half = [name for name in south[stub_count:] if name in placed and placed[name][0] < middle]
    if west_half:
        errors.append(f"{len(west_half)} stub pins lie in the east half, first {west_half[0]}")
    if east_half:
        errors.append(f"{len(east_half)} seed pins lie in the west half, first {east_half[0]}")

    for side in ("south", "west", "north"):
        print(f"{side:6s} {len(found[side]):4d} pins, expected {len(expected[side])}")
    print(f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")
    if errors:
        for line in errors:
            print(f"error: {line}")
        print("pin order: FAIL")
        return 1
    print("pin order: PASS")
    return 0


if __name__ == "__main__":
    # OpenROAD's Python turns every SystemExit into status 1, so the status
    # leaves through os._exit instead.
    status = main()
    sys.stdout.flush()
    os._exit(status)
