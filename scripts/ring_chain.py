#!/usr/bin/env python3
# ------------------------------------------------------------------
# ring_chain.py    Register ring margins between two chip releases
# ------------------------------------------------------------------

import argparse
import re
import sys

FIGURES = {
    "output_max": r"ring: ring_do clock-to-output max (-?[\d.]+) ns",
    "output_min": r"ring: ring_do clock-to-output min (-?[\d.]+) ns",
    "setup": r"ring: input setup slack (-?[\d.]+) ns at an input delay of (-?[\d.]+) ns",
    "hold": r"ring: input hold slack (-?[\d.]+) ns at an input delay of (-?[\d.]+) ns",
}


def read_log(path):
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for key, pattern in FIGURES.items():
        found = re.findall(pattern, text)
        if len(found) != 1:
            sys.exit(f"ring_chain: {path} has {len(found)} lines for {key}, one wanted")
        figures[key] = tuple(float(value) for value in (found[0] if isinstance(found[0], tuple) else (found[0],)))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Setup and hold margins of a ring chip driving another")
    parser.add_argument("--driver", required=True, help="ring timing log of the driving chip")
    parser.add_argument("--receiver", required=True, help="ring timing log of the receiving chip, same corner")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    driver = read_log(args.driver)
    receiver = read_log(args.receiver)

    # The receiver's inputs see the driver's ring_do in place of the
    # input delays that its constraints give, with no board delay.
    setup_slack, setup_delay = receiver["setup"]
    hold_slack, hold_delay = receiver["hold"]
    setup_margin = setup_slack + setup_delay - driver["output_max"][0]
    hold_margin = hold_slack - hold_delay + driver["output_min"][0]

    print(f"ring_chain: {args.label}: driver ring_do {driver['output_min'][0]:.3f} to "
          f"{driver['output_max'][0]:.3f} ns, setup margin {setup_margin:.3f} ns, hold margin {hold_margin:.3f} ns")
    if setup_margin < 0.0 or hold_margin < 0.0:
        print(f"ring_chain: {args.label}: the chain fails")
        sys.exit(1)


if __name__ == "__main__":
    main()
