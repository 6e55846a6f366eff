#!/usr/bin/env python3
import re
import sys

source, target, cell, new_cell = sys.argv[1:5]
text = open(source).read()

# first instance of the cell, which takes the new one with the same pins
match = re.search(r"^(\s*)" + re.escape(cell) + r"(\s+)(\S+)", text, re.M)
if not match:
    sys.exit(f"no instance of {cell} in {source}")
text = text[:match.start()] + match.group(1) + new_cell + match.group(2) + match.group(3) + text[match.end():]
open(target, "w").write(text)
print(f"instance {match.group(3)}: {cell} -> {new_cell}")
