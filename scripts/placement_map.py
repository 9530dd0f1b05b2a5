#!/usr/bin/env python3
# ------------------------------------------------------------------
# placement_map.py    Small picture of a placed DEF
# ------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ORIENT, read_sizes  # noqa: E402
from congestion_map import write_png  # noqa: E402

BACKGROUND = (10, 10, 20)
CORE = (30, 30, 45)
SRAM = (150, 210, 90)
PAD = (230, 110, 160)
MARK = (255, 140, 0)


def main():
    parser = argparse.ArgumentParser(description="Cell density, SRAMs and pads of a placed DEF as a PNG")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--tile", type=float, default=4.0, help="um a pixel")
    parser.add_argument("--mark", action="append", default=[], metavar="PATTERN",
                        help="instances drawn in orange over the density, by name")
    arguments = parser.parse_args()

    sizes = read_sizes()
    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ CoreSite (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)",
                                                text, re.M)]
    tile = arguments.tile
    columns = int((die[2] - die[0]) / tile) + 1
    lines = int((die[3] - die[1]) / tile) + 1
    area = [[0.0] * columns for _ in range(lines)]
    paint = [[BACKGROUND] * columns for _ in range(lines)]

    for x, y, width in rows:
        for column in range(int(x / tile), int((x + width) / tile)):
            for line in range(int(y / tile), int((y + 3.78) / tile) + 1):
                paint[line][column] = CORE

    pattern = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    marks = []
    for name, master, x, y, orient in re.findall(pattern, section, re.M):
        if any(fnmatch.fnmatchcase(name.replace("\\", ""), mark) for mark in arguments.mark):
            marks.append((int(x) / units, int(y) / units))
        if master not in sizes:
            continue
        width, height = sizes[master]
        if ORIENT.get(orient, orient) in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        if master.startswith(("RM_IHPSG13_", "sg13g2_IOPad")):
            colour = SRAM if master.startswith("RM_IHPSG13_") else PAD
            for line in range(int(y / tile), min(lines, int((y + height) / tile) + 1)):
                for column in range(int(x / tile), min(columns, int((x + width) / tile) + 1)):
                    paint[line][column] = colour
        elif master.startswith("sg13g2_") and not master.startswith(("sg13g2_Corner", "sg13g2_Filler")):
            area[int((y + height / 2) / tile)][int((x + width / 2) / tile)] += width * height

    # Cells as grey by the share of the tile they fill
    for line in range(lines):
        for column in range(columns):
            if area[line][column] > 0 and paint[line][column] == CORE:
                level = min(1.0, area[line][column] / (tile * tile))
                grey = round(60 + 180 * level)
                paint[line][column] = (grey, grey, grey)

    # Marked cells as squares of five tiles, so that a single cell shows
    for x, y in marks:
        for line in range(int(y / tile) - 2, int(y / tile) + 3):
            for column in range(int(x / tile) - 2, int(x / tile) + 3):
                if 0 <= line < lines and 0 <= column < columns:
                    paint[line][column] = MARK
    if arguments.mark and not marks:
        sys.exit(f"placement_map: no instance matches {' '.join(arguments.mark)}")
    print(f"placement_map: {len(marks)} marked instances")
    write_png(arguments.png, list(reversed(paint)))


if __name__ == "__main__":
    main()
