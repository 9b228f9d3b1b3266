# ----------------------------------------------------------------------------
# cluster_image.py
# Layout picture of the placed cluster
# ----------------------------------------------------------------------------

import argparse

import klayout.db as kdb
import klayout.lay as lay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb_file)
block = database.getChip().getBlock()

# One drawing layer for each kind of object, painted in this order
kinds = {
    "die":    (0x808080, 0x000000),
    "tile":   (0x3060a0, 0x1c3a60),
    "tap":    (0x505050, 0x505050),
    "spine":  (0xe0a020, 0xe0a020),
    "strip":  (0x40c060, 0x40c060),
    "pin":    (0xff4040, 0xff4040),
}
layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("vmc_cluster")
layers = {name: layout.layer(index, 0) for index, name in enumerate(kinds)}


def add(kind, box):
    top.shapes(layers[kind]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


add("die", block.getDieArea())

strip = block.findGroup("lane_strip")
strip_cells = {inst.getName() for inst in strip.getInsts()} if strip else set()

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        add("tile", inst.getBBox())
    elif master.getName().startswith("TAPCELL"):
        add("tap", inst.getBBox())
    elif inst.getName() in strip_cells:
        add("strip", inst.getBBox())
    else:
        add("spine", inst.getBBox())

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            add("pin", box)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for index, (name, (frame, fill)) in enumerate(kinds.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(arguments.png_file, arguments.width, height)
print(f"cluster_image: wrote {arguments.png_file}")
