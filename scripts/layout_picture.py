"""Draw a small PNG of a placed database: macros by kind, and standard cells as density.

    openroad -python -exit scripts/layout_picture.py DATABASE.odb PICTURE.png [WIDTH]
"""

import struct
import sys
import zlib

import odb

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 976

db = odb.read_db(odb.dbDatabase.create(), database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

# cell area per pixel
density = [[0.0] * width for _ in range(height)]
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append((master.getName(), box))
        continue
    if master.isFiller() or master.getType() == "CORE_WELLTAP":
        continue
    x = min(width - 1, int((box.xMin() + box.xMax()) / 2 * scale - die.xMin() * scale))
    y = min(height - 1, int((box.yMin() + box.yMax()) / 2 * scale - die.yMin() * scale))
    density[y][x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale

pixels = [[(250, 250, 250)] * width for _ in range(height)]
for y in range(height):
    for x in range(width):
        share = min(1.0, density[y][x] / 0.6)
        if share > 0:
            level = int(235 - 175 * share)
            pixels[y][x] = (level, level, 235)

# macros drawn over the cells, each with a dark frame
colours = {"fakeram7_256x256": (150, 150, 150)}
for name, box in macros:
    colour = colours.get(name, (230, 170, 60))
    left = int((box.xMin() - die.xMin()) * scale)
    right = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    bottom = int((box.yMin() - die.yMin()) * scale)
    top = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(bottom, top + 1):
        for x in range(left, right + 1):
            edge = x in (left, right) or y in (bottom, top)
            pixels[y][x] = (60, 60, 60) if edge else colour

# rows from north to south
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in reversed(range(height)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{picture}: {width} x {height}, {len(macros)} macros")
