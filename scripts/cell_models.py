#!/usr/bin/env python3
import argparse
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True)
parser.add_argument("--flavours", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--without", help="cells whose names match this expression, left to models of the testbench")
args = parser.parse_args()

# the kit ships its cell models for RVT only; the other flavours have the same function under their own suffix
primitives = {}
modules = []
for path in sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v"))):
    text = open(path).read()
    for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    modules.extend(re.findall(r"^`timescale.*?\n`celldefine\nmodule .*?^endmodule\n`endcelldefine", text, re.S | re.M))

left_out = []
if args.without:
    kept = []
    for module in modules:
        name = re.search(r"^module (\w+)", module, re.M).group(1)
        (left_out if re.fullmatch(args.without, name) else kept).append(module)
    modules = kept
    if not left_out:
        raise SystemExit(f"FAIL no cell of the kit matches --without {args.without}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n\n".join(primitives.values()) + "\n\n")
    for flavour in args.flavours:
        for module in modules:
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module) + "\n\n")
print(f"cell models: {len(modules)} cells in {len(args.flavours)} flavours, {len(primitives)} primitives"
      + (f", {len(left_out)} left out" if left_out else ""))
