# ------------------------------------------------------------------
# tables.py    Cosine tables, sizes and fixed-point helpers
# ------------------------------------------------------------------

import math
import pathlib
import re

# ==================================================================
# Tables
# ==================================================================

COS_QUARTER = (127, 126, 125, 122, 117, 112, 106, 98, 90, 81, 71, 60, 49, 37, 25, 12, 0)
REF_QUARTER = (15, 15, 15, 14, 14, 13, 12, 12, 11, 10, 8, 7, 6, 4, 3, 1, 0)


def expand(quarter):
    table = []
    for k in range(64):
        if k <= 16:
            value = quarter[k]
        elif k <= 32:
            value = -quarter[32 - k]
        elif k <= 48:
            value = -quarter[k - 32]
        else:
            value = quarter[64 - k]
        table.append(value)
    return tuple(table)


def quarter_table(bits):
    amplitude = (1 << (bits - 1)) - 1
    return tuple(int(math.floor(amplitude * math.cos(2 * math.pi * k / 64) + 0.5)) for k in range(17))


COS64 = expand(COS_QUARTER)
SIN64 = tuple(COS64[(k - 16) % 64] for k in range(64))
REF_COS = expand(REF_QUARTER)
REF_SIN = tuple(REF_COS[(k - 16) % 64] for k in range(64))

# ==================================================================
# Sizes
# ==================================================================

SFD_UNCODED = 0x904E
SFD_CODED = 0x6F4E
SAMPLE_RATE = 1.6e6
FRAME_WORDS = 512
DESCRIPTORS = 4

STATE_RESET = 0
STATE_SEARCH = 1
STATE_SYNC = 2
STATE_PHR = 3
STATE_PSDU = 4


def package_offset_bins():
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "oneonta_pkg.sv"
    match = re.search(r"OFFSET_BINS\s*=\s*(\d+)", package.read_text())
    return int(match.group(1))


def step_word(rate):
    return int(math.floor(rate * 8 * 65536 / SAMPLE_RATE + 0.5))


def data_shift(step):
    if step >= 49152:
        return 0
    if step >= 24576:
        return 1
    return 2


def windows(bins):
    return 1 if bins >= 8 else (8 + bins - 1) // bins


def window_centre(bins, window):
    if bins >= 8:
        return 0
    return -4 + window * bins + bins // 2

# ==================================================================
# Fixed point
# ==================================================================


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sign(value):
    return (value > 0) - (value < 0)
