#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

GCELL = 6.9
SRAM_SIZE = (479.78, 397.5)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--scale", type=int, default=1)
parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
args = parser.parse_args()

# PLACED CELLS AND MACROS
die = None
cells = {}
macros = []
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
with open(args.def_file) as lines:
    for line in lines:
        if die is None and line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / 1000, numbers[3] / 1000)
            continue
        match = component.match(line)
        if not match:
            continue
        master = match.group(2)
        x = int(match.group(3)) / 1000
        y = int(match.group(4)) / 1000
        if master.startswith("sky130_sram"):
            macros.append((x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1]))
        elif not re.search(r"fill|decap|tapvpwr|diode", master):
            key = (int(x // GCELL), int(y // GCELL))
            cells[key] = cells.get(key, 0) + 1

# OVERFLOW BY GCELL
overflow = {}
entry = re.compile(r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)")
with open(args.report) as report:
    for match in entry.finditer(report.read()):
        key = (int(float(match.group(2)) / GCELL + 0.5), int(float(match.group(3)) / GCELL + 0.5))
        overflow[key] = overflow.get(key, 0) + int(match.group(1))

# IMAGE
x0, y0, x1, y1 = args.area if args.area else (0, 0, die[0], die[1])
columns = range(int(x0 // GCELL), int(x1 // GCELL))
rows = range(int(y1 // GCELL) - 1, int(y0 // GCELL) - 1, -1)
busiest = max(cells.values())
raw = bytearray()
for row in rows:
    line = bytearray()
    for column in columns:
        x = (column + 0.5) * GCELL
        y = (row + 0.5) * GCELL
        level = overflow.get((column, row), 0)
        if level:
            pixel = (255, max(0, 230 - 40 * level), 0)
        elif any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macros):
            pixel = (40, 60, 110)
        else:
            gray = 30 + int(150 * cells.get((column, row), 0) / busiest)
            pixel = (gray, gray, gray)
        line += bytes(pixel) * args.scale
    for _ in range(args.scale):
        raw += b"\x00" + line
width = len(columns) * args.scale
height = len(rows) * args.scale


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    png.write(chunk(b"IEND", b""))
print(f"{args.png}: {width} x {height}, {sum(overflow.values())} tracks over on {len(overflow)} gcells")
