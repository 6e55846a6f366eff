#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sim", required=True, help="simulator command line, split as the shell would")
parser.add_argument("--netlist", required=True)
parser.add_argument("--files", required=True, help="file list for the simulator, the netlist among them")
parser.add_argument("--log", required=True)
parser.add_argument("--test", required=True)
parser.add_argument("--period-ns", default="0.69")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("plusargs", nargs="*")
args = parser.parse_args()


def fail(reason):
    print(f"FAIL {reason}")
    sys.exit(1)


# gates in the netlist, by cell
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"no netlist: {error}")
if not text.rstrip().endswith("endmodule"):
    fail(f"{args.netlist} does not end in endmodule")
cells = re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
if not cells:
    fail(f"no clock gate cell in {args.netlist}")
for cell in sorted(set(cells)):
    print(f"netlist gates: {cells.count(cell)} {cell}")
print(f"netlist gates: {len(cells)} in all")

# one bench run
command = shlex.split(args.sim) + ["-f", args.files, "--top", "wpe_tb", f"+test={args.test}",
                                   f"+period_ns={args.period_ns}", f"+gates_expected={len(cells)}"] + args.plusargs
with open(args.log, "w") as log:
    try:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the run of {args.test} passed its limit of {args.timeout} s, see {args.log}")

# The simulator exits 0 after a BENCH FAIL, so the verdict comes from the log.
lines = open(args.log, errors="replace").read().splitlines()
failures = [line for line in lines if "BENCH FAIL" in line]
summary = [line for line in lines if line.startswith("clock gates:")]
for line in failures + summary:
    print(line)
if failures:
    fail(f"{args.test} on the netlist, see {args.log}")
if status != 0:
    fail(f"the simulator exited with {status}, see {args.log}")
if not any(line.startswith("BENCH PASS") for line in lines):
    fail(f"{args.test} ended without its pass line, see {args.log}")
watched = f"clock gates: {len(cells)} watched of {len(cells)},"
if len(summary) != 1 or not summary[0].startswith(watched):
    fail(f"the run does not report all {len(cells)} gates of the netlist watched")
print(f"PASS {args.test} on the netlist, {len(cells)} gates watched")
