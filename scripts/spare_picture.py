#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pixel", type=float, default=0.25, help="um a pixel")
args = parser.parse_args()

sizes = {}
for path in args.lef:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

units = None
die = None
cells = []
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
        if match:
            die = (int(match.group(1)), int(match.group(2)))
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
if units is None or die is None or not cells:
    print(f"FAIL {args.def_file}: no units, die area or placed components")
    sys.exit(1)

# grey placement, dark blue macros, the spare clusters in red, drawn north up
width = int(die[0] / units / args.pixel) + 1
height = int(die[1] / units / args.pixel) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
spares = []
for name, master, x, y, orient in cells:
    if master not in sizes or re.match(r"(FILLER|TAPCELL|DECAP)", master):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        cell_width, cell_height = cell_height, cell_width
    x0, y0 = int(x / args.pixel), int(y / args.pixel)
    x1, y1 = max(x0 + 1, int((x + cell_width) / args.pixel)), max(y0 + 1, int((y + cell_height) / args.pixel))
    if master.startswith("fakeram"):
        image[y0:y1, x0:x1] = (30, 40, 90)
        image[y0:y1, [x0, x1 - 1]] = (110, 130, 200)
        image[[y0, y1 - 1], x0:x1] = (110, 130, 200)
    elif name.startswith("spare_"):
        spares.append((x0, y0, x1, y1))
    else:
        image[y0:y1, x0:x1] = (120, 120, 120)
for x0, y0, x1, y1 in spares:
    image[max(y0 - 2, 0):y1 + 2, max(x0 - 2, 0):x1 + 2] = (230, 30, 30)
image = image[::-1]

rows = b"".join(b"\x00" + row.tobytes() for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"spare picture: {len(spares)} spare cells over {len(cells)} components, {width} x {height} pixels")
