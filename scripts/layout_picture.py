"""Draws a placement density picture of an OpenROAD database as a PNG.

usage: openroad -python -exit scripts/layout_picture.py DB.odb OUT.png [WIDTH_PX [BLOCK.odb]]
Macros and hardened blocks are dark grey, standard-cell area is shaded blue by
its density in each pixel, the core outline is black. With a hardened block's
own database, each instance of that block shows the block's contents instead:
its standard cells in green, its SRAMs dark grey and its outline black.
"""
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
out = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 400
inner_db = sys.argv[4] if len(sys.argv) > 4 else None

die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
area = [[0.0] * width for _ in range(height)]
inner = [[0.0] * width for _ in range(height)]
macro = [[False] * width for _ in range(height)]
outlines = []


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = int((box.yMax() - die.yMin()) * scale)
    return max(0, x0), min(width - 1, x1), max(0, y0), min(height - 1, y1)


pixel_area = (1 / scale) ** 2
if inner_db:
    inner_database = odb.dbDatabase.create()
    odb.read_db(inner_database, inner_db)
    inner_block = inner_database.getChip().getBlock()
for inst in block.getInsts():
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
        continue
    master = inst.getMaster()
    box = inst.getBBox()
    x0, x1, y0, y1 = pixels(box)
    if master.isBlock() and inner_db and master.getName() == inner_block.getName():
        outlines.append(box)
        origin_x, origin_y = inst.getLocation()
        for cell in inner_block.getInsts():
            cell_box = cell.getBBox()
            shifted = odb.Rect(cell_box.xMin() + origin_x, cell_box.yMin() + origin_y,
                               cell_box.xMax() + origin_x, cell_box.yMax() + origin_y)
            cx0, cx1, cy0, cy1 = pixels(shifted)
            if cell.getMaster().isBlock():
                for y in range(cy0, cy1 + 1):
                    for x in range(cx0, cx1 + 1):
                        macro[y][x] = True
            elif not cell.getMaster().isFiller():
                inner[cy0][cx0] += cell_box.getDX() * cell_box.getDY()
    elif master.isBlock():
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                macro[y][x] = True
    elif not master.isFiller():
        area[y0][x0] += box.getDX() * box.getDY()

rows = []
for y in reversed(range(height)):
    row = bytearray([0])
    for x in range(width):
        if macro[y][x]:
            row += bytes((90, 90, 90))
        elif inner[y][x] > 0:
            shade = int(255 - 200 * min(1.0, inner[y][x] / pixel_area))
            row += bytes((shade, 255, shade))
        else:
            density = min(1.0, area[y][x] / pixel_area)
            shade = int(255 - 200 * density)
            row += bytes((shade, shade, 255 if density > 0 else 255))
    rows.append(bytes(row))

core = block.getCoreArea()
cx0, cx1, cy0, cy1 = pixels(core)
image = [bytearray(r) for r in rows]
for y in range(cy0, cy1 + 1):
    for x in (cx0, cx1):
        image[height - 1 - y][1 + 3 * x:4 + 3 * x] = b"\x00\x00\x00"
for x in range(cx0, cx1 + 1):
    for y in (cy0, cy1):
        image[height - 1 - y][1 + 3 * x:4 + 3 * x] = b"\x00\x00\x00"


for box in outlines:
    bx0, bx1, by0, by1 = pixels(box)
    for y in range(by0, by1 + 1):
        for x in (bx0, bx1):
            image[height - 1 - y][1 + 3 * x:4 + 3 * x] = b"\x00\x00\x00"
    for x in range(bx0, bx1 + 1):
        for y in (by0, by1):
            image[height - 1 - y][1 + 3 * x:4 + 3 * x] = b"\x00\x00\x00"


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(b"".join(bytes(r) for r in image), 9)))
    handle.write(chunk(b"IEND", b""))
