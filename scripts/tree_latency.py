#!/usr/bin/env python3
# ------------------------------------------------------------------
# tree_latency.py    core_clk latency of each release against a goal
# ------------------------------------------------------------------

import argparse
import re
import sys


def core_latency(path):
    # The timer's clock latency report: per clock and edge, the earliest
    # and latest arrival at register clock pins from the core_clk port,
    # derates included, and the arrival at the pad's core-side output
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^Clock core_clk\n(.*?)(?=^Clock |\Z)", text, re.S | re.M)
    if not block:
        sys.exit(f"tree_latency: {path} has no core_clk section")
    edge = re.search(r"^rise -> rise\n(.*?)(?=^fall -> fall|\Z)", block.group(1), re.S | re.M)
    if not edge:
        sys.exit(f"tree_latency: {path} has no rising edge of core_clk")
    latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency\s*$", edge.group(1), re.M)
    skew = re.search(r"^\s*(-?[\d.]+) skew\s*$", edge.group(1), re.M)
    pad = re.search(r"^pad output arrival (-?[\d.]+) ns$", text, re.M)
    if not latency or not skew or not pad:
        sys.exit(f"tree_latency: {path}: the latency, skew or pad line of core_clk is missing")
    return float(latency.group(1)), float(latency.group(2)), float(skew.group(1)), float(pad.group(1))


def main():
    parser = argparse.ArgumentParser(description="core_clk latency against a goal")
    parser.add_argument("--release", action="append", required=True, help="NAME=REPORT; the last is judged")
    parser.add_argument("--goal", type=float, help="latest register clock arrival, ns; none: report only")
    args = parser.parse_args()

    print(f"{'release':<8} {'earliest_ns':>11} {'latest_ns':>9} {'skew_ns':>7} {'pad_ns':>6}")
    latest = None
    for entry in args.release:
        name, _, path = entry.partition("=")
        earliest, latest, skew, pad = core_latency(path)
        print(f"{name:<8} {earliest:>11.3f} {latest:>9.3f} {skew:>7.3f} {pad:>6.3f}")
    if args.goal is None:
        return
    if latest > args.goal:
        print(f"tree_latency: release {name} reaches its last register clock pin at {latest:.3f} ns, "
              f"over the goal of {args.goal:.3f} ns")
        sys.exit(1)
    print(f"tree_latency: release {name} meets the goal of {args.goal:.3f} ns")


if __name__ == "__main__":
    main()
