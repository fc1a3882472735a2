import os
import struct
import zlib

import numpy
import odb
import openroad

database = openroad.Design.createDetachedDb()
database = odb.read_db(database, os.environ["IMAGE_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = float(os.environ.get("IMAGE_SCALE", "5")) / block.getDbUnitsPerMicron()
width = int(die.xMax() * scale) + 1
height = int(die.yMax() * scale) + 1
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(x_min, y_min, x_max, y_max, color, alpha=1.0):
    left, right = int(x_min * scale), max(int(x_max * scale), int(x_min * scale) + 1)
    bottom, top = int(y_min * scale), max(int(y_max * scale), int(y_min * scale) + 1)
    area = picture[height - top:height - bottom, left:right]
    area[:] = (area * (1 - alpha) + numpy.array(color) * alpha).astype(numpy.uint8)


# Standard cells, registers darker, then SRAMs
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        continue
    color = (70, 110, 180) if master.getName().startswith("SDFH") else (150, 180, 225)
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (225, 160, 60))
        # pin edge
        edge = box.xMin() if inst.getOrient() == "R0" else box.xMax() - 0.6 / scale
        fill(edge, box.yMin(), edge + 0.6 / scale, box.yMax(), (120, 60, 0))

# M8 and M9 supply straps, translucent
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    color = (200, 40, 40) if net.getSigType() == "POWER" else (40, 140, 40)
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() not in ("M8", "M9"):
                continue
            fill(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax(), color, 0.35)

# Ports
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            cx, cy = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            fill(cx - 0.8 / scale, cy - 0.8 / scale, cx + 0.8 / scale, cy + 0.8 / scale, (0, 0, 0))

# Router violations, when a report is given, one dark red dot each
if os.environ.get("IMAGE_MARKERS"):
    import re
    with open(os.environ["IMAGE_MARKERS"]) as stream:
        report = stream.read()
    units = block.getDbUnitsPerMicron()
    boxes = re.findall(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)", report)
    if not boxes:
        raise SystemExit(f"image: no violation boxes in {os.environ['IMAGE_MARKERS']}")
    for box in boxes:
        x0, y0, x1, y1 = (float(value) * units for value in box)
        fill(x0, y0, max(x1, x0 + 1 / scale), max(y1, y0 + 1 / scale), (150, 0, 0), 0.25)
    print(f"image: {len(boxes)} violations drawn")

fill(0, 0, die.xMax(), 1 / scale, (0, 0, 0))
fill(0, die.yMax() - 1 / scale, die.xMax(), die.yMax(), (0, 0, 0))
fill(0, 0, 1 / scale, die.yMax(), (0, 0, 0))
fill(die.xMax() - 1 / scale, 0, die.xMax(), die.yMax(), (0, 0, 0))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))
with open(os.environ["IMAGE_PNG"], "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"image: {os.environ['IMAGE_PNG']} ({width} x {height})")

