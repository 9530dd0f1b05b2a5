#!/usr/bin/env python3
# ------------------------------------------------------------------
# bist_netlist.py    Memory BIST run of the testbench on a netlist
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

ROOT = scan_netlist.ROOT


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


def main():
    parser = argparse.ArgumentParser(description="Memory BIST run of the testbench on a netlist")
    parser.add_argument("--netlist", default="build/flow/place/oneonta.v")
    parser.add_argument("--work", default="build/verify/bist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--optimize", default="-O0", help="C++ optimization of the model")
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

    netlist = scan_netlist.Netlist(args.netlist)
    netlist_copy = os.path.join(work, "netlist.v")
    for name in scan_netlist.simulation_copy(args.netlist, netlist, netlist_copy):
        print(f"note: instance {name} shares its name with a net and is renamed in the simulation copy")
    scan_netlist.write_models(os.path.join(work, "models"), netlist)
    model_list = os.path.join(work, "models", "netlist_models.f")

    binary = build(args, work, netlist_copy, model_list, bench_files, bench["top"])
    built = time.time()

    # Run from the project's root, as the bench reads its cases from there
    log_path = os.path.join(work, "sim.log")
    command = [binary, f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
               "+test=bist", f"+period_ns={period}"]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log_path) as handle:
        lines = [line.rstrip("\n") for line in handle]

    for line in lines:
        if line.startswith(("BIST done", "BENCH")) or "%Error" in line:
            print(line)
    print(f"build {built - started:.0f} s, run {time.time() - built:.0f} s, seed {args.seed}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failed = (result.returncode != 0
              or not verdicts
              or verdicts[-1] != "BENCH PASS"
              or any(line.startswith("BENCH FAIL") for line in lines)
              or any("%Error" in line or "Assertion failed" in line for line in lines))
    if failed:
        print(f"FAIL memory BIST run on {args.netlist} (exit {result.returncode}), see {log_path}")
        return 1
    print(f"memory BIST passed on {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
