#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--plusargs", required=True)
args = parser.parse_args()

# a stale list would let the bench run on the last good trace
plusargs = pathlib.Path(args.plusargs)
plusargs.unlink(missing_ok=True)

text = open(args.netlist).read()
if not text.rstrip().endswith("endmodule"):
    print(f"FAIL {args.netlist} does not end in endmodule")
    sys.exit(1)

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")

# loads of each net: (master, instance, pin)
loads = defaultdict(list)
outputs = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(connection.findall(body))
    for pin, net in pins.items():
        if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
            outputs[(name, pin)] = net
        else:
            loads[net].append((master, name, pin))

scan_flop = re.compile(r"^SDF[HL]x\d_ASAP7_75t_S?L$")
passing = re.compile(r"^(BUF|HB\d)\w*_ASAP7")
inverting = re.compile(r"^(CK)?INV\w*_ASAP7")


# scan inputs and the chain output behind buffers and inverters, with the inversions on the way
def next_stop(net, end):
    found = []
    frontier = [(net, 0)]
    for depth in range(12):
        following = []
        for current, inversions in frontier:
            if current == end:
                found.append(("port", None, inversions))
            for master, name, pin in loads[current]:
                if pin == "SI" and scan_flop.match(master):
                    found.append(("flop", name, inversions))
                elif pin == "A" and (passing.match(master) or inverting.match(master)):
                    if (name, "Y") not in outputs:
                        print(f"FAIL {name} ({master}) on a scan path drives nothing")
                        sys.exit(1)
                    following.append((outputs[(name, "Y")], inversions + bool(inverting.match(master))))
        frontier = following
    return found


lines = []
failures = 0
for chain in range(args.chains):
    end = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    seen = set()
    problem = None
    while True:
        stops = next_stop(net, end)
        if len(stops) != 1:
            problem = f"{len(stops)} scan inputs or outputs after {flops} flops"
            break
        kind, name, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            break
        if name in seen:
            problem = f"{name} twice"
            break
        seen.add(name)
        flops += 1
        inversions += 1
        net = outputs[(name, "QN")]
    if problem is None and flops == 0:
        problem = "no flop between the ports"
    if problem:
        print(f"FAIL chain {chain}: {problem}")
        failures += 1
        continue
    print(f"chain {chain}: {flops} flops, {inversions} inversions")
    lines += [f"+length{chain}={flops}", f"+invert{chain}={inversions % 2}"]

if failures:
    sys.exit(1)
plusargs.write_text("\n".join(lines) + "\n")
