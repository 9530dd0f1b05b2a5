#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_gating.py    Clock gates inferred from the enable registers
# ------------------------------------------------------------------

# Synthesis finds no enable behind the group cells of clock_reset
# (tools/logs/clock_gating.txt), so release 1.2's gates are inferred by
# Yosys in the RTL as synthesis elaborates it, and synthesis maps the
# result with the gates kept as instantiated cells.

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

GATE = "sg13g2_slgcp_1"
FLOPS = ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe")


def run_yosys(script, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", log + ".yosys", "-s", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(open(log).read()[-3000:])
        sys.exit(f"clock_gating: yosys failed, see {log}")


def width(cell):
    value = cell["parameters"]["WIDTH"]
    return int(value, 2) if isinstance(value, str) else int(value)


def unit_of(module):
    # A unit placed several times has a module for each place, unit__hash
    return module.split("__", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Clock gates from enable registers")
    parser.add_argument("--elaborated", required=True,
                        help="the RTL as synthesis elaborates it, with its units kept, in Verilog")
    parser.add_argument("--liberty", nargs="+", required=True, help="views of the kit cells and macros")
    parser.add_argument("--corner-cells", required=True, help="models of the pad ring's corner cells")
    parser.add_argument("--settings", required=True, help="TOML with min_bits, max_bits and ungated")
    parser.add_argument("--top", default="oneonta")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)["gating"]
    min_bits = int(settings["min_bits"])
    max_bits = int(settings["max_bits"])
    ungated = list(settings.get("ungated", []))
    if min_bits < 1 or max_bits < min_bits:
        sys.exit(f"clock_gating: min_bits {min_bits} and max_bits {max_bits} make no range")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    readers = [f"read_liberty -lib {lib}" for lib in args.liberty]
    readers.append(f"read_verilog -lib {os.path.abspath(args.corner_cells)}")

    # ================================================================
    # Enables and gates
    # ================================================================

    # The light optimisation that finds the enables may drop registers
    # that are constant or unread, which synthesis of the RTL keeps. A
    # first run finds them, and the second keeps them as they are.
    script = readers + [
        f"read_verilog -sv {os.path.abspath(args.elaborated)}",
        f"hierarchy -top {args.top}",
        "chformal -remove",
        "proc",
        "memory -nomap",
        "memory_map",
        f"write_json {out}/read.json",
    ]
    with open(f"{out}/read.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    run_yosys(f"{out}/read.ys", f"{out}/read.log")

    optimise = [
        "opt_expr",
        "opt_muxtree",
        "opt_clean",
        "opt_merge * t:$dff %d t:$adff %d t:$aldff %d t:$dffe %d t:$adffe %d t:$aldffe %d",
        # Kept registers stay out of it, since it drops constant
        # registers whatever their attributes say.
        "opt_dff -nosdff * a:keep %d",
        "opt_clean",
    ]
    for attempt in ("first", "kept"):
        source = f"{out}/read.json" if attempt == "first" else f"{out}/read_kept.json"
        script = [f"read_json {source}", f"hierarchy -top {args.top}"] + optimise + [
            f"write_json {out}/enables.json"]
        with open(f"{out}/enables.ys", "w") as handle:
            handle.write("\n".join(script) + "\n")
        run_yosys(f"{out}/enables.ys", f"{out}/enables.log")
        if attempt == "first":
            dropped = keep_dropped(f"{out}/read.json", f"{out}/enables.json", f"{out}/read_kept.json")
            print(f"clock_gating: {dropped} register cells that the optimisation drops are kept as they are")

    # Registers of the ungated list get their multiplexer back, so that
    # the gating pass finds no enable on them.
    with open(f"{out}/enables.json") as handle:
        kept_design = json.load(handle)
    kept, narrow = keep_enables(kept_design, ungated, min_bits)
    with open(f"{out}/kept.json", "w") as handle:
        json.dump(kept_design, handle)

    # The JSON files hold the kit cells' black boxes.
    script = [
        f"read_json {out}/kept.json",
        f"hierarchy -top {args.top}",
        f"clockgate -pos {GATE} GATE:CLK:GCLK -tie_lo SCE -min_net_size 1",
        "opt_clean",
        f"write_json {out}/gated.json",
    ]
    with open(f"{out}/gating.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    run_yosys(f"{out}/gating.ys", f"{out}/gating.log")
    print(f"clock_gating: {kept} register bits of the ungated list and {narrow} in sets under "
          f"{min_bits} bits keep their enables")


    def register_bits(path):
        with open(path) as handle:
            design = json.load(handle)
        bits = collections.Counter()
        for name, module in design["modules"].items():
            for cell in module.get("cells", {}).values():
                if cell["type"] in FLOPS:
                    bits[unit_of(name)] += width(cell)
        return design, bits

    _, read_bits = register_bits(f"{out}/read.json")
    enable_design, enable_bits = register_bits(f"{out}/enables.json")
    design, gated_bits_total = register_bits(f"{out}/gated.json")
    # The gating pass must keep every register. The optimisation before
    # it drops registers that are constant or unread, as synthesis does
    # from the RTL; synthesis of the gated RTL is compared register by
    # register with release 1.1's netlist afterwards.
    if enable_bits != gated_bits_total:
        lost = {unit: (enable_bits[unit], gated_bits_total[unit])
                for unit in set(enable_bits) | set(gated_bits_total) if enable_bits[unit] != gated_bits_total[unit]}
        sys.exit(f"clock_gating: the gating pass changed register bits: {lost}")
    dropped = sum(read_bits.values()) - sum(enable_bits.values())
    print(f"clock_gating: {sum(read_bits.values())} register bits read, {dropped} constant or unread dropped")
    return finish(args, out, design, enable_design, min_bits, max_bits, ungated, readers)


def finish(args, out, design, enable_design, min_bits, max_bits, ungated, readers):
    # ================================================================
    # Wide sets split
    # ================================================================

    # Registers behind each gate, as cells of the flat names of their
    # module; a set wider than max_bits is cut into equal shares by
    # cell name, so that the bits of one word stay together.
    # Inferred gates are named after the first register behind them:
    # clock_gate_REGISTER, with a number where two gates would share it.
    for name, module in design["modules"].items():
        cells = module.get("cells", {})
        label = {}
        for net_name_, net in sorted(module.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label.setdefault(bit, net_name_ if len(net["bits"]) == 1 else f"{net_name_}_{index}")
        behind = collections.defaultdict(list)
        for cell_name, cell in cells.items():
            if cell["type"] in FLOPS:
                first = cell["connections"]["Q"][0]
                behind[tuple(cell["connections"]["CLK"])].append(label.get(first, "bank"))
        for cell_name in sorted(cells):
            if cells[cell_name]["type"] == GATE and cell_name.startswith("$auto$clockgate"):
                cell = cells.pop(cell_name)
                first = min(behind.get(tuple(cell["connections"]["GCLK"]), ["bank"]))
                base = "clock_gate_" + re.sub(r"[^A-Za-z0-9]+", "_", first.lstrip("\\")).strip("_")
                new_name, index = base, 1
                while new_name in cells:
                    index += 1
                    new_name = f"{base}_{index}"
                cells[new_name] = cell

    split = 0
    for name, module in design["modules"].items():
        cells = module.get("cells", {})
        gates = {cell_name: cell for cell_name, cell in cells.items()
                 if cell["type"] == GATE and cell_name.startswith("clock_gate_")}
        if not gates:
            continue
        by_clock = collections.defaultdict(list)
        for cell_name, cell in cells.items():
            if cell["type"] in FLOPS:
                by_clock[tuple(cell["connections"]["CLK"])].append(cell_name)
        next_bit = max([n for n in module_bits(module)] + [0]) + 1
        for gate_name in sorted(gates):
            gate = gates[gate_name]
            gclk = tuple(gate["connections"]["GCLK"])
            members = sorted(by_clock.get(gclk, []))
            bits = sum(width(cells[member]) for member in members)
            if bits <= max_bits:
                continue
            shares = -(-bits // max_bits)
            target = -(-bits // shares)
            groups, current, current_bits = [], [], 0
            for member in members:
                size = width(cells[member])
                if current and current_bits + size > target:
                    groups.append(current)
                    current, current_bits = [], 0
                current.append(member)
                current_bits += size
            groups.append(current)
            for index, group in enumerate(groups[1:], start=1):
                clone_name = f"{gate_name}_share{index}"
                clone = json.loads(json.dumps(gate))
                new_net = next_bit
                next_bit += 1
                clone["connections"]["GCLK"] = [new_net]
                cells[clone_name] = clone
                module["netnames"][f"{clone_name}_gclk"] = {"hide_name": 0, "bits": [new_net], "attributes": {}}
                for member in group:
                    cells[member]["connections"]["CLK"] = [new_net]
                split += 1

    # Each register keeps the name that it has in the elaborated RTL: of
    # the signals that carry its output, the register's own is listed
    # first, so that the writer names it after that one.
    # A register cell whose output spans several signals is cut into one
    # cell for each run of bits of one signal, since the writer would
    # otherwise give it a temporary name.
    registers = declared_registers(args.elaborated)
    for name, module in design["modules"].items():
        # A register that the elaborated RTL names after a part of a wider
        # signal, signal[hi:lo], takes that signal's name, as synthesis
        # names it bit by bit.
        own = set()
        for register in registers.get(name, set()):
            match = re.match(r"^(.*)\[\d+:\d+\]$", register)
            own.add(match.group(1) if match else register)
        nets = module.get("netnames", {})
        module["netnames"] = dict(sorted(nets.items(), key=lambda item: item[0] in own))
        free_from_ports(module, own)
        hide_aliases(module, own)
        split_registers(module)
    with open(f"{out}/split.json", "w") as handle:
        json.dump(design, handle)

    script = [f"read_json {out}/split.json", f"hierarchy -top {args.top}", "bwmuxmap", "demuxmap",
                        f"write_verilog -noattr {out}/gated.v.new"]
    with open(f"{out}/write.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    run_yosys(f"{out}/write.ys", f"{out}/write.log")

    # ================================================================
    # Reports
    # ================================================================

    registers = collections.Counter()
    gated = collections.Counter()
    enabled = collections.Counter()
    rows = []
    for name, module in design["modules"].items():
        unit = unit_of(name)
        cells = module.get("cells", {})
        gclk_bits = {}
        for cell_name, cell in cells.items():
            if cell["type"] == GATE and cell_name.startswith("clock_gate_"):
                gclk_bits[tuple(cell["connections"]["GCLK"])] = cell_name
        behind = collections.Counter()
        for cell in cells.values():
            if cell["type"] in FLOPS:
                registers[unit] += width(cell)
                clock = tuple(cell["connections"]["CLK"])
                if clock in gclk_bits:
                    gated[unit] += width(cell)
                    behind[gclk_bits[clock]] += width(cell)
        for gate_name in sorted(gclk_bits.values()):
            gate = cells[gate_name]
            rows.append((unit, name, gate_name, net_name(module, gate["connections"]["CLK"]),
                         net_name(module, gate["connections"]["GATE"]), behind[gate_name]))
    for name, module in enable_design["modules"].items():
        unit = unit_of(name)
        for cell in module.get("cells", {}).values():
            if cell["type"] in ("$dffe", "$adffe"):
                enabled[unit] += width(cell)

    with open(f"{out}/gates.tsv", "w") as handle:
        handle.write("# generated by scripts/clock_gating.py\n")
        handle.write("unit\tmodule\tgate\tclock\tenable\tbits\n")
        for row in sorted(rows):
            handle.write("\t".join(str(item) for item in row) + "\n")

    widths = [row[5] for row in rows]
    total = sum(registers.values())
    with open(f"{out}/gating.txt", "w") as handle:
        handle.write("# generated by scripts/clock_gating.py\n")
        handle.write(f"settings: min_bits {min_bits}, max_bits {max_bits}, ungated {ungated or 'none'}\n")
        handle.write(f"{'unit':<20} {'registers':>9} {'enabled':>8} {'gated':>8} {'share':>7}\n")
        for unit in sorted(registers, key=lambda u: -registers[u]):
            share = 100.0 * gated[unit] / registers[unit] if registers[unit] else 0.0
            handle.write(f"{unit:<20} {registers[unit]:>9} {enabled[unit]:>8} {gated[unit]:>8} {share:>6.1f}%\n")
        all_gated = sum(gated.values())
        handle.write(f"{'total':<20} {total:>9} {sum(enabled.values()):>8} {all_gated:>8} "
                     f"{100.0 * all_gated / total:>6.1f}%\n")
        if rows:
            handle.write(f"gates: {len(rows)} ({split} from splitting sets wider than {max_bits}), "
                         f"bank widths {min(widths)} to {max(widths)}, mean {all_gated / len(rows):.1f}\n")
        else:
            handle.write("gates: none\n")
    os.replace(f"{out}/gated.v.new", f"{out}/gated.v")
    sys.stdout.write(open(f"{out}/gating.txt").read())


def keep_enables(design, patterns, min_bits):
    # Each enable register whose name matches a pattern, or whose set of
    # registers on one clock and one enable is narrower than min_bits,
    # becomes a plain register behind a multiplexer that holds its
    # value. The gating pass counts cells, not bits, so the width is
    # judged here.
    listed = narrow = 0
    for name, module in design["modules"].items():
        path = name + "."
        cells = module.get("cells", {})
        sets = collections.Counter()
        for cell in cells.values():
            if cell["type"] in ("$dffe", "$adffe"):
                sets[set_key(cell)] += width(cell)
        next_bit = max(list(module_bits(module)) + [0]) + 1
        for cell_name in sorted(cells):
            cell = cells[cell_name]
            if cell["type"] not in ("$dffe", "$adffe"):
                continue
            register = path + net_name(module, cell["connections"]["Q"])
            if any(fnmatch.fnmatchcase(register, pattern) for pattern in patterns):
                listed += width(cell)
            elif sets[set_key(cell)] < min_bits:
                narrow += width(cell)
            else:
                continue
            bits = width(cell)
            d_new = list(range(next_bit, next_bit + bits))
            next_bit += bits
            enable = cell["connections"]["EN"]
            high = int(str(cell["parameters"]["EN_POLARITY"]), 2) == 1
            hold, load = cell["connections"]["Q"], cell["connections"]["D"]
            cells[cell_name + "_hold"] = {
                "hide_name": 1, "type": "$mux", "attributes": {},
                "parameters": {"WIDTH": format(bits, "032b")},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": hold if high else load, "B": load if high else hold, "S": enable, "Y": d_new},
            }
            cell["connections"]["D"] = d_new
            del cell["connections"]["EN"]
            del cell["port_directions"]["EN"]
            del cell["parameters"]["EN_POLARITY"]
            cell["type"] = cell["type"][:-1]
    return listed, narrow


def set_key(cell):
    parameters = cell["parameters"]
    return (tuple(cell["connections"]["CLK"]), tuple(cell["connections"]["EN"]),
            str(parameters.get("CLK_POLARITY")), str(parameters.get("EN_POLARITY")))


def register_names(design):
    # Names of the bits that registers drive, by module
    names = collections.defaultdict(set)
    for name, module in design["modules"].items():
        label = {}
        for net_name_, net in module.get("netnames", {}).items():
            if net.get("hide_name", 0):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label.setdefault(bit, f"{net_name_}[{index}]")
        for cell in module.get("cells", {}).values():
            if cell["type"] in FLOPS:
                names[name].update(label[bit] for bit in cell["connections"]["Q"] if bit in label)
    return names


def keep_dropped(read_path, optimised_path, kept_path):
    # Each register cell of the read design that drives a bit whose name
    # no register drives after the optimisation gets the keep attribute.
    with open(read_path) as handle:
        design = json.load(handle)
    with open(optimised_path) as handle:
        after = register_names(json.load(handle))
    count = 0
    for name, module in design["modules"].items():
        label = {}
        for net_name_, net in module.get("netnames", {}).items():
            if net.get("hide_name", 0):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label.setdefault(bit, f"{net_name_}[{index}]")
        for cell in module.get("cells", {}).values():
            if cell["type"] not in FLOPS:
                continue
            named = [label[bit] for bit in cell["connections"]["Q"] if bit in label]
            if any(item not in after[name] for item in named):
                cell.setdefault("attributes", {})["keep"] = format(1, "032b")
                count += 1
    with open(kept_path, "w") as handle:
        json.dump(design, handle)
    return count


def free_from_ports(module, own):
    # A register that drives an output port directly would be named after
    # the port. Its output gets bits of its own, under its own name, and
    # the port is driven from them.
    ports = module.get("ports", {})
    port_bits = set()
    for port in ports.values():
        if port["direction"] == "output":
            port_bits.update(bit for bit in port["bits"] if isinstance(bit, int))
    # A register that the elaborated RTL names after a slice of the port,
    # port[hi:lo], keeps the port's name, as synthesis gives it.
    def own_name(net_name_):
        return (net_name_ in own and net_name_ not in ports
                and not any(net_name_.startswith(port + "[") for port in ports))

    own_bits = set()
    for net_name_, net in module.get("netnames", {}).items():
        if own_name(net_name_):
            own_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
    cells = module.get("cells", {})
    next_bit = max(list(module_bits(module)) + [0]) + 1
    moved = {}
    for cell_name in sorted(cells):
        cell = cells[cell_name]
        if cell["type"] not in FLOPS:
            continue
        q = cell["connections"]["Q"]
        for bit in q:
            if isinstance(bit, int) and bit in port_bits and bit in own_bits and bit not in moved:
                moved[bit] = next_bit
                next_bit += 1
        cell["connections"]["Q"] = [moved.get(bit, bit) for bit in q]
    if not moved:
        return
    for net_name_, net in module["netnames"].items():
        if own_name(net_name_):
            net["bits"] = [moved.get(bit, bit) for bit in net["bits"]]
    for number, (bit, new_bit) in enumerate(sorted(moved.items())):
        cells[f"$port_copy${number}"] = {
            "hide_name": 1, "type": "$pos", "attributes": {},
            "parameters": {"A_SIGNED": format(0, "032b"), "A_WIDTH": format(1, "032b"),
                           "Y_WIDTH": format(1, "032b")},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [new_bit], "Y": [bit]},
        }


def hide_aliases(module, own):
    # Another signal that carries a register's output bits (a part
    # select or a renamed copy in the elaborated RTL) loses its name, so
    # that the register's own name is the one that is written.
    register_bits = set()
    clock_of = {}
    for cell in module.get("cells", {}).values():
        if cell["type"] in FLOPS:
            register_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
            for bit in cell["connections"]["Q"]:
                clock_of[bit] = tuple(cell["connections"]["CLK"])
    claimed = set()
    for net_name_, net in module.get("netnames", {}).items():
        if net_name_ in own:
            claimed.update(bit for bit in net["bits"] if isinstance(bit, int))
    renamed = {}
    for net_name_, net in module.get("netnames", {}).items():
        if net_name_ in own or net.get("hide_name", 0) or net_name_ in module.get("ports", {}):
            renamed[net_name_] = net
            continue
        if any(isinstance(bit, int) and bit in register_bits and bit in claimed for bit in net["bits"]):
            net["hide_name"] = 1
            renamed["$alias$" + net_name_] = net
        else:
            renamed[net_name_] = net
    # A register whose bits are not all register outputs any more (a bit
    # that was constant or unread went), or whose bits now sit behind
    # different gates, is named bit by bit, name[i], which is the name
    # that synthesis gives each of its bits anyway.
    named = {}
    for net_name_, net in renamed.items():
        bits = net["bits"]
        clocks = {clock_of.get(bit) for bit in bits}
        if (net_name_ in own and len(bits) > 1 and net_name_ not in module.get("ports", {})
                and any(isinstance(bit, int) and bit in register_bits for bit in bits)
                and (len(clocks) > 1 or None in clocks)):
            offset = int(str(net.get("offset", 0)))
            for index, bit in enumerate(bits):
                named[f"{net_name_}[{index + offset}]"] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        else:
            named[net_name_] = net
    # A register named after a part of a signal that has no wire of its
    # own any more, signal[hi:lo], is named bit by bit, signal[i].
    parted = {}
    for net_name_, net in named.items():
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", net_name_)
        bits = net["bits"]
        if (match and not net.get("hide_name", 0) and match.group(1) not in named
                and any(isinstance(bit, int) and bit in register_bits for bit in bits)):
            high, low = int(match.group(2)), int(match.group(3))
            if high - low + 1 == len(bits):
                for index, bit in enumerate(bits):
                    parted[f"{match.group(1)}[{low + index}]"] = {"hide_name": 0, "bits": [bit], "attributes": {}}
                continue
        parted[net_name_] = net
    module["netnames"] = parted


def split_registers(module):
    # Public names before hidden ones
    owner = {}
    nets = sorted(module.get("netnames", {}).items(), key=lambda item: item[1].get("hide_name", 0))
    for net_name_, net in nets:
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in owner:
                owner[bit] = (net_name_, index)
    cells = module.get("cells", {})
    for cell_name in sorted(cells):
        cell = cells[cell_name]
        if cell["type"] not in FLOPS:
            continue
        q = cell["connections"]["Q"]
        runs, start = [], 0
        for position in range(1, len(q) + 1):
            if position == len(q) or not same_run(owner, q[position - 1], q[position]):
                runs.append((start, position))
                start = position
        if len(runs) == 1:
            continue
        del cells[cell_name]
        for number, (low, high) in enumerate(runs):
            piece = json.loads(json.dumps(cell))
            for port in ("D", "Q"):
                piece["connections"][port] = cell["connections"][port][low:high]
            for key, value in cell["parameters"].items():
                if key.endswith("_VALUE") or key == "INIT":
                    bits = str(value)
                    # Parameters are written most significant bit first
                    piece["parameters"][key] = bits[len(bits) - high:len(bits) - low]
            piece["parameters"]["WIDTH"] = format(high - low, "032b")
            cells[f"{cell_name}_part{number}"] = piece


def same_run(owner, first, second):
    if not (isinstance(first, int) and isinstance(second, int)):
        return False
    if first not in owner or second not in owner:
        return False
    return owner[first][0] == owner[second][0] and owner[second][1] == owner[first][1] + 1


def declared_registers(path):
    # reg declarations of each module of the elaborated RTL
    found = collections.defaultdict(set)
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                module = match.group(1).lstrip("\\")
                continue
            match = re.match(r"\s*reg\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", line)
            if match and module:
                found[module].add(match.group(1).lstrip("\\"))
    return found


def module_bits(module):
    for net in module.get("netnames", {}).values():
        for bit in net["bits"]:
            if isinstance(bit, int):
                yield bit
    for port in module.get("ports", {}).values():
        for bit in port["bits"]:
            if isinstance(bit, int):
                yield bit
    for cell in module.get("cells", {}).values():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    yield bit


def net_name(module, bits):
    wanted = list(bits)
    best = None
    for name, net in module.get("netnames", {}).items():
        if net["bits"] == wanted and (best is None or (net.get("hide_name", 0) == 0 and best[1])):
            best = (name, net.get("hide_name", 0))
    return best[0] if best else str(wanted)


if __name__ == "__main__":
    main()
