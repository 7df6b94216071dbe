#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import package_constants  # noqa: E402

# specification targets
TILE_UTILIZATION = 0.58
ASPECT = 4.0 / 3.0
TOP_LAYER = {"dts_tile": 5, "dts_top": 7}
MAX_CHANNEL_UM = 12.0
COLUMNS = 4
ROWS = 3
MAX_CHAIN = 400
SLVT_SHARE = 32.0

# tile outline grid of the flow
WIDTH_STEP_UM = 0.432
ROW_UM = 0.27

BUFFERS = ("BUF", "HB")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Report:
    def __init__(self):
        self.errors = []

    def error(self, text):
        self.errors.append(text)
        print(f"error: {text}")

    def note(self, text):
        print(text)


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return database, chip.getBlock()


def settings_of(pairs):
    found = {}
    for pair in pairs:
        name, separator, value = pair.partition("=")
        if separator:
            found[name] = value
    return found


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_level(database, name):
    layer = database.getTech().findLayer(name)
    return layer.getRoutingLevel() if layer is not None else None


def check_layers(report, database, block, level, settings):
    limit = TOP_LAYER[level]
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        value = settings.get(key)
        if value is None:
            report.error(f"setting {key} is missing")
            continue
        top_name = value.split("-")[-1]
        top = layer_level(database, top_name)
        if top is None or top > limit:
            report.error(f"{key}={value} reaches above M{limit}")
    maximum = block.getMaxRoutingLayer()
    if maximum <= 0:
        report.error(f"{block.getName()}: no maximum routing layer is set in the database")
    elif maximum > limit:
        report.error(f"{block.getName()}: maximum routing layer M{maximum}, above M{limit}")
    return maximum


def is_physical(master):
    return master.getName().startswith(PHYSICAL)


def cell_area(block, keep):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if keep(master):
            area += master.getWidth() * master.getHeight()
    return area


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def edge_of(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_tile_floorplan(report, database, block, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())

    # outline
    if width <= height:
        report.error(f"outline {width:.3f} x {height:.3f} um has its long side west")
    if abs(width - ASPECT * height) >= WIDTH_STEP_UM:
        report.error(f"outline {width:.3f} x {height:.3f} um is not 4:3 (width should be {ASPECT * height:.3f})")
    if abs(width / WIDTH_STEP_UM - round(width / WIDTH_STEP_UM)) > 1e-6:
        report.error(f"width {width:.3f} um is not a multiple of {WIDTH_STEP_UM} um")
    if abs(height / (2 * ROW_UM) - round(height / (2 * ROW_UM))) > 1e-6:
        report.error(f"height {height:.3f} um is not an even number of rows")
    report.note(f"outline {width:.3f} x {height:.3f} um, aspect {width / height:.4f}")

    # utilization at the floorplan
    # Tap and tie cells are added after the outline is sized, so they are left out.
    setting = settings.get("UTILIZATION")
    if setting is None:
        report.error("setting UTILIZATION is missing")
    elif abs(float(setting) - TILE_UTILIZATION) > 1e-9:
        report.error(f"UTILIZATION={setting}, the specification's starting figure is {TILE_UTILIZATION}")
    area = cell_area(block, lambda master: not is_physical(master) and not master.getName().startswith("TIE"))
    area_um2 = area / block.getDbUnitsPerMicron() ** 2
    core_um2 = microns(block, core.dx()) * microns(block, core.dy())
    utilization = area_um2 / core_um2
    report.note(f"floorplan utilization {100 * utilization:.2f}% ({area_um2:.1f} of {core_um2:.1f} um2)")
    if utilization > TILE_UTILIZATION + 1e-4:
        report.error(f"floorplan utilization {100 * utilization:.2f}% is over {100 * TILE_UTILIZATION:.0f}%")

    # The next smaller outline on the grid must be too small, or the tile is
    # larger than the rounding explains.
    margin = microns(block, core.xMin() - die.xMin())
    smaller_height = height - 2 * ROW_UM
    smaller_width = math.ceil(smaller_height * ASPECT / WIDTH_STEP_UM - 1e-9) * WIDTH_STEP_UM
    smaller_core = (smaller_width - 2 * margin) * (smaller_height - 2 * margin)
    if area_um2 / smaller_core <= TILE_UTILIZATION:
        report.error(f"the outline {smaller_width:.3f} x {smaller_height:.3f} um would hold the cells at "
                     f"{100 * area_um2 / smaller_core:.1f}%, so the tile is larger than {100 * TILE_UTILIZATION:.0f}% needs")

    # pins
    pin_layer = settings.get("PIN_LAYER")
    if pin_layer != "M5":
        report.error(f"PIN_LAYER={pin_layer}, the tile pins belong on M5")
    bterms = signal_bterms(block)
    for bterm in bterms:
        boxes = pin_boxes(bterm)
        if not boxes:
            report.error(f"pin {bterm.getName()} is not placed")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            if layer != "M5" or edge_of(box, die) != "south":
                report.error(f"pin {bterm.getName()} is on {layer} on the {edge_of(box, die)} edge, not M5 south")
                break
    report.note(f"{len(bterms)} signal pins")


def check_top_floorplan(report, database, block, constants, settings):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2

    # tiles
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            match = re.fullmatch(r"u_tile_(\d+)", inst.getName())
            if inst.getMaster().getName() != "dts_tile" or match is None:
                report.error(f"unexpected block instance {inst.getName()} of {inst.getMaster().getName()}")
                continue
            tiles[int(match.group(1))] = inst
    expected = constants["TILES"]
    if sorted(tiles) != list(range(expected)):
        report.error(f"tile instances {sorted(tiles)}, expected u_tile_0 to u_tile_{expected - 1}")
        return
    for sector, inst in sorted(tiles.items()):
        if inst.getOrient() != "R0":
            report.error(f"u_tile_{sector} is placed in {inst.getOrient()}, not R0")
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            report.error(f"u_tile_{sector} is {inst.getPlacementStatus()}")
    columns = sorted({inst.getBBox().xMin() for inst in tiles.values()})
    rows = sorted({inst.getBBox().yMin() for inst in tiles.values()})
    if len(columns) != COLUMNS or len(rows) != ROWS:
        report.error(f"tiles stand in {len(columns)} columns and {len(rows)} rows, expected {COLUMNS} and {ROWS}")
        return
    for sector, inst in sorted(tiles.items()):
        column = columns.index(inst.getBBox().xMin())
        row = rows.index(inst.getBBox().yMin())
        if (column, row) != (sector // ROWS, sector % ROWS):
            report.error(f"u_tile_{sector} stands in column {column} row {row}, "
                         f"expected column {sector // ROWS} row {sector % ROWS}")
    box = tiles[0].getBBox()
    tile_width = box.xMax() - box.xMin()
    tile_height = box.yMax() - box.yMin()
    channels = [columns[index + 1] - columns[index] - tile_width for index in range(COLUMNS - 1)]
    channels += [rows[index + 1] - rows[index] - tile_height for index in range(ROWS - 1)]
    widest = max(microns(block, value) for value in channels)
    narrowest = min(microns(block, value) for value in channels)
    if narrowest < 0:
        report.error("tiles overlap")
    if widest > MAX_CHANNEL_UM:
        report.error(f"channel of {widest:.3f} um, over {MAX_CHANNEL_UM} um")
    setting = settings.get("TOP_CHANNEL")
    if setting is None or float(setting) > MAX_CHANNEL_UM:
        report.error(f"TOP_CHANNEL={setting}, channels are at most {MAX_CHANNEL_UM} um")
    report.note(f"tiles {COLUMNS} x {ROWS} in R0, channels {narrowest:.3f} to {widest:.3f} um")

    # pins
    groups = {"south west": 0, "south east": 0, "west": 0, "north": 0}
    for bterm in signal_bterms(block):
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if not boxes:
            report.error(f"pin {name} is not placed")
            continue
        box = boxes[0]
        edge = edge_of(box, die)
        centre = (box.xMin() + box.xMax()) / 2
        if name.startswith("stub_link_"):
            wanted = "south west"
            found = f"{edge} {'west' if centre < middle else 'east'}" if edge == "south" else edge
        elif name.startswith(("seed_valid_", "seed_ready_", "seed_data_")):
            wanted = "south east"
            found = f"{edge} {'west' if centre < middle else 'east'}" if edge == "south" else edge
        elif name.startswith("apb_") or name in ("clk", "pclk", "rst_n", "presetn"):
            wanted = "west"
            found = edge
        elif name.startswith("scan_"):
            wanted = "north"
            found = edge
        else:
            report.error(f"pin {name} belongs to no pin group")
            continue
        if found != wanted:
            report.error(f"pin {name} is on the {found} edge, expected {wanted}")
        else:
            groups[wanted] += 1
        for box in boxes:
            if box.getTechLayer().getRoutingLevel() > TOP_LAYER["dts_top"]:
                report.error(f"pin {name} is on {box.getTechLayer().getName()}")
    report.note("pins: " + ", ".join(f"{count} {group}" for group, count in groups.items()))

    # band utilization
    core = block.getCoreArea()
    tile_area = sum(box_area(inst.getBBox()) for inst in tiles.values())
    area = cell_area(block, lambda master: not master.isBlock() and not is_physical(master))
    report.note(f"utilization outside the tiles, taps left out, {100.0 * area / (box_area(core) - tile_area):.1f}%")


def check_keepouts(report, block, settings):
    # no cell inside the halo around a tile
    halo_setting = settings.get("TOP_HALO")
    if halo_setting is None:
        report.error("setting TOP_HALO is missing")
        return
    halo = round(float(halo_setting) * block.getDbUnitsPerMicron())
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        box = inst.getBBox()
        for name, x_low, y_low, x_high, y_high in zones:
            if box.xMin() < x_high and box.xMax() > x_low and box.yMin() < y_high and box.yMax() > y_low:
                inside.append(f"{inst.getName()} in the halo of {name}")
                break
    if inside:
        report.error(f"{len(inside)} cells inside a tile halo of {halo_setting} um, first {inside[0]}")
    else:
        report.note(f"no cell inside the {halo_setting} um tile halos")


def check_placed(report, block, level):
    # utilization and flavours
    core = block.getCoreArea()
    blocks = sum(box_area(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock())
    area = cell_area(block, lambda master: not master.isBlock() and not master.isFiller())
    report.note(f"placed utilization {100.0 * area / (box_area(core) - blocks):.1f}%")
    flavours = {"L": 0, "R": 0, "SL": 0}
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        cells += 1
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
        if match is None or match.group(1) not in flavours:
            report.error(f"cell {inst.getName()} of {master.getName()} has no known flavour")
            continue
        flavours[match.group(1)] += 1
    if cells == 0:
        report.error("no cells")
        return
    share = 100.0 * flavours["SL"] / cells
    report.note(f"{cells} cells: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({share:.1f}%)")
    if share > SLVT_SHARE:
        report.error(f"SLVT share {share:.1f}% is over {SLVT_SHARE:.0f}%")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_of(iterm, cache):
    # the clock port behind a clock pin, through buffers, inverters and clock gates
    net = iterm.getNet()
    seen = []
    while True:
        if net is None:
            return None
        key = net.getName()
        if key in cache:
            break
        seen.append(key)
        source = driver_of(net)
        if source is None:
            cache[key] = None
            break
        if isinstance(source, odb.dbBTerm):
            cache[key] = source.getName()
            break
        master = source.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = source.getInst().findITerm("CLK").getNet()
        elif master.startswith(BUFFERS + ("INV",)):
            net = source.getInst().findITerm("A").getNet()
        else:
            cache[key] = None
            break
    for name in seen:
        cache[name] = cache[key]
    return cache[key]


def trace_chain(block, chain):
    # Walks back from scan_out[chain] through buffers, inverters and scan
    # flops (QN to SI). Returns the flops in shift order and the tile chain
    # passed on the way, if any.
    bterm = block.findBTerm(f"scan_out[{chain}]")
    if bterm is None or bterm.getNet() is None:
        return None, None, f"scan_out[{chain}] is missing or unconnected"
    net = bterm.getNet()
    flops = []
    through = None
    for step in range(100000):
        source = driver_of(net)
        if source is None:
            return None, None, f"scan_out[{chain}]: net {net.getName()} has no driver"
        if isinstance(source, odb.dbBTerm):
            if source.getName() != f"scan_in[{chain}]":
                return None, None, f"scan_out[{chain}]: the chain starts at {source.getName()}"
            return list(reversed(flops)), through, None
        inst = source.getInst()
        master = inst.getMaster()
        pin = source.getMTerm().getName()
        if master.isBlock():
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if match is None or through is not None:
                return None, None, f"scan_out[{chain}]: reaches {inst.getName()}/{pin}"
            through = (inst.getName(), int(match.group(1)))
            net = inst.findITerm(f"scan_in[{match.group(1)}]").getNet()
        elif master.getName().startswith("SDFH") and pin == "QN":
            flops.append(inst)
            net = inst.findITerm("SI").getNet()
        elif master.getName().startswith(BUFFERS + ("INV",)):
            net = inst.findITerm("A").getNet()
        else:
            return None, None, f"scan_out[{chain}]: reaches {master.getName()} {inst.getName()}/{pin}"
        if net is None:
            return None, None, f"scan_out[{chain}]: an input on the chain is unconnected"
    return None, None, f"scan_out[{chain}]: the chain loops"


def synchronizer_first_stages(block):
    paths = [modinst.getHierarchicalName() for modinst in block.getModInsts()
             if modinst.getMaster().getName().split("$")[0] == "dts_sync"]
    stages = {}
    for inst in block.getInsts():
        for path in paths:
            if re.match(re.escape(path) + r"/stage1\b", inst.getName()):
                stages[inst.getName()] = path
    return paths, stages


def check_scan(report, block, level, constants, settings, synthesized):
    if level == "dts_tile":
        own = list(range(constants["TILE_SCAN_CHAINS"]))
        through = []
        total = constants["TILE_SCAN_CHAINS"]
    else:
        first = constants["TILES"] * constants["TILE_SCAN_CHAINS"]
        through = list(range(first))
        own = list(range(first, first + constants["TOP_SCAN_CHAINS"]))
        total = constants["SCAN_CHAINS"]
        for key, wanted in (("TOP_SCAN_FIRST", first), ("TOP_SCAN_CHAINS", constants["TOP_SCAN_CHAINS"])):
            if settings.get(key) != str(wanted):
                report.error(f"setting {key}={settings.get(key)}, the package gives {wanted}")
    length_setting = settings.get("SCAN_MAX_LENGTH")
    if length_setting is None or int(length_setting) > MAX_CHAIN:
        report.error(f"SCAN_MAX_LENGTH={length_setting}, chains hold at most {MAX_CHAIN} flops")

    ports = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
    if len(ports) != total:
        report.error(f"{len(ports)} scan_in ports, the package gives {total}")

    # synchronizers from the synthesized netlist, found again in the database
    with open(synthesized) as handle:
        expected_syncs = len(re.findall(r"^module\s+\\?dts_sync\$", handle.read(), re.M))
    paths, first_stages = synchronizer_first_stages(block)
    if len(paths) != expected_syncs or len(first_stages) != expected_syncs:
        report.error(f"{len(paths)} synchronizers and {len(first_stages)} first stages in the database, "
                     f"the synthesized netlist has {expected_syncs}")

    cache = {}
    on_chains = set()
    lengths = []
    for chain in own + through:
        flops, tile_chain, problem = trace_chain(block, chain)
        if problem:
            report.error(problem)
            continue
        if chain in through:
            tile, index = divmod(chain, constants["TILE_SCAN_CHAINS"])
            if tile_chain != (f"u_tile_{tile}", index) or flops:
                report.error(f"scan chain {chain} passes {tile_chain} and {len(flops)} top flops, "
                             f"expected u_tile_{tile} chain {index} alone")
            continue
        if tile_chain is not None:
            report.error(f"scan chain {chain} passes {tile_chain[0]}")
        lengths.append(len(flops))
        if not flops:
            report.error(f"scan chain {chain} holds no flop")
            continue
        if len(flops) > MAX_CHAIN:
            report.error(f"scan chain {chain} holds {len(flops)} flops, over {MAX_CHAIN}")
        clocks = {}
        for flop in flops:
            clocks.setdefault(clock_of(flop.findITerm("CLK"), cache), []).append(flop.getName())
        if None in clocks:
            report.error(f"scan chain {chain}: {clocks[None][0]} is clocked from no clock port")
        if len(clocks) > 1:
            report.error(f"scan chain {chain} mixes clocks {sorted(str(clock) for clock in clocks)}")
        if flops[-1].getName() in first_stages:
            report.error(f"scan chain {chain} ends on {flops[-1].getName()}, "
                         f"the first stage of {first_stages[flops[-1].getName()]}")
        for flop in flops:
            if flop.getName() in on_chains:
                report.error(f"{flop.getName()} lies on two chains")
            on_chains.add(flop.getName())

    flops = [inst.getName() for inst in block.getInsts() if re.match(r"(SDF|DFF)", inst.getMaster().getName())]
    missing = sorted(set(flops) - on_chains)
    if missing:
        report.error(f"{len(missing)} flops are on no chain, first {missing[0]}")
    if lengths:
        report.note(f"{len(own)} own chains of {min(lengths)} to {max(lengths)} flops, "
                    f"{len(through)} tile chains passed through, {len(paths)} synchronizers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("--floorplan", help="the level's floorplan database")
    parser.add_argument("--placed", help="a placed or final database of the level")
    parser.add_argument("--synthesized", help="the level's synthesized netlist, for its synchronizers")
    parser.add_argument("--package", default="rtl/dts_pkg.sv")
    parser.add_argument("--settings", nargs="*", default=[], help="flow settings as NAME=VALUE")
    args = parser.parse_args()
    report = Report()
    judged = []

    try:
        constants = package_constants(args.package)
        for name in ("TILES", "TILE_SCAN_CHAINS", "TOP_SCAN_CHAINS", "SCAN_CHAINS"):
            if name not in constants:
                raise RuntimeError(f"{args.package} gives no {name}")
        settings = settings_of(args.settings)
        if not args.floorplan and not args.placed:
            raise RuntimeError("no database given")

        if args.floorplan:
            database, block = read_block(args.floorplan)
            report.note(f"{args.floorplan}")
            check_layers(report, database, block, args.level, settings)
            if args.level == "dts_tile":
                check_tile_floorplan(report, database, block, settings)
            else:
                check_top_floorplan(report, database, block, constants, settings)
            judged.append("floorplan")

        if args.placed:
            if not args.synthesized:
                raise RuntimeError("a placed database needs --synthesized")
            database, block = read_block(args.placed)
            report.note(f"{args.placed}")
            check_layers(report, database, block, args.level, settings)
            if args.level == "dts_top" and not args.floorplan:
                check_top_floorplan(report, database, block, constants, settings)
            check_placed(report, block, args.level)
            if args.level == "dts_top":
                check_keepouts(report, block, settings)
            check_scan(report, block, args.level, constants, settings, args.synthesized)
            judged.append("placement, flavours and scan chains")
    except Exception as error:
        report.error(f"{type(error).__name__}: {error}")

    verdict = "FAIL" if report.errors or not judged else "PASS"
    print(f"floorplan {args.level}: {verdict} ({', '.join(judged) or 'nothing judged'}; {len(report.errors)} errors)")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    # OpenROAD's Python turns every SystemExit into status 1, so the status
    # leaves through os._exit.
    status = main()
    sys.stdout.flush()
    os._exit(status)
