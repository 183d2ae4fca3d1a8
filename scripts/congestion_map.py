"""Draw a global route's congestion report over the top's macro outlines as a PNG."""
import re
import struct
import sys
import zlib

# ARGUMENTS
# congestion report, outline file (first line: die x0 y0 x1 y1, then one macro
# box a line, in um, as flow/scripts/macro_boxes.tcl writes it), output PNG
report, boxes_file, out = sys.argv[1:4]
scale = 0.4  # pixels per um

# DIE AND MACROS
lines = [[float(v) for v in line.split()] for line in open(boxes_file) if line.strip()]
die = lines[0]
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
pixels = bytearray(b"\x00\x00\x00" * width * height)


def fill(x0, y0, x1, y1, colour):
    for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        row = (height - 1 - y) * width
        for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            pixels[3 * (row + x):3 * (row + x) + 3] = colour


fill(*die, b"\x20\x20\x20")
for box in lines[1:]:
    fill(*box, b"\x50\x50\x70")

# OVERFLOW
count = 0
for overflow, x0, y0, x1, y1 in re.findall(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read()):
    fill(float(x0) - 8, float(y0) - 8, float(x1) + 8, float(y1) + 8, b"\xff\x30\x30")
    count += 1

# PNG
raw = b"".join(b"\x00" + bytes(pixels[3 * width * r:3 * width * (r + 1)]) for r in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"{count} gcells over capacity drawn on {width} x {height} pixels")
