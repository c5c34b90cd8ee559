#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Picture of the global router's overflowing gcells over the macros")
parser.add_argument("report", help="congestion report of the global router")
parser.add_argument("def_file", help="DEF of the same layout")
parser.add_argument("--lef", action="append", required=True, help="LEF of the macros, for their sizes")
parser.add_argument("--scale", type=int, default=4, help="pixels per um")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# MACRO SIZES
sizes = {}
for lef in arguments.lef:
    macro = None
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
if not sizes:
    sys.exit("congestion_picture: no macro size in the LEF files")

# DIE AND MACROS
layout = open(arguments.def_file).read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", layout)
units = int(match.group(1)) if match else sys.exit("congestion_picture: no UNITS in the DEF")
match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", layout)
if not match:
    sys.exit("congestion_picture: no DIEAREA in the DEF")
die_width = int(match.group(3)) / units
die_height = int(match.group(4)) / units
macros = []
for match in re.finditer(r"- \S+ (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", layout):
    master, x, y, orientation = match.groups()
    if master in sizes:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
if not macros:
    sys.exit("congestion_picture: no macro of the LEF files is placed in the DEF")

# OVERFLOW
report = open(arguments.report).read()
gcells = [(int(overflow), *map(float, box)) for overflow, *box in re.findall(
    r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)]
entries = report.count("violation type:")
if len(gcells) != entries:
    sys.exit(f"congestion_picture: {entries} entries in the report, {len(gcells)} read")

# DRAWING
# Macros are grey, and each overflowing gcell is orange, deeper red for a larger overflow.
scale = arguments.scale
width = int(die_width * scale) + 1
height = int(die_height * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            pixels[height - 1 - row][column] = colour


for x, y, macro_width, macro_height in macros:
    fill(x, y, x + macro_width, y + macro_height, (200, 200, 200))
for overflow, x0, y0, x1, y1 in gcells:
    fill(x0, y0, x1, y1, (255, max(0, 200 - 60 * overflow), 0))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(arguments.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"congestion_picture: {len(gcells)} overflowing gcells, {len(macros)} macros, {arguments.out}")
