#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_count.py    Cell counts per unit from a flat netlist
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

KIT = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
SRAM = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# Classes in the order of the table. Logic is every other kit cell.
CLASSES = [
    ("flops", re.compile(r"^sg13g2_s?dfr")),
    ("latches", re.compile(r"^sg13g2_dl[lh]")),
    ("buffers", re.compile(r"^sg13g2_(buf|dlygate)")),
    ("ties", re.compile(r"^sg13g2_tie")),
    ("macros", re.compile(r"^RM_IHPSG13_")),
    ("pads", re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler)")),
]

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")


def cell_areas():
    areas = {}
    folders = [(KIT, ("sg13g2_stdcell.lef", "sg13g2_io.lef")), (SRAM, None)]
    for folder, names in folders:
        for name in sorted(os.listdir(folder)):
            if not name.endswith(".lef") or (names and name not in names):
                continue
            macro = None
            with open(os.path.join(folder, name)) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        areas[macro] = float(words[1]) * float(words[3])
                        macro = None
    return areas


def unit_of(instance):
    # u_core.u_frame_ram3.g_macro.u_macro -> u_frame_ram*
    name = instance.lstrip("\\")
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        unit = parts[1]
    elif parts[0] == "u_core":
        unit = "oneonta_core"
    elif "." in name:
        unit = parts[0]
    else:
        unit = "oneonta"
    unit = re.sub(r"\[\d+\]$", "", unit)
    return re.sub(r"\d+$", "*", unit)


def class_of(master):
    for name, pattern in CLASSES:
        if pattern.search(master):
            return name
    return "logic"


def count(netlist):
    table = collections.defaultdict(collections.Counter)
    areas = collections.defaultdict(float)
    size = cell_areas()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, instance = match.groups()
            unit = unit_of(instance)
            kind = class_of(master)
            table[unit][kind] += 1
            if kind not in ("macros", "pads"):
                areas[unit] += size.get(master, 0.0)
    return table, areas


def print_table(table, areas, out):
    columns = ["logic", "flops", "latches", "buffers", "ties", "macros", "pads"]
    header = f"{'unit':<22}" + "".join(f"{c:>9}" for c in columns) + f"{'cells':>9}{'area um2':>12}"
    out.write(header + "\n")
    out.write("-" * len(header) + "\n")
    total = collections.Counter()
    total_area = 0.0
    for unit in sorted(table):
        row = table[unit]
        cells = row["logic"] + row["flops"] + row["latches"]
        out.write(f"{unit:<22}" + "".join(f"{row[c]:>9}" for c in columns)
                  + f"{cells:>9}{areas[unit]:>12.0f}\n")
        total.update(row)
        total_area += areas[unit]
    cells = total["logic"] + total["flops"] + total["latches"]
    out.write("-" * len(header) + "\n")
    out.write(f"{'total':<22}" + "".join(f"{total[c]:>9}" for c in columns)
              + f"{cells:>9}{total_area:>12.0f}\n")
    out.write("cells: logic, flip-flops and latches, without buffers, ties, macros and pads\n")


def main():
    parser = argparse.ArgumentParser(description="Cell counts per unit from a flat netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--summary", action="store_true",
                        help="one line of totals for each netlist, with its OFFSET_BINS")
    arguments = parser.parse_args()

    if not arguments.summary:
        table, areas = count(arguments.netlists[0])
        print_table(table, areas, sys.stdout)
        return

    print(f"{'bins':>5}{'logic':>9}{'flops':>9}{'buffers':>9}{'ties':>9}{'cells':>9}{'all':>9}{'area um2':>12}")
    for netlist in arguments.netlists:
        bins = os.path.basename(os.path.dirname(netlist))
        table, areas = count(netlist)
        total = collections.Counter()
        for row in table.values():
            total.update(row)
        cells = total["logic"] + total["flops"] + total["latches"]
        every = cells + total["buffers"] + total["ties"]
        print(f"{bins:>5}{total['logic']:>9}{total['flops']:>9}{total['buffers']:>9}"
              f"{total['ties']:>9}{cells:>9}{every:>9}{sum(areas.values()):>12.0f}")


if __name__ == "__main__":
    main()
