#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_area.py    Hold buffer share of the standard cell area
# ------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_io.lef"),
    os.path.join(PLATFORM, "lef", "bondpad_70x70.lef"),
    os.path.join(SRAM, "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(SRAM, "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]

# Cells that carry no logic and are left out of the total
PHYSICAL = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp", "sg13g2_Filler*")

# Masters that hold repair inserts
HOLD_MASTERS = ("sg13g2_buf_*", "sg13g2_dlygate*")


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_components(path):
    components = []
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path} has no COMPONENTS section")
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        raise SystemExit(f"{path} lists no components")
    return components


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area as a share of the standard cell area")
    parser.add_argument("def_file", nargs="?", default="build/layout/final/oneonta.def")
    parser.add_argument("--prefix", action="append", default=None,
                        help="instance name prefix of hold repair cells (default hold)")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share in percent")
    args = parser.parse_args()
    prefixes = args.prefix or ["hold"]

    if not os.path.isfile(args.def_file):
        print(f"FAIL missing {args.def_file}")
        return 1
    sizes, classes = read_lef(LEFS)
    components = read_components(args.def_file)

    total = 0.0
    hold_area = 0.0
    hold_count = 0
    by_master = {}
    odd_masters = set()
    for name, master in components:
        if master not in sizes:
            print(f"FAIL no LEF size for {master} ({name})")
            return 1
        if classes.get(master) != "CORE" or any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL):
            continue
        area = sizes[master]
        total += area
        leaf = name.split(".")[-1].split("/")[-1]
        if any(leaf.startswith(prefix) for prefix in prefixes):
            if not any(fnmatch.fnmatch(master, pattern) for pattern in HOLD_MASTERS):
                odd_masters.add(master)
            hold_area += area
            hold_count += 1
            by_master[master] = by_master.get(master, 0) + 1

    if odd_masters:
        print(f"note: cells with a hold prefix that are not buffers, counted all the same: {' '.join(sorted(odd_masters))}")
    share = 100.0 * hold_area / total if total else 0.0
    print(f"layout           {args.def_file}")
    print(f"cells counted    {sum(1 for _ in components)} components, prefixes {' '.join(prefixes)}")
    print(f"standard cells   {total:12.1f} um2")
    print(f"hold cells       {hold_area:12.1f} um2 in {hold_count} cells")
    for master in sorted(by_master):
        print(f"  {master:22s} {by_master[master]:6d}")
    print(f"share            {share:12.3f} %  (limit {args.limit:.1f} %)")
    if total == 0.0:
        print("FAIL no standard cells in the layout")
        return 1
    if share > args.limit:
        print("FAIL hold buffer area above the limit")
        return 1
    print("hold area check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
