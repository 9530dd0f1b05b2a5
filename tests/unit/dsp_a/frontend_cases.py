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

from model.frontend import DC_SHIFT, FrontEnd  # noqa: E402

# Rate words: 200, 50, 100 and 150 ksym/s, two below the 50 ksym/s
# word (one low enough that a retard takes the timing sum below 0)
# and one above 200 ksym/s, which writes twice without an advance.
STEPS = [65536, 16384, 32768, 49152, 24575, 3000, 70000, 65536]
GAINS = [64, 255, 10, 128, 64, 32, 64, 200]
ADJUST_CODES = {0: 0, 8192: 1, -8192: 3}

# Words come in runs with the DC hold flag up or down, of 1 to
# HOLD_RUN words each, as frame control sends them for frames near and
# away from the lower span edge.
HOLD_RUN = 12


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
    estimates = []
    holding = [False] * 8
    run_left = [0] * 8

    def hold_flag(channel):
        if run_left[channel] == 0:
            holding[channel] = not holding[channel]
            run_left[channel] = rng.randrange(1, HOLD_RUN + 1)
        run_left[channel] -= 1
        return holding[channel]

    def update_word(channel):
        freq = rng.randrange(65536) if rng.randrange(3) else rng.randrange(-400, 400) & 0xFFFF
        hold = hold_flag(channel)
        if STEPS[channel] < 8192:
            # Short symbols and frequent retards take the timing sum of
            # this slow channel below 0 now and then
            return freq, rng.choice([-8192, -8192, 0]), 4, word_steps[channel], hold
        adjust = rng.choice([0, 0, 8192, 8192, -8192])
        length = rng.choice([8, 8, 8, 6, 4, 5, 7, 9, 10, 11])

        # A new rate word, as at a mode switch, from the second word
        # after a reset on
        if since_reset[channel] > 0 and STEPS[channel] >= 16384 and rng.randrange(4) == 0:
            word_steps[channel] = rng.choice([16384, 32768, 49152, 65536])
        since_reset[channel] += 1
        return freq, adjust, length, word_steps[channel], hold

    clamps = 0
    resets = 0
    step_changes = 0
    held = 0
    held_moves = 0
    tracked_moves = 0
    releases = 0

    for n in range(arguments.samples):
        channel = rng.choice([0, 1, 2, 3, 4, 5, 5, 5, 5, 6, 7])
        unit = channels[channel]

        # Now and then the channel is reset by this sample, which is
        # taken and dropped. The sample before belongs to another
        # channel, so none of this channel's writes is in flight.
        if n > 0 and stimulus[-1][1] != channel and rng.randrange(600) == 0:
            stimulus.append((rng.choice([0, 9]), channel, 0, 0, 1))
            estimates.append((0, 0))
            unit.reset(STEPS[channel])
            word_steps[channel] = STEPS[channel]
            since_reset[channel] = 0
            holding[channel] = False
            run_left[channel] = 0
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

        # The DC estimate when the sample is taken, and whether the hold
        # kept it from a change
        before = (unit.dc_i, unit.dc_q)
        was_held = unit.hold
        estimates.append(before)
        would_move = x_i != unit.dc_i >> DC_SHIFT or x_q != unit.dc_q >> DC_SHIFT
        completed, sample_index, count = unit.sample(x_i, x_q)
        if unit.hold:
            held += 1
            held_moves += would_move
        elif (unit.dc_i, unit.dc_q) != before:
            tracked_moves += 1
        releases += was_held and not unit.hold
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
            freq, adjust, length, step, hold = word
            unit.schedule(sample_index, freq, adjust, length, step, hold=hold)

    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "frontend_config.txt", "w") as handle:
        handle.write(" ".join(f"{STEPS[c]} {GAINS[c]}" for c in range(8)) + "\n")
    with open(arguments.out / "frontend_samples.txt", "w") as handle:
        for gap, channel, x_i, x_q, reset in stimulus:
            handle.write(f"{gap} {channel} {x_i} {x_q} {reset}\n")
    with open(arguments.out / "frontend_updates.txt", "w") as handle:
        for channel in range(8):
            for freq, adjust, length, step, hold in updates[channel]:
                delay = rng.choice([20, 40, 60, 90, 150, 400])
                handle.write(f"{channel} {freq} {ADJUST_CODES[adjust]} {length} {step} {int(hold)} {delay}\n")
    with open(arguments.out / "frontend_writes.txt", "w") as handle:
        for channel in range(8):
            for entry, value_i, value_q in writes[channel]:
                handle.write(f"{channel} {entry} {value_i} {value_q}\n")
    with open(arguments.out / "frontend_symbols.txt", "w") as handle:
        for channel in range(8):
            for end_index in symbols[channel]:
                handle.write(f"{channel} {end_index}\n")
    with open(arguments.out / "frontend_dc.txt", "w") as handle:
        for dc_i, dc_q in estimates:
            handle.write(f"{dc_i} {dc_q}\n")
        for unit in channels:
            handle.write(f"{unit.dc_i} {unit.dc_q}\n")
    print(f"{len(stimulus)} samples, {sum(len(w) for w in writes)} writes, "
          f"{sum(len(s) for s in symbols)} symbols, {clamps} timing sums below 0, {resets} channel resets, "
          f"{step_changes} rate changes, {held} samples with the DC estimate held "
          f"({held_moves} that would have moved it), {tracked_moves} that moved it, {releases} releases")
    if step_changes == 0:
        raise SystemExit("no rate change")
    if held_moves == 0 or tracked_moves == 0 or releases == 0:
        raise SystemExit("the DC hold was not exercised")


if __name__ == "__main__":
    main()
