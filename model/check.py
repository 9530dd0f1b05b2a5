# ------------------------------------------------------------------
# check.py    Runs the model on every case and compares
# ------------------------------------------------------------------

import argparse
import pathlib
import sys

from .chip import Chip
from .files import read_cfg, read_exp, read_fe
from .tables import package_offset_bins

# The bench tree's cases: the committed ones with release 1.1's resets
# case, as make tree applies it
CASES = pathlib.Path(__file__).resolve().parent.parent / "build" / "tree" / "copy" / "tests" / "cases"


def by_channel(frames):
    lists = {}
    for frame in frames:
        lists.setdefault(frame[0] & 7, []).append(frame)
    return lists


def run_case(directory, name, bins, trace=()):
    actions = read_cfg(directory / f"{name}.cfg")
    chip = Chip(actions, bins, trace=trace)
    cycles, tags, values = read_fe(directory / f"{name}.fe")
    chip.run(cycles, tags, values)
    return chip


def check_case(directory, name, bins):
    chip = run_case(directory, name, bins)
    got = by_channel(chip.frames())
    want = by_channel(read_exp(directory / f"{name}.exp"))
    problems = []
    for channel in sorted(set(got) | set(want)):
        g = got.get(channel, [])
        w = want.get(channel, [])
        if g != w:
            problems.append(f"channel {channel}: model {len(g)} frames, expected {len(w)}"
                            + ("" if len(g) != len(w) else ", contents differ"))
    for address, data, mask, value in chip.timed_results:
        if value & mask != data:
            problems.append(f"timed R {address:02x}: model {value & mask:08x}, expected {data:08x}")
    if len(chip.timed_results) != len(chip.timed_checks):
        problems.append("a timed read falls after the stimulus")
    for header, offered in chip.offer_results:
        if offered != header:
            seen = "none" if offered is None else f"{offered:02x}"
            problems.append(f"OFFER: model offers {seen}, expected {header:02x}")
    if len(chip.offer_results) != len(chip.offer_checks):
        problems.append("an offer check falls after the stimulus")
    for address, data, mask in chip.checks:
        value = chip.read(address)
        if value & mask != data:
            problems.append(f"R {address:02x}: model {value & mask:08x}, expected {data:08x}")
    total = sum(len(v) for v in want.values())
    if problems:
        return False, "FAIL " + "; ".join(problems)
    reads = len(chip.checks) + len(chip.timed_checks)
    return True, f"pass ({total} frames, {reads} register checks)"


def main():
    parser = argparse.ArgumentParser(description="Run the model on the test cases.")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--dir", type=pathlib.Path, default=CASES)
    parser.add_argument("--bins", type=int, default=None)
    args = parser.parse_args()
    bins = args.bins or package_offset_bins()
    names = args.names or sorted(p.stem for p in args.dir.glob("*.cfg"))
    failed = 0
    for name in names:
        ok, message = check_case(args.dir, name, bins)
        failed += not ok
        print(f"{name:<14}{message}")
    print(f"OFFSET_BINS {bins}: {len(names) - failed} of {len(names)} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
