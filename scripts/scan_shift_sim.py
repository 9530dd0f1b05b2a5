#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py    Scan chain flush and clock edge check
# ------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

ROOT = scan_netlist.ROOT
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")

RESET_CYCLES = 4
IDLE_CYCLES = 4
LOAD_PHASE = 2
CAPTURE_PHASE = 3
UNLOAD_PHASE = 4

# ==================================================================
# Chain description
# ==================================================================


class Chain:
    def __init__(self, number, group, scan_in, scan_out, length, retiming, lockups):
        self.number = number
        self.group = group
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.retiming = None if retiming == "none" else retiming
        self.lockups = [] if lockups == "none" else lockups.split(",")
        self.flops = []
        self.latches = []

    def delay(self):
        """Cycles from a bit at scan_in to the same bit at scan_out.

        Inputs change after the rising edge and scan_out is sampled at the
        end of the cycle. A group A chain moves one flop a rising edge. A
        group B chain moves on falling edges, so its last flop holds a bit
        half a cycle early, and the retiming latch, open while core_clk is
        high, passes it after the next rising edge.
        """
        if self.group == "A":
            if self.retiming:
                raise SystemExit(f"chain {self.number}: a group A chain with a retiming latch is not modelled")
            return self.length
        if self.retiming:
            return self.length
        return self.length - 1


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                number = int(words[1])
                chains[number] = Chain(number, words[2], words[3], words[4], int(words[5]), words[6], words[7])
            elif words[0] == "flop":
                chains[int(words[1])].flops.append(words[2])
            elif words[0] == "latch":
                chains[int(words[1])].latches.append(words[2])
    return [chains[number] for number in sorted(chains)]


# ==================================================================
# Clock probes
# ==================================================================

def driver_map(netlist, liberty):
    drivers = {}
    for name, cell in netlist.cells.items():
        directions = liberty.directions.get(cell, {})
        for pin, net in netlist.pins[name].items():
            if directions.get(pin) == "output":
                drivers[net] = (name, cell)
    return drivers


def clock_source(netlist, drivers, net):
    """Group cell behind a clock net through buffers and inverters only."""
    for _ in range(64):
        if net not in drivers:
            return None
        name, cell = drivers[net]
        if name.endswith("u_group_a_cell"):
            return "A"
        if name.endswith("u_group_b_cell"):
            return "B"
        if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
            return None
        net = netlist.pins[name]["A"]
    return None


def choose_probes(netlist, liberty, chains):
    """One flop a chain on an ungated clock of its own group."""
    drivers = driver_map(netlist, liberty)
    probes = []
    for chain in chains:
        chosen = None
        for flop in chain.flops:
            if flop not in netlist.cells:
                raise SystemExit(f"chain {chain.number}: {flop} is not in the netlist")
            net = netlist.pins[flop].get("CLK")
            if clock_source(netlist, drivers, net) == chain.group:
                chosen = flop
                break
        if chosen is None:
            raise SystemExit(f"chain {chain.number}: no flop on an ungated group {chain.group} clock")
        probes.append((f"chain {chain.number} flop", chain.group, chosen))
    return probes


def write_probes(path, probes):
    with open(path, "w") as handle:
        handle.write(f"localparam int PROBES = {len(probes)};\n")
        handle.write("wire probe_clock [PROBES];\n")
        for index, (_, _, flop) in enumerate(probes):
            handle.write(f"assign probe_clock[{index}] = dut.{scan_netlist.escaped(flop)}.CLK;\n")


# ==================================================================
# Simulation
# ==================================================================

def build(args, work, netlist_copy, model_list, load, unload):
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "scan_sim")
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "scan_shift_tb", f"-I{work}",
        f"-GLOAD_CYCLES={load}", f"-GUNLOAD_CYCLES={unload}",
        f"-GINPUT_DELAY_NS={args.input_delay}", f"-GENABLE_FALL_NS={args.enable_fall}",
        f"-GENABLE_RISE_NS={args.enable_rise}", f"-GSTROBE_NS={args.strobe}",
        "-f", model_list, netlist_copy, BENCH,
        "--Mdir", objects, "-o", "scan_sim",
        "-MAKEFLAGS", "OPT_FAST=-O0",
    ]

    # The build is reused while the command and every input are the same
    digest = hashlib.sha256(" ".join(command).encode())
    with open(model_list) as handle:
        inputs = [line.strip() for line in handle if line.strip().startswith("/")]
    for path in inputs + [netlist_copy, BENCH, os.path.join(work, "scan_probes.svh")]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(work, "build.sha")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                print("note: bench build is up to date")
                return binary
    if os.path.isfile(stamp):
        os.remove(stamp)

    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        os.system(f"grep -m 20 '%Error' {work}/build.log")
        raise SystemExit("scan bench did not build")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def simulate(binary, work, seed):
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run([binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
                                stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        raise SystemExit(f"scan simulation failed, see {log_path}")
    return log_path


def read_log(path, probe_count):
    rows = []
    done = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("C "):
                words = line.split()
                rows.append((int(words[1]), int(words[2]), int(words[3], 16), int(words[4], 16),
                             int(words[5]), int(words[6]), [int(word) for word in words[7:7 + probe_count]]))
            elif line.startswith("SCAN BENCH DONE"):
                done = True
    if not done:
        raise SystemExit(f"scan bench did not finish, see {path}")
    return rows


# ==================================================================
# Checks
# ==================================================================

def check(chains, probes, rows):
    failures = []
    cycles = numpy.array([row[0] for row in rows])
    phase = numpy.array([row[1] for row in rows])
    stimulus = numpy.array([row[2] for row in rows])
    response = numpy.array([row[3] for row in rows])
    if not numpy.array_equal(cycles, numpy.arange(len(rows))):
        failures.append("bench log has missing cycles")
    capture = int(numpy.flatnonzero(phase == CAPTURE_PHASE)[0])
    last = len(rows) - 1

    # Chain lengths and flush
    print("chain  group  length  delay  measured  flush bits  mismatches  captured changes")
    for chain in chains:
        bit_in = (stimulus >> chain.number) & 1
        bit_out = (response >> chain.number) & 1
        expected = chain.delay()

        # Bits shifted in after the capture are a pure flush
        def mismatches(delay):
            first = capture + 1 + delay
            if first > last:
                return None, 0
            seen = bit_out[first:last + 1]
            sent = bit_in[first - delay:last + 1 - delay]
            return int(numpy.count_nonzero(seen != sent)), len(seen)

        wrong, compared = mismatches(expected)
        measured = expected
        if wrong is None or wrong > 0 or compared < 64:
            measured = None
            for delay in range(1, last - capture - 64):
                count, span = mismatches(delay)
                if count == 0 and span >= 64:
                    measured = delay
                    break

        # Bits that sat in the chain at the capture
        window = numpy.arange(capture + 1, min(capture + 1 + expected, last + 1))
        shifted = bit_in[window - expected]
        changed = int(numpy.count_nonzero(bit_out[window] != shifted))

        print(f"{chain.number:5d}  {chain.group:5s}  {chain.length:6d}  {expected:5d}  "
              f"{str(measured):>8s}  {compared:10d}  {str(wrong):>10s}  {changed:16d}")
        if chain.length != len(chain.flops):
            failures.append(f"chain {chain.number}: length {chain.length} but {len(chain.flops)} flops listed")
        if compared < 64:
            failures.append(f"chain {chain.number}: unload too short to flush")
        elif wrong != 0:
            failures.append(f"chain {chain.number}: flush differs in {wrong} of {compared} bits at delay "
                            f"{expected}; the data matches at delay {measured}")
        if changed == 0:
            failures.append(f"chain {chain.number}: the capture changed no bit of the chain")

    # Clock edges from the first load cycle to the last unload cycle
    window = [row for row in rows if row[1] in (LOAD_PHASE, CAPTURE_PHASE, UNLOAD_PHASE)]
    count = len(window)
    rising = sum(row[4] for row in window)
    falling = sum(row[5] for row in window)
    print()
    print(f"core_clk cycles {count}, rising edges {rising}, falling edges {falling}")
    print("probe           group  edges  cycles without exactly one edge")
    for index, (label, group, flop) in enumerate(probes):
        edges = sum(row[6][index] for row in window)
        odd = [row[0] for row in window if row[6][index] != 1]
        shown = ", ".join(str(cycle) for cycle in odd[:6]) + (" ..." if len(odd) > 6 else "")
        print(f"{label:15s} {group:5s}  {edges:5d}  {len(odd)} {shown}")
        if edges != count or odd:
            near = [cycle for cycle in odd if abs(cycle - capture) <= 1]
            where = " around the capture" if near else ""
            failures.append(f"{label} ({flop}): {edges} edges in {count} cycles{where}, "
                            f"first odd cycle {odd[0] if odd else '-'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--netlist", default="build/layout/final/oneonta.v")
    parser.add_argument("--chains", default="build/layout/scan/chains.txt")
    parser.add_argument("--work", default="build/verify/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--input-delay", type=float, default=6.0, help="ns after the rising edge")
    parser.add_argument("--enable-fall", type=float, default=2.0, help="scan_en falls, ns after the rising edge")
    parser.add_argument("--enable-rise", type=float, default=10.0, help="scan_en rises, ns after the rising edge")
    parser.add_argument("--strobe", type=float, default=39.0, help="scan outputs sampled, ns after the rising edge")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            raise SystemExit(f"missing {path}")
    if not (0.5 < args.enable_fall < args.input_delay < args.enable_rise < args.strobe < 40.0):
        raise SystemExit("bench times must rise within the 40 ns period")

    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    chains = read_chains(args.chains)
    if len(chains) != 8:
        raise SystemExit(f"{args.chains} describes {len(chains)} chains, expected 8")
    for chain in chains:
        if chain.lockups:
            raise SystemExit(f"chain {chain.number}: lockup latches are not modelled by this check")

    netlist = scan_netlist.Netlist(args.netlist)
    liberty = scan_netlist.Liberty(scan_netlist.liberty_files())
    probes = choose_probes(netlist, liberty, chains)
    write_probes(os.path.join(work, "scan_probes.svh"), probes)
    scan_netlist.write_models(os.path.join(work, "models"), netlist)
    model_list = os.path.join(work, "models", "netlist_models.f")

    netlist_copy = os.path.join(work, "netlist.v")
    for name in scan_netlist.simulation_copy(args.netlist, netlist, netlist_copy):
        print(f"note: instance {name} shares its name with a net and is renamed in the simulation copy")

    longest = max(chain.delay() for chain in chains)
    load = longest + 4
    unload = 2 * longest + 96
    binary = build(args, work, netlist_copy, model_list, load, unload)
    built = time.time()
    log_path = simulate(binary, work, args.seed)
    rows = read_log(log_path, len(probes))
    failures = check(chains, probes, rows)
    print()
    print(f"build {built - started:.0f} s, run {time.time() - built:.0f} s, seed {args.seed}")
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        return 1
    print("scan shift simulation passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
