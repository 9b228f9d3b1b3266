# -----------------------------------------------------------------------------
# tile_image.py
# Layout picture of the placed tile
# -----------------------------------------------------------------------------

import argparse
import struct
import zlib

import odb

COLORS = {
    "background": (255, 255, 255),
    "core":       (236, 236, 236),
    "sram":       (150, 150, 150),
    "sram_pins":  (90, 90, 90),
    "blockage":   (245, 200, 150),
    "tap":        (200, 200, 200),
    "flop":       (40, 70, 140),
    "gate":       (95, 150, 210),
    "buffer":     (120, 190, 120),
    "clock_gate": (200, 40, 40),
    "pin":        (200, 40, 40),
}


class Picture:
    def __init__(self, die, width):
        self.scale = width / die.dx()
        self.width = width
        self.height = int(die.dy() * self.scale) + 1
        self.x0, self.y0 = die.xMin(), die.yMin()
        self.pixels = [bytearray(COLORS["background"] * self.width) for _ in range(self.height)]

    def box(self, x0, y0, x1, y1, color, grow=0):
        left = max(0, int((x0 - self.x0) * self.scale) - grow)
        right = min(self.width - 1, max(left, int((x1 - self.x0) * self.scale) + grow))
        top = max(0, self.height - 1 - int((y1 - self.y0) * self.scale) - grow)
        bottom = min(self.height - 1, max(top, self.height - 1 - int((y0 - self.y0) * self.scale) + grow))
        row = bytes(color) * (right - left + 1)
        for y in range(top, bottom + 1):
            self.pixels[y][3 * left:3 * (right + 1)] = row

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "sram"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "clock_gate"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "gate"


parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb_file)
block = database.getChip().getBlock()
picture = Picture(block.getDieArea(), arguments.width)

core = block.getCoreArea()
picture.box(core.xMin(), core.yMin(), core.xMax(), core.yMax(), COLORS["core"])
for blockage in block.getBlockages():
    area = blockage.getBBox()
    picture.box(area.xMin(), area.yMin(), area.xMax(), area.yMax(), COLORS["blockage"])

# Cells in layers, SRAMs first and clock gates last
order = ["sram", "tap", "gate", "buffer", "flop", "clock_gate"]
cells = sorted(((order.index(kind_of(inst.getMaster())), inst) for inst in block.getInsts() if inst.isPlaced()),
               key=lambda item: item[0])
for rank, inst in cells:
    area = inst.getBBox()
    kind = order[rank]
    picture.box(area.xMin(), area.yMin(), area.xMax(), area.yMax(), COLORS[kind],
                grow=1 if kind == "clock_gate" else 0)
    if kind == "sram":
        # A strip on the pin edge shows which way the SRAM faces
        edge = area.xMax() if inst.getOrient() == "MY" else area.xMin()
        picture.box(edge - 200, area.yMin(), edge + 200, area.yMax(), COLORS["sram_pins"])

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            picture.box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), COLORS["pin"], grow=1)

picture.write(arguments.png_file)
print(f"wrote {arguments.png_file}, {picture.width} x {picture.height} pixels")
