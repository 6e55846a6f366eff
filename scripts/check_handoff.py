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
parser.add_argument("--slvt-before", type=float, help="SLVT share of the release that this one replaces")
parser.add_argument("--hold-buffer-limit", type=int)
args = parser.parse_args()

failures = 0


def check(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


# components of the routed layout, each line of the section understood and the count as declared
masters = Counter()
hold_buffers = 0
withdrawn_in_def = []
declared = None
ended = False
odd_lines = []
with open(args.def_file) as handle:
    for line in handle:
        if declared is None:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
            continue
        if line.startswith("END COMPONENTS"):
            ended = True
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            name, master = match.groups()
            masters[master] += 1
            if name.startswith("hold"):
                hold_buffers += 1
            if args.withdrawn in name or args.withdrawn in master:
                withdrawn_in_def.append(name)
        elif not re.match(r"\s*\+", line):
            odd_lines.append(line.strip()[:60])
found = sum(masters.values())
check(declared is not None and ended and not odd_lines and found == declared and found > 0,
      f"{found} components in the DEF, {declared} declared, section {'ended' if ended else 'not ended'}, "
      f"{len(odd_lines)} lines not understood {odd_lines[:2]}")

# SLVT share of the standard cells, without fill, taps and decaps
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
standard = {master: count for master, count in masters.items() if "_ASAP7_75t_" in master and not physical.match(master)}
total = sum(standard.values())
slvt = sum(count for master, count in standard.items() if master.endswith("_SL"))
share = slvt / total if total else 1.0
check(total > 0 and share <= args.slvt_limit,
      f"SLVT share {100 * share:.1f}% ({slvt} of {total} standard cells), limit {100 * args.slvt_limit:.0f}%")
if args.slvt_before is not None:
    check(total > 0 and share <= args.slvt_before,
          f"SLVT share {100 * share:.1f}%, at most the {100 * args.slvt_before:.1f}% of the release it replaces")
if args.hold_buffer_limit is not None:
    check(hold_buffers <= args.hold_buffer_limit, f"{hold_buffers} hold buffers, limit {args.hold_buffer_limit}")
check(not withdrawn_in_def, f"no {args.withdrawn} in the DEF, {len(withdrawn_in_def)} found {withdrawn_in_def[:4]}")

# netlist instances and modules; a netlist cut short does not end in endmodule
netlist_hits = []
instances = 0
last_line = ""
with open(args.netlist) as handle:
    for line in handle:
        if line.strip():
            last_line = line.strip()
        if args.withdrawn in line:
            netlist_hits.append(line.strip()[:80])
        match = re.match(r"\s*(module\s+)?([\w$]+)\s+(\\\S+|\w+)?", line)
        if not match or not match.group(3):
            continue
        if match.group(2) in ("input", "output", "wire", "assign", "inout"):
            continue
        instances += 0 if match.group(1) else 1
check(instances > 0 and last_line == "endmodule", f"{instances} instances in the netlist, last line {last_line[:40]!r}")
check(not netlist_hits, f"no {args.withdrawn} in the netlist, {len(netlist_hits)} found {netlist_hits[:2]}")

# abstracts that the layout was built from, each read to its END LIBRARY
lef_macros = []
unfinished = []
for path in args.lef:
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    lef_macros += [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if not lines or lines[-1] != "END LIBRARY":
        unfinished.append(path)
lef_hits = [name for name in lef_macros if args.withdrawn in name]
check(len(lef_macros) > 0 and not lef_hits and not unfinished,
      f"no {args.withdrawn} among {len(lef_macros)} LEF macros, {len(lef_hits)} found, {len(unfinished)} LEF files cut short {unfinished[:2]}")

# cells of the stream
import klayout.db

layout = klayout.db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    check(False, f"GDS {args.gds} read: {str(error)[:120]}")
cell_names = [cell.name for cell in layout.each_cell()]
gds_hits = [name for name in cell_names if args.withdrawn in name]
check(len(cell_names) > 0 and not gds_hits, f"no {args.withdrawn} among {len(cell_names)} GDS cells, {len(gds_hits)} found")

print(f"check_handoff: {failures} failed")
sys.exit(1 if failures else 0)
