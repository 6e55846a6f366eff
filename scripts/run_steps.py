#!/usr/bin/env python3
"""Run make targets one after another, count the ones that pass, and fail if any failed.

A step that fails and is listed in signoff/pending under its own name (a key without a colon)
is reported as a listed miss and does not fail the run, unless --release is given first: a release
leaves nothing open.
"""
import pathlib
import subprocess
import sys
import time

release = len(sys.argv) > 1 and sys.argv[1] == "--release"
steps = sys.argv[2:] if release else sys.argv[1:]
if not steps:
    print("no step given")
    sys.exit(1)

listed = set()
pending = pathlib.Path("signoff/pending")
if pending.exists() and not release:
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#") and ":" not in line.split()[0]:
            listed.add(line.split()[0])

passed = []
misses = []
failed = []
for target in steps:
    start = time.time()
    print(f"== {target}", flush=True)
    result = subprocess.run(["make", "--no-print-directory", target])
    seconds = time.time() - start
    if result.returncode == 0:
        passed.append(target)
        print(f"== {target}: pass ({seconds:.0f} s)", flush=True)
    elif target in listed:
        misses.append(target)
        print(f"== {target}: FAIL, listed in signoff/pending ({seconds:.0f} s)", flush=True)
    else:
        failed.append(target)
        print(f"== {target}: FAIL ({seconds:.0f} s)", flush=True)

if misses:
    print("listed misses: " + " ".join(misses))
if failed:
    print("failed: " + " ".join(failed))
print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
