#!/usr/bin/env python3
# ------------------------------------------------------------------
# bank_cases.py    Correlator and detector cases from the model
# ------------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.detector import Correlator, detect  # noqa: E402
from model.receiver import SLOPE_SHIFT  # noqa: E402
from model.tables import window_centre, windows  # noqa: E402

# Channel settings held for the whole run: four_fsk, data_mode
MODES = [(1, 1), (1, 0), (0, 0), (1, 1), (0, 1), (1, 0), (1, 1), (0, 0)]

STREAMED = 0
PRELOAD = 1
DONE_ONLY = 2


def tone_samples(rng, bins, amplitude, offset=None):
    tone = rng.randrange(4)
    if offset is None:
        offset = rng.uniform(-0.6, 0.6) * bins / 8
    frequency = (2 * tone - 3) / 2 + offset
    start = rng.uniform(0, 2 * math.pi)
    samples = []
    for n in range(8):
        angle = start + 2 * math.pi * frequency * n / 8
        i = int(round(amplitude * math.cos(angle) + rng.gauss(0, amplitude / 8)))
        q = int(round(amplitude * math.sin(angle) + rng.gauss(0, amplitude / 8)))
        samples.append((max(-512, min(511, i)), max(-512, min(511, q))))
    return samples


# A window across two SHR symbols, one SHR tone, then the other
def straddle_samples(rng, amplitude):
    first, second = rng.choice([(0, 3), (3, 0), (1, 2), (2, 1)])
    split = rng.randrange(2, 7)
    start = rng.uniform(0, 2 * math.pi)
    samples = []
    for n in range(8):
        frequency = (2 * (first if n < split else second) - 3) / 2
        angle = start + 2 * math.pi * frequency * n / 8
        i = int(round(amplitude * math.cos(angle) + rng.gauss(0, amplitude / 8)))
        q = int(round(amplitude * math.sin(angle) + rng.gauss(0, amplitude / 8)))
        samples.append((max(-512, min(511, i)), max(-512, min(511, q))))
    return samples


def random_samples(rng, bins):
    kind = rng.randrange(14)
    if kind >= 12:
        # 1.5 to 4 bins off, across the offset where the slope flags change
        offset = rng.choice([-1, 1]) * rng.uniform(1.5, 4) / 8
        return tone_samples(rng, bins, rng.choice([30, 200, 511]), offset)
    if kind >= 10:
        return straddle_samples(rng, rng.choice([30, 200, 511]))
    if kind == 0:
        return [(0, 0)] * 8
    if kind == 1:
        value = rng.choice([-512, 511])
        return [(value, rng.choice([-512, 511])) for _ in range(8)]
    if kind == 2:
        return [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(8)]
    if kind == 3:
        return [(rng.randrange(-3, 4), rng.randrange(-3, 4)) for _ in range(8)]
    return tone_samples(rng, bins, rng.choice([4, 30, 200, 511]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bins", type=int, required=True)
    parser.add_argument("--symbols", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    bins = arguments.bins
    correlator = Correlator(bins)
    window_count = windows(bins)
    centre = bins // 2
    span_bins = [[b for b in range(bins) if -4 <= window_centre(bins, w) + b - centre <= 3]
                 for w in range(window_count)]
    rule_hits = {"span": 0, "shr tones": 0, "contrast": 0, "decision": 0}
    flag_counts = {(four_fsk, flag, value): 0 for four_fsk in (0, 1)
                   for flag in ("straddle", "slope up", "slope down") for value in (0, 1)}
    end_index = [rng.randrange(16) for _ in range(8)]
    stimulus = []
    expected = []

    def magnitude(re, im):
        a = abs(int(re))
        b = abs(int(im))
        return max(a, b) + min(a, b) // 2

    def soft(value, top):
        e = top.bit_length() - 1 if top > 0 else 0
        scaled = value >> (e - 2) if e >= 2 else value << (2 - e)
        return max(-7, min(7, scaled))

    # Written apart from the model, which it must match
    def reference(corr, four_fsk, data_mode, search, window):
        corr_re, corr_im, half_re, half_im = corr
        mags = [magnitude(corr_re[lane], corr_im[lane]) for lane in range(4 * bins)]
        if search and four_fsk:
            tones = (0, 3)
        elif four_fsk:
            tones = (0, 1, 2, 3)
        else:
            tones = (1, 2)
        allowed = span_bins[window] if search else range(bins)
        lanes = [t * bins + b for t in tones for b in allowed]
        best = min(lanes, key=lambda lane: (-mags[lane], lane))
        best_tone, best_bin, rank = best // bins, best % bins, mags[best]
        if search and not four_fsk:
            contrasts = [(abs(mags[2 * bins + b] - mags[bins + b]), b) for b in allowed]
            rank, best_bin = min(contrasts, key=lambda item: (-item[0], item[1]))
            best_tone = 2 if mags[2 * bins + best_bin] > mags[bins + best_bin] else 1
            if best_bin != best % bins:
                rule_hits["contrast"] += 1
        if search:
            every_bin = [t * bins + b for t in tones for b in range(bins)]
            if min(every_bin, key=lambda lane: (-mags[lane], lane)) != best:
                rule_hits["span"] += 1
        if search and four_fsk:
            every_tone = [t * bins + b for t in range(4) for b in allowed]
            if min(every_tone, key=lambda lane: (-mags[lane], lane)) != best:
                rule_hits["shr tones"] += 1
        tone_mags = [mags[t * bins + centre] for t in range(4)]
        decision_tones = (0, 1, 2, 3) if four_fsk else (1, 2)
        decision = min(decision_tones, key=lambda t: (-tone_mags[t], t))
        if four_fsk and not data_mode and decision in (1, 2):
            rule_hits["decision"] += 1
        top = tone_mags[decision]
        lane = decision * bins + centre
        m0, m1, m2, m3 = tone_mags
        if four_fsk and data_mode:
            s0 = max(m2, m3) - max(m0, m1)
            s1 = max(m0, m3) - max(m1, m2)
        elif four_fsk:
            s0, s1 = m3 - m0, 0
        else:
            s0, s1 = m2 - m1, 0

        # SHR evidence of SYNC, from the centre magnitudes of the SHR
        # tones and the decision's neighbour bins
        low, high = (0, 3) if four_fsk else (1, 2)
        straddle = abs(tone_mags[high] - tone_mags[low]) < top // 2
        on_tone = decision == (high if tone_mags[high] >= tone_mags[low] else low)
        slope = mags[lane + 1] - mags[lane - 1]
        return [best_tone, best_bin, mags[best], rank, decision, top,
                mags[lane - 1], mags[lane + 1],
                magnitude(half_re[decision], half_im[decision]),
                magnitude(corr_re[lane] - half_re[decision], corr_im[lane] - half_im[decision]),
                soft(s0, top), soft(s1, top), int(s0 >= 0), int(s1 >= 0),
                int(straddle), int(on_tone and slope > top // 4), int(on_tone and -slope > top // 4)]

    # Search symbols only in SEARCH, where the data mode is off
    def symbol_flags(channel):
        four_fsk, data_mode = MODES[channel]
        search = 0 if data_mode else rng.randrange(2)
        window = rng.randrange(window_count) if search else 0
        return search, window

    def expect(channel, samples, search, window):
        four_fsk, data_mode = MODES[channel]
        s_i = [s[0] for s in samples]
        s_q = [s[1] for s in samples]
        corr = correlator.correlate(s_i, s_q)
        fields = reference(corr, four_fsk, data_mode, search, window)

        # The search settings as the receiver model passes them
        span = span_bins[window] if search else None
        search_tones = (0, 3) if search and four_fsk else None
        contrast = bool(search and not four_fsk)
        result = detect(corr, bins, four_fsk, data_mode, span, search_tones, contrast)
        model = [result.best_tone, result.best_bin, result.best_mag, result.rank, result.decision,
                 result.centre_mag, result.lower_mag, result.upper_mag,
                 result.first_half, result.second_half,
                 result.soft0, result.soft1, result.hard0, result.hard1]

        # The flags as the receiver model's SYNC rules form them. They
        # are read only from SHR symbols, which are neither searched nor
        # in data mode, and are written as 0 for the others.
        shr = not search and not data_mode
        if shr:
            low, high = (0, 3) if four_fsk else (1, 2)
            m = result.tone_mags
            tone = high if result.hard0 else low
            limit = result.centre_mag >> SLOPE_SHIFT
            slope = result.upper_mag - result.lower_mag
            flags = [int(abs(m[high] - m[low]) < (result.centre_mag >> 1)),
                     int(result.decision == tone and slope > limit),
                     int(result.decision == tone and -slope > limit)]
            for name, value in zip(("straddle", "slope up", "slope down"), flags):
                flag_counts[(four_fsk, name, value)] += 1
        else:
            flags = [0, 0, 0]
            fields = fields[:-3] + flags
        if model + flags != fields:
            raise SystemExit(f"reference and model differ: {fields} {model + flags}")

        corr_re, corr_im, half_re, half_im = corr
        line = [channel]
        for lane in range(4 * bins):
            line += [int(corr_re[lane]), int(corr_im[lane])]
        for tone in range(4):
            line += [int(half_re[tone]), int(half_im[tone])]
        expected.append(" ".join(str(f) for f in line + [search, window] + fields + [int(shr)]))

    # Only the new eighths of a symbol are written, as the front end
    # does, so the window of a queued symbol is never overwritten.
    store = [[None] * 16 for _ in range(8)]

    def next_symbol(channel):
        fresh = 8 if None in store[channel] else rng.choice([4, 5, 6, 7, 8, 8, 8])
        samples = random_samples(rng, bins)[8 - fresh:]
        for value in samples:
            store[channel][end_index[channel]] = value
            end_index[channel] = (end_index[channel] + 1) % 16
        end = end_index[channel]
        window = [store[channel][(end - 8 + n) % 16] for n in range(8)]
        return end, samples, window

    count = 0
    while count < arguments.symbols:
        if rng.randrange(8) == 0:
            # Completions closer together than the bank's 8 cycles, to
            # fill the queue
            group = rng.sample(range(8), rng.randrange(2, 9))
            pending = []
            for channel in group:
                end, samples, window = next_symbol(channel)
                stimulus.append((PRELOAD, channel, end, 0, samples, 0, 0))
                pending.append((channel, end, window))
            for channel, end, window in pending:
                search, search_window = symbol_flags(channel)
                stimulus.append((DONE_ONLY, channel, end, rng.choice([0, 0, 1]), [], search, search_window))
                expect(channel, window, search, search_window)
                count += 1
            # Let the queue drain, as the front end's own pace would
            stimulus.append((PRELOAD, 0, 0, 80, [], 0, 0))
        else:
            channel = rng.randrange(8)
            end, samples, window = next_symbol(channel)
            gap = rng.choice([0, 0, 0, 1, 3, 20])
            search, search_window = symbol_flags(channel)
            stimulus.append((STREAMED, channel, end, gap, samples, search, search_window))
            expect(channel, window, search, search_window)
            count += 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "bank_stimulus.txt", "w") as handle:
        handle.write(" ".join(f"{f} {d}" for f, d in MODES) + "\n")
        for kind, channel, end, gap, samples, search, window in stimulus:
            values = [v for s in samples for v in s] + [0] * (16 - 2 * len(samples))
            line = [kind, channel, end, gap, len(samples), search, window] + values
            handle.write(" ".join(str(v) for v in line) + "\n")
    with open(arguments.out / "bank_expected.txt", "w") as handle:
        handle.write("\n".join(expected) + "\n")
    # Every window keeps all bins at B = 4 and 8, so C2 changes nothing
    # there.
    if all(len(span) == bins for span in span_bins):
        del rule_hits["span"]
    hits = ", ".join(f"{name} {count}" for name, count in rule_hits.items())
    print(f"{len(expected)} symbols, {bins} bins, rules that changed a result: {hits}")
    for four_fsk in (1, 0):
        counts = ", ".join(f"{name} {flag_counts[(four_fsk, name, 1)]} of "
                           f"{flag_counts[(four_fsk, name, 0)] + flag_counts[(four_fsk, name, 1)]}"
                           for name in ("straddle", "slope up", "slope down"))
        print(f"{'4-FSK' if four_fsk else '2-FSK'} SHR symbols set {counts}")
    if min(rule_hits.values()) == 0:
        raise SystemExit("a search or decision rule was never exercised")
    if min(flag_counts.values()) == 0:
        raise SystemExit("an SHR flag was never 0 or never 1")


if __name__ == "__main__":
    main()
