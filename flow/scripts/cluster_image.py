# ----------------------------------------------------------------------------
# cluster_image.py
# Layout picture of the placed cluster
# ----------------------------------------------------------------------------

import argparse
import os
import tempfile

import klayout.db as kdb
import klayout.lay as lay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=2000)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb_file)

with tempfile.TemporaryDirectory() as folder:
    def_file = os.path.join(folder, "cluster.def")
    odb.write_def(database.getChip().getBlock(), def_file)

    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)

view.max_hier()

# Cell and tile outlines only, without text; the cells' own layers and the
# grid would hide the placement at this scale.
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
for layer in view.each_layer():
    layer.visible = layer.source.split()[0] == "OUTLINE"

box = view.active_cellview().cell.dbbox()
height = int(arguments.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(arguments.png_file, arguments.width, height)
print(f"cluster_image: wrote {arguments.png_file}")
