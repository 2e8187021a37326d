import struct
import sys
import zlib

import odb

database_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# one colour for each unit, taken from the first part of the instance name
colours = {
    "u_dist_unit": (70, 130, 180),
    "g_unit": (70, 130, 180),
    "u_min_tree": (220, 60, 60),
    "u_dist_array": (240, 170, 40),
    "u_merge": (150, 80, 190),
    "u_capture": (60, 170, 90),
    "u_cluster_array": (40, 190, 190),
    "u_step_ctrl": (200, 100, 160),
    "u_jet_queue": (120, 120, 40),
    "u_stream": (20, 20, 20),
}
other = (170, 170, 170)
background = (255, 255, 255)

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, round(die.dy() * scale))
pixels = [bytearray(background * width) for _ in range(height)]

for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() != "CORE":
        continue
    name = instance.getName().lstrip("\\")
    colour = other
    for prefix, value in colours.items():
        if name.startswith(prefix):
            colour = value
            break
    box = instance.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = bytes(colour)

# plain RGB PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
