#!/usr/bin/env python3
# ------------------------------------------------------------------
# bist_netlist.py    Memory BIST run of the testbench on a netlist
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

ROOT = scan_netlist.ROOT

# BIST register fail bits: frame buffers 0 to 7, then soft-bit buffers 0 to 3
FAIL_FIELD = 16
SRAMS = [f"u_frame_ram{index}" for index in range(8)] + [f"u_softbit_ram{index}" for index in range(4)]
FAULT = re.compile(r"^(\w+):(0x[0-9a-fA-F]+|\d+):(\d+):([01])$")


def build(args, work, netlist_copy, model_list, bench_files, bench_top):
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "bist_sim")
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", bench_top,
        "-f", model_list, netlist_copy, *bench_files,
        "--Mdir", objects, "-o", "bist_sim",
        "-MAKEFLAGS", f"OPT_FAST={args.optimize}",
    ]

    # The build is reused while the command and every input are the same
    digest = hashlib.sha256(" ".join(command).encode())
    with open(model_list) as handle:
        inputs = [line.strip() for line in handle if line.strip().startswith("/")]
    for path in inputs + [netlist_copy] + bench_files:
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
        raise SystemExit("bench did not build on the netlist")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def bench_fault(plusargs):
    """The fault of the bench's own faulty BIST run."""
    for entry in plusargs:
        words = entry.split()
        if "+test=bist" in words:
            for word in words:
                if word.startswith("+sram_fault="):
                    return word[len("+sram_fault="):]
    return None


def config_runs(path, top):
    """Runs of the sign-off configuration's extra benches of the bench's top."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    runs = []
    for extra in config.get("extra_bench", []):
        if extra.get("top") == top:
            runs += extra.get("plusargs", [])
    return runs


def expected_map(fault):
    """BIST fail bits for a fault, one bit per SRAM."""
    if fault is None:
        return 0
    match = FAULT.match(fault)
    if not match or match.group(1) not in SRAMS:
        raise SystemExit(f"FAIL fault {fault} is not INSTANCE:ADDRESS:BIT:VALUE with one of {', '.join(SRAMS)}")
    return 1 << SRAMS.index(match.group(1))


def simulate(binary, work, name, seed, period, fault):
    log_path = os.path.join(work, f"sim_{name}.log")
    # Registers start at zero. From a random start, the flip-flop models
    # from Liberty, which clear only on an edge of RESET_B or of the
    # clock, left the host interface of the run-17 netlist uncleared under
    # the first reset in three seeds of four, where silicon clears on the
    # level. Random starts are the sign-off gate simulation's to judge,
    # and unknown states after reset the four-state reset check's.
    command = [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+0", "+test=bist", f"+period_ns={period}"]
    if fault:
        command.insert(-1, f"+sram_fault={fault}")
    log = open(log_path, "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT), log, log_path


def judge(name, process, log, log_path, wanted):
    """Passes when the bench passes and BIST flags exactly the SRAMs in wanted."""
    result = process.wait()
    log.close()
    with open(log_path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    for line in lines:
        if line.startswith(("note: bit", "BIST done", "BENCH")) or "%Error" in line:
            print(f"{name}: {line}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    problems = []
    if (result != 0 or not verdicts or verdicts[-1] != "BENCH PASS"
            or any(line.startswith("BENCH FAIL") for line in lines)
            or any("%Error" in line or "Assertion failed" in line for line in lines)):
        problems.append(f"the bench did not pass (exit {result})")
    registers = [int(match.group(1), 16) for line in lines
                 if (match := re.match(r"^BIST done, register ([0-9a-fA-F]{8})\b", line))]
    if not registers:
        problems.append("no BIST result")
    else:
        seen = (registers[-1] >> FAIL_FIELD) & 0xFFF
        failed = (registers[-1] >> 3) & 1
        if seen != wanted or failed != (wanted != 0):
            named = [SRAMS[index] for index in range(12) if seen >> index & 1] or ["none"]
            problems.append(f"BIST flagged {', '.join(named)} with FAIL {failed}, expected "
                            f"{', '.join(SRAMS[index] for index in range(12) if wanted >> index & 1) or 'none'}")
    for problem in problems:
        print(f"FAIL {name} BIST run: {problem}, see {log_path}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Memory BIST run of the testbench on a netlist")
    parser.add_argument("--netlist", default="build/layout/final/oneonta.v")
    parser.add_argument("--work", default="build/verify/bist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--optimize", default="-O0", help="C++ optimization of the model")
    parser.add_argument("--fault", help="INSTANCE:ADDRESS:BIT:VALUE, default the bench's faulty BIST run")
    parser.add_argument("--config", help="sign-off configuration whose extra benches may hold that run")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"FAIL missing {args.netlist}")
        return 1
    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
    period = design["clocks"][0]["period_ns"]
    runs = list(bench["plusargs"])
    if args.config:
        runs += config_runs(os.path.join(ROOT, args.config), bench["top"])
    fault = args.fault or bench_fault(runs)
    if not fault:
        print("FAIL no +sram_fault in the bench's BIST runs and no --fault given")
        return 1
    wanted = expected_map(fault)

    netlist = scan_netlist.Netlist(args.netlist)
    netlist_copy = os.path.join(work, "netlist.v")
    for name in scan_netlist.simulation_copy(args.netlist, netlist, netlist_copy):
        print(f"note: instance {name} shares its name with a net and is renamed in the simulation copy")
    scan_netlist.write_models(os.path.join(work, "models"), netlist)

    # The SRAM models of the sign-off configuration, which carry the
    # test-mode guard and the fault, stand in for the kit's
    model_list = os.path.join(work, "models", "bist_models.f")
    with open(os.path.join(work, "models", "netlist_models.f")) as handle:
        kit_models = [line.strip() for line in handle if line.strip()]
    shells = [path for path in kit_models if os.path.basename(path).startswith("RM_") and "_core_" not in path]
    if len(shells) != 2:
        raise SystemExit(f"expected the kit's two SRAM models in the model list, found {len(shells)}")
    with open(model_list, "w") as handle:
        for path in kit_models:
            if path not in shells:
                handle.write(path + "\n")
        handle.write(os.path.join(ROOT, "tb", "models", "sram_macros.sv") + "\n")

    binary = build(args, work, netlist_copy, model_list, bench_files, bench["top"])
    built = time.time()

    # Clean and faulty runs side by side, from the project's root as the
    # bench reads its cases from there
    runs = [("clean", None, 0), ("faulty", fault, wanted)]
    started_runs = [(name, *simulate(binary, work, name, args.seed, period, planted), expected)
                    for name, planted, expected in runs]
    passed = [judge(name, process, log, log_path, expected)
              for name, process, log, log_path, expected in started_runs]
    print(f"build {built - started:.0f} s, runs {time.time() - built:.0f} s, seed {args.seed}, fault {fault}")
    if not all(passed):
        print(f"FAIL memory BIST on {args.netlist}")
        return 1
    print(f"memory BIST passed on {args.netlist}: clean run without fail, {fault} flagged alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
