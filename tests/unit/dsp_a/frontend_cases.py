#!/usr/bin/env python3
# ------------------------------------------------------------------
# frontend_cases.py    Front-end cases from the model
# ------------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.frontend import FrontEnd  # noqa: E402

# Rate words: 200, 50, 100 and 150 ksym/s, two below the 50 ksym/s
# word (one low enough that a retard takes the timing sum below 0)
# and one above 200 ksym/s, which writes twice without an advance.
STEPS = [65536, 16384, 32768, 49152, 24575, 3000, 70000, 65536]
GAINS = [64, 255, 10, 128, 64, 32, 64, 200]
ADJUST_CODES = {0: 0, 8192: 1, -8192: 3}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=12000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    channels = [FrontEnd(STEPS[c], GAINS[c]) for c in range(8)]
    offsets = [(rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(8)]
    tones = [rng.uniform(-0.05, 0.05) for _ in range(8)]
    updates = [[] for _ in range(8)]
    word_steps = list(STEPS)
    since_reset = [0] * 8
    used = [0] * 8
    writes = [[] for _ in range(8)]
    symbols = [[] for _ in range(8)]
    stimulus = []

    def update_word(channel):
        freq = rng.randrange(65536) if rng.randrange(3) else rng.randrange(-400, 400) & 0xFFFF
        if STEPS[channel] < 8192:
            # Short symbols and frequent retards take the timing sum of
            # this slow channel below 0 now and then
            return freq, rng.choice([-8192, -8192, 0]), 4, word_steps[channel]
        adjust = rng.choice([0, 0, 8192, 8192, -8192])
        length = rng.choice([8, 8, 8, 6, 4, 5, 7, 9, 10, 11])

        # A new rate word, as at a mode switch, from the second word
        # after a reset on
        if since_reset[channel] > 0 and STEPS[channel] >= 16384 and rng.randrange(4) == 0:
            word_steps[channel] = rng.choice([16384, 32768, 49152, 65536])
        since_reset[channel] += 1
        return freq, adjust, length, word_steps[channel]

    clamps = 0
    resets = 0
    step_changes = 0

    for n in range(arguments.samples):
        channel = rng.choice([0, 1, 2, 3, 4, 5, 5, 5, 5, 6, 7])
        unit = channels[channel]

        # Now and then the channel is reset by this sample, which is
        # taken and dropped. The sample before belongs to another
        # channel, so none of this channel's writes is in flight.
        if n > 0 and stimulus[-1][1] != channel and rng.randrange(600) == 0:
            stimulus.append((rng.choice([0, 9]), channel, 0, 0, 1))
            unit.reset(STEPS[channel])
            word_steps[channel] = STEPS[channel]
            since_reset[channel] = 0
            resets += 1
            continue

        word = unit.pending.get(unit.index)
        if word is not None and unit.tphase + unit.step + word[1] < 0:
            clamps += 1
        angle = 2 * math.pi * tones[channel] * unit.index
        x_i = int(offsets[channel][0] + 200 * math.cos(angle) + rng.randrange(-20, 21))
        x_q = int(offsets[channel][1] + 200 * math.sin(angle) + rng.randrange(-20, 21))
        if rng.randrange(40) == 0:
            x_i = rng.choice([-512, 511])
        x_i = max(-512, min(511, x_i))
        x_q = max(-512, min(511, x_q))

        # Sparse arrivals, bursts that queue up, and long pauses
        gap = rng.choice([0, 0, 0, 2, 5, 9, 9, 12, 30])
        stimulus.append((gap, channel, x_i, x_q, 0))

        completed, sample_index, count = unit.sample(x_i, x_q)
        for k in range(count):
            entry = (unit.write_index - count + k) & 15
            writes[channel].append((entry, unit.store_i[entry], unit.store_q[entry]))
        if completed is not None:
            end_index = (completed[0] + 1) & 15
            symbols[channel].append(end_index)
            word = update_word(channel)
            if word[3] != unit.step:
                step_changes += 1
            updates[channel].append(word)
            used[channel] += 1
            unit.schedule(sample_index, *word)

    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "frontend_config.txt", "w") as handle:
        handle.write(" ".join(f"{STEPS[c]} {GAINS[c]}" for c in range(8)) + "\n")
    with open(arguments.out / "frontend_samples.txt", "w") as handle:
        for gap, channel, x_i, x_q, reset in stimulus:
            handle.write(f"{gap} {channel} {x_i} {x_q} {reset}\n")
    with open(arguments.out / "frontend_updates.txt", "w") as handle:
        for channel in range(8):
            for freq, adjust, length, step in updates[channel]:
                delay = rng.choice([20, 40, 60, 90, 150, 400])
                handle.write(f"{channel} {freq} {ADJUST_CODES[adjust]} {length} {step} {delay}\n")
    with open(arguments.out / "frontend_writes.txt", "w") as handle:
        for channel in range(8):
            for entry, value_i, value_q in writes[channel]:
                handle.write(f"{channel} {entry} {value_i} {value_q}\n")
    with open(arguments.out / "frontend_symbols.txt", "w") as handle:
        for channel in range(8):
            for end_index in symbols[channel]:
                handle.write(f"{channel} {end_index}\n")
    print(f"{len(stimulus)} samples, {sum(len(w) for w in writes)} writes, "
          f"{sum(len(s) for s in symbols)} symbols, {clamps} timing sums below 0, {resets} channel resets, "
          f"{step_changes} rate changes")
    if step_changes == 0:
        raise SystemExit("no rate change")


if __name__ == "__main__":
    main()
