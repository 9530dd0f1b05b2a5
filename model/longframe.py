# ------------------------------------------------------------------
# longframe.py    Maximum-length frame with symbol clock offset
# ------------------------------------------------------------------

import argparse
import sys

import numpy as np

from .channel import Burst
from .receiver import Settings
from .single import run_channel, simulate
from .tables import STATE_PHR, STATE_PSDU
from .transmitter import expected_header, ppdu

RATE = 200e3
PREAMBLE = 4


def run(ppm, length, seed, bins, snr_db):
    rng = np.random.default_rng(seed)
    payload = bytes(int(v) for v in rng.integers(0, 256, length - 4))
    tones, octets = ppdu(True, PREAMBLE, payload, crc16=False)
    start = 80e-6 + rng.uniform(0, 5e-6)
    burst = Burst(start, tones, RATE, offset=0.15, ppm=ppm, phase=rng.uniform(0, 2 * np.pi))
    samples = simulate([burst], int((burst.end() + 30e-6) * 1.6e6), 180.0, snr_db, seed + 7)
    channel, frames = run_channel(samples, Settings(65536, 1, 0), 1000, bins, trace=True)
    good = frames == [expected_header(0, octets, False, False)]

    # PHR and PSDU symbols, matched in order to the transmitted ones
    data = [r for r in channel.trace if r["state"] in (STATE_PHR, STATE_PSDU)]
    first = PREAMBLE * 8 + 16
    symbol_rate = RATE * (1 + ppm * 1e-6)
    errors = []
    for k, record in enumerate(data):
        true_end = (start + (first + k + 1) / symbol_rate) * 1.6e6
        last_sample = int(np.ceil(true_end)) - 1
        errors.append(record["sample"] - last_sample)
    lengths = {r["length"] for r in data}
    adjusts = sum(1 for r in channel.trace if r["adjust"] != 0)
    return good, len(data), len(tones) - first, lengths, max(errors), min(errors), adjusts


def main():
    parser = argparse.ArgumentParser(description="Maximum-length uncoded 4-FSK frame.")
    parser.add_argument("--length", type=int, default=2047)
    parser.add_argument("--bins", type=int, default=8)
    parser.add_argument("--snr", type=float, default=20.0)
    args = parser.parse_args()
    print(f"{'ppm':>6} {'decoded':>8} {'symbols':>13} {'eighths':>8} {'timing error (eighths)':>23} {'adjusts':>8}")
    for ppm in (40.0, -40.0, 1000.0, -1000.0):
        good, got, sent, lengths, high, low, adjusts = run(ppm, args.length, 11, args.bins, args.snr)
        eighths = ",".join(str(v) for v in sorted(lengths))
        print(f"{ppm:>+6.0f} {str(good):>8} {got:>6}/{sent:<6} {eighths:>8} {low:>+11d} to {high:>+7d} {adjusts:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
