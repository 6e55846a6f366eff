#!/usr/bin/env python3
"""Run make targets one after another, count the ones that pass, and fail if any failed."""
import subprocess
import sys
import time

passed = []
failed = []
for target in sys.argv[1:]:
    start = time.time()
    print(f"== {target}", flush=True)
    result = subprocess.run(["make", "--no-print-directory", target])
    seconds = time.time() - start
    if result.returncode == 0:
        passed.append(target)
        print(f"== {target}: pass ({seconds:.0f} s)", flush=True)
    else:
        failed.append(target)
        print(f"== {target}: FAIL ({seconds:.0f} s)", flush=True)

if failed:
    print("failed: " + " ".join(failed))
print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
