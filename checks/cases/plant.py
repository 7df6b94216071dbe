#!/usr/bin/env python3
import argparse
import os
import re
import sys

import odb


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def chain_flops(block, chain):
    # flops of one chain in shift order, through buffers on the way
    net = block.findBTerm(f"scan_out[{chain}]").getNet()
    flops = []
    while True:
        source = driver_of(net)
        if source is None:
            break
        inst = source.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            flops.append(inst)
            net = inst.findITerm("SI").getNet()
        elif inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            net = inst.findITerm("A").getNet()
        else:
            break
    return list(reversed(flops))


def pin_north(database, block):
    bterm = block.findBTerm("seed_valid")
    die = block.getDieArea()
    layer = database.getTech().findLayer("M4")
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    middle = (die.xMin() + die.xMax()) // 2
    odb.dbBox_create(bpin, layer, middle, die.yMax() - 500, middle + 24, die.yMax())
    bpin.setPlacementStatus("PLACED")


def tile_flipped(database, block):
    inst = block.findInst("u_tile_7")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MX")


def wide_channel(database, block):
    # the northern row moves up by 1.08 um, which widens its channel to about 13 um
    for sector in (2, 5, 8, 11):
        inst = block.findInst(f"u_tile_{sector}")
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x, y + 1080)


def join_chains(block, ahead, behind):
    # Chain 'behind' takes chain 'ahead' in front of its own flops.
    first_ahead = chain_flops(block, ahead)[0]
    last_ahead = chain_flops(block, ahead)[-1]
    first_behind = chain_flops(block, behind)[0]
    head = first_behind.findITerm("SI").getNet()
    first_ahead.findITerm("SI").disconnect()
    first_ahead.findITerm("SI").connect(head)
    first_behind.findITerm("SI").disconnect()
    first_behind.findITerm("SI").connect(last_ahead.findITerm("QN").getNet())


def chain_joined(database, block):
    join_chains(block, 0, 1)


def chain_mixed_clocks(database, block):
    # The first flop of chain 342 takes its clock from a flop of the pclk chain 343.
    pclk_flop = chain_flops(block, 343)[-1]
    clock_pin = chain_flops(block, 342)[0].findITerm("CLK")
    clock_pin.disconnect()
    clock_pin.connect(pclk_flop.findITerm("CLK").getNet())


def chain_ends_on_sync(database, block):
    # The synchronizer stage at the head of a top chain moves to its tail.
    for chain in range(288, 344):
        flops = chain_flops(block, chain)
        if flops and re.search(r"sync/stage1\b", flops[0].getName()):
            break
    else:
        raise RuntimeError("no top chain starts with a synchronizer's first stage")
    stage = flops[0]
    head_net = stage.findITerm("SI").getNet()
    tail_net = flops[-1].findITerm("QN").getNet()
    stage_net = stage.findITerm("QN").getNet()
    second_si = flops[1].findITerm("SI")

    second_si.disconnect()
    second_si.connect(head_net)
    stage.findITerm("SI").disconnect()
    stage.findITerm("SI").connect(tail_net)
    # the buffer nearest the old tail on the way to the port takes the stage instead
    net = block.findBTerm(f"scan_out[{chain}]").getNet()
    while True:
        buffer_input = driver_of(net).getInst().findITerm("A")
        if buffer_input.getNet().getName() == tail_net.getName():
            buffer_input.disconnect()
            buffer_input.connect(stage_net)
            break
        net = buffer_input.getNet()
    print(f"moved {stage.getName()} to the tail of chain {chain}")


def slvt_heavy(database, block):
    # two of every five LVT cells become SLVT
    count = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.endswith("_ASAP7_75t_L") or name.startswith(("TAPCELL", "TIE")):
            continue
        count += 1
        if count % 5 < 2:
            inst.swapMaster(database.findMaster(name[:-1] + "SL"))


def seed_pins_swapped(database, block):
    # seed_data_0[0] and seed_data_0[1] trade places, so the south edge is out of order
    first = block.findBTerm("seed_data_0[0]")
    second = block.findBTerm("seed_data_0[1]")
    shapes = {}
    for bterm in (first, second):
        shapes[bterm.getName()] = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                   for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        for bpin in list(bterm.getBPins()):
            odb.dbBPin.destroy(bpin)
    for bterm, other in ((first, second), (second, first)):
        bpin = odb.dbBPin_create(bterm)
        for layer, x_low, y_low, x_high, y_high in shapes[other.getName()]:
            odb.dbBox_create(bpin, layer, x_low, y_low, x_high, y_high)
        bpin.setPlacementStatus("PLACED")


FAULTS = {
    "pin_north": pin_north,
    "tile_flipped": tile_flipped,
    "wide_channel": wide_channel,
    "chain_joined": chain_joined,
    "chain_mixed_clocks": chain_mixed_clocks,
    "chain_ends_on_sync": chain_ends_on_sync,
    "slvt_heavy": slvt_heavy,
    "seed_pins_swapped": seed_pins_swapped,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("database")
    parser.add_argument("output")
    args = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    FAULTS[args.fault](database, block)
    odb.write_db(database, args.output)
    print(f"planted {args.fault} in {args.output}")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
