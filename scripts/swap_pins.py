#!/usr/bin/env python3
import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
pins = text[start:end]


def placement(name):
    match = re.search(r"- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \) \w+)", pins, re.S)
    if not match:
        sys.exit(f"pin {name} not found in {source}")
    return match


one = placement(first)
two = placement(second)
spans = sorted([(one.span(1), two.group(1)), (two.span(1), one.group(1))], reverse=True)
for (begin, finish), replacement in spans:
    pins = pins[:begin] + replacement + pins[finish:]
open(target, "w").write(text[:start] + pins + text[end:])
