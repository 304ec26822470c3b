# pnc routing congestion map

import struct
import sys
import zlib

from openroad import Design, Tech

# Read the globally routed database
database_path, picture_path = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

# Take the router's gcell size
guides = []
for net in block.getNets():
    for guide in net.getGuides():
        guides.append((guide.getLayer(), guide.getBox()))
print(f"congestion: {len(guides)} route guides from {database_path}")
grid = block.getGCellGrid().getGridX()
gcell = grid[1] - grid[0]
columns = die.dx() // gcell + 1
rows = die.dy() // gcell + 1

# Count guide tracks against each layer's tracks in every gcell
# Each guide takes one track of its layer in every gcell it spans along the preferred direction.
layers = {}
for layer, box in guides:
    if layer.getName() not in layers:
        layers[layer.getName()] = {
            "horizontal": layer.getDirection() == "HORIZONTAL",
            "tracks": gcell / layer.getPitch(),
            "usage": [0.0] * (columns * rows),
        }
    usage = layers[layer.getName()]["usage"]
    for row in range((box.yMin() - die.yMin()) // gcell, (box.yMax() - 1 - die.yMin()) // gcell + 1):
        for column in range((box.xMin() - die.xMin()) // gcell, (box.xMax() - 1 - die.xMin()) // gcell + 1):
            usage[row * columns + column] += 1

# Report the demand on each layer
print(f"congestion: gcell {gcell / dbu:.3f} um, {columns} x {rows}")
print(f"{'layer':6} {'mean %':>7} {'peak %':>7} {'gcells over 90%':>16}")
for name in sorted(layers, key=lambda n: int(n[1:])):
    layer = layers[name]
    ratios = [used / layer["tracks"] for used in layer["usage"]]
    busy = [ratio for ratio in ratios if ratio > 0]
    print(f"{name:6} {100 * sum(busy) / max(1, len(busy)):7.1f} {100 * max(ratios):7.1f} "
          f"{sum(1 for ratio in ratios if ratio > 0.9):16d}")

# Colour each gcell by the busiest layer, white through yellow to red at full use
scale = 4
width, height = columns * scale, rows * scale
pixels = bytearray(b"\xff" * (width * height * 3))
for row in range(rows):
    for column in range(columns):
        ratio = max(layer["usage"][row * columns + column] / layer["tracks"] for layer in layers.values())
        ratio = min(ratio, 1.0)
        colour = (255, int(255 * (1 - ratio)), int(255 * max(0.0, 1 - 2 * ratio)))
        for y in range((rows - 1 - row) * scale, (rows - row) * scale):
            start = (y * width + column * scale) * 3
            pixels[start:start + scale * 3] = bytes(colour) * scale

# Outline the macros
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0 = (box.xMin() - die.xMin()) * scale // gcell
    x1 = min(width - 1, (box.xMax() - die.xMin()) * scale // gcell)
    y0 = max(0, height - 1 - (box.yMax() - die.yMin()) * scale // gcell)
    y1 = height - 1 - (box.yMin() - die.yMin()) * scale // gcell
    for x in range(x0, x1 + 1):
        for y in (y0, y1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x40\x40\x40"
    for y in range(y0, y1 + 1):
        for x in (x0, x1):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x40\x40\x40"


# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
with open(picture_path, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    file.write(chunk(b"IEND", b""))
print(f"congestion: wrote {picture_path}")
