#!/usr/bin/env python3
# ------------------------------------------------------------------
# gating_report.py    Clock gating coverage and enable activity by unit
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

GATE = "sg13g2_slgcp_1"
TREE = re.compile(r"^sg13g2_(buf|inv)_\d+$")
TREE_OUTPUTS = ("X", "Y")
DRIVER_PINS = ("X", "Y", "Q", "GCLK")

# Scan cells the layout adds, which are never counted as registers
TEST_CELL = re.compile(r"^(?!u_core\.).*(scan_retime_latch_|lockup)", re.IGNORECASE)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
                "supply0", "supply1", "tri0", "tri1"}

TOKEN = re.compile(r"\\\S+"
                   r"|[A-Za-z_][\w$]*"
                   r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                   r"|\d+"
                   r"|//[^\n]*"
                   r"|/\*.*?\*/"
                   r"|\S", re.S)
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
NUMBER = re.compile(r"^\d+$")
CONSTANT = re.compile(r"^(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)$")

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


def fail(message):
    sys.exit(f"gating_report: {message}")


# ==================================================================
# Netlist
# ==================================================================

class ParseError(Exception):
    def __init__(self, index, message):
        super().__init__(message)
        self.index = index


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.aliases = []
        self.modules = []


def is_comment(token):
    return token.startswith("//") or token.startswith("/*")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def token_line(text, index):
    count = 0
    for match in TOKEN.finditer(text):
        if is_comment(match.group()):
            continue
        if count == index:
            return text.count("\n", 0, match.start()) + 1
        count += 1
    return text.count("\n") + 1


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError(self.index, "unexpected end of file")
        return self.tokens[self.index]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.peek()
        if token != wanted:
            raise ParseError(self.index, f"expected '{wanted}', found '{token}'")
        self.index += 1

    def identifier(self, what):
        token = self.peek()
        if not IDENTIFIER.match(token) or token in DECLARATIONS:
            raise ParseError(self.index, f"expected {what}, found '{token}'")
        self.index += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1

    def net(self):
        # A select is kept in the name, so an escaped name that holds its
        # own bit select and a vector name with a select give one string.
        token = self.peek()
        if token == "{":
            self.take()
            bits = self.net()
            while self.peek() == ",":
                self.take()
                bits += self.net()
            self.expect("}")
            return bits
        if CONSTANT.match(token):
            self.take()
            return []
        name = plain(self.identifier("a net"))
        if self.peek() != "[":
            return [name]
        self.take()
        first = self.take()
        if not NUMBER.match(first):
            raise ParseError(self.index - 1, f"bad select '{first}' of net '{name}'")
        if self.peek() == ":":
            self.take()
            last = self.take()
            if not NUMBER.match(last):
                raise ParseError(self.index - 1, f"bad select '{last}' of net '{name}'")
            self.expect("]")
            return [f"{name}[{first}:{last}]"]
        self.expect("]")
        return [f"{name}[{first}]"]

    def instance(self, netlist):
        cell = self.identifier("a cell name")
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = plain(self.identifier(f"an instance name after '{cell}'"))
        if name in netlist.cells:
            raise ParseError(self.index - 1, f"instance '{name}' appears twice")
        pins = {}
        self.expect("(")
        if self.peek() != ")":
            while True:
                if self.peek() != ".":
                    raise ParseError(self.index, f"expected '.PIN(net)' in '{name}', "
                                                 f"found '{self.peek()}'")
                self.take()
                pin = self.identifier(f"a pin name in '{name}'")
                if pin in pins:
                    raise ParseError(self.index - 1, f"pin '{pin}' of '{name}' connected twice")
                self.expect("(")
                bits = [] if self.peek() == ")" else self.net()
                self.expect(")")
                pins[pin] = bits[0] if len(bits) == 1 else None
                for bit in bits:
                    netlist.loads[bit].append((name, pin))
                if self.peek() == ")":
                    break
                self.expect(",")
        self.expect(")")
        self.expect(";")
        netlist.cells[name] = cell
        netlist.pins[name] = pins

    def assign(self, netlist):
        self.expect("assign")
        left = self.net()
        self.expect("=")
        right = self.net()
        self.expect(";")
        if len(left) != 1 or len(right) > 1:
            raise ParseError(self.index - 1, "only single nets can be assigned")
        if right:
            netlist.aliases.append((left[0], right[0]))


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not is_comment(token)]
    parser = Parser(tokens)
    netlist = Netlist()
    start = 0
    ended = False
    try:
        while parser.index < len(tokens):
            start = parser.index
            word = parser.peek()
            if word == "module" and netlist.modules:
                raise ParseError(start, "a second module, a flat netlist has one")
            if ended or (not netlist.modules and word != "module"):
                raise ParseError(start, f"'{word}' outside the module")
            if word == "module":
                parser.take()
                netlist.modules.append(plain(parser.take()))
                parser.skip_statement()
            elif word == "endmodule":
                parser.take()
                ended = True
            elif word in DECLARATIONS:
                parser.skip_statement()
            elif word == "assign":
                parser.assign(netlist)
            else:
                parser.instance(netlist)
    except ParseError as error:
        first = token_line(text, start)
        line = token_line(text, error.index)
        fail(f"{path} line {line}: cannot parse the statement from line {first}: {error}")

    if not ended:
        fail(f"{path} ends before endmodule")
    return netlist


def merge_aliases(netlist):
    if not netlist.aliases:
        return
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    # Loads of an assigned net move onto the net that drives it
    for left, right in netlist.aliases:
        parent[find(left)] = find(right)
    for net in list(netlist.loads):
        root = find(net)
        if root != net:
            netlist.loads[root].extend(netlist.loads.pop(net))
    for pins in netlist.pins.values():
        for pin, net in pins.items():
            if net is not None:
                pins[pin] = find(net)


# ==================================================================
# Activity
# ==================================================================

def read_activity(path):
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path} line {number}: cannot parse '{line.strip()[:120]}'")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rates[pin] = float(match.group(2))
            except ValueError:
                fail(f"{path} line {number}: bad toggle rate '{match.group(2)}'")
    if not rates:
        fail(f"{path} holds no pin activity")
    return rates


# ==================================================================
# Clock gates and the registers behind them
# ==================================================================

def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "top"
    unit = parts[1]
    return unit[2:] if unit.startswith("u_") else unit


def trace(netlist, registers, gate):
    start = netlist.pins[gate]["GCLK"]
    seen = {start}
    pending = [start]
    reached = []
    gates = []
    others = []
    # A gate found on the way is nested, and its own registers are left to it
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads[net]:
            cell = netlist.cells[name]
            if name == gate and pin == "GCLK":
                continue
            if name in registers and pin == "CLK":
                reached.append(name)
            elif cell == GATE and pin == "CLK":
                gates.append(name)
            elif TREE.match(cell) and pin in TREE_OUTPUTS and netlist.pins[name].get("A") in seen:
                continue
            elif TREE.match(cell) and pin == "A":
                outputs = [netlist.pins[name].get(output) for output in TREE_OUTPUTS]
                outputs = [output for output in outputs if output]
                if not outputs:
                    others.append((name, pin))
                for output in outputs:
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
            else:
                others.append((name, pin))
    return reached, gates, others


def clock_roots(netlist, names):
    # Tree drivers
    drivers = {}
    for name, cell in netlist.cells.items():
        if TREE.match(cell):
            for output in TREE_OUTPUTS:
                net = netlist.pins[name].get(output)
                if net:
                    drivers[net] = netlist.pins[name].get("A")
    # Walk back to the first net not driven by the tree
    roots = collections.Counter()
    for name in names:
        net = netlist.pins[name]["CLK"]
        seen = set()
        while net in drivers and drivers[net] and net not in seen:
            seen.add(net)
            net = drivers[net]
        roots[net] += 1

    # Root names
    labels = {}
    for net in roots:
        sources = [name for name, pin in netlist.loads[net] if pin in DRIVER_PINS]
        labels[net] = sources[0] if len(sources) == 1 else net
    counts = collections.Counter()
    for net, count in roots.items():
        counts[labels[net]] += count
    return counts


def analyse(netlist):
    # Registers
    registers = {name for name, cell in netlist.cells.items()
                 if "dfrbp" in cell and not TEST_CELL.search(name)}
    if not registers:
        fail("the netlist holds no flip-flops")
    for name in registers:
        if not netlist.pins[name].get("CLK"):
            fail(f"register '{name}' has no net on CLK")

    # Clock gates
    gates = sorted(name for name, cell in netlist.cells.items() if cell == GATE)
    for gate in gates:
        for pin in ("CLK", "GCLK"):
            if not netlist.pins[gate].get(pin):
                fail(f"clock gate '{gate}' has no single net on {pin}")

    # Registers behind each gate
    banks = {}
    owner = {}
    nested = set()
    others = collections.Counter()
    for gate in gates:
        reached, inner, loose = trace(netlist, registers, gate)
        for register in reached:
            if register in owner:
                fail(f"register '{register}' is behind two clock gates, "
                     f"'{owner[register]}' and '{gate}'")
            owner[register] = gate
        banks[gate] = reached
        nested.update(inner)
        for name, pin in loose:
            others[(netlist.cells[name], pin)] += 1
    return registers, gates, banks, owner, nested, others


# ==================================================================
# Report
# ==================================================================

def percent(value, places=1):
    return "-" if value is None else f"{100.0 * value:.{places}f}"


def histogram(widths):
    bins = collections.Counter()
    for width in widths:
        low = 1 << (width.bit_length() - 1) if width else 0
        bins[low] += 1
    cells = []
    for low in sorted(bins):
        high = 2 * low - 1
        label = str(low) if high <= low else f"{low}-{high}"
        cells.append(f"{label}:{bins[low]}")
    return "  ".join(cells)


def report(netlist, rates, sources):
    registers, gates, banks, owner, nested, others = analyse(netlist)

    # Enable activity of each gate
    ratios = {}
    if rates is not None:
        missing = [f"{gate}.{pin}" for gate in gates for pin in ("CLK", "GCLK")
                   if f"{gate}.{pin}" not in rates]
        if missing:
            fail(f"the activity file has no rate for {len(missing)} of the {2 * len(gates)} "
                 f"gate clock pins, first {', '.join(missing[:5])}")
        for gate in gates:
            clock = rates[f"{gate}.CLK"]
            if clock <= 0.0:
                fail(f"clock gate '{gate}' sees no clock toggles in the workload")
            ratios[gate] = rates[f"{gate}.GCLK"] / clock

    # Unit rows
    rows = collections.defaultdict(lambda: {"registers": 0, "gated": 0, "gates": []})
    for name in registers:
        row = rows[unit_of(name)]
        row["registers"] += 1
        row["gated"] += name in owner
    for gate in gates:
        rows[unit_of(gate)]["gates"].append(gate)

    def enables(members):
        if rates is None or not members:
            return None, None
        mean = sum(ratios[gate] for gate in members) / len(members)
        bits = sum(len(banks[gate]) for gate in members)
        if not bits:
            return mean, None
        weighted = sum(ratios[gate] * len(banks[gate]) for gate in members) / bits
        return mean, weighted

    # Coverage by unit
    lines = [f"# generated by scripts/gating_report.py from {', '.join(sources)}", ""]
    header = (f"{'unit':<20}{'registers':>11}{'gated':>9}{'share %':>9}{'gates':>7}"
              f"{'enable %':>10}{'by bit %':>10}")
    rule = "-" * len(header)
    lines += [header, rule]
    order = sorted(unit for unit in rows if unit != "top") + (["top"] if "top" in rows else [])
    for unit in order:
        row = rows[unit]
        share = row["gated"] / row["registers"] if row["registers"] else None
        mean, weighted = enables(row["gates"])
        lines.append(f"{unit:<20}{row['registers']:>11}{row['gated']:>9}{percent(share):>9}"
                     f"{len(row['gates']):>7}{percent(mean, 2):>10}{percent(weighted, 2):>10}")
    mean, weighted = enables(gates)
    lines += [rule,
              f"{'total':<20}{len(registers):>11}{len(owner):>9}"
              f"{percent(len(owner) / len(registers)):>9}{len(gates):>7}"
              f"{percent(mean, 2):>10}{percent(weighted, 2):>10}", ""]

    # Bank widths
    widths = [len(banks[gate]) for gate in gates]
    if widths:
        lines.append(f"bank widths    {histogram(widths)}")
        lines.append(f"               min {min(widths)}  max {max(widths)}  "
                     f"mean {sum(widths) / len(widths):.1f}")
    else:
        lines.append("bank widths    no clock gates")
    lines.append("")

    # Clock pins on every cycle
    ungated = sorted(name for name in registers if name not in owner)
    free_gates = [gate for gate in gates if gate not in nested]
    lines.append("clock pins toggling every cycle")
    lines.append(f"  registers not gated  {len(ungated):>7}")
    lines.append(f"  clock gate CLK pins  {len(free_gates):>7}")
    lines.append(f"  total                {len(ungated) + len(free_gates):>7}")
    roots = clock_roots(netlist, ungated + free_gates)
    lines.append("  by clock tree root")
    for root, count in sorted(roots.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"    {root:<40}{count:>7}")

    # Loads behind gates that are neither registers nor the tree
    if nested or others:
        lines += ["", "other loads behind clock gates"]
        if nested:
            lines.append(f"  {GATE + ' CLK':<40}{len(nested):>7}")
        for (cell, pin), count in sorted(others.items()):
            lines.append(f"  {cell + ' ' + pin:<40}{count:>7}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock gating coverage of a flat netlist by unit")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--activity", help="Tcl file of pin toggle rates and duties")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    merge_aliases(netlist)
    rates = read_activity(args.activity) if args.activity else None
    sources = [args.netlist] + ([args.activity] if args.activity else [])
    text = report(netlist, rates, sources)

    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
