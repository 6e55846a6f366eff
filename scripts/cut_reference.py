#!/usr/bin/env python3
import argparse
import hashlib
import sys

MACRO_PREFIX = "fakeram"
KEPT_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--md5", required=True, help="checksum that the routed DEF must have")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        data = open(args.def_file, "rb").read()
    except OSError as error:
        fail(f"no DEF: {error}")
    digest = hashlib.md5(data).hexdigest()
    if digest != args.md5:
        fail(f"{args.def_file} has MD5 {digest}, not {args.md5}")

    lines = data.decode().splitlines()
    kept = [f"# cut from a routed DEF with MD5 {digest} by scripts/cut_reference.py; regenerate, do not edit"]
    section = None
    pins = 0
    declared = None
    ended = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in KEPT_STATEMENTS:
                kept.append(line)
            elif words[0] == "PINS":
                section = "PINS"
                declared = int(words[1])
                kept.append(line)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
                components = []
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "BLOCKAGES",
                              "REGIONS", "GROUPS", "FILLS"):
                section = words[0]
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
        elif words[:2] == ["END", section]:
            if section == "PINS":
                kept.append(line)
            elif section == "COMPONENTS":
                kept.append(f"COMPONENTS {len(components)} ;")
                kept.extend(components)
                kept.append("END COMPONENTS")
            section = None
        elif section == "COMPONENTS":
            # macros only, each statement on one line in the flow's DEF
            if words[0] == "-" and len(words) > 2 and words[2].startswith(MACRO_PREFIX):
                if not line.rstrip().endswith(";"):
                    fail(f"macro statement over several lines: {line}")
                components.append(line)
        elif section == "PINS":
            kept.append(line)
            if words[0] == "-":
                pins += 1
    if section is not None or not ended:
        fail(f"{args.def_file} ends inside {section or 'the design'}")
    if declared is None or pins != declared:
        fail(f"{args.def_file} declares {declared} pins and lists {pins}")
    kept.append("END DESIGN")
    with open(args.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    macros = sum(line.lstrip().startswith("- ") and MACRO_PREFIX in line for line in kept)
    if macros == 0:
        fail(f"{args.def_file} places no macro")
    print(f"cut_reference: {macros} macros, {pins} pins, {sum(line.startswith('ROW') for line in kept)} rows, from {digest}")


if __name__ == "__main__":
    main()
