#!/usr/bin/env python3
"""Congestion map: the global router's congested gcells over the die, macros and placement density."""
import re
import struct
import sys
import zlib

def_path, report_path, png_path = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1400

text = open(def_path).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [int(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour, blend=1.0):
    i0, i1 = max(0, int((x0 - die[0]) * scale)), min(width - 1, int((x1 - die[0]) * scale))
    j0, j1 = max(0, int((die[3] - y1) * scale)), min(height - 1, int((die[3] - y0) * scale))
    for j in range(j0, j1 + 1):
        row = image[j]
        for i in range(i0, i1 + 1):
            old = row[i]
            row[i] = tuple(int(o + (c - o) * blend) for o, c in zip(old, colour))


# cells as light grey dots, macros in blue
component = re.compile(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)')
for name, master, x, y in component.findall(text):
    x, y = int(x) / units, int(y) / units
    if 'sram' in master:
        continue
    fill(x, y, x + 2, y + 2.72, (200, 200, 200), 0.5)
macro_size = (416.54, 683.1)
for name, master, x, y in component.findall(text):
    if 'sram' in master:
        x, y = int(x) / units, int(y) / units
        fill(x, y, x + macro_size[0], y + macro_size[1], (120, 150, 210), 0.8)

# congested gcells, darker red for more overflow
box = re.compile(r'capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', re.S)
count = 0
for capacity, usage, x0, y0, x1, y1 in box.findall(open(report_path).read()):
    over = int(usage) - int(capacity)
    fill(float(x0), float(y0), float(x1), float(y1), (220, 0, 0), min(1.0, 0.4 + 0.15 * over))
    count += 1

raw = b''.join(b'\x00' + bytes(v for pixel in row for v in pixel) for row in image)


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


with open(png_path, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n')
    out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    out.write(chunk(b'IEND', b''))
print(f'{count} congested gcells drawn into {png_path}')
