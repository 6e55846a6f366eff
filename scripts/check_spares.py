#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--column-macro", required=True)
parser.add_argument("--pitch", type=float, required=True, help="largest window side of the cluster grid, um")
parser.add_argument("--distance", type=float, required=True, help="largest distance from a logic cell to a cluster, um")
parser.add_argument("--share", type=float, nargs=2, required=True, help="least and largest spare area over cell area")
parser.add_argument("--channel-min", type=float, default=14.0)
parser.add_argument("--revision", required=True, help="instance path of the revision wrapper")
parser.add_argument("--revision-reach", type=float, required=True)
args = parser.parse_args()

failures = 0


def check(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures += 1


def fail(message):
    print("FAIL " + message)
    print("check_spares: stopped")
    sys.exit(1)


# cell sizes and pin directions from the abstracts
sizes = {}
pins = defaultdict(dict)
for path in args.lef:
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

# components, rows and nets of the routed layout
components = {}
rows = []
nets = {}
section = None
units = None
with open(args.def_file) as handle:
    net = None
    in_routing = False
    pending = None
    for line in handle:
        if section is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
                rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if section == "components":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                pending = [match.group(1).replace("\\", ""), match.group(2)]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed and pending:
                components[pending[0]] = (pending[1], int(placed.group(2)), int(placed.group(3)), placed.group(4))
                pending = None
        elif section == "nets":
            if line.startswith("END NETS"):
                section = "done"
                break
            text = line
            match = re.match(r"\s*-\s+(\S+)(.*)", line)
            if match and net is None:
                net = match.group(1).replace("\\", "")
                nets[net] = []
                in_routing = False
                text = match.group(2)
            if net is None:
                continue
            if not in_routing:
                head = re.split(r"(?:^|\s)\+\s", text, maxsplit=1)
                nets[net] += [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
                if len(head) > 1 or text.lstrip().startswith("NEW"):
                    in_routing = True
            if line.rstrip().endswith(";"):
                net = None
if units is None or not rows or not components or section != "done":
    fail(f"DEF {args.def_file} read incompletely: units {units}, {len(rows)} rows, {len(components)} placed components, "
         f"nets section {'ended' if section == 'done' else 'not ended'}")
unknown = sorted({master for master, *_ in components.values() if master not in sizes})
if unknown:
    fail(f"cells without an abstract: {unknown[:4]}")


def centre(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    return (x / units + width / 2, y / units + height / 2)


connected = defaultdict(set)
for net, members in nets.items():
    for inst, pin in members:
        connected[inst].add(pin)

# logic regions from the macro columns: the channels between them and the strip above them
core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
        max(r[2] for r in rows) / units, max(r[3] for r in rows) / units + 0.27)
columns = sorted({(x / units, x / units + sizes[master][0]) for master, x, y, orient in components.values()
                  if master == args.column_macro})
column_top = max(y / units + sizes[master][1] for master, x, y, orient in components.values() if master == args.column_macro)
column_bottom = min(y / units for master, x, y, orient in components.values() if master == args.column_macro)
channels = [(left[1], right[0]) for left, right in zip(columns, columns[1:]) if right[0] - left[1] >= args.channel_min]
if len(channels) != 2:
    fail(f"{len(channels)} channels between the {len(columns)} macro columns, expected 2")
regions = {
    "c1": (channels[0][0], column_bottom, channels[0][1], column_top),
    "c2": (channels[1][0], column_bottom, channels[1][1], column_top),
    "ns": (core[0], column_top, core[2], core[3]),
}


def windows(region):
    x0, y0, x1, y1 = regions[region]
    columns = math.ceil((x1 - x0) / args.pitch - 1e-9)
    rows = math.ceil((y1 - y0) / args.pitch - 1e-9)
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    for row in range(rows):
        for column in range(columns):
            yield row * columns + column, (x0 + column * width, y0 + row * height,
                                           x0 + (column + 1) * width, y0 + (row + 1) * height)


physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
spare_name = re.compile(r"^spare_(c1|c2|ns)_(\d+)_([a-z0-9]+)_(\d+)$")
logic = [name for name, (master, *_) in components.items()
         if "_ASAP7_75t_" in master and not physical.match(master) and not name.startswith("spare_")]
spares = {name: spare_name.match(name) for name in components if name.startswith("spare_")}
odd = [name for name, match in spares.items() if not match]
check(not odd, f"{len(spares)} spare cells, {len(odd)} of them not named by cluster and kind {odd[:3]}")
clusters = defaultdict(list)
for name, match in spares.items():
    if match:
        clusters[f"{match.group(1)}_{int(match.group(2)):02d}"].append(name)

# spares by kind, their area and share
area = Counter()
count = Counter()
for name, match in spares.items():
    master = components[name][0]
    kind = match.group(3) if match else "unnamed"
    count[(kind, master)] += 1
    area[(kind, master)] += sizes[master][0] * sizes[master][1]
cell_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in logic)
spare_area = sum(area.values())
print(f"{'kind':<10} {'cell':<24} {'count':>6} {'um2':>8}")
for key in sorted(count):
    print(f"{key[0]:<10} {key[1]:<24} {count[key]:>6} {area[key]:>8.2f}")
print(f"{'all':<10} {'':<24} {sum(count.values()):>6} {spare_area:>8.2f}")
share = spare_area / (cell_area + spare_area) if cell_area else 0.0
check(args.share[0] <= share <= args.share[1],
      f"spare area {spare_area:.1f} um2, {100 * share:.2f}% of {cell_area + spare_area:.1f} um2 of standard cells, "
      f"range {100 * args.share[0]:.1f}% to {100 * args.share[1]:.1f}%")
not_lvt = [name for name in spares if not components[name][0].endswith("_ASAP7_75t_L")]
check(not not_lvt, f"every spare LVT, {len(not_lvt)} not {not_lvt[:3]}")

# every cluster with the whole mix, and one cluster in every window
required = ("INV", "BUF", "NAND2", "NOR2", "AOI", "OAI", "XOR2", "XNOR2", "SDFH", "TIEHI", "TIELO")
short = {}
for cluster, names in clusters.items():
    masters = [components[name][0] for name in names]
    missing = [prefix for prefix in required if not any(master.startswith(prefix) for master in masters)]
    if missing:
        short[cluster] = missing
check(clusters and not short, f"{len(clusters)} clusters, {len(short)} without the whole mix {list(short.items())[:2]}")

positions = {cluster: tuple(sum(centre(name)[axis] for name in names) / len(names) for axis in (0, 1))
             for cluster, names in clusters.items()}
centres = {name: centre(name) for name in logic}
missing = []
wanted = 0
for region in regions:
    for index, (x0, y0, x1, y1) in windows(region):
        wanted += 1
        cluster = f"{region}_{index:02d}"
        if cluster not in positions:
            missing.append(cluster)
            continue
        x, y = positions[cluster]
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            missing.append(f"{cluster} at ({x:.1f}, {y:.1f})")
check(wanted > 0 and not missing and len(clusters) == wanted,
      f"{wanted} windows, {len(clusters)} clusters, {len(missing)} windows without their cluster {missing[:3]}")

# the largest distance from a logic cell to the nearest cluster
worst = (0.0, None)
points = list(positions.values())
for name, (x, y) in centres.items():
    nearest = min((math.hypot(x - px, y - py) for px, py in points), default=math.inf)
    if nearest > worst[0]:
        worst = (nearest, name)
check(points and worst[0] <= args.distance,
      f"largest distance from a logic cell to a cluster {worst[0]:.1f} um ({worst[1]}), limit {args.distance:.0f} um")

# spare inputs all connected, combinational spare outputs all open, inputs of combinational spares on their cluster's ties
floating = []
driving = []
untied = []
ties = {}
for net, members in nets.items():
    for inst, pin in members:
        if inst.startswith("spare_") and components.get(inst, ("",))[0].startswith("TIE"):
            ties[net] = inst
tie_net = {}
for net, members in nets.items():
    for inst, pin in members:
        tie_net[(inst, pin)] = net
for name, match in spares.items():
    master = components[name][0]
    sequential = master.startswith("SDF")
    for pin, direction in pins[master].items():
        if direction == "INPUT" and pin not in connected[name]:
            floating.append(f"{name}/{pin}")
        if direction == "OUTPUT" and not sequential and not master.startswith("TIE") and pin in connected[name]:
            driving.append(f"{name}/{pin}")
        if direction == "INPUT" and not sequential and match and pin in connected[name]:
            driver = ties.get(tie_net[(name, pin)], "")
            if not driver.startswith(f"spare_{match.group(1)}_{match.group(2)}_"):
                untied.append(f"{name}/{pin}")
check(not floating, f"spare inputs connected, {len(floating)} floating {floating[:3]}")
check(not driving, f"combinational spare outputs open, {len(driving)} connected {driving[:3]}")
check(not untied, f"combinational spare inputs on their cluster's tie cells, {len(untied)} elsewhere {untied[:3]}")

# revision bits: one tie cell of each value beside the reader of every bit
reach = []
for bit in range(8):
    high = f"{args.revision}/gen_bit[{bit}].u_high"
    low = f"{args.revision}/gen_bit[{bit}].u_low"
    if high not in components or low not in components:
        reach.append(f"bit {bit}: tie cells missing")
        continue
    readers = []
    used = 0
    for tie, pin in ((high, "H"), (low, "L")):
        net = tie_net.get((tie, pin))
        loads = [inst for inst, other in nets[net] if inst != tie and inst != "PIN"] if net else []
        if loads:
            used += 1
            readers += loads
    if used != 1 or len(readers) != 1:
        reach.append(f"bit {bit}: {used} tie cells connected, {len(readers)} readers")
        continue
    rx, ry = centre(readers[0])
    far = max(math.hypot(rx - centre(tie)[0], ry - centre(tie)[1]) for tie in (high, low))
    if far > args.revision_reach:
        reach.append(f"bit {bit}: tie cell {far:.1f} um from {readers[0]}")
check(not reach, f"revision bits with a tie cell of each value within {args.revision_reach:.0f} um of the reader, "
      f"{len(reach)} not {reach[:2]}")

print(f"check_spares: {failures} failed")
sys.exit(1 if failures else 0)
