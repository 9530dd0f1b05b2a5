#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_report.py    Static drop report and map of a sign-off run
# ------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import colour, write_png  # noqa: E402

RAILS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BACKGROUND = (10, 10, 20)
FEED = (255, 255, 255)


def fail(message):
    raise SystemExit(f"ir_report: {message}")


# ==================================================================
# Inputs
# ==================================================================

def read_table(path, columns, numeric):
    """Text fields and numbers of a comma-separated file whose header is
    exactly columns; numeric gives the columns that hold numbers."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    names = []
    values = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header == [""]:
            fail(f"{path} is empty")
        if header != columns:
            fail(f"{path}:1: header {','.join(header)} is not {','.join(columns)}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split(",")
            try:
                if len(words) != len(columns) or not all(words):
                    raise ValueError
                values.append([float(words[column]) for column in numeric])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            names.append(words[:2])
    if not values:
        fail(f"{path} holds a header and no data")
    return names, numpy.array(values)


def read_voltages(path):
    names, values = read_table(path, VOLTAGE_COLUMNS, (3, 4, 5))
    return [name[0] for name in names], [name[1] for name in names], values


def read_currents(path):
    names, values = read_table(path, CURRENT_COLUMNS, (1, 2, 4, 5, 6))
    return [name[0] for name in names], values[:, 4]


def read_powers(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return float(figures["power_mw"]), float(figures["pad_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power figures ({error})")


def read_die(path):
    """Die box in um from the DEF header."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path}: no UNITS and DIEAREA before the components")


# ==================================================================
# Drop per rail
# ==================================================================

class Rail:
    def __init__(self, net, run, supply, skip):
        self.net = net
        names, terminals, values = read_voltages(os.path.join(run, "ir", f"{net}.voltage.csv"))
        self.x = values[:, 0]
        self.y = values[:, 1]
        # VSS is solved as the rise above ground
        self.drop = supply - values[:, 2] if net != "VSS" else values[:, 2]
        if (self.drop < -1e-6).any():
            where = int(numpy.argmin(self.drop))
            fail(f"{net}: node of {names[where]} lies {-1000 * self.drop[where]:.3f} mV beyond the supply")
        self.feeds = [index for index, terminal in enumerate(terminals) if terminal == "pad"]
        if not self.feeds:
            fail(f"{net}: no supply pad among the nodes")

        worst = int(numpy.argmax(self.drop))
        self.worst = (self.drop[worst], names[worst], self.x[worst], self.y[worst])

        # Largest drop of each instance, over its supply pins
        by_instance = {}
        for index, name in enumerate(names):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in skip):
                continue
            if name not in by_instance or self.drop[index] > self.drop[by_instance[name]]:
                by_instance[name] = index
        self.instances = sorted(by_instance.items(), key=lambda item: -self.drop[item[1]])

        layers, currents = read_currents(os.path.join(run, "ir", f"{net}.current.csv"))
        largest = int(numpy.argmax(numpy.abs(currents)))
        self.segments = len(currents)
        self.largest_current = (abs(currents[largest]), layers[largest])

    def grid(self, die, pitch):
        columns = int((die[2] - die[0]) / pitch) + 1
        lines = int((die[3] - die[1]) / pitch) + 1
        worst = numpy.full((lines, columns), -1.0)
        column = ((self.x - die[0]) / pitch).astype(int).clip(0, columns - 1)
        line = ((self.y - die[1]) / pitch).astype(int).clip(0, lines - 1)
        numpy.maximum.at(worst, (line, column), self.drop)
        feeds = {(line[index], column[index]) for index in self.feeds}
        return worst, feeds


# ==================================================================
# Picture
# ==================================================================

def panel(rail, die, pitch, scale, top):
    worst, feeds = rail.grid(die, pitch)
    lines, columns = worst.shape
    pixels = []
    # North up, so the first image line is the last grid line
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            value = worst[line, column]
            row.append(BACKGROUND if value < 0 else colour(value / top))
        pixels.append(row)
    for line, column in feeds:
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                y = lines - 1 - line + dy
                x = column + dx
                if 0 <= y < lines and 0 <= x < columns:
                    pixels[y][x] = FEED
    return [[pixel for pixel in row for _ in range(scale)] for row in pixels for _ in range(scale)]


def picture(rails, die, pitch, scale, top, path):
    panels = [panel(rail, die, pitch, scale, top) for rail in rails]
    height = len(panels[0])
    gap = [BACKGROUND] * 8
    bar = [[colour((height - 1 - line) / (height - 1))] * 12 for line in range(height)]
    lines = []
    for line in range(height):
        row = []
        for image in panels:
            row += image[line] + gap
        lines.append(row + bar[line])
    write_png(path, lines)


# ==================================================================
# Report
# ==================================================================

def report(args, rails, power, pad_power, top):
    grid_power = power - pad_power

    def share(drop):
        return 100.0 * drop / args.supply

    lines = [
        f"Static drop, {args.name} workload ({args.run})",
        "",
        f"Power at the typical corner   {power:8.2f} mW",
        f"Pads' own power, left out     {pad_power:8.2f} mW",
        f"Power through the core grid   {grid_power:8.2f} mW at {args.supply:.2f} V",
        "",
        f"Rail  Worst drop          At {args.factor:g} x power     Place (um)            Largest segment",
    ]
    for rail in rails:
        drop, name, x, y = rail.worst
        scaled = drop * args.factor
        current, layer = rail.largest_current
        lines.append(f"{rail.net:5s} {1000 * drop:6.2f} mV {share(drop):6.3f}%  "
                     f"{1000 * scaled:6.2f} mV {share(scaled):6.3f}%  "
                     f"({x:7.1f}, {y:7.1f})    {1000 * current:6.2f} mA on {layer}")
    for rail in rails:
        lines += ["", f"Largest drop by instance, {rail.net}"
                  + (f" ({', '.join(args.skip)} left out)" if args.skip else "")]
        for name, index in rail.instances[:args.top]:
            lines.append(f"  {1000 * rail.drop[index]:6.2f} mV  ({rail.x[index]:7.1f}, {rail.y[index]:7.1f})  {name}")
    lines += [
        "",
        f"Map {os.path.basename(args.png)}: {' and '.join(rail.net for rail in rails)} from left to right, "
        f"north up, {args.pitch:g} um a cell.",
        f"Each cell shows its worst node from blue at 0 to red at {1000 * top:.2f} mV, "
        "white squares are the supply pads.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Static drop report and map of a sign-off run's IR analysis")
    parser.add_argument("--run", required=True, help="sign-off run folder, with report.json and ir/")
    parser.add_argument("--name", required=True, help="workload name for the report")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF, for the die box")
    parser.add_argument("--supply", type=float, required=True, help="core supply in V")
    parser.add_argument("--factor", type=float, default=1.0, help="power factor for the scaled drop")
    parser.add_argument("--skip", action="append", default=[], help="instance pattern left out of the lists")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--pitch", type=float, default=24.0, help="um a map cell")
    parser.add_argument("--scale", type=int, default=2, help="pixels a map cell")
    parser.add_argument("--text", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    power, pad_power = read_powers(os.path.join(args.run, "report.json"))
    die = read_die(args.def_file)
    rails = [Rail(net, args.run, args.supply, args.skip) for net in RAILS]
    top = max(rail.worst[0] for rail in rails)
    if top <= 0:
        fail("no drop on either rail")

    text = report(args, rails, power, pad_power, top)
    picture(rails, die, args.pitch, args.scale, top, args.png)
    with open(args.text, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
