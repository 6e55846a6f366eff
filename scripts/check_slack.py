#!/usr/bin/env python3
"""Fail on negative slack, router and antenna violations or unrouted nets in the flow's last stage report, unless signoff/pending lists them.

A stage report holds lines 'setup_wns_ps N' and 'hold_wns_ps N'. Hold before the clock tree is
measured on ideal clocks and repaired with the tree, so it is judged only from the tree on.
"""
import pathlib
import sys

STAGES = ["7_place", "8_cts", "9_grt", "10_route", "11_eco"]
JUDGE_HOLD_FROM = "8_cts"

reports = pathlib.Path(sys.argv[1])
pending_file = pathlib.Path(sys.argv[2])
pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

last = None
for stage in STAGES:
    if (reports / f"{stage}.txt").exists():
        last = stage
if last is None:
    print("no stage report found in", reports)
    sys.exit(1)

figures = {}
for line in (reports / f"{last}.txt").read_text().splitlines():
    parts = line.split()
    if len(parts) != 2:
        print(f"{last}: line not understood: {line!r}")
        sys.exit(1)
    figures[parts[0]] = float(parts[1])

status = 0
checks = [("setup_wns_ps", "wpe:flow:setup")]
if STAGES.index(last) >= STAGES.index(JUDGE_HOLD_FROM):
    checks.append(("hold_wns_ps", "wpe:flow:hold"))
for name, key in checks:
    if name not in figures:
        print(f"{last}: {name} missing")
        status = 1
        continue
    value = figures[name]
    if value >= 0:
        print(f"{last}: {name} {value:+.1f} ps, met")
    elif key in pending:
        print(f"{last}: {name} {value:+.1f} ps, negative and listed as {key}")
    else:
        print(f"{last}: {name} {value:+.1f} ps, negative and not listed in signoff/pending")
        status = 1
for name, key in (("router_violations", "wpe:flow:drc"), ("antenna_violations", "wpe:flow:antenna"),
                  ("unrouted_nets", "wpe:flow:unrouted")):
    if name not in figures:
        continue
    value = figures[name]
    if value == 0:
        print(f"{last}: {name} 0")
    elif key in pending:
        print(f"{last}: {name} {value:.0f}, listed as {key}")
    else:
        print(f"{last}: {name} {value:.0f}, not listed in signoff/pending")
        status = 1
sys.exit(status)
