#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import sys

CLASSES = ("register", "clock tree", "clock gate", "hold buffer", "combinational", "spare", "macro", "taps and fill")

# load enables of the register groups that the breakdown names, as flop outputs of the workload's activity;
# a group that loads on every edge has None, and one that is absent from the build is skipped
LOAD_ENABLES = {
    "u_front/region_data": ["u_front/u_control/issued[3]", "u_front/u_control/issued[4]",
                            "u_front/u_control/issued[5]", "u_front/u_control/issued[6]"],
    "u_front/block_data": ["u_front/u_control/issued[3]"],
    "u_front/window_capture_data": None,
    "u_front/strip_capture_data": None,
    "u_front/strip_wdata": None,
    "u_front/window_wdata": None,
}

# the cycles in which a group that loads on every edge holds a value that is read
USED_CYCLES = {
    "u_front/window_capture_data": ["u_front/u_control/issued[2]", "u_front/u_control/issued[3]",
                                    "u_front/u_control/issued[4]", "u_front/u_control/issued[5]"],
    "u_front/strip_capture_data": ["u_front/u_control/issued[2]"],
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not path.exists():
        fail(f"no power table {path}")
    text = path.read_text()
    if not text.endswith("\n"):
        fail(f"power table {path} is cut inside its last line")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"power table {path} has no header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"power table line {number} not understood: {line}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"power table line {number} not understood: {line}")
        if any(math.isnan(value) for value in values):
            fail(f"power table line {number} has no figure: {line}")
        rows.append((fields[0], fields[1], *values))
    return rows


def read_netlist(path):
    if not path.exists():
        fail(f"no netlist {path}")
    text = path.read_text()
    if not re.search(r"^\s*endmodule\s*$", text, re.M):
        fail(f"netlist {path} has no endmodule")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            nets = re.findall(r"\\\S+|[^\s{},]+", value)
            for index, net in enumerate(reversed(nets)):
                pins[pin if len(nets) == 1 else f"{pin}[{index}]"] = net
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances


def read_activity(path):
    if not path.exists():
        fail(f"no activity file {path}")
    activity = {}
    for line in path.read_text().splitlines():
        # the loop that applies the figures follows the last of them
        if line.startswith("foreach "):
            break
        match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if not match:
            fail(f"activity line not understood: {line}")
        key = match.group(1).replace("\\", "")
        activity[key] = (float(match.group(2)), float(match.group(3)))
    else:
        fail(f"activity file {path} ends without the loop that applies it")
    return activity


def cell_class(name, cell):
    if name.startswith("spare_"):
        return "spare"
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "register"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree"
    if re.match(r"(TAP|FILLER|DECAP)", cell):
        return "taps and fill"
    return "combinational"


def unit_of(name):
    return name.split("/")[0] if "/" in name else "(block level)"


def group_of(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", base)


def flop_key(name):
    # the activity names hierarchy with dots
    return name.replace("/", ".")


def duty_of(flops, activity, registers):
    values = []
    for flop in flops:
        match = [name for name in registers if name.startswith(flop + "$")]
        if len(match) != 1:
            fail(f"load enable {flop} matches {len(match)} registers")
        key = flop_key(match[0])
        if key + ".QN" in activity:
            values.append(1.0 - activity[key + ".QN"][1])
        elif key + ".Q" in activity:
            values.append(activity[key + ".Q"][1])
        else:
            fail(f"no activity for load enable {match[0]}")
    return sum(values)


def table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    out += ["  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)) for row in rows]
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="the sign-off run's power folder")
    parser.add_argument("--activity", required=True, help="the sign-off run's activity file")
    parser.add_argument("--netlist", required=True, help="the sign-off run's netlist of the layout")
    parser.add_argument("--macro-mw", nargs="*", default=[], help="CELL=MW added to each instance")
    parser.add_argument("--clock-mhz", type=float, required=True)
    parser.add_argument("--groups", type=int, default=20)
    args = parser.parse_args()

    rows = read_table(pathlib.Path(args.power) / "instances.tsv")
    netlist = read_netlist(pathlib.Path(args.netlist))
    activity = read_activity(pathlib.Path(args.activity))
    # the netlist leaves out taps and fill, which draw no power
    logical = sum(1 for name, cell, *_ in rows if cell_class(name, cell) != "taps and fill")
    if logical != len(netlist):
        fail(f"power table lists {logical} instances besides taps and fill, the netlist holds {len(netlist)}")

    adders = {}
    for item in args.macro_mw:
        cell, value = item.split("=")
        adders[cell] = float(value) / 1000.0

    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    groups = collections.defaultdict(lambda: [0, 0.0, set()])
    registers = {}
    macro_liberty = 0.0
    macro_added = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        kind = cell_class(name, cell)
        if kind == "macro":
            macro_liberty += total
            for prefix, value in adders.items():
                if cell.startswith(prefix):
                    total += value
                    macro_added += value
        by_class[kind] += total
        by_unit[unit_of(name)][kind] += total
        counts[kind] += 1
        if kind == "register":
            registers[name] = total
            group = groups[group_of(name)]
            group[0] += 1
            group[1] += total
            group[2].add(re.sub(r"^.*\$", "$", name))
    whole = sum(by_class.values())

    print(f"power_mw {whole * 1e3:.1f}")
    print(f"macro_liberty_mw {macro_liberty * 1e3:.1f}")
    print(f"macro_added_mw {macro_added * 1e3:.1f}")
    print()
    print(table(["class", "instances", "mW", "share"],
                [[kind, counts[kind], f"{by_class[kind] * 1e3:.2f}", f"{100 * by_class[kind] / whole:.1f}%"]
                 for kind in CLASSES]))
    print()
    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    print(table(["unit"] + list(CLASSES[:5]) + ["all"],
                [[unit] + [f"{by_unit[unit][kind] * 1e3:.2f}" for kind in CLASSES[:5]]
                 + [f"{sum(by_unit[unit].values()) * 1e3:.2f}"] for unit in units]))
    print()

    # connections, for the clock behind each register and the ends of the hold buffers
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "rd_out") or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append((name, cell, pin))

    def clock_source(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return net
        cell, pins = netlist[driver]
        if cell.startswith("ICG"):
            return driver
        upstream = pins.get("A", pins.get("CLK"))
        return clock_source(upstream, depth + 1) if upstream else driver

    sources = {name: clock_source(netlist[name][1].get("CLK", "")) for name in registers if name in netlist}
    free = [name for name in registers if sources.get(name) in ("core_clk", "ring_clk")]
    free_enable = [name for name in free if re.search(r"\$_S?DFFC?E", name)]
    print(f"registers_on_free_clocks {len(free)} ({sum(registers[name] for name in free) * 1e3:.2f} mW)")
    print(f"enable_registers_on_free_clocks {len(free_enable)} ({sum(registers[name] for name in free_enable) * 1e3:.2f} mW)")
    print()

    clock_hz = args.clock_mhz * 1e6
    group_rows = []
    for name, (count, total, kinds) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]:
        enable = "yes" if any(re.match(r"\$_S?DFFC?E", kind) for kind in kinds) else "no"
        members = [register for register in registers if group_of(register) == name]
        clock = collections.Counter(sources.get(register, "?") for register in members).most_common(1)[0][0]
        changes = []
        for register in members:
            key = flop_key(register)
            pin = key + ".QN" if key + ".QN" in activity else key + ".Q"
            if pin in activity:
                changes.append(activity[pin][0] / clock_hz)
        change = f"{sum(changes) / len(changes):.4f}" if changes else "none"
        if name in LOAD_ENABLES:
            flops = LOAD_ENABLES[name]
            # each register loads under one of the enables
            duty = "1 (every edge)" if flops is None else f"{duty_of(flops, activity, registers) / len(flops):.4f}"
        else:
            duty = "not traced"
        used = f"{duty_of(USED_CYCLES[name], activity, registers):.4f}" if name in USED_CYCLES else ""
        group_rows.append([name, clock, count, enable, f"{total * 1e3:.3f}", f"{total * 1e6 / count:.2f}",
                           duty, used, change])
    print(table(["register group", "clock", "registers", "enable flop", "mW", "uW each", "load duty", "read duty",
                 "Q changes a cycle"], group_rows))
    print()

    hold = {name: cell for name, (cell, _) in netlist.items() if name.startswith("hold")}
    sizes = collections.Counter(hold.values())
    ends = collections.Counter()

    def reached(name, depth=0):
        kinds = set()
        for load, cell, pin in loads[netlist[name][1].get("Y", "")]:
            if load in hold and depth < 64:
                kinds |= reached(load, depth + 1)
            elif cell.startswith("fakeram"):
                kinds.add("macro pin")
            elif pin == "SI":
                kinds.add("scan input")
            else:
                kinds.add("data input")
        return kinds

    for name in hold:
        ends[" and ".join(sorted(reached(name))) or "nothing"] += 1
    print(f"hold_buffers {len(hold)}")
    print(table(["hold buffer cell", "count"], [[cell, count] for cell, count in sorted(sizes.items())]))
    print()
    print(table(["hold buffers ending at", "count"], [[kind, count] for kind, count in sorted(ends.items())]))


if __name__ == "__main__":
    main()
