#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_parts.py    Power of a sign-off run by part of the chip
# ------------------------------------------------------------------

import argparse
import csv
import re
import sys

# Enable registers are those that synthesis of the RTL builds with an
# enable multiplexer ($_DFFE_ in release 1.1's netlist). In release 1.2
# most of them sit behind clock gates under the same names.
REGISTER = re.compile(r"^\s*(sg13g2_s?dfrbp\w*)\s+(\S+)\s*\(", re.M)


def register_kinds(netlist):
    kinds = {}
    with open(netlist) as handle:
        text = handle.read()
    for match in REGISTER.finditer(text):
        name = match.group(2).lstrip("\\")
        base, _, kind = name.partition("$_")
        kinds[base] = "enable" if kind.startswith("DFFE") else "plain"
    if not kinds:
        sys.exit(f"power_parts: {netlist} holds no registers")
    return kinds


def part_of(instance, cell, kinds):
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if cell.startswith("sg13g2_slgcp") or instance.startswith(("clkbuf", "clkload", "clknet")):
        return "clock tree and gates"
    if re.match(r"sg13g2_s?dfrbp", cell):
        base = instance.partition("$_")[0]
        if base not in kinds:
            sys.exit(f"power_parts: register {instance} is not in the reference netlist")
        return "enable registers" if kinds[base] == "enable" else "other registers"
    return "other logic, hold cells, SRAMs"


def main():
    parser = argparse.ArgumentParser(description="Power by part from a sign-off run's instance table")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--reference", required=True, help="release 1.1's synthesized netlist, for the register kinds")
    args = parser.parse_args()

    kinds = register_kinds(args.reference)
    parts = {}
    with open(args.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            part = part_of(row["instance"], row["cell"], kinds)
            count, power = parts.get(part, (0, 0.0))
            parts[part] = (count + 1, power + float(row["total_w"]))
    if not parts:
        sys.exit(f"power_parts: {args.instances} holds no instances")

    order = ["enable registers", "other registers", "clock tree and gates", "pads",
             "other logic, hold cells, SRAMs"]
    print(f"{'part':<32} {'instances':>9} {'power_mw':>9}")
    total = 0.0
    for part in order:
        count, power = parts.get(part, (0, 0.0))
        total += power
        print(f"{part:<32} {count:>9} {1e3 * power:>9.2f}")
    print(f"{'total':<32} {sum(c for c, _ in parts.values()):>9} {1e3 * total:>9.2f}")


if __name__ == "__main__":
    main()
