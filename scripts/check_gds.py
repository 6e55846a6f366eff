#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--withdrawn", required=True)
parser.add_argument("--lef", required=True)
args = parser.parse_args()

failures = 0


def check(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


layout = klayout.db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL GDS {args.gds} not read: {str(error)[:160]}")
    sys.exit(1)

# one top cell, of the block's name
tops = [cell.name for cell in layout.top_cells()]
check(tops == [args.top], f"top cells {tops[:4]}, expected {args.top}")
cells = [cell.name for cell in layout.each_cell()]
hits = [name for name in cells if args.withdrawn in name]
check(not hits, f"no {args.withdrawn} among {len(cells)} cells, found {hits[:4]}")

# the outline of the top against the abstract's size
size = None
with open(args.lef) as handle:
    for line in handle:
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = tuple(float(value) for value in match.groups())
top = layout.cell(args.top)
if size is None or top is None:
    check(False, f"outline of {args.top} against the LEF size {size}")
else:
    box = top.dbbox()
    check(box.left == 0 and box.bottom == 0 and abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3,
          f"{args.top} spans {box}, the LEF size is {size[0]} by {size[1]}")
    instances = top.child_instances()
    check(instances > 0, f"{args.top} places {instances} cell instances")

print(f"check_gds: {failures} failed")
sys.exit(1 if failures else 0)
