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

DECISION_TONES = {(1, 1): (0, 1, 2, 3), (1, 0): (0, 3), (0, 0): (1, 2), (0, 1): (1, 2)}

# Channel settings held for the whole run: four_fsk, data_mode
MODES = [(1, 1), (1, 0), (0, 0), (1, 1), (0, 1), (1, 0), (1, 1), (0, 0)]

STREAMED = 0
PRELOAD = 1
DONE_ONLY = 2


def tone_samples(rng, bins, amplitude):
    tone = rng.randrange(4)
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


def random_samples(rng, bins):
    kind = rng.randrange(10)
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
    parser.add_argument("--symbols", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    bins = arguments.bins
    correlator = Correlator(bins)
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

    def reference(corr, four_fsk, data_mode):
        corr_re, corr_im, half_re, half_im = corr
        centre = bins // 2
        mags = [magnitude(corr_re[lane], corr_im[lane]) for lane in range(4 * bins)]
        lanes = [lane for lane in range(4 * bins) if four_fsk or lane // bins in (1, 2)]
        best = lanes[0]
        for lane in lanes:
            if mags[lane] > mags[best]:
                best = lane
        tone_mags = [mags[t * bins + centre] for t in range(4)]
        tones = DECISION_TONES[(four_fsk, data_mode)]
        decision = tones[0]
        for t in tones:
            if tone_mags[t] > tone_mags[decision]:
                decision = t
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
        return [best // bins, best % bins, mags[best], decision, top,
                mags[lane - 1], mags[lane + 1],
                magnitude(half_re[decision], half_im[decision]),
                magnitude(corr_re[lane] - half_re[decision], corr_im[lane] - half_im[decision]),
                soft(s0, top), soft(s1, top), int(s0 >= 0), int(s1 >= 0)]

    model_differences = 0

    def expect(channel, samples):
        nonlocal model_differences
        four_fsk, data_mode = MODES[channel]
        s_i = [s[0] for s in samples]
        s_q = [s[1] for s in samples]
        corr = correlator.correlate(s_i, s_q)
        fields = reference(corr, four_fsk, data_mode)

        # The model decides among all four tones in the SHR of a 4-FSK
        # frame, so it is compared only where the tone sets agree.
        result = detect(corr, bins, four_fsk, data_mode)
        model = [result.best_tone, result.best_bin, result.best_mag, result.decision,
                 result.centre_mag, result.lower_mag, result.upper_mag,
                 result.first_half, result.second_half,
                 result.soft0, result.soft1, result.hard0, result.hard1]
        if (four_fsk, data_mode) != (1, 0) and model != fields:
            raise SystemExit(f"reference and model differ: {fields} {model}")
        if model != fields:
            model_differences += 1

        corr_re, corr_im, half_re, half_im = corr
        line = [channel]
        for lane in range(4 * bins):
            line += [int(corr_re[lane]), int(corr_im[lane])]
        for tone in range(4):
            line += [int(half_re[tone]), int(half_im[tone])]
        expected.append(" ".join(str(f) for f in line + fields))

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
                stimulus.append((PRELOAD, channel, end, 0, samples))
                pending.append((channel, end, window))
            for channel, end, window in pending:
                stimulus.append((DONE_ONLY, channel, end, rng.choice([0, 0, 1]), []))
                expect(channel, window)
                count += 1
            # Let the queue drain, as the front end's own pace would
            stimulus.append((PRELOAD, 0, 0, 80, []))
        else:
            channel = rng.randrange(8)
            end, samples, window = next_symbol(channel)
            gap = rng.choice([0, 0, 0, 1, 3, 20])
            stimulus.append((STREAMED, channel, end, gap, samples))
            expect(channel, window)
            count += 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "bank_stimulus.txt", "w") as handle:
        handle.write(" ".join(f"{f} {d}" for f, d in MODES) + "\n")
        for kind, channel, end, gap, samples in stimulus:
            values = [v for s in samples for v in s] + [0] * (16 - 2 * len(samples))
            handle.write(" ".join(str(v) for v in [kind, channel, end, gap, len(samples)] + values) + "\n")
    with open(arguments.out / "bank_expected.txt", "w") as handle:
        handle.write("\n".join(expected) + "\n")
    print(f"{len(expected)} symbols, {bins} bins, {model_differences} SHR decisions differ from the model")


if __name__ == "__main__":
    main()
