#!/usr/bin/env python3
# ------------------------------------------------------------------
# acs_check.py    Viterbi add-compare-select closes in one cycle
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

ROOT = scan_netlist.ROOT
PREFIX = "u_core.u_viterbi_decoder.u_acs."
METRIC = re.compile(r"^" + re.escape(PREFIX) + r"metrics_(low|high)\[(\d+)\]")
STATES = 8
BITS = 8

# ==================================================================
# Structure
# ==================================================================


def metric_registers(netlist):
    """Path-metric flops by (state, bit). States 0 to 3 sit in
    metrics_low and 4 to 7 in metrics_high, eight bits a state."""
    found = {}
    for name in netlist.cells:
        match = METRIC.match(name)
        if match:
            index = int(match.group(2))
            state = index // BITS + (4 if match.group(1) == "high" else 0)
            found[(state, index % BITS)] = name
    return found


def input_cone(netlist, liberty, drivers, net):
    """Registers, macros and ports that reach NET through logic alone."""
    sources = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            sources.add(("port", net))
            continue
        name, cell = drivers[net]
        directions = liberty.directions.get(cell)
        if directions is None or cell in liberty.sequential:
            sources.add(("register", name))
            continue
        for pin, source in netlist.pins[name].items():
            if directions.get(pin) == "input":
                pending.append(source)
    return sources


def check_structure(netlist_path):
    netlist = scan_netlist.Netlist(netlist_path)
    liberty = scan_netlist.Liberty(scan_netlist.liberty_files())
    drivers = {}
    for name, cell in netlist.cells.items():
        directions = liberty.directions.get(cell, {})
        for pin, net in netlist.pins[name].items():
            if directions.get(pin) == "output":
                drivers[net] = (name, cell)

    registers = metric_registers(netlist)
    failures = []
    if len(registers) != STATES * BITS:
        failures.append(f"found {len(registers)} path-metric registers, expected {STATES * BITS}")
        return failures, registers
    by_name = {name: key for key, name in registers.items()}

    # The predecessors of state {n1, n2, n3} are {n2, n3, 0} and {n2, n3, 1}
    print("state  bit  predecessor bits reached  other registers  first register between")
    for (state, bit), name in sorted(registers.items()):
        data = netlist.pins[name].get("D")
        if data is None:
            failures.append(f"{name} has no D pin")
            continue
        cone = input_cone(netlist, liberty, drivers, data)
        reached = collections.defaultdict(set)
        others = []
        for kind, source in cone:
            if kind == "register" and source in by_name:
                source_state, source_bit = by_name[source]
                reached[source_state].add(source_bit)
            elif kind == "register":
                others.append(source)
        predecessors = [(state % 4) * 2, (state % 4) * 2 + 1]
        counts = [len(reached[predecessor]) for predecessor in predecessors]
        complete = all(count == BITS for count in counts)

        # A register in the loop stands where the metrics of a
        # predecessor go missing: name the first of its own kind.
        between = "-"
        if not complete:
            between = sorted(others)[0] if others else "none"
            failures.append(f"state {state} bit {bit}: reaches {counts[0]} and {counts[1]} of the "
                            f"{BITS} bits of states {predecessors[0]} and {predecessors[1]} within one cycle")
        if bit == 0 or (not complete and len(failures) <= 8):
            print(f"{state:5d}  {bit:3d}  {counts[0]:2d} of {predecessors[0]}, {counts[1]:2d} of {predecessors[1]}"
                  f"          {len(others):15d}  {between}")
    return failures, registers


# ==================================================================
# Timing
# ==================================================================

def check_timing(def_path, sdc, work, threads):
    os.makedirs(work, exist_ok=True)
    env = dict(os.environ, ACS_ROOT=ROOT, ACS_DEF=os.path.abspath(def_path), ACS_SDC=os.path.abspath(sdc),
               ACS_PATTERN=PREFIX + "metrics_*", QT_QPA_PLATFORM="offscreen")
    log_path = os.path.join(work, "timing.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads),
                                 os.path.join(ROOT, "scripts", "acs_timing.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, cwd=work, env=env)
    with open(log_path) as handle:
        text = handle.read()
    slack = re.search(r"^acs: worst slack (-?[\d.]+) ns", text, re.M)
    period = re.search(r"^acs: clock period ([\d.]+) ns", text, re.M)
    count = re.search(r"^acs: (\d+) path-metric registers", text, re.M)
    if result.returncode != 0 or not slack or not period:
        return [f"timing run failed, see {log_path}"], None
    arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", text, re.M)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    print(f"timed registers  {count.group(1) if count else '?'}")
    print(f"worst path       {start.group(1) if start else '?'} to {end.group(1) if end else '?'}")
    print(f"arrival          {float(arrival.group(1)) if arrival else float('nan'):.3f} ns")
    print(f"clock period     {float(period.group(1)):.3f} ns")
    print(f"slack            {float(slack.group(1)):.3f} ns")
    failures = []
    if abs(float(period.group(1)) - 8.68) > 1e-3:
        failures.append(f"core_clk period is {period.group(1)} ns in {sdc}, expected 8.68")
    if count and int(count.group(1)) != STATES * BITS:
        failures.append(f"timing found {count.group(1)} path-metric registers")
    if float(slack.group(1)) < 0.0:
        failures.append(f"path-metric loop misses 8.68 ns by {-float(slack.group(1)):.3f} ns")
    return failures, float(slack.group(1))


def main():
    parser = argparse.ArgumentParser(description="Viterbi add-compare-select closes in one cycle")
    parser.add_argument("--netlist", default="build/layout/synth/oneonta.v", help="netlist for the structure")
    parser.add_argument("--def", dest="def_path", default="build/layout/final/oneonta.def",
                        help="placed layout for the timing; 'none' skips it")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", default="build/verify/acs")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.netlist, args.sdc):
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 1
    print(f"structure of {args.netlist}")
    failures, _ = check_structure(args.netlist)

    if args.def_path != "none":
        if not os.path.isfile(args.def_path):
            failures.append(f"missing {args.def_path}")
        else:
            print()
            print(f"timing of {args.def_path} at the slow corner")
            timing_failures, _ = check_timing(args.def_path, args.sdc, os.path.abspath(args.work), args.threads)
            failures += timing_failures

    print()
    if failures:
        for failure in failures[:20]:
            print("FAIL " + failure)
        if len(failures) > 20:
            print(f"FAIL and {len(failures) - 20} more")
        return 1
    print("add-compare-select closes in one cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
