# ----------------------------------------------------------------------------
# wells.py
# Every n-well of a GDS reaches a tap of its own level
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--block", action="append", default=[], help="hardened block whose wells its own taps serve")
parser.add_argument("--nwell", default="1/0", help="n-well layer/datatype")
parser.add_argument("--tap", default="TAPCELL", help="name prefix of the tap cells")
parser.add_argument("--drop-taps", action="store_true", help="bad input: remove the blocks' taps first")
arguments = parser.parse_args()

layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
layer, datatype = (int(value) for value in arguments.nwell.split("/"))
nwell = layout.find_layer(layer, datatype)
if nwell is None:
    print(f"FAIL wells: {arguments.gds} has no layer {arguments.nwell}")
    sys.exit(1)


def tap_region(cell):
    taps = kdb.Region()
    for instance in cell.each_inst():
        if instance.cell.name.startswith(arguments.tap):
            taps.insert(instance.bbox())
    return taps


# Blocks, judged in their own cell
status = 0
block_boxes = []
for name in arguments.block:
    cell = layout.cell(name)
    if cell is None:
        print(f"FAIL wells: no cell {name} in {arguments.gds}")
        sys.exit(1)
    if arguments.drop_taps:
        for instance in list(cell.each_inst()):
            if instance.cell.name.startswith(arguments.tap):
                instance.delete()
    wells = kdb.Region(cell.begin_shapes_rec(nwell)).merged()
    untapped = wells.not_interacting(tap_region(cell))
    verdict = "PASS" if untapped.is_empty() else "FAIL"
    print(f"{verdict} wells of {name}: {wells.count() - untapped.count()} of {wells.count()} reach a tap of {name}")
    status |= verdict == "FAIL"
    for instance in top.each_inst():
        if instance.cell.name == name:
            block_boxes.append(instance.bbox())

# The top's own wells, outside every block
wells = kdb.Region(top.begin_shapes_rec(nwell)).merged()
outside = kdb.Region([polygon for polygon in wells.each()
                      if not any(box.contains(polygon.bbox().p1) and box.contains(polygon.bbox().p2)
                                 for box in block_boxes)])
untapped = outside.not_interacting(tap_region(top))
verdict = "PASS" if untapped.is_empty() else "FAIL"
print(f"{verdict} wells of {top.name}: {outside.count() - untapped.count()} of {outside.count()} outside the blocks reach a tap")
for polygon in list(untapped.each())[:5]:
    box = polygon.bbox()
    print(f"  untapped at {box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f} um")
status |= verdict == "FAIL"
sys.exit(status)
