# ----------------------------------------------------------------------------
# cluster_image.py
# Layout picture of the placed or routed cluster
# ----------------------------------------------------------------------------

import argparse

import klayout.db as kdb
import klayout.lay as lay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--wires", action="store_true", help="draw the signal wires too")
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
    "port":   (0x40c060, 0x40c060),
    "clock":  (0xff60ff, 0xff60ff),
    "low":    (0x50a0a0, 0x50a0a0),
    "high":   (0xc0c0c0, 0xc0c0c0),
    "pin":    (0xff4040, 0xff4040),
}
layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("vmc_cluster")
layers = {name: layout.layer(index, 0) for index, name in enumerate(kinds)}


def add(kind, box):
    top.shapes(layers[kind]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


add("die", block.getDieArea())

# Port buffers are the members of the lane strip and edge channel groups
port_cells = set()
for name in ("lane_strip", "west_ports", "east_ports"):
    group = block.findGroup(name)
    if group:
        port_cells.update(inst.getName() for inst in group.getInsts())

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        add("tile", inst.getBBox())
    elif master.getName().startswith("TAPCELL"):
        add("tap", inst.getBBox())
    elif inst.getName() in port_cells:
        add("port", inst.getBBox())
    else:
        add("spine", inst.getBBox())

# Signal wires: M2 to M4 between cells, M5 to M7 across the spine and over
# the tiles, clock nets apart
if arguments.wires:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        clock = net.getSigType() == "CLOCK"
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                kind = "clock" if clock else ("high" if layer in ("M5", "M6", "M7") else "low")
                top.shapes(layers[kind]).insert(
                    kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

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
