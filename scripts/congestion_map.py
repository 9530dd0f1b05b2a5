#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py    Routing demand map from the global route
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ORIENT, read_settings, read_sizes  # noqa: E402

# Preferred direction and track pitch in um, as the floorplan sets them
LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}
# Layers that the SRAMs block over their whole area
MACRO_BLOCKED = {"Metal2", "Metal3", "Metal4"}


# ==================================================================
# Inputs
# ==================================================================

def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    pattern = r"-\s+\S+\s+(RM_IHPSG13_\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, text):
        width, height = sizes[master]
        if ORIENT.get(orient, orient) in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = int(x), int(y)
        macros.append((x, y, x + round(width * units), y + round(height * units)))
    return units, die, macros


def read_guides(path):
    """Guide boxes that span more than one tile: the wires. Boxes of a
    single tile are pin access and via stacks, and use no track along
    the layer."""
    segments = collections.defaultdict(list)
    tile = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[4] not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            size = min(x1 - x0, y1 - y0)
            tile = size if tile is None else min(tile, size)
            segments[words[4]].append((x0, y0, x1, y1))
    return tile, segments


# ==================================================================
# Demand against capacity
# ==================================================================

def demand_map(die, macros, tile, segments, adjustments):
    columns = (die[2] - die[0] + tile - 1) // tile
    rows = (die[3] - die[1] + tile - 1) // tile
    ratio = [[0.0] * columns for _ in range(rows)]
    blocked = [[False] * columns for _ in range(rows)]
    # Tiles wholly inside an SRAM
    for x0, y0, x1, y1 in macros:
        for row in range(-(-(y0 - die[1]) // tile), (y1 - die[1]) // tile):
            for column in range(-(-(x0 - die[0]) // tile), (x1 - die[0]) // tile):
                blocked[row][column] = True

    # The router's grid sums the layers of each direction, as its own
    # congestion report does.
    for direction in ("H", "V"):
        usage = [[0] * columns for _ in range(rows)]
        capacity = [[0.0] * columns for _ in range(rows)]
        for layer, (way, pitch) in LAYERS.items():
            if way != direction:
                continue
            for x0, y0, x1, y1 in segments[layer]:
                if direction == "H" and x1 - x0 <= tile or direction == "V" and y1 - y0 <= tile:
                    continue
                for row in range((y0 - die[1]) // tile, (y1 - die[1] - 1) // tile + 1):
                    for column in range((x0 - die[0]) // tile, (x1 - die[0] - 1) // tile + 1):
                        usage[row][column] += 1
            tracks = tile / 1000.0 / pitch * (1.0 - adjustments.get(layer, 0.0))
            for row in range(rows):
                for column in range(columns):
                    if not (layer in MACRO_BLOCKED and blocked[row][column]):
                        capacity[row][column] += tracks
        for row in range(rows):
            for column in range(columns):
                if usage[row][column]:
                    used = usage[row][column] / capacity[row][column] if capacity[row][column] else 2.0
                    ratio[row][column] = max(ratio[row][column], used)
    return ratio, blocked


# ==================================================================
# Picture
# ==================================================================

def colour(value):
    """Blue through green and yellow to red at full use, white above."""
    if value > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (8, 16, 64)), (0.4, (0, 140, 90)), (0.7, (230, 210, 0)), (1.0, (220, 30, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(ratio, blocked, scale):
    rows = len(ratio)
    columns = len(ratio[0])
    pixels = []
    # North up, so the top image row is the last tile row
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            pixel = colour(ratio[row][column])
            if blocked[row][column] and ratio[row][column] == 0.0:
                pixel = (70, 70, 70)
            line.extend([pixel] * scale)
        pixels.extend([line] * scale)
    return pixels


def main():
    parser = argparse.ArgumentParser(description="Routing demand map from the global route's guides")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=2)
    arguments = parser.parse_args()

    os.environ.setdefault("CORE_SIDE", "auto")
    settings = read_settings(os.path.abspath(arguments.settings), ["layer_adjustments"])
    words = settings["layer_adjustments"].split()
    adjustments = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    units, die, macros = read_def(arguments.def_file, read_sizes())
    tile, segments = read_guides(arguments.guides)
    ratio, blocked = demand_map(die, macros, tile, segments, adjustments)
    write_png(arguments.png, draw(ratio, blocked, arguments.scale))

    values = [value for line in ratio for value in line]
    full = sum(1 for value in values if value > 1.0)
    busy = sum(1 for value in values if value > 0.9)
    print(f"congestion map: {len(values)} tiles of {tile / units:.1f} um, highest use {100 * max(values):.0f}%, "
          f"{busy} above 90%, {full} above 100%")


if __name__ == "__main__":
    main()
