#!/usr/bin/env python3
"""Congestion picture from a gcell demand map"""

import argparse
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("map", help="output of scripts/congestion_map.tcl")
parser.add_argument("picture")
parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
arguments = parser.parse_args()

# signal tracks per 6.9 um gcell on met1 to met4, at the pitches of the kit's tracks
PITCHES = (0.34, 0.46, 0.68, 0.92)

usage = {}
macros = []
columns = rows = 0
with open(arguments.map) as source:
    header = source.readline().split()
    if len(header) != 5 or header[0] != "grid":
        sys.exit("congestion_picture: no grid line")
    columns, rows = int(header[1]), int(header[2])
    size = float(header[3])
    capacity = sum(size / pitch for pitch in PITCHES)
    for line in source:
        fields = line.split()
        if fields[0] == "macro":
            macros.append(tuple(float(value) for value in fields[1:]))
        elif len(fields) == 6:
            column, row = int(fields[0]), int(fields[1])
            usage[(column, row)] = sum(int(value) for value in fields[2:]) / capacity
        else:
            sys.exit(f"congestion_picture: cannot read line: {line.strip()}")


# white through yellow to red as the guides fill the tracks
def colour(value):
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        return (255, 255, int(255 * (1 - 2 * value)))
    return (255, int(255 * (2 - 2 * value)), 0)


scale = arguments.scale
width, height = columns * scale, rows * scale
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for (column, row), value in usage.items():
    for dy in range(scale):
        for dx in range(scale):
            y = height - 1 - (row * scale + dy)
            if 0 <= y < height and column * scale + dx < width:
                pixels[y][column * scale + dx] = colour(value)

# macro outlines in grey
for x0, y0, x1, y1 in macros:
    for x in range(int(x0 * scale), int(x1 * scale)):
        for y in (int(y0 * scale), int(y1 * scale) - 1):
            if 0 <= x < width and 0 <= y < height:
                pixels[height - 1 - y][x] = (90, 90, 90)
    for y in range(int(y0 * scale), int(y1 * scale)):
        for x in (int(x0 * scale), int(x1 * scale) - 1):
            if 0 <= x < width and 0 <= y < height:
                pixels[height - 1 - y][x] = (90, 90, 90)

raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(arguments.picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
busy = sorted(usage.values(), reverse=True)
print(f"congestion_picture: {len(usage)} gcells, the busiest 1% above {busy[len(busy) // 100]:.2f} of the tracks, "
      f"wrote {arguments.picture} ({width} x {height})")
