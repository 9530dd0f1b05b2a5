#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py    Placed design against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# ==================================================================
# Inputs
# ==================================================================

def read_settings(path, names):
    """Values of the flow's settings, as Tcl reads them."""
    script = f"source {{{path}}}\n"
    for name in names:
        if "(" in name:
            script += f"puts \"{name}\\t[join [set {name}] {{ }}]\"\n"
        else:
            script += f"puts \"{name}\\t[join [set ::{name}] {{ }}]\"\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        values[name] = value
    return values


def read_sizes():
    sizes = {}
    folders = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"),
               os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")]
    for folder in folders:
        for name in sorted(os.listdir(folder)):
            if not name.endswith(".lef"):
                continue
            macro = None
            with open(os.path.join(folder, name)) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        sizes.setdefault(macro, (float(words[1]), float(words[3])))
                        macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.pins = {}
        self.special_layers = collections.defaultdict(set)
        self.signal_layers = collections.defaultdict(set)
        self.pad_port = {}
        self.pin_net = {}
        self.net_pins = collections.defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, _, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units,
                              int(count_x) * int(step_x) / self.units))
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = {
                    "master": master, "status": status, "x": int(x) / self.units,
                    "y": int(y) / self.units, "orient": ORIENT.get(orient, orient)}
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
                self.components[unescape(name)] = {"master": master, "status": "UNPLACED"}
        for rect in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                self.section(text, "BLOCKAGES")):
            self.blockages.append([int(value) / self.units for value in rect.groups()])
        for entry in self.section(text, "PINS").split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if match:
                layers = set(re.findall(r"LAYER\s+(\S+)", entry))
                self.pins[unescape(match.group(1))] = (unescape(match.group(2)), layers)
        for section in ("SPECIALNETS", "NETS"):
            for entry in self.section(text, section).split(";"):
                match = re.search(r"-\s+(\S+)", entry)
                if not match:
                    continue
                net = unescape(match.group(1))
                layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", entry))
                if section == "SPECIALNETS":
                    self.special_layers[net] |= layers
                else:
                    self.signal_layers[net] |= layers
                # The pad ring's nets are special nets
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                    if section == "NETS":
                        self.pin_net[(unescape(inst), pin)] = net
                        self.net_pins[net].append((unescape(inst), pin))
                    master = self.components.get(unescape(inst), {}).get("master", "")
                    if pin == "pad" and master.startswith("sg13g2_IOPad"):
                        self.pad_port[unescape(inst)] = net

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def reaches(self, source, sink):
        """Whether the output pin source drives the input pin sink, directly
        or through the buffers and inverter pairs that repair puts on long
        hops."""
        target = self.pin_net.get(source)
        net = self.pin_net.get(sink)
        inverted = False
        for _ in range(64):
            if net is None or target is None:
                return False
            if net == target:
                return not inverted
            drivers = []
            for inst, pin in self.net_pins[net]:
                master = self.components.get(inst, {}).get("master", "")
                if pin == "X" and re.match(r"sg13g2_(buf|dlygate)", master):
                    drivers.append((inst, False))
                elif pin == "Y" and master.startswith("sg13g2_inv"):
                    drivers.append((inst, True))
            if len(drivers) != 1:
                return False
            inst, inverts = drivers[0]
            inverted ^= inverts
            net = self.pin_net.get((inst, "A"))
        return False

    def core(self):
        rows = [row for row in self.rows if row[0] == "CoreSite"]
        x0 = min(row[1] for row in rows)
        y0 = min(row[2] for row in rows)
        x1 = max(row[1] + row[3] for row in rows)
        y1 = max(row[2] for row in rows) + 3.78
        return x0, y0, x1, y1


# ==================================================================
# Checks
# ==================================================================

class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, text):
        print(("PASS  " if condition else "FAIL  ") + text)
        if condition:
            self.passes += 1
        else:
            self.failures += 1


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def sram_number(name, kind):
    match = re.search(rf"{kind}_ram(\d+)(?:\D|$)", name)
    return int(match.group(1)) if match else None


def check_floorplan(design, settings, sizes, checker, core_side):
    core = design.core()
    width, height = core[2] - core[0], core[3] - core[1]
    margin = float(settings["core_margin"])
    checker.expect(abs(width - height) <= 0.01 * width,
                   f"core is square: {width:.2f} x {height:.2f} um")
    if core_side != "auto":
        checker.expect(abs(width - float(core_side)) < 4 and abs(height - float(core_side)) < 4,
                       f"core side {width:.2f} um is the set {core_side} um")
    die_width = design.die[2] - design.die[0]
    checker.expect(abs(die_width - (max(width, height) + 2 * margin)) < 2,
                   f"die {die_width:.2f} um is the core and {margin:.0f} um each side")

    cells = 0.0
    macros = 0.0
    for component in design.components.values():
        master = component["master"]
        if master.startswith("RM_IHPSG13_"):
            macros += sizes[master][0] * sizes[master][1]
        elif master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler",
                                                                        "sg13g2_fill", "sg13g2_decap")):
            cells += sizes[master][0] * sizes[master][1]
    utilization = (cells + macros) / (width * height)
    limit = float(settings["target_utilization"]) + float(settings["repair_allowance"])
    checker.expect(utilization <= limit,
                   f"utilization {100 * utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2), "
                   f"at most {100 * limit:.0f}%")


def check_macros(design, settings, sizes, checker):
    core = design.core()
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    grid = float(settings["manufacturing_grid"])
    srams = {name: component for name, component in design.components.items()
             if component["master"].startswith("RM_IHPSG13_")}
    checker.expect(len(srams) == 12, f"{len(srams)} SRAMs placed, 12 wanted")
    boxes = {name: box_of(component, sizes) for name, component in srams.items()}

    for name, box in boxes.items():
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        on_grid = all(abs(value / grid - round(value / grid)) < 1e-6 for value in box[:2])
        others = [other for other in boxes if other != name and overlaps(box, boxes[other])]
        checker.expect(inside and on_grid and not others and srams[name]["status"] in ("FIXED", "FIRM", "PLACED"),
                       f"{name} inside the core, on the grid, apart from other macros")

    def find(kind, number):
        for name, component in srams.items():
            if sram_number(name, kind) == number:
                return name
        return None

    # Pairs: lower MX, upper R0, one column, 80 um apart; the mouth side
    pairs = [("frame", 0, "west"), ("frame", 2, "west"), ("frame", 4, "west"),
             ("frame", 6, "west"), ("softbit", 0, "east"), ("softbit", 2, "east")]
    for kind, first, mouth in pairs:
        lower, upper = find(kind, first), find(kind, first + 1)
        if lower is None or upper is None:
            checker.expect(False, f"{kind} pair {first}/{first + 1} found")
            continue
        low, high = boxes[lower], boxes[upper]
        gap = high[1] - low[3]
        checker.expect(srams[lower]["orient"] == "MX" and srams[upper]["orient"] == "R0",
                       f"{kind} pair {first}/{first + 1} faces: {srams[lower]['orient']} below, "
                       f"{srams[upper]['orient']} above")
        checker.expect(abs(low[0] - high[0]) < grid and abs(gap - channel) < 0.01,
                       f"{kind} pair {first}/{first + 1} pin channel {gap:.2f} um")
        # Two halos of free room before the open end
        if mouth == "west":
            opening = (low[0] - 2 * halo + 0.01, low[3], low[0], high[1])
        else:
            opening = (low[2], low[3], low[2] + 2 * halo - 0.01, high[1])
        blocked = [name for name, box in boxes.items() if overlaps(opening, box)]
        checker.expect(not blocked, f"{kind} pair {first}/{first + 1} channel opens {mouth}")
        # Another pair's halo in the mouth leaves the channel only the
        # metal over that pair.
        halos = [name for name, box in boxes.items() if name not in (lower, upper)
                 and overlaps(opening, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))]
        checker.expect(not halos, f"{kind} pair {first}/{first + 1} mouth is clear of other halos"
                       + ("" if not halos else ": " + ", ".join(halos)))

    # Regions
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    east = [find("frame", number) for number in range(6)]
    checker.expect(all(name and boxes[name][2] > core[2] - 2 * halo - 1 for name in east),
                   "frame pairs 0/1, 2/3, 4/5 in the east column")
    north = [find("frame", number) for number in (6, 7)]
    checker.expect(all(name and (boxes[name][0] + boxes[name][2]) / 2 > centre_x and boxes[name][1] > centre_y
                       for name in north), "frame pair 6/7 north, east of centre")
    west = [find("softbit", number) for number in range(4)]
    checker.expect(all(name and boxes[name][0] < core[0] + 2 * halo and boxes[name][1] > centre_y
                       for name in west), "soft-bit pairs in the north-west")

    # Keep-outs: a blockage on the three sides without pins, and no cell
    # inside it
    zones = {}
    for name, box in boxes.items():
        zone = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        if srams[name]["orient"] == "MX":
            zone[3] = box[3]
        else:
            zone[1] = box[1]
        zones[name] = zone
        covered = any(all(abs(a - b) < 0.01 for a, b in zip(zone, blockage)) for blockage in design.blockages)
        checker.expect(covered, f"{name} halo of {halo:.0f} um is a placement blockage")
    intruders = collections.Counter()
    for name, component in design.components.items():
        master = component["master"]
        if not master.startswith("sg13g2_") or master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
            continue
        if component.get("status") == "UNPLACED":
            continue
        box = box_of(component, sizes)
        for sram, zone in zones.items():
            inner = (zone[0] + 0.001, zone[1] + 0.001, zone[2] - 0.001, zone[3] - 0.001)
            if overlaps(box, inner):
                intruders[sram] += 1
    checker.expect(not intruders, "no cell in a macro or its halo"
                   + ("" if not intruders else ": " + ", ".join(f"{k} {v}" for k, v in intruders.items())))


def check_pads(design, settings, sizes, checker):
    die = design.die
    offset = float(settings["io_offset"])
    depth = float(settings["pad_depth"])
    edges = {}
    for name, component in design.components.items():
        if not component["master"].startswith("sg13g2_IOPad") or component.get("status") == "UNPLACED":
            continue
        box = box_of(component, sizes)
        if abs(box[3] - (die[3] - offset)) < 0.01:
            edge = "IO_NORTH"
        elif abs(box[1] - (die[1] + offset)) < 0.01:
            edge = "IO_SOUTH"
        elif abs(box[2] - (die[2] - offset)) < 0.01:
            edge = "IO_EAST"
        elif abs(box[0] - (die[0] + offset)) < 0.01:
            edge = "IO_WEST"
        else:
            edge = "none"
        along = box[0] if edge in ("IO_NORTH", "IO_SOUTH") else box[1]
        edges[name] = (edge, along, component["master"])

    # Which port each signal pad carries, by the net on its pad pin
    pad_of_port = {port: inst for inst, port in design.pad_port.items()}

    for edge in ("IO_NORTH", "IO_EAST", "IO_SOUTH", "IO_WEST"):
        wanted = settings[f"pad_order({edge})"].split()
        placed = sorted((along, name, master) for name, (side, along, master) in edges.items() if side == edge)
        checker.expect(len(placed) == len(wanted), f"{edge}: {len(placed)} pads, {len(wanted)} wanted")
        kinds = collections.Counter(master for _, _, master in placed if master in SUPPLY_PADS)
        wanted_kinds = collections.Counter(entry for entry in wanted if entry in SUPPLY_PADS)
        checker.expect(kinds == wanted_kinds, f"{edge}: supply pads "
                       + ", ".join(f"{k.replace('sg13g2_IOPad', '')} {v}" for k, v in sorted(kinds.items())))
        signals = [entry for entry in wanted if entry not in SUPPLY_PADS]
        order = [master if master in SUPPLY_PADS else name for _, name, master in placed]
        expected = []
        for entry in wanted:
            if entry in SUPPLY_PADS:
                expected.append(entry)
            else:
                expected.append(pad_of_port.get(entry, f"pad of {entry}"))
        checker.expect(order == expected,
                       f"{edge}: {len(signals)} signal pads in order ({', '.join(signals[:3])} ...)")

    others = [name for name, (side, _, _) in edges.items() if side == "none"]
    checker.expect(not others, "every pad in the pad row" + ("" if not others else ": " + ", ".join(others)))
    gaps_ok = True
    for edge in ("IO_NORTH", "IO_EAST", "IO_SOUTH", "IO_WEST"):
        placed = sorted(along for side, along, _ in edges.values() if side == edge)
        for first, second in zip(placed, placed[1:]):
            if second - first < float(settings["pad_width"]) + 1.0:
                gaps_ok = False
    checker.expect(gaps_ok, "an I/O filler between every two pads")


def read_chains(path):
    chains = {}
    members = collections.defaultdict(list)
    latches = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains[int(words[1])] = {"group": words[2], "scan_in": words[3], "scan_out": words[4],
                                         "length": int(words[5]), "retiming": words[6], "lockup": words[7]}
            elif words[0] == "flop":
                members[int(words[1])].append(words[2])
            elif words[0] == "latch":
                latches[int(words[1])].append(words[2])
    return chains, members, latches


def check_scan(design, settings, chains_path, checker):
    chains, members, latches = read_chains(chains_path)
    count = int(settings["scan_chains"])
    chain_tolerance = float(settings["chain_tolerance"])
    group_tolerance = float(settings["group_tolerance"])
    checker.expect(len(chains) == count, f"{len(chains)} scan chains, {count} wanted")

    lengths = {chain: len(members[chain]) for chain in chains}
    listed = all(lengths[chain] == chains[chain]["length"] for chain in chains)
    checker.expect(listed, "chain lengths agree with their flop lists")
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        checker.expect(shortest >= (1 - chain_tolerance) * longest,
                       f"chains balanced within {100 * chain_tolerance:.0f}%: {shortest} to {longest} flops")
    groups = collections.Counter()
    for chain, info in chains.items():
        groups[info["group"]] += lengths[chain]
        wanted = "A" if chain < count // 2 else "B"
        checker.expect(info["group"] == wanted and info["scan_in"] == f"fe_i[{chain}]"
                       and info["scan_out"] == f"host_data[{chain}]",
                       f"chain {chain}: group {info['group']}, {info['scan_in']} to {info['scan_out']}")
        if info["group"] == "B":
            checker.expect(len(latches[chain]) == 1 and info["retiming"] in design.components
                           and design.components[info["retiming"]]["master"] == settings["scan_latch"],
                           f"chain {chain} ends in a retiming latch")
        tail = members[chain][-1] if members[chain] else ""
        first_stage = settings["sync_first"].strip("*")
        checker.expect(first_stage not in tail, f"chain {chain} does not end on a synchronizer's first stage")
        # Ends on the scan port cells of the pad logic
        gate = f"g_scan_port[{chain}].u_scan_in_gate"
        mux = f"g_scan_port[{chain}].u_scan_out_mux"
        first = members[chain][0] if members[chain] else ""
        checker.expect(bool(first) and design.reaches((gate, "X"), (first, "SCD")),
                       f"chain {chain} enters at {gate}")
        last = latches[chain][-1] if latches[chain] else tail
        checker.expect(bool(last) and design.reaches((last, "Q"), (mux, "A1")),
                       f"chain {chain} leaves through {mux}")
        if latches[chain]:
            checker.expect(design.reaches((tail, "Q"), (last, "D")), f"chain {chain} ends in its latch")
        links = zip(members[chain], members[chain][1:])
        broken = sum(1 for before, after in links if not design.reaches((before, "Q"), (after, "SCD")))
        checker.expect(broken == 0, f"chain {chain} runs from Q to SCD through its list ({broken} breaks)")
    total = sum(groups.values())
    for group, size in sorted(groups.items()):
        checker.expect(abs(size - total / 2) <= group_tolerance * total / 2,
                       f"group {group} holds {size} of {total} flops, within {100 * group_tolerance:.0f}% of half")

    scan_flops = {name for name, component in design.components.items()
                  if component["master"].startswith("sg13g2_sdf")}
    plain_flops = [name for name, component in design.components.items()
                   if re.match(r"sg13g2_dfrbp", component["master"])]
    chained = collections.Counter(name for chain in members.values() for name in chain)
    missing = scan_flops - set(chained)
    twice = [name for name, times in chained.items() if times > 1]
    unknown = set(chained) - scan_flops
    checker.expect(not plain_flops, f"every flip-flop is a scan flop ({len(plain_flops)} plain)")
    checker.expect(not missing and not twice and not unknown,
                   f"{len(scan_flops)} scan flops, each in one chain "
                   f"({len(missing)} missing, {len(twice)} twice, {len(unknown)} unknown)")


def check_layers(design, settings, checker):
    signal = settings["route_layers"].split("-")
    supply = settings["supply_layers"].split()
    top_signal = LAYER_ORDER.index(signal[-1])
    checker.expect(top_signal <= LAYER_ORDER.index("Metal5"), f"signal routing up to {signal[-1]}")
    checker.expect(sorted(supply) == ["TopMetal1", "TopMetal2"], f"supply layers {' '.join(supply)}")
    top = set(LAYER_ORDER[LAYER_ORDER.index("Metal5") + 1:])
    wrong = [net for net, layers in design.special_layers.items() if layers & top and net not in SUPPLY_NETS]
    checker.expect(not wrong, "TopMetal1 and TopMetal2 carry supply nets only"
                   + ("" if not wrong else ": " + ", ".join(wrong[:5])))
    high = [net for net, layers in design.signal_layers.items() if layers & top]
    checker.expect(not high, "no signal wire above Metal5" + ("" if not high else ": " + ", ".join(high[:5])))


def main():
    parser = argparse.ArgumentParser(description="Placed design against the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--core-side", default=os.environ.get("CORE_SIDE", "1710"))
    arguments = parser.parse_args()

    os.environ.setdefault("CORE_SIDE", arguments.core_side)
    names = ["core_margin", "target_utilization", "repair_allowance", "macro_halo", "pin_channel",
             "manufacturing_grid", "io_offset", "pad_depth", "pad_width", "scan_chains", "chain_tolerance",
             "group_tolerance", "scan_latch", "sync_first", "route_layers", "supply_layers"]
    names += [f"pad_order({edge})" for edge in ("IO_NORTH", "IO_EAST", "IO_SOUTH", "IO_WEST")]
    settings = read_settings(os.path.abspath(arguments.settings), names)
    sizes = read_sizes()
    design = Design(arguments.def_file)
    checker = Checker()

    check_floorplan(design, settings, sizes, checker, arguments.core_side)
    check_macros(design, settings, sizes, checker)
    check_pads(design, settings, sizes, checker)
    check_scan(design, settings, arguments.chains, checker)
    check_layers(design, settings, checker)

    print(f"floorplan check: {checker.passes} passed, {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
