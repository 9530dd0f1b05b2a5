# ------------------------------------------------------------------
# acquisition.py    Acquisition probability and preamble margin
# ------------------------------------------------------------------

import argparse
import math
import multiprocessing
import sys

import numpy as np

from . import frontend, receiver
from .channel import Burst
from .loop import ACQUIRE, SEARCH, CarrierLoop
from .receiver import Settings
from .single import run_channel, simulate
from .tables import SAMPLE_RATE, SFD_CODED, SFD_UNCODED, STATE_PHR, STATE_PSDU, STATE_SYNC, step_word
from .trace import row
from .transmitter import expected_header, ppdu, shr_bits

AMPLITUDE = 180.0
PREAMBLE_SYMBOLS = 32
SFD_SYMBOLS = 48

# Search span edges in cycles per symbol
LOW_EDGE = -0.5
HIGH_EDGE = 0.375
EDGE_WIDTH = 0.05

FOREIGN_LOW = -0.42
FOREIGN_HIGH = 0.28

# STEP of every mode table entry in run_channel
SWITCHED_STEP = 65536

SCENARIOS = ("single", "edge", "pair", "foreign", "dc", "lower", "gain")

# Gap after a foreign transmission, in symbol periods
FOREIGN_GAP = (0.0, 40.0)

# Front-end DC of the dc scenario, as a fraction of the tone amplitude
DC_RATIO = (0.2, 1.0)

# The dc scenario's first frame starts this many samples after the
# channel's release, and its second frame after a gap of 0 to 12 symbols
DC_LEAD_SAMPLES = (4000, 6000)

# Largest input sample (10-bit signed)
INPUT_LIMIT = 511

# The lower scenario puts both frames of a pair this close to the lower
# edge (cycles per symbol)
LOWER_WIDTH = 0.02

# The gain scenario's GAIN range and its front-end DC, as a fraction of
# the tone amplitude at the pins
GAIN_RANGE = (64, 255)
GAIN_DC_RATIO = 0.1

RULES = {
    "model": ("lead", "span", "shr", "contrast", "long", 10),
    "c1-c3": ("every", "span", "shr", "lane", "short", 0),
    "spec": ("best", "all", "all", "lane", "short", 0),
}


# Two search rounds and the alignment symbol, in symbol periods, at
# OFFSET_BINS 4 to 7 and 8 to 12 (specification 3.6)
TWO_ROUNDS = (14.5, 7.5)


def acquisition_threshold(amplitude, step):
    eighth = amplitude * (65536 / step) / (1 << (0 if step >= 49152 else 1 if step >= 24576 else 2))
    return int(0.3 * 15 * min(eighth, 511))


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
    threshold = acquisition_threshold(AMPLITUDE, step)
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


# ==================================================================
# Edge, pair and foreign scenarios
# ==================================================================

def edge_offset(rng, width=EDGE_WIDTH):
    if rng.random() < 0.5:
        return rng.uniform(LOW_EDGE, LOW_EDGE + width)
    return rng.uniform(HIGH_EDGE - width, HIGH_EDGE)


# The first frame of a pair sits on an edge exactly in half the trials,
# because -0.5 puts a 2-FSK tone on the channel centre.
def pair_offset(rng):
    pick = int(rng.integers(4))
    if pick == 0:
        return LOW_EDGE
    if pick == 1:
        return rng.uniform(LOW_EDGE, -0.46)
    if pick == 2:
        return HIGH_EDGE
    return rng.uniform(HIGH_EDGE - EDGE_WIDTH, HIGH_EDGE)


# An inner 4-FSK tone gives no reliable SHR hard bit, so it is taken to
# match either SFD bit.
def holds_sfd(tones, four_fsk):
    if four_fsk:
        bits = [{0: 0, 3: 1}.get(t) for t in tones]
    else:
        bits = [t - 1 for t in tones]
    bits += shr_bits(4, False)[:2]
    for sfd in (SFD_UNCODED, SFD_CODED):
        pattern = [(sfd >> (15 - i)) & 1 for i in range(16)]
        for first in range(len(bits) - 15):
            if all(b is None or b == p for b, p in zip(bits[first:first + 16], pattern)):
                return True
    return False


def foreign_tones(rng, four_fsk):
    count = int(rng.integers(40, 201))
    while True:
        if four_fsk:
            tones = [int(t) for t in rng.integers(0, 4, count)]
        else:
            tones = [int(t) for t in rng.integers(1, 3, count)]
        if not holds_sfd(tones, four_fsk):
            return tones


def frame(rng, four_fsk, psdu_octets):
    payload = bytes(int(v) for v in rng.integers(0, 256, psdu_octets - 2))
    return ppdu(four_fsk, 4, payload, crc16=True)


def burst(rng, start, tones, rate, offset):
    return Burst(start, tones, rate, offset=offset, ppm=rng.uniform(-40, 40), phase=rng.uniform(0, 2 * np.pi))


def stimulus(scenario, rng, modulation, rates, amplitudes, gap_range=FOREIGN_GAP, edge_width=EDGE_WIDTH,
             in_range=False, gains=GAIN_RANGE):
    if modulation == "both":
        four_fsk = bool(rng.integers(2))
    else:
        four_fsk = modulation == "4-fsk"
    step = int(rng.integers(step_word(rates[0]), step_word(rates[1]) + 1))
    rate = step * SAMPLE_RATE / (8 * 65536)
    period = 1 / rate
    amplitude = rng.uniform(*amplitudes)
    lead = (16 + rng.uniform(0, 16)) * period
    tones, octets = frame(rng, four_fsk, 4)
    bursts = []
    notes = []
    dc = 0.0
    gain = 64
    required = []
    if scenario == "edge":
        judged = burst(rng, lead, tones, rate, edge_offset(rng, edge_width))
        context = judged.start
    elif scenario == "pair":
        first_octets = int(rng.integers(4, 33))
        first_tones, _ = frame(rng, four_fsk, first_octets)
        first = burst(rng, lead, first_tones, rate, pair_offset(rng))
        gap = rng.uniform(0, 12)
        judged = burst(rng, first.end() + gap * period, tones, rate, rng.uniform(LOW_EDGE, HIGH_EDGE))
        bursts.append(first)
        notes.append(f"first {first.offset:+.4f} {first_octets} oct gap {gap:.1f}")
        context = first.end() - 4 * period
    elif scenario == "foreign":
        foreign = burst(rng, lead, foreign_tones(rng, four_fsk), rate, rng.uniform(FOREIGN_LOW, FOREIGN_HIGH))
        gap = rng.uniform(*gap_range)
        judged = burst(rng, foreign.end() + gap * period, tones, rate, rng.uniform(FOREIGN_LOW, FOREIGN_HIGH))
        bursts.append(foreign)
        notes.append(f"foreign {len(foreign.tones)} sym {foreign.offset:+.4f} gap {gap:.1f}")
        context = foreign.start
    elif scenario == "dc":
        # A front-end DC from the release on, then two frames, both judged
        ratio = rng.uniform(*DC_RATIO)
        angle = rng.uniform(0, 2 * np.pi)
        dc = ratio * amplitude * complex(math.cos(angle), math.sin(angle))

        # With in_range, the tone and the DC are scaled together so that
        # no input sample clips
        peak = amplitude + max(abs(dc.real), abs(dc.imag))
        if in_range and peak > INPUT_LIMIT - 8:
            scale = (INPUT_LIMIT - 8) / peak
            amplitude *= scale
            dc *= scale
        first_octets = int(rng.integers(4, 17))
        first_tones, first_psdu = frame(rng, four_fsk, first_octets)
        first_start = rng.uniform(*DC_LEAD_SAMPLES) / SAMPLE_RATE
        first = burst(rng, first_start, first_tones, rate, rng.uniform(FOREIGN_LOW, FOREIGN_HIGH))
        gap = rng.uniform(0, 12)
        judged = burst(rng, first.end() + gap * period, tones, rate, rng.uniform(FOREIGN_LOW, FOREIGN_HIGH))
        bursts.append(first)
        required.append(first_psdu)
        notes.append(f"dc {ratio:.2f} A ({dc.real:+.0f}{dc.imag:+.0f}j) first {first.offset:+.4f} "
                     f"{first_octets} oct gap {gap:.1f}")
        context = first.start
    elif scenario == "lower":
        first_octets = int(rng.integers(4, 33))
        first_tones, _ = frame(rng, four_fsk, first_octets)
        first = burst(rng, lead, first_tones, rate, rng.uniform(LOW_EDGE, LOW_EDGE + LOWER_WIDTH))
        gap = rng.uniform(*gap_range)
        judged = burst(rng, first.end() + gap * period, tones, rate, rng.uniform(LOW_EDGE, LOW_EDGE + LOWER_WIDTH))
        bursts.append(first)
        notes.append(f"first {first.offset:+.4f} {first_octets} oct gap {gap:.1f}")
        context = first.end() - 4 * period
    elif scenario == "gain":
        # A small front-end DC from the release on, kept with the tone
        # inside the input range, and a GAIN that may clip the signal
        gain = int(rng.integers(gains[0], gains[1] + 1))
        angle = rng.uniform(0, 2 * np.pi)
        dc = rng.uniform(0, GAIN_DC_RATIO) * amplitude * complex(math.cos(angle), math.sin(angle))
        peak = amplitude + max(abs(dc.real), abs(dc.imag))
        if peak > INPUT_LIMIT - 8:
            scale = (INPUT_LIMIT - 8) / peak
            amplitude *= scale
            dc *= scale
        start = rng.uniform(*DC_LEAD_SAMPLES) / SAMPLE_RATE
        judged = burst(rng, start, tones, rate, rng.uniform(LOW_EDGE, HIGH_EDGE))
        notes.append(f"gain {gain} dc ({dc.real:+.0f}{dc.imag:+.0f}j)")
        context = judged.start
    bursts.append(judged)
    notes.append(f"frame {judged.offset:+.4f} ({judged.offset * 8:+.2f} bins) {judged.ppm:+.1f} ppm")
    return four_fsk, step, rate, amplitude, bursts, octets, context, notes, dc, required, gain


# A false mode switch leaves the channel on the mode table's STEP, so
# the offset word is matched against both.
def acquired_bin(freq, step):
    for label, word in (("", step), (" switched", SWITCHED_STEP)):
        for offset in range(-4, 4):
            if CarrierLoop().offset_word(offset, word) == freq:
                return f"{offset:+d}{label}"
    return f"word {freq}"


def events(trace, step, start_sample, samples_per_symbol, context):
    found = []
    for record in trace:
        time = (record["sample"] - start_sample) / samples_per_symbol
        if time < context:
            continue
        state = record["state"]
        if record["command"] == ACQUIRE and state == STATE_SYNC:
            found.append(f"half {time:.1f} bin {acquired_bin(record['freq'], step)}")
        elif record["command"] == ACQUIRE:
            found.append(f"acquire {time:.1f} bin {acquired_bin(record['freq'], step)}")
        elif state == STATE_SYNC and record["command"] == SEARCH:
            found.append(f"timeout {time:.1f}")
        elif record["sfd"]:
            found.append(f"SFD {time:.1f}")
        elif state == STATE_PHR and record["command"] == SEARCH:
            found.append(f"PHR ends frame {time:.1f}")
        elif state == STATE_PSDU and record["command"] == SEARCH:
            found.append(f"end {time:.1f}")
    return found


def scenario_trial(job):
    scenario, bins, (rule, dc_shift), modulation, rates, amplitudes, noise, options, seed, keep = job
    frontend.DC_SHIFT = dc_shift
    (receiver.ROUND_RULE, receiver.SEARCH_LANES, receiver.SEARCH_TONES,
     receiver.SEARCH_METRIC, receiver.WINDOW_START, receiver.EARLY_TIMEOUT) = rule
    rng = np.random.default_rng([SCENARIOS.index(scenario), seed])
    four_fsk, step, rate, amplitude, bursts, octets, context, notes, dc, required, gain = stimulus(
        scenario, rng, modulation, rates, amplitudes, *options)
    judged = bursts[-1]
    length = int(math.ceil((judged.end() + 4 / rate) * SAMPLE_RATE))
    snr_db = 10 * math.log10(amplitude ** 2 / (2 * noise ** 2)) if noise else math.inf
    samples = simulate(bursts, length, amplitude, snr_db, int(rng.integers(1 << 62)), dc=dc)
    threshold = acquisition_threshold(amplitude * gain / 64, step)
    channel, frames = run_channel(samples, Settings(step, int(four_fsk), 0), threshold, bins, gain=gain,
                                  trace=True)
    good = all(expected_header(0, psdu, True, False) in frames for psdu in required + [octets])

    # Acquisition behind the judged frame's SFD
    start_sample = judged.start * SAMPLE_RATE
    samples_per_symbol = SAMPLE_RATE / rate
    used = None
    settled = None
    sfd_target = start_sample + SFD_SYMBOLS * samples_per_symbol
    sfds = [k for k, r in enumerate(channel.trace) if r["sfd"]]
    if good and sfds:
        nearest = min(sfds, key=lambda k: abs(channel.trace[k]["sample"] - sfd_target))
        taken = [r for r in channel.trace[:nearest] if r["command"] == ACQUIRE and r["state"] != STATE_SYNC]
        if taken:
            used = (taken[-1]["sample"] - start_sample) / samples_per_symbol
            steps = [r for r in channel.trace[:nearest] if r["command"] == ACQUIRE]
            settled = (steps[-1]["sample"] - start_sample) / samples_per_symbol

    happened = events(channel.trace, step, start_sample, samples_per_symbol,
                      (context * SAMPLE_RATE - start_sample) / samples_per_symbol)
    phr_errors = channel.backend.phr_errors
    summary = (f"{scenario} bins {bins} seed {seed}  {'4-FSK' if four_fsk else '2-FSK'} "
               f"{rate / 1e3:.2f} ksym/s STEP {step} A {amplitude:.0f} thresh {threshold}  "
               + "  ".join(notes) + "  | " + "; ".join(happened)
               + f"; {len(frames)} frames, {phr_errors} PHR errors"
               + (f", {channel.half_steps} half steps" if channel.half_steps else ""))
    return {
        "seed": seed, "good": good, "used": used, "settled": settled, "four_fsk": four_fsk, "summary": summary,
        "trace": channel.trace if keep else None,
    }


def scenario_sweep(scenario, bins_list, rule, modulation, rates, amplitudes, noise, options, seeds, pool):
    rows = []
    lost = []
    for bins in bins_list:
        jobs = [(scenario, bins, rule, modulation, rates, amplitudes, noise, options, seed, False) for seed in seeds]
        results = list(pool.imap(scenario_trial, jobs, chunksize=8))
        for name, chosen in (("2-FSK", False), ("4-FSK", True), ("all", None)):
            part = [r for r in results if chosen is None or r["four_fsk"] == chosen]
            if not part:
                continue
            timed = [r for r in part if r["good"] and r["used"] is not None]
            used = [r["used"] for r in timed]
            worst = max(used) if used else float("nan")
            mean = sum(used) / len(used) if used else float("nan")
            worst_seed = max(timed, key=lambda r: r["used"])["seed"] if timed else None
            missed = sum(1 for r in part if not r["good"])
            settled = max((r["settled"] for r in timed), default=float("nan"))
            bound = TWO_ROUNDS[0] if bins < 8 else TWO_ROUNDS[1]
            over = sum(1 for r in timed if r["used"] > bound)
            rows.append((bins, name, len(part), missed, mean, worst, PREAMBLE_SYMBOLS - worst, worst_seed, settled,
                         over))
        lost += [r["summary"] for r in results if not r["good"]]
    return rows, lost


def show_trial(scenario, bins_list, rule, modulation, rates, amplitudes, noise, options, seed, symbols):
    for bins in bins_list:
        result = scenario_trial((scenario, bins, rule, modulation, rates, amplitudes, noise, options, seed, True))
        print(("received  " if result["good"] else "lost  ") + result["summary"])
        if result["used"] is not None:
            print(f"acquired {result['used']:.1f} symbol periods after the preamble start")
        if symbols:
            for record in result["trace"]:
                print(row(record))


def main():
    parser = argparse.ArgumentParser(description="Acquisition with the shortest preamble.")
    parser.add_argument("--scenario", choices=SCENARIOS, default="single")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--snr", type=float, default=20.0)
    parser.add_argument("--bins", type=int, nargs="*", default=[4, 5, 6, 7, 8, 12])
    parser.add_argument("--rate", type=float, default=200e3)
    parser.add_argument("--two-fsk", action="store_true")
    parser.add_argument("--rule", choices=("model", "c1-c3", "spec"), default="model")
    parser.add_argument("--dc-shift", type=int, default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--modulation", choices=("both", "2-fsk", "4-fsk"), default="both")
    parser.add_argument("--rates", type=float, nargs=2, default=[50e3, 200e3])
    parser.add_argument("--amplitude", type=float, nargs=2, default=[AMPLITUDE, AMPLITUDE])
    parser.add_argument("--noise", type=float, default=2.0)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--seed", type=int, default=None)
    parser.add_argument("--symbols", action="store_true")
    parser.add_argument("--dc-rule", choices=("hold", "clear", "track"), default=None,
                        help="DC removal while tracking (experiments)")
    parser.add_argument("--gap", type=float, nargs=2, default=list(FOREIGN_GAP),
                        help="foreign scenario: gap before the frame, in symbol periods")
    parser.add_argument("--edge-width", type=float, default=EDGE_WIDTH,
                        help="edge scenario: width of each edge band, in cycles per symbol")
    parser.add_argument("--in-range", action="store_true",
                        help="dc scenario: scale tone and DC so that no input sample clips")
    parser.add_argument("--gain", type=int, nargs=2, default=list(GAIN_RANGE),
                        help="gain scenario: range of GAIN")
    args = parser.parse_args()

    # The single-frame sweep keeps its shift of 8 so that earlier tables can
    # be repeated. The other scenarios use the front end's own shift.
    if args.dc_shift is None:
        args.dc_shift = 8 if args.scenario == "single" else frontend.DC_SHIFT
    rule = (RULES[args.rule], args.dc_shift)
    if args.dc_rule is not None:
        frontend.DC_RULE = args.dc_rule

    if args.scenario != "single":
        options = (tuple(args.gap), args.edge_width, args.in_range, tuple(args.gain))
        settings = (args.modulation, tuple(args.rates), tuple(args.amplitude), args.noise, options)
        if args.seed is not None:
            show_trial(args.scenario, args.bins, rule, *settings, args.seed, args.symbols)
            return 0
        seeds = range(args.first_seed, args.first_seed + args.trials)
        with multiprocessing.Pool(args.threads) as pool:
            rows, lost = scenario_sweep(args.scenario, args.bins, rule, *settings, seeds, pool)
        print(f"{'bins':>5} {'mod':>6} {'trials':>7} {'lost':>5} {'mean sym':>9} {'worst sym':>10} {'margin':>7} "
              f"{'worst seed':>11} {'settled':>8} {'over':>5}")
        for bins, name, trials, missed, mean, worst, margin, worst_seed, settled, over in rows:
            print(f"{bins:>5} {name:>6} {trials:>7} {missed:>5} {mean:>9.1f} {worst:>10.1f} {margin:>7.1f} "
                  f"{worst_seed!s:>11} {settled:>8.1f} {over:>5}")
        for line in lost:
            print("lost  " + line)
        return 0

    with multiprocessing.Pool(args.threads) as pool:
        rows = sweep(args.bins, rule, args.rate, not args.two_fsk, args.snr, args.trials, pool)
    print(f"{'bins':>5} {'decoded':>9} {'mean sym':>9} {'worst sym':>10} {'margin':>7}")
    for bins, good, trials, mean, worst, margin in rows:
        print(f"{bins:>5} {good:>4}/{trials:<4} {mean:>9.1f} {worst:>10.1f} {margin:>7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
