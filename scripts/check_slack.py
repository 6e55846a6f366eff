#!/usr/bin/env python3
"""Fail on negative slack, router and antenna violations or unrouted nets in the flow's last stage report, unless signoff/pending lists them.

A stage report holds lines 'setup_wns_ps N' and 'hold_wns_ps N'. Hold before the clock tree is
measured on ideal clocks and repaired with the tree, so it is judged only from the tree on.
"""
import math
import pathlib
import sys

CHECKPOINTS = {"7_place": "7_place.odb", "8_cts": "8_cts.odb", "9_grt": "9_grt.odb",
               "10_route": "final.odb", "11_eco": "11_eco.odb"}
STAGES = list(CHECKPOINTS)
JUDGE_HOLD_FROM = "8_cts"
JUDGE_ROUTING_FROM = "10_route"

# the timer gives a slack of about 1e30 when no path was timed
SLACK_LIMIT_PS = 1e6

reports = pathlib.Path(sys.argv[1])
pending_file = pathlib.Path(sys.argv[2])
if not pending_file.exists():
    print(f"no pending list {pending_file}")
    sys.exit(1)
pending = set()
for line in pending_file.read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        pending.add(line.split()[0])

# the last stage whose checkpoint was written, which must have its report
build = reports.parent
last = None
for stage in STAGES:
    if (build / CHECKPOINTS[stage]).exists():
        last = stage
if last is None:
    print("no stage checkpoint found in", build)
    sys.exit(1)
report = reports / f"{last}.txt"
if not report.exists():
    print(f"{last}: no report {report}, though {CHECKPOINTS[last]} was written")
    sys.exit(1)

figures = {}
for line in report.read_text().splitlines():
    parts = line.split()
    try:
        value = float(parts[1]) if len(parts) == 2 else math.nan
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        print(f"{last}: line not understood: {line!r}")
        sys.exit(1)
    if parts[0] in figures:
        print(f"{last}: {parts[0]} given twice")
        sys.exit(1)
    figures[parts[0]] = value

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
    if abs(value) >= SLACK_LIMIT_PS:
        print(f"{last}: {name} {value:.3g} ps, no path was timed")
        status = 1
    elif value >= 0:
        print(f"{last}: {name} {value:+.1f} ps, met")
    elif key in pending:
        print(f"{last}: {name} {value:+.1f} ps, negative and listed as {key}")
    else:
        print(f"{last}: {name} {value:+.1f} ps, negative and not listed in signoff/pending")
        status = 1

routed = STAGES.index(last) >= STAGES.index(JUDGE_ROUTING_FROM)
for name, key in (("router_violations", "wpe:flow:drc"), ("antenna_violations", "wpe:flow:antenna"),
                  ("unrouted_nets", "wpe:flow:unrouted")):
    if name not in figures:
        if routed:
            print(f"{last}: {name} missing")
            status = 1
        continue
    value = figures[name]
    if value < 0 or value != int(value):
        print(f"{last}: {name} {value} is not a count")
        status = 1
    elif value == 0:
        print(f"{last}: {name} 0")
    elif key in pending:
        print(f"{last}: {name} {value:.0f}, listed as {key}")
    else:
        print(f"{last}: {name} {value:.0f}, not listed in signoff/pending")
        status = 1
sys.exit(status)
