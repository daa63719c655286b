# Layout picture

# Usage: openroad -python scripts/layout_picture.py ODB PNG [WIDTH]
# Draws the die, the macros or partitions, the cell density, the routing
# blockages and the pins of a placed or routed database, for the run records.

import struct
import sys
import zlib

import odb

if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py ODB PNG [WIDTH]")
odb_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Read the database
print(f"Reading {odb_file}")
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def box_pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = int((die.yMax() - box.yMin()) * scale)
    return max(0, x0), max(0, y0), min(width - 1, x1), min(height - 1, y1)


def fill(box, colour, alpha=1.0):
    x0, y0, x1, y1 = box_pixels(box)
    for y in range(y0, y1 + 1):
        row = pixels[y]
        for x in range(x0, x1 + 1):
            old = row[x]
            row[x] = tuple(int(old[i] * (1 - alpha) + colour[i] * alpha) for i in range(3))


def frame(box, colour):
    x0, y0, x1, y1 = box_pixels(box)
    for x in range(x0, x1 + 1):
        pixels[y0][x] = pixels[y1][x] = colour
    for y in range(y0, y1 + 1):
        pixels[y][x0] = pixels[y][x1] = colour


# Count standard cell area in bins of about 2 um
tech_units = block.getDbUnitsPerMicron()
bin_size = 2 * tech_units
columns = die.dx() // bin_size + 1
rows = die.dy() // bin_size + 1
density = [[0.0] * columns for _ in range(rows)]
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    cells += 1
    x, y = inst.getLocation()
    density[(y - die.yMin()) // bin_size][(x - die.xMin()) // bin_size] += master.getWidth() * master.getHeight()

# Shade each pixel by its bin's cell density
for py in range(height):
    y = die.yMax() - int(py / scale)
    row = density[min(rows - 1, max(0, (y - die.yMin()) // bin_size))]
    for px in range(width):
        x = die.xMin() + int(px / scale)
        level = min(1.0, row[min(columns - 1, max(0, (x - die.xMin()) // bin_size))] / (bin_size * bin_size))
        if level > 0:
            shade = int(240 - 200 * level)
            pixels[py][px] = (shade, shade + 10, shade)

# Draw the routing blockages, then the macros and partitions
for obstruction in block.getObstructions():
    fill(obstruction.getBBox(), (230, 180, 40), alpha=0.35)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (120, 150, 210), alpha=0.45)
        frame(inst.getBBox(), (20, 40, 110))

# Mark the pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        x0, y0, x1, y1 = box_pixels(box)
        for y in range(max(0, y0 - 1), min(height, y1 + 2)):
            for x in range(max(0, x0 - 1), min(width, x1 + 2)):
                pixels[y][x] = (200, 30, 30)

# Outline the die and core
frame(die, (0, 0, 0))
frame(block.getCoreArea(), (90, 90, 90))

# Write the PNG
raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"Wrote {png_file}: {width} x {height} pixels, {cells} cells")
