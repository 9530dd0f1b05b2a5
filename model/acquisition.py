# ------------------------------------------------------------------
# acquisition.py    Acquisition probability and preamble margin
# ------------------------------------------------------------------

import argparse
import multiprocessing
import sys

import numpy as np

from . import frontend, receiver
from .channel import Burst
from .loop import ACQUIRE
from .receiver import Settings
from .single import run_channel, simulate
from .tables import step_word
from .transmitter import expected_header, ppdu

AMPLITUDE = 180.0
PREAMBLE_SYMBOLS = 32


def trial(args):
    bins, (rule, dc_shift), rate, four_fsk, snr_db, seed = args
    frontend.DC_SHIFT = dc_shift
    (receiver.ROUND_RULE, receiver.SEARCH_LANES, receiver.SEARCH_TONES,
     receiver.SEARCH_METRIC, receiver.WINDOW_START, receiver.EARLY_TIMEOUT) = rule
    rng = np.random.default_rng(seed)
    payload = bytes(int(v) for v in rng.integers(0, 256, 6))
    tones, octets = ppdu(four_fsk, 4, payload, crc16=True)
    offset = rng.uniform(-0.5, 0.375)
    start = 150e-6 + rng.uniform(0, 60e-6)
    burst = Burst(start, tones, rate, offset=offset, ppm=rng.uniform(-40, 40), phase=rng.uniform(0, 2 * np.pi))
    length = int((burst.end() + 40e-6) * 1.6e6)
    samples = simulate([burst], length, AMPLITUDE, snr_db, seed + 1)
    step = step_word(rate)
    eighth = AMPLITUDE * (65536 / step) / (1 << (0 if step >= 49152 else 1 if step >= 24576 else 2))
    threshold = int(0.3 * 15 * min(eighth, 511))
    channel, frames = run_channel(samples, Settings(step, int(four_fsk), 0), threshold, bins, trace=True)
    good = frames == [expected_header(0, octets, True, False)]
    start_sample = start * 1.6e6
    samples_per_symbol = 1.6e6 / rate
    taken = [r["sample"] for r in channel.trace if r["command"] == ACQUIRE and r["sample"] > start_sample]
    used = (taken[0] - start_sample) / samples_per_symbol if taken else None
    return good, used


def sweep(bins_list, rule, rate, four_fsk, snr_db, trials, pool):
    rows = []
    for bins in bins_list:
        jobs = [(bins, rule, rate, four_fsk, snr_db, 1000 * bins + k) for k in range(trials)]
        results = pool.map(trial, jobs)
        good = sum(r[0] for r in results)
        used = [r[1] for r in results if r[0] and r[1] is not None]
        worst = max(used) if used else float("nan")
        mean = sum(used) / len(used) if used else float("nan")
        rows.append((bins, good, trials, mean, worst, PREAMBLE_SYMBOLS - worst))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Acquisition with the shortest preamble.")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--snr", type=float, default=20.0)
    parser.add_argument("--bins", type=int, nargs="*", default=[4, 5, 6, 7, 8, 12])
    parser.add_argument("--rate", type=float, default=200e3)
    parser.add_argument("--two-fsk", action="store_true")
    parser.add_argument("--rule", choices=("model", "c1-c3", "spec"), default="model")
    parser.add_argument("--dc-shift", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    rules = {
        "model": ("first", "span", "shr", "contrast", "long", 10),
        "c1-c3": ("every", "span", "shr", "lane", "short", 0),
        "spec": ("best", "all", "all", "lane", "short", 0),
    }
    rule = (rules[args.rule], args.dc_shift)

    with multiprocessing.Pool(args.threads) as pool:
        rows = sweep(args.bins, rule, args.rate, not args.two_fsk, args.snr, args.trials, pool)
    print(f"{'bins':>5} {'decoded':>9} {'mean sym':>9} {'worst sym':>10} {'margin':>7}")
    for bins, good, trials, mean, worst, margin in rows:
        print(f"{bins:>5} {good:>4}/{trials:<4} {mean:>9.1f} {worst:>10.1f} {margin:>7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
