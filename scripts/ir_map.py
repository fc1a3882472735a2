import csv
import math
import struct
import sys
import zlib

import numpy

if len(sys.argv) != 6:
    sys.exit("usage: ir_map.py VOLTAGE_CSV RAIL_V NOMINAL_V DIE_WIDTH_UM PNG")
voltage_file, supply, nominal, die_width, png_file = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]

# NODES
# Columns are found by name, so that a changed report stops the script instead of drawing the wrong map
with open(voltage_file) as stream:
    rows = list(csv.reader(stream))
header = [name.strip().lower() for name in rows[0]]


def column(*names):
    for index, name in enumerate(header):
        if name in names:
            return index
    sys.exit(f"ir_map: no column {names[0]} in {voltage_file}: {header}")


x_column = column("x", "x location", "x_location", "x (um)")
y_column = column("y", "y location", "y_location", "y (um)")
v_column = column("voltage", "v", "voltage (v)")
points = []
for row in rows[1:]:
    if not row:
        continue
    points.append((float(row[x_column]), float(row[y_column]), abs(float(row[v_column]) - supply)))
if not points:
    sys.exit(f"ir_map: no nodes in {voltage_file}")
xs, ys, drops = (numpy.array(values) for values in zip(*points))

# Coordinates in database units are brought to microns by the die width
scale = 1.0
if xs.max() > 4 * die_width:
    scale = 10 ** round(math.log10(xs.max() / die_width))
xs, ys = xs / scale, ys / scale

# MAP
# The worst drop in each 2 um bin, from green at no drop to red at the worst
bin_um = 2.0
columns = int(xs.max() / bin_um) + 1
lines = int(ys.max() / bin_um) + 1
worst = numpy.full((lines, columns), -1.0)
for x, y, drop in zip(xs, ys, drops):
    i, j = int(y / bin_um), int(x / bin_um)
    worst[i, j] = max(worst[i, j], drop)
peak = drops.max()
pixels = 3
picture = numpy.full((lines * pixels, columns * pixels + 12 * pixels, 3), 255, dtype=numpy.uint8)
for i in range(lines):
    for j in range(columns):
        if worst[i, j] < 0:
            continue
        share = worst[i, j] / peak if peak > 0 else 0.0
        colour = (int(255 * share), int(255 * (1 - share)), 0)
        top = (lines - 1 - i) * pixels
        picture[top:top + pixels, j * pixels:(j + 1) * pixels] = colour

# Scale bar on the right, worst drop at the top
for row in range(lines * pixels):
    share = 1 - row / max(1, lines * pixels - 1)
    picture[row, columns * pixels + 4 * pixels:columns * pixels + 10 * pixels] = (int(255 * share), int(255 * (1 - share)), 0)

raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(picture.shape[0]))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", picture.shape[1], picture.shape[0], 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"ir_map: {len(points)} nodes, worst drop {1000 * peak:.2f} mV ({100 * peak / nominal:.2f}% of {nominal} V) -> {png_file}")
