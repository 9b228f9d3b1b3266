# -----------------------------------------------------------------------------
# targets_faults.py
# Faulty copies of both levels for the target checks
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb


def read_block(path):
    database = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(database, path) is None:
        sys.exit(f"can't read {path}")
    return database, database.getChip().getBlock()


def cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            area += master.getWidth() * master.getHeight()
    return area


def used_share(block):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    return used / (core.dx() * core.dy())


# -----------------------------------------------------------------------------
# Faults shared by both levels
# -----------------------------------------------------------------------------

def swap_to_slvt(database, block, share):
    """Give the first cells their SLVT twins until share of the cells are SLVT."""
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and re.search(r"_(R|L)$", inst.getMaster().getName())
             and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    wanted = int(share * len(cells))
    swapped = 0
    for inst in cells:
        if swapped >= wanted:
            break
        twin = database.findMaster(re.sub(r"_(R|L)$", "_SL", inst.getMaster().getName()))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"planted: {swapped} cells swapped to SLVT")


def add_hold_buffers(database, block, share):
    """Unconnected buffers under each name that the flow gives its hold
    buffers, a third of the share each, so that the share is missed only
    where all three are counted."""
    master = database.findMaster("BUFx2_ASAP7_75t_R")
    size = master.getWidth() * master.getHeight()
    count = int(share / 3 * cell_area(block) / size / (1.0 - share)) + 1
    names = {"repair": "hold{}", "mend": "hold_mend_{}_0", "branch": "hold_branch_{}_0"}
    for pattern in names.values():
        for index in range(count):
            odb.dbInst_create(block, master, pattern.format(900000 + index))
    print(f"planted: {3 * count} hold buffers ({', '.join(f'{kind} {count}' for kind in names)})")


def move_pin(block, name, edge):
    """Put the pin's shapes on another edge of the die."""
    die = block.getDieArea()
    bterm = block.findBTerm(name)
    for pin in bterm.getBPins():
        for box in list(pin.getBoxes()):
            layer = box.getTechLayer()
            width, height = box.getDX(), box.getDY()
            odb.dbBox_destroy(box)
            if edge == "west":
                x, y = die.xMin(), (die.yMin() + die.yMax()) // 2
                odb.dbBox_create(pin, layer, x, y, x + max(width, height), y + min(width, height))
            else:
                x, y = (die.xMin() + die.xMax()) // 2, die.yMin()
                odb.dbBox_create(pin, layer, x, y, x + min(width, height), y + max(width, height))
    print(f"planted: {name} moved to the {edge} edge")


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

def chain_flops(block, index):
    """Flops of chain index in order, following SI through buffers."""
    flops = []
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    while net is not None:
        following = None
        pending = [net]
        while pending and following is None:
            current = pending.pop()
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "SI":
                    following = inst
                elif inst.getMaster().getName().startswith(("BUF", "INV")) and iterm.getMTerm().getName() == "A":
                    pending.append(inst.findITerm("Y").getNet())
        if following is None:
            break
        flops.append(following)
        net = following.findITerm("QN").getNet()
    return flops


def join_chains(block):
    """Run the longest chain on into the next longest, out at the first's port."""
    chains = {}
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        chains[index] = chain_flops(block, index)
        index += 1
    first, second = sorted(chains, key=lambda chain: len(chains[chain]), reverse=True)[:2]
    tail = chains[first][-1].findITerm("QN")
    head = chains[second][0].findITerm("SI")
    second_tail = chains[second][-1].findITerm("QN").getNet()

    # The first chain's output path is moved to the end of the second chain.
    output_path = [iterm for iterm in tail.getNet().getITerms() if not iterm.isOutputSignal()]
    ports = list(tail.getNet().getBTerms())
    head.disconnect()
    for iterm in output_path:
        iterm.disconnect()
        iterm.connect(second_tail)
    for bterm in ports:
        bterm.disconnect()
        bterm.connect(second_tail)
    head.connect(tail.getNet())
    length = len(chains[first]) + len(chains[second])
    print(f"planted: chain {first} runs on through chain {second}, {length} flops")
    return first, length


def remove_srams(block, limit):
    removed = 0
    for inst in [inst for inst in block.getInsts() if inst.getMaster().isBlock()]:
        if used_share(block) < limit:
            break
        odb.dbInst_destroy(inst)
        removed += 1
    print(f"planted: {removed} SRAMs removed, {100 * used_share(block):.1f}% used")


def tile_faults(path, output):
    database, block = read_block(path)
    chain, length = join_chains(block)
    move_pin(block, "lane_wr_valid", "south")
    add_hold_buffers(database, block, 0.12)
    swap_to_slvt(database, block, 0.50)
    remove_srams(block, 0.50)
    odb.write_db(database, output)
    print(f"expect: FAIL scan chains: chain {chain} has {length}")


# -----------------------------------------------------------------------------
# Cluster
# -----------------------------------------------------------------------------

def weaken_clock_tree(database, block):
    """The clock tree's buffers swapped for the weakest buffer, names and nets kept."""
    weak = database.findMaster("BUFx2_ASAP7_75t_R")
    swapped = 0
    for inst in block.getInsts():
        if inst.getName().startswith("clkbuf_") and inst.getMaster().getName().startswith("BUF"):
            swapped += 1 if inst.swapMaster(weak) else 0
    print(f"planted: {swapped} clock buffers swapped to BUFx2_ASAP7_75t_R")


def cluster_faults(path, output):
    database, block = read_block(path)
    dbu = block.getDbUnitsPerMicron()

    tiles = {int(re.search(r"\[(\d+)\]", inst.getName().replace("\\", "")).group(1)): inst
             for inst in block.getInsts() if inst.getMaster().getName() == "vmc_tile"}
    columns = len(tiles) // 2
    moved = tiles[columns // 2 - 1]
    x, y = moved.getLocation()
    moved.setPlacementStatus("PLACED")
    moved.setLocation(x - 5 * dbu, y)
    print(f"planted: {moved.getName()} moved 5 um west")

    clock = block.findBTerm("clk")
    for pin in clock.getBPins():
        for box in list(pin.getBoxes()):
            layer = box.getTechLayer()
            shape = (box.xMin() - 40 * dbu, box.yMin(), box.xMax() - 40 * dbu, box.yMax())
            odb.dbBox_destroy(box)
            odb.dbBox_create(pin, layer, *shape)
    print("planted: clk moved 40 um west")

    move_pin(block, "egr_tvalid", "west")
    add_hold_buffers(database, block, 0.12)
    swap_to_slvt(database, block, 0.50)
    weaken_clock_tree(database, block)

    odb.write_db(database, output)

    # A wider die also takes the east pins off the edge, so it goes into a
    # copy of its own.
    database, block = read_block(path)
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 4, die.yMax()))
    print("planted: die a quarter wider")
    odb.write_db(database, output.replace(".odb", "_wide.odb"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--cluster-odb", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    tile_faults(arguments.tile_odb, os.path.join(arguments.out, "vmc_tile.odb"))
    cluster_faults(arguments.cluster_odb, os.path.join(arguments.out, "vmc_cluster.odb"))


main()
