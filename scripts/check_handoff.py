#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--withdrawn", required=True)
parser.add_argument("--slvt-limit", type=float, required=True)
args = parser.parse_args()

failures = 0


def check(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


# components of the routed layout
masters = Counter()
withdrawn_in_def = []
section = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if section:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                name, master = match.groups()
                masters[master] += 1
                if args.withdrawn in name or args.withdrawn in master:
                    withdrawn_in_def.append(name)
check(sum(masters.values()) > 0, f"{sum(masters.values())} components in the DEF")

# SLVT share of the standard cells, without fill, taps and decaps
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
standard = {master: count for master, count in masters.items() if "_ASAP7_75t_" in master and not physical.match(master)}
total = sum(standard.values())
slvt = sum(count for master, count in standard.items() if master.endswith("_SL"))
share = slvt / total if total else 1.0
check(total > 0 and share <= args.slvt_limit,
      f"SLVT share {100 * share:.1f}% ({slvt} of {total} standard cells), limit {100 * args.slvt_limit:.0f}%")
check(not withdrawn_in_def, f"no {args.withdrawn} in the DEF, {len(withdrawn_in_def)} found {withdrawn_in_def[:4]}")

# netlist instances and modules
netlist_hits = []
instances = 0
with open(args.netlist) as handle:
    for line in handle:
        match = re.match(r"\s*(module\s+)?([\w$]+)\s+(\\\S+|\w+)?", line)
        if not match or not match.group(3):
            continue
        if match.group(2) in ("input", "output", "wire", "assign", "inout"):
            continue
        instances += 0 if match.group(1) else 1
        if args.withdrawn in line:
            netlist_hits.append(line.strip()[:80])
check(instances > 0, f"{instances} instances in the netlist")
check(not netlist_hits, f"no {args.withdrawn} in the netlist, {len(netlist_hits)} found {netlist_hits[:2]}")

# abstracts that the layout was built from
lef_macros = []
for path in args.lef:
    with open(path) as handle:
        lef_macros += [line.split()[1] for line in handle if line.startswith("MACRO ")]
lef_hits = [name for name in lef_macros if args.withdrawn in name]
check(len(lef_macros) > 0 and not lef_hits, f"no {args.withdrawn} among {len(lef_macros)} LEF macros, {len(lef_hits)} found")

# cells of the stream
import klayout.db

layout = klayout.db.Layout()
layout.read(args.gds)
cell_names = [cell.name for cell in layout.each_cell()]
gds_hits = [name for name in cell_names if args.withdrawn in name]
check(len(cell_names) > 0 and not gds_hits, f"no {args.withdrawn} among {len(cell_names)} GDS cells, {len(gds_hits)} found")

print(f"check_handoff: {failures} failed")
sys.exit(1 if failures else 0)
