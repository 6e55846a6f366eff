#!/usr/bin/env python3
"""Spread of clock arrivals by sink kind, from the listing that clock_sinks.tcl writes."""
import argparse
import sys

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    args = parser.parse_args()

    arrivals = {}
    try:
        lines = open(args.listing).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL no sink listing: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            kind, slow, fast = fields[0], float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            sys.exit(f"FAIL {args.listing}:{number} does not parse: {line!r}")
        arrivals.setdefault(kind, []).append((slow, fast))
    for kind in ("flop", "gate", "macro"):
        if kind not in arrivals:
            sys.exit(f"FAIL {args.listing} lists no {kind} clock pin")

    print("kind    sinks  slow min    p5  mean   p95   max   fast min   max  (ps)")
    for kind in ("flop", "gate", "macro"):
        slow = numpy.array([pair[0] for pair in arrivals[kind]])
        fast = numpy.array([pair[1] for pair in arrivals[kind]])
        print(f"{kind:6s} {len(slow):6d} {slow.min():9.1f} {numpy.percentile(slow, 5):5.1f} {slow.mean():5.1f}"
              f" {numpy.percentile(slow, 95):5.1f} {slow.max():5.1f} {fast.min():10.1f} {fast.max():5.1f}")


if __name__ == "__main__":
    main()
