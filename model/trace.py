# ------------------------------------------------------------------
# trace.py    Per-symbol trace of one channel of a case
# ------------------------------------------------------------------

import argparse
import pathlib
import sys

from .check import CASES, run_case
from .loop import ACQUIRE, SEARCH
from .tables import package_offset_bins

STATES = ("RESET", "SEARCH", "SYNC", "PHR", "PSDU")
COMMANDS = {SEARCH: "search", ACQUIRE: "acquire"}

COLUMNS = (
    ("sample", 7), ("eighth", 7), ("len", 4), ("state", 7), ("t*", 3), ("b*", 3),
    ("M*", 7), ("t^", 3), ("Mc", 7), ("M-", 7), ("M+", 7), ("|H1|", 6), ("|H2|", 6),
    ("s0", 3), ("s1", 3), ("h", 3), ("cmd", 8), ("freq", 7), ("I", 6), ("cnt", 4),
    ("adj", 6), ("next", 5), ("bits", 8),
)


def row(record):
    command = COMMANDS.get(record["command"], "track")
    bits = "".join(str(b) if b in (0, 1) else f"{b:+d}" for b in record["bits"])
    values = (
        record["sample"], record["eighth"], record["length"], STATES[record["state"]],
        record["best_tone"], record["best_bin"], record["best_mag"], record["decision"],
        record["centre_mag"], record["lower"], record["upper"], record["h1"], record["h2"],
        record["soft0"], record["soft1"], f"{record['hard0']}{record['hard1']}", command,
        record["freq"], record["integral"], record["count"], record["adjust"],
        record["next_length"], bits,
    )
    return "".join(f"{str(v):>{w}} " for v, (_, w) in zip(values, COLUMNS))


def main():
    parser = argparse.ArgumentParser(description="Per-symbol trace of one channel.")
    parser.add_argument("case")
    parser.add_argument("channel", type=int)
    parser.add_argument("--dir", type=pathlib.Path, default=CASES)
    parser.add_argument("--bins", type=int, default=None)
    parser.add_argument("--from-sample", type=int, default=0)
    parser.add_argument("--to-sample", type=int, default=None)
    args = parser.parse_args()
    bins = args.bins or package_offset_bins()
    chip = run_case(args.dir, args.case, bins, trace=(args.channel,))
    channel = chip.channels[args.channel]
    print(f"# {args.case} channel {args.channel}, OFFSET_BINS {bins}; sample is the channel's "
          f"input sample that completed the symbol; corrected words apply from sample + 2")
    print("".join(f"{name:>{w}} " for name, w in COLUMNS))
    for record in channel.trace:
        if record["sample"] < args.from_sample:
            continue
        if args.to_sample is not None and record["sample"] > args.to_sample:
            break
        print(row(record))
    return 0


if __name__ == "__main__":
    sys.exit(main())
