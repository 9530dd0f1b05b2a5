#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_view.py    Die, rows, pins and pad ring of a DEF
# ------------------------------------------------------------------

import argparse
import re
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def pin_view(lines, keep):
    header = []
    pins = []
    components = []
    in_pins = False
    in_components = False
    for line in lines:
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if in_components:
            fields = line.split()
            if line.startswith("END COMPONENTS"):
                in_components = False
            elif fields[0] == "-" and keep.fullmatch(fields[2]):
                components.append(line)
                if not line.rstrip().endswith(";"):
                    raise ValueError(f"component {fields[1]} spans lines")
        elif word == "COMPONENTS":
            in_components = True
        elif in_pins:
            pins.append(line)
            if line.startswith("END PINS"):
                in_pins = False
        elif word == "PINS":
            in_pins = True
            pins.append(line)
        elif word in HEADER_KEYS:
            header.append(line)
    found = {line.split()[0] for line in header}
    missing = [key for key in HEADER_KEYS if key not in found]
    if missing:
        raise ValueError("no " + ", ".join(missing))
    if not pins or not pins[-1].startswith("END PINS"):
        raise ValueError("no complete PINS section")
    count = int(pins[0].split()[1])
    placed = sum(1 for line in pins if line.lstrip().startswith("- "))
    if placed != count:
        raise ValueError(f"PINS announces {count} pins and holds {placed}")
    if not components:
        raise ValueError("no component matches the pad ring's masters")
    body = [f"COMPONENTS {len(components)} ;\n"] + components + ["END COMPONENTS\n"]
    return header + body + pins + ["END DESIGN\n"], count, len(components)


def main():
    parser = argparse.ArgumentParser(description="Write the outline and pins of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    parser.add_argument("--keep", default=r"sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+",
                        help="masters of the components kept")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        try:
            lines, count, kept = pin_view(handle, re.compile(args.keep))
        except ValueError as error:
            print(f"pin_view: {args.def_file}: {error}")
            return 1
    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/pin_view.py from {args.source}\n")
        handle.writelines(lines)
    print(f"pin_view: {count} pins, {kept} pad ring cells and the die outline of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
