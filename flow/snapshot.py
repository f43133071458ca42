# ----------------------------------------------------------------------
# snapshot.py  PNG of a placed database for the run records
# ----------------------------------------------------------------------
# openroad -python flow/snapshot.py PLACED.odb OUT.png [pixels]
import struct
import sys
import zlib

import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 900
die = block.getDieArea()
scale = pixels / max(die.xMax() - die.xMin(), die.yMax() - die.yMin())


def box(shape):
    return (int(shape.xMin() * scale), int((die.yMax() - shape.yMax()) * scale),
            int(shape.xMax() * scale) + 1, int((die.yMax() - shape.yMin()) * scale) + 1)


# Standard cell density per pixel, then flat colours on top
density = numpy.zeros((pixels, pixels))
image = numpy.full((pixels, pixels, 3), 255, dtype=numpy.uint8)
colours = {"pad": (90, 90, 90), "macro": (70, 110, 190), "keepout": (240, 170, 60),
           "ring": (200, 60, 60), "core": (0, 0, 0)}
macros, pads = [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst.getBBox())
    elif master.isPad() or master.getType().startswith(("PAD", "COVER")):
        pads.append(inst.getBBox())
    else:
        x0, y0, x1, y1 = box(inst.getBBox())
        density[y0:y1, x0:x1] += 1
shade = numpy.clip(density / max(1.0, numpy.percentile(density[density > 0], 90)), 0, 1)
for channel, level in enumerate((60, 160, 60)):
    image[..., channel] = (255 - shade * (255 - level)).astype(numpy.uint8)

for shape in pads:
    x0, y0, x1, y1 = box(shape)
    image[y0:y1, x0:x1] = colours["pad"]
for blockage in block.getBlockages():
    shape = blockage.getBBox()
    x0, y0, x1, y1 = box(shape)
    core = block.getCoreArea()
    if shape.xMax() - shape.xMin() < (core.xMax() - core.xMin()) / 4 and shape.xMin() == core.xMin() \
            and shape.yMin() == core.yMin():
        image[y0:y1, x0:x1] = colours["keepout"]
for shape in macros:
    x0, y0, x1, y1 = box(shape)
    image[y0:y1, x0:x1] = colours["macro"]
core = block.getCoreArea()
x0, y0, x1, y1 = box(core)
image[y0, x0:x1] = image[y1 - 1, x0:x1] = colours["core"]
image[y0:y1, x0] = image[y0:y1, x1 - 1] = colours["core"]

# PNG, eight bits per channel
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(pixels))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", pixels, pixels, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
