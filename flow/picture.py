# pnc layout picture

import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

# Read the stage database
database_path, picture_path = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
die = block.getDieArea()
scale = 1000.0 / die.dx()
width = 1000
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))

colours = {
    "macro": (196, 196, 196),
    "cell": (96, 140, 210),
    "clock": (40, 160, 60),
    "spare": (220, 40, 40),
    "tap": (150, 150, 150),
    "pin": (0, 150, 0),
}


# Fill a rectangle given in database units
def fill(box, colour, grow=0):
    x0 = max(0, int((box[0] - die.xMin()) * scale) - grow)
    x1 = min(width - 1, int((box[2] - die.xMin()) * scale) + grow)
    y0 = max(0, int((die.yMax() - box[3]) * scale) - grow)
    y1 = min(height - 1, int((die.yMax() - box[1]) * scale) + grow)
    for y in range(y0, y1 + 1):
        row = y * width * 3
        for x in range(x0, x1 + 1):
            pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)


# Draw macros first, then cells by kind
print(f"picture: {block.getInsts().__len__()} instances from {database_path}")
for inst in block.getInsts():
    master = inst.getMaster()
    bbox = inst.getBBox()
    box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    name = inst.getName()
    if master.isBlock():
        fill(box, colours["macro"])
    elif master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    elif name.startswith("spare"):
        fill(box, colours["spare"], grow=1)
    elif master.getName().startswith(("ICG", "BUFx12", "BUFx16")) and "clk" in name:
        fill(box, colours["clock"])
    else:
        fill(box, colours["cell"])

# Mark the signal pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            fill((pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()), colours["pin"], grow=1)


# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"picture: wrote {picture_path}, {width} x {height}")
