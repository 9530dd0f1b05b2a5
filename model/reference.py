# ------------------------------------------------------------------
# reference.py    Correlation loss of quantized reference tables
# ------------------------------------------------------------------

import argparse
import math
import sys

import numpy as np

from .tables import expand, quarter_table


def lane_loss(bits, bins):
    table = np.array(expand(quarter_table(bits)), dtype=np.float64)
    sine = np.array([table[(k - 16) % 64] for k in range(64)])
    centre = bins // 2
    losses = []
    n = np.arange(8)
    for tone in range(4):
        for b in range(bins):
            p = (n * (8 * tone - 12 + b - centre)) % 64
            reference = table[p] + 1j * sine[p]
            exact = np.exp(2j * np.pi * p / 64)
            # Matched-filter SNR of the quantized reference against the exact one
            rho = abs(np.vdot(reference, exact)) ** 2 / (np.vdot(reference, reference).real * 8)
            losses.append(-10 * math.log10(rho))
    return float(np.mean(losses)), float(np.max(losses))


def tone_rejection(bits, bins):
    # Largest response of a lane to the other tones at the centre bin, in dB
    table = np.array(expand(quarter_table(bits)), dtype=np.float64)
    sine = np.array([table[(k - 16) % 64] for k in range(64)])
    centre = bins // 2
    n = np.arange(8)
    worst = -200.0
    for tone in range(4):
        p = (n * (8 * tone - 12)) % 64
        reference = table[p] + 1j * sine[p]
        matched = abs(np.vdot(reference, np.exp(2j * np.pi * p / 64)))
        for other in range(4):
            if other == tone:
                continue
            q = (n * (8 * other - 12)) % 64
            leak = abs(np.vdot(reference, np.exp(2j * np.pi * q / 64)))
            worst = max(worst, 20 * math.log10(max(leak, 1e-12) / matched))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Correlation loss of 4-, 5- and 6-bit references.")
    parser.add_argument("--bins", type=int, default=8)
    args = parser.parse_args()
    print(f"{'bits':>5} {'mean loss dB':>13} {'worst loss dB':>14} {'tone leak dB':>13}")
    for bits in (4, 5, 6):
        mean, worst = lane_loss(bits, args.bins)
        print(f"{bits:>5} {mean:>13.3f} {worst:>14.3f} {tone_rejection(bits, args.bins):>13.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
