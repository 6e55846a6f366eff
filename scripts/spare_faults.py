#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--without-cluster", metavar="OUT", help="copy without the cells of the first cluster of channel 1")
parser.add_argument("--floating", metavar="OUT", help="copy with the first input of a NAND2 spare of channel 2 unconnected")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()

cluster = re.search(r"^\s*- (spare_c1_\d+_)", text, re.M)
pin = re.search(r"\( (spare_c2_\d+_nand2_\d+) A \) ", text)
if not cluster or not pin:
    print(f"FAIL {args.def_file} holds no spare cluster in channel 1 or no NAND2 spare input in channel 2")
    sys.exit(1)
if args.without_cluster:
    copy = re.sub(rf"^\s*- {cluster.group(1)}\S+ .*\n", "", text, flags=re.M)
    with open(args.without_cluster, "w") as handle:
        handle.write(copy)
    print(f"cluster {cluster.group(1).rstrip('_')} taken out")
if args.floating:
    with open(args.floating, "w") as handle:
        handle.write(text.replace(pin.group(0), "", 1))
    print(f"{pin.group(1)}/A left floating")
