#!/usr/bin/env python3
# ------------------------------------------------------------------
# acquisition_cases.py    Directed acquisition cases from the model
# ------------------------------------------------------------------

import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import acquisition as sweep  # noqa: E402
from model.channel import Burst, quantize  # noqa: E402
from model.loop import ACQUIRE, SEARCH  # noqa: E402
from model.receiver import Settings  # noqa: E402
from model.single import run_channel, simulate  # noqa: E402
from model.tables import SAMPLE_RATE, STATE_SEARCH, STATE_SYNC, data_shift, package_offset_bins  # noqa: E402
from model.transmitter import expected_header, ppdu  # noqa: E402

NOISE_LSB    = 2.0
PREAMBLE     = 4
LEAD_US      = 60.0
TAIL_US      = 60.0
GAIN         = 64
FE_GAP       = 17
CONTROL_HELD = 0x0000FF00
SAMPLE_US    = 1e6 / SAMPLE_RATE

# Two search rounds and the alignment symbol, in symbol periods from the
# preamble's start, at B = 4 to 7 and at B = 8 to 12
BOUND_WINDOWS = 14.5
BOUND_SINGLE  = 7.5


class Transmission:
    def __init__(self, start_us, tones, offset, ppm, phase):
        self.start_us = start_us
        self.tones = tones
        self.offset = offset
        self.ppm = ppm
        self.phase = phase


class Case:
    def __init__(self, name, channel, step, four_fsk, amplitude, seed, gain=GAIN, thresh=None, dc=0j):
        self.name = name
        self.channel = channel
        self.step = step
        self.four_fsk = four_fsk
        self.amplitude = amplitude
        self.gain = gain
        self.thresh = thresh
        self.dc = dc
        self.rng = np.random.default_rng(seed)
        self.transmissions = []
        self.expected = []
        self.timed = None
        self.timed_frame = None
        self.bounded = False

    def rate(self):
        return self.step * SAMPLE_RATE / (8 * 65536)

    def symbol_us(self, ppm=0.0):
        return 1e6 / (self.rate() * (1 + ppm * 1e-6))

    def threshold(self):
        if self.thresh is not None:
            return self.thresh
        eighth = min(self.amplitude * 65536 / self.step / (1 << data_shift(self.step)), 511)
        return int(0.3 * 15 * eighth)

    # Sends an uncoded frame with a 2-octet payload and CRC-16 unless told
    # otherwise. A coded frame is NRNSC, as CH_CONFIG leaves FEC_RSC at 0.
    def frame(self, start_us, offset, ppm=0.0, octets=4, timed=False, coded=False):
        payload = bytes(int(value) for value in self.rng.integers(0, 256, octets - 2))
        tones, psdu = ppdu(bool(self.four_fsk), PREAMBLE, payload, crc16=True, coded=coded)
        self.send(start_us, tones, offset, ppm)
        self.expected.append(expected_header(self.channel, psdu, True, False))
        if timed:
            self.timed = len(self.transmissions) - 1
            self.timed_frame = len(self.expected) - 1
        return start_us + len(tones) * self.symbol_us(ppm)

    def foreign(self, start_us, symbols, offset, ppm=0.0):
        tones = [int(tone) for tone in self.rng.integers(0, 4 if self.four_fsk else 2, symbols)]
        if not self.four_fsk:
            tones = [tone + 1 for tone in tones]
        self.send(start_us, tones, offset, ppm)
        return start_us + symbols * self.symbol_us(ppm)

    def send(self, start_us, tones, offset, ppm):
        phase = self.rng.uniform(0, 2 * math.pi)
        self.transmissions.append(Transmission(start_us, tones, offset, ppm, phase))

    def samples(self):
        last_us = max(t.start_us + len(t.tones) * self.symbol_us(t.ppm) for t in self.transmissions)
        length = int((last_us + TAIL_US) * 1e-6 * SAMPLE_RATE)
        signal = np.zeros(length, dtype=np.complex128)
        for t in self.transmissions:
            burst = Burst(t.start_us * 1e-6, t.tones, self.rate(), offset=t.offset, ppm=t.ppm, phase=t.phase)
            burst.add(signal, self.amplitude)
        noise = self.rng.standard_normal((2, length)) * NOISE_LSB
        signal += noise[0] + 1j * noise[1]
        if self.dc:
            signal += self.dc
        return quantize(signal)

    def preamble_sample(self):
        return self.transmissions[self.timed].start_us * 1e-6 * SAMPLE_RATE

    def symbol_samples(self):
        return self.symbol_us(self.transmissions[self.timed].ppm) * 1e-6 * SAMPLE_RATE

# A trial of the model's acquisition sweep, with the sweep's own
# stimulus and noise
class SweepCase(Case):
    def __init__(self, name, channel, scenario, seed, modulation, gap):
        rng = np.random.default_rng([sweep.SCENARIOS.index(scenario), seed])
        four_fsk, step, rate, amplitude, bursts, octets, _, _, dc, required, _ = sweep.stimulus(
            scenario, rng, modulation, (50e3, 200e3), (sweep.AMPLITUDE, sweep.AMPLITUDE), gap)
        super().__init__(name, channel, step, int(four_fsk), amplitude, seed)
        judged = bursts[-1]
        length = int(math.ceil((judged.end() + 4 / rate) * SAMPLE_RATE))
        snr_db = 10 * math.log10(amplitude ** 2 / (2 * NOISE_LSB ** 2))
        self.sweep_samples = simulate(bursts, length, amplitude, snr_db, int(rng.integers(1 << 62)), dc=dc)
        for burst in bursts:
            self.transmissions.append(Transmission(burst.start * 1e6, burst.tones, burst.offset, burst.ppm,
                                                   burst.phase))
        self.expected = [expected_header(channel, psdu, True, False) for psdu in required + [octets]]
        self.timed = len(self.transmissions) - 1
        self.timed_frame = len(self.expected) - 1

    def samples(self):
        return self.sweep_samples

# A noise-free input defined in samples. Burst k starts at sample s_k
# (s_0 an integer, each later one N P + g P after the one before, P =
# 524288 / STEP samples a symbol, N the earlier burst's symbols and g
# the gap in symbol periods) and its symbol j spans [s + jP, s + (j+1)P).
# At sample n, with u = (n - s) / P and J = floor(u), the phase is
# phi + 2 pi (nu u + sum over j < J of (t_j - 1.5) + (t_J - 1.5)(u - J)),
# and I and Q are A cos and A sin of it rounded half away from zero.
class ExactCase(Case):
    def __init__(self, name, channel, step, four_fsk, amplitude, thresh, first_sample):
        super().__init__(name, channel, step, four_fsk, amplitude, 0, thresh=thresh)
        self.period = 524288 / step
        self.next_sample = float(first_sample)
        self.bursts = []

    # A frame of the given PSDU octets (FCS included, CRC-16) after a gap
    def exact_frame(self, gap, offset, phase, psdu, timed=False):
        tones, octets = ppdu(bool(self.four_fsk), PREAMBLE, bytes(psdu[:-2]), crc16=True)
        if list(octets) != list(psdu):
            raise ValueError(f"{self.name}: PSDU {bytes(psdu).hex()} does not end in its CRC-16")
        self.exact_burst(gap, offset, phase, tones)
        self.expected.append(expected_header(self.channel, octets, True, False))
        if timed:
            self.timed = len(self.bursts) - 1
            self.timed_frame = len(self.expected) - 1

    # Symbols given as tone digits 0 to 3, without an SFD
    def exact_foreign(self, gap, offset, phase, digits):
        self.exact_burst(gap, offset, phase, [int(digit) for digit in digits])

    def exact_burst(self, gap, offset, phase, tones):
        if self.bursts:
            self.next_sample += gap * self.period
        self.bursts.append((self.next_sample, tones, offset, phase))
        self.next_sample += len(tones) * self.period

    def samples(self):
        length = int(math.ceil(self.next_sample + 8 * self.period))
        signal = np.zeros(length, dtype=np.complex128)
        for start, tones, offset, phase in self.bursts:
            n = np.arange(int(math.ceil(start)), int(math.ceil(start + len(tones) * self.period)))
            u = (n - start) / self.period
            index = np.floor(u).astype(np.int64)
            frequency = np.asarray(tones, dtype=np.float64) - 1.5
            cumulative = np.concatenate(([0.0], np.cumsum(frequency)))
            cycles = offset * u + cumulative[index] + frequency[index] * (u - index)
            signal[n] += self.amplitude * np.exp(1j * (phase + 2 * math.pi * cycles))
        rounded = [np.where(x >= 0, np.floor(x + 0.5), -np.floor(0.5 - x)) for x in (signal.real, signal.imag)]
        return np.stack(rounded, axis=-1).astype(np.int64)

    def preamble_sample(self):
        return self.bursts[self.timed][0]

    def symbol_samples(self):
        return self.period


# ==================================================================
# Cases
# ==================================================================

# Each seed is one at which the acquisition rules before the DC clear,
# the edge lanes and the SYNC exits of the specification lost the frame
# in the way that its case describes (runs/acquisition.rst).

# A 2-FSK frame at -0.5 cycle per symbol leaves a DC residue that the
# next frame, 7 to 12 symbol periods later, must survive.
def dc_residue():
    case = Case("dc_residue", 0, 65536, 0, 180.0, 22)
    end = case.frame(LEAD_US + case.rng.uniform(0, 30), -0.5, octets=29)
    gap = case.rng.uniform(7, 12) * case.symbol_us()
    case.frame(end + gap, case.rng.uniform(-0.3, 0.3), timed=True)
    return case


# A 2-FSK preamble 0.0019 cycle per symbol inside the lower span edge
def span_edge():
    case = Case("span_edge", 3, 49152, 0, 335.0, 198)
    case.frame(LEAD_US + case.rng.uniform(0, 40), -0.4981, ppm=-6.9, timed=True)
    case.bounded = True
    return case


# A 4-FSK transmission without an SFD, one symbol period before a frame
# at another offset
def foreign_sync():
    case = Case("foreign_sync", 5, 22491, 1, 180.0, 302)
    end = case.foreign(LEAD_US + case.rng.uniform(0, 30), 42, 0.059)
    case.frame(end + case.symbol_us(), -0.297, timed=True)
    return case


# Release 1.3's rules lost the frames of the cases below at their seeds.

# Two 2-FSK frames 100 samples apart, NRNSC coded then uncoded, over a
# front-end DC of -136 + 48j LSB with tones of 81 LSB
def frontend_dc():
    case = Case("frontend_dc", 1, 32768, 0, 81.0, 0, gain=244, thresh=1111, dc=complex(-136, 48))
    offset = case.rng.uniform(-0.42, 0.28)
    end = case.frame(5000 * SAMPLE_US, offset, octets=13, coded=True)
    case.frame(end + 100 * SAMPLE_US, offset, octets=8, timed=True)
    return case


# 78 random 2-FSK symbols at -0.019 cycle per symbol, without an SFD,
# and straight after them a frame at -0.021
def foreign_timing():
    case = Case("foreign_timing", 2, 32768, 0, 180.0, 15)
    end = case.foreign(LEAD_US, 78, -0.019)
    case.frame(end, -0.021, timed=True)
    return case


# A 4-FSK frame at +0.3209 cycle per symbol and -8.6 ppm, its preamble
# 442 samples after the release
def edge_4fsk():
    case = Case("edge_4fsk", 6, 58278, 1, 359.0, 0)
    case.frame(442 * SAMPLE_US, 0.3209, ppm=-8.6, timed=True)
    return case


# 104 random 4-FSK symbols at +0.104 cycle per symbol, without an SFD,
# one symbol period before a frame at -0.122
def foreign_offset():
    case = Case("foreign_offset", 7, 46885, 1, 180.0, 1167)
    end = case.foreign(LEAD_US, 104, 0.104)
    case.frame(end + case.symbol_us(), -0.122, timed=True)
    return case


# A 4-FSK frame 0.8 symbol periods after 117 foreign symbols, trial 1627
# of the model's 4-FSK foreign sweep with gaps of 0 to 4
def foreign_half():
    return SweepCase("foreign_half", 3, "foreign", 1627, "4-fsk", (0.0, 4.0))


# Release 1.4's rules lost the frames of the cases below at their seeds.

# Two 2-FSK frames at -0.4937 and -0.4998 cycle per symbol, 1.9 symbol
# periods apart, at 51.25 ksym/s and 160 LSB
def lower_pair():
    case = Case("lower_pair", 4, 16794, 0, 160.0, 2)
    end = case.frame(LEAD_US + case.rng.uniform(0, 30), -0.4937, octets=12)
    case.frame(end + 1.9 * case.symbol_us(), -0.4998, timed=True)
    return case


# A 14-octet 2-FSK frame at 100 ksym/s and 371 LSB at the pins, which
# GAIN 255 drives 2.9 times beyond the 10-bit range, over a front-end DC
# of -26 - 13j LSB
def gain_clip():
    case = Case("gain_clip", 0, 32768, 0, 371.0, 0, gain=255, thresh=1839, dc=complex(-26, -13))
    case.frame(5006 * SAMPLE_US, -0.2, ppm=-39.0, octets=14, timed=True)
    return case


# A 4-FSK frame 0.1 symbol period after 177 foreign symbols, trial 21320
# of the model's foreign sweep with gaps of 0 to 4, which the timing trim
# receives
def foreign_trim():
    return SweepCase("foreign_trim", 5, "foreign", 21320, "both", (0.0, 4.0))


# The rules receive the case below only with the downward half-cycle
# step.

# A 4-FSK frame at -0.4021 cycle per symbol 0.7 symbol period after 105
# foreign symbols at +0.266, seed 1720. The round on the foreign symbols'
# end takes bin +2, and without the step the bin steps leave the channel
# 3 bins above the frame at its SFD.
def foreign_down():
    case = Case("foreign_down", 3, 61435, 1, 205.0, 1720)
    end = case.foreign(2951 * SAMPLE_US, 105, 0.266)
    case.frame(end + 0.7 * case.symbol_us(), -0.4021, ppm=-7.6, timed=True)
    return case


# Release 1.5's rules lost the frames of the noise-free inputs below, at
# OFFSET_BINS 4.

# Two 2-FSK frames at -0.4902 and -0.4850 cycle per symbol with no gap,
# 51.2 ksym/s. A round on the second preamble ranks a window that holds
# about one eighth of a '1' and five of a '0' first, at -2, and SYNC ends
# late in the preamble.
def lower_gap_a():
    case = ExactCase("lower_gap_a", 2, 16772, 0, 207.0, 909, 1448)
    case.exact_frame(0, -0.4902, 5.229, [0xF9, 0x0E, 0x19, 0x62, 0xCE, 0x9C])
    case.exact_frame(0, -0.4850, 3.836, [0xAD, 0xE2, 0x9B, 0xDB], timed=True)
    return case


# The same events at 52.1 ksym/s, after a 17-octet frame
def lower_gap_b():
    case = ExactCase("lower_gap_b", 6, 17083, 0, 174.0, 750, 608)
    case.exact_frame(0, -0.4829, 5.327, [0x54, 0x14, 0xC0, 0xBC, 0x90, 0xD2, 0x57, 0x8E, 0x3D, 0x18, 0x87,
                                         0xC3, 0xB0, 0xD2, 0x19, 0x8C, 0xCB])
    case.exact_frame(0, -0.4832, 4.078, [0xDE, 0xBC, 0xCC, 0xBA], timed=True)
    return case


# 51 foreign 4-FSK symbols, then a frame 2 symbol periods later. The
# round that ends on the preamble has its first window and its best
# symbol on the foreign symbols.
def foreign_round_c():
    case = ExactCase("foreign_round_c", 1, 44986, 1, 108.0, 354, 466)
    case.exact_foreign(0, 0.0962, 1.672, "130310220133032331123200210311022213210101231322212")
    case.exact_frame(2, 0.0788, 1.973, [0x0B, 0x53, 0xB6, 0x84], timed=True)
    return case


# 49 foreign 4-FSK symbols, then a frame 1 symbol period later
def foreign_round_d():
    case = ExactCase("foreign_round_d", 7, 48881, 1, 175.0, 527, 542)
    case.exact_foreign(0, 0.1622, 0.745, "0013313030200320112302130220300200132303112002031")
    case.exact_frame(1, 0.2465, 2.255, [0x58, 0xF1, 0x31, 0xFB], timed=True)
    return case


# 98 foreign 2-FSK symbols at -0.0705 cycle per symbol, whose bits hold
# 0x55, then a frame at -0.3780 one symbol period later, at 150 ksym/s
def foreign_match_e():
    case = ExactCase("foreign_match_e", 4, 49152, 0, 223.0, 1338, 734)
    case.exact_foreign(0, -0.0705, 2.003, "2122211122121221211112112212222211111111211211222112111121222112212221121222221"
                                          "1222212121211112112")
    case.exact_frame(1, -0.3780, 1.168, [0x3B, 0xA8, 0x48, 0x7B], timed=True)
    return case


# Release 1.6's rules acquire the frames below at the model's time only
# with the rule named. The bench compares the acquisition with the
# model's.

# A frame after foreign symbols, trial 33 of the foreign sweep with gaps
# of 0 to 4. Without the gap rule the round on the foreign symbols' end
# is taken at 0.7 symbol period, with it the next round at 7.2.
def foreign_gap():
    return SweepCase("foreign_gap", 2, "foreign", 33, "both", (0.0, 4.0))


# A 4-FSK frame after foreign symbols, trial 119 of the 4-FSK foreign
# sweep with gaps of 0 to 4, on channel 3. The round at -0.7 symbol
# period is taken half a cycle high and the downward half-cycle step
# mends it; without that step SYNC ends and the frame is acquired again
# at 9.5.
def foreign_half_down():
    return SweepCase("foreign_half_down", 3, "foreign", 119, "4-fsk", (0.0, 4.0))


CASES = {
    "dc_residue":     dc_residue,
    "span_edge":      span_edge,
    "foreign_sync":   foreign_sync,
    "frontend_dc":    frontend_dc,
    "foreign_timing": foreign_timing,
    "edge_4fsk":      edge_4fsk,
    "foreign_offset": foreign_offset,
    "foreign_half":   foreign_half,
    "lower_pair":     lower_pair,
    "gain_clip":      gain_clip,
    "foreign_trim":   foreign_trim,
    "foreign_down":   foreign_down,
    "lower_gap_a":     lower_gap_a,
    "lower_gap_b":     lower_gap_b,
    "foreign_round_c": foreign_round_c,
    "foreign_round_d": foreign_round_d,
    "foreign_match_e": foreign_match_e,
    "foreign_gap":       foreign_gap,
    "foreign_half_down": foreign_half_down,
}

# ==================================================================
# Files
# ==================================================================


WRITTEN_BY = "# Written by tests/unit/acquisition/acquisition_cases.py"


def write_case(case, samples, folder, bins, acquired):
    lines = [WRITTEN_BY, "# gap tag i q"]
    lines += [f"{FE_GAP} {case.channel} {i} {q}" for i, q in samples]
    (folder / f"{case.name}.fe").write_text("\n".join(lines) + "\n")

    config = case.step | (case.four_fsk << 17)
    lines = [
        WRITTEN_BY,
        "# op args",
        f"W {0x10 + 4 * case.channel:02x} {config:08x}",
        f"W {0x11 + 4 * case.channel:02x} {(case.threshold() << 16) | case.gain:08x}",
        f"W 01 {CONTROL_HELD & ~(0x100 << case.channel):08x}",
        f"CHANNEL {case.channel}",
        f"PREAMBLE {case.preamble_sample():.3f}",
        f"SYMBOL {case.symbol_samples():.5f}",
        f"FRAME {case.timed_frame}",
    ]
    if case.bounded:
        lines.append(f"BOUND {BOUND_WINDOWS if bins < 8 else BOUND_SINGLE:.1f}")
    if acquired is not None:
        lines.append(f"ACQUIRED {acquired:.2f}")
    (folder / f"{case.name}.cfg").write_text("\n".join(lines) + "\n")

    lines = [WRITTEN_BY, "# one frame a line: 3-octet header, PSDU with FCS"]
    lines += [" ".join(f"{octet:02x}" for octet in frame) for frame in case.expected]
    (folder / f"{case.name}.exp").write_text("\n".join(lines) + "\n")

# ==================================================================
# Model
# ==================================================================


# Frames and acquisitions of the model, times in symbol periods from the
# timed frame's preamble
def model_run(case, samples, bins):
    settings = Settings(case.step, case.four_fsk, 0)
    channel, frames = run_channel(samples, settings, case.threshold(), bins, gain=case.gain, trace=True)
    frames = [[(frame[0] & 0xF8) | case.channel] + frame[1:] for frame in frames]
    start = case.preamble_sample()
    period = case.symbol_samples()
    events = []
    for record in channel.trace:
        at = (record["sample"] - start) / period
        if record["command"] == ACQUIRE:
            events.append(f"acquire {at:.1f}")
        elif record["sfd"]:
            events.append(f"SFD {at:.1f}")
        elif record["state"] == STATE_SYNC and record["command"] == SEARCH:
            events.append(f"search {at:.1f}")
    delivered = [frame for frame in case.expected if frame in frames]

    # The search's acquisition behind the timed frame's SFD, which ends
    # 48 symbol periods after its preamble starts
    acquired = None
    sfds = [k for k, record in enumerate(channel.trace) if record["sfd"]]
    if sfds:
        nearest = min(sfds, key=lambda k: abs((channel.trace[k]["sample"] - start) / period - 48))
        taken = [record for record in channel.trace[:nearest]
                 if record["command"] == ACQUIRE and record["state"] == STATE_SEARCH]
        if taken:
            acquired = (taken[-1]["sample"] - start) / period
    return frames == case.expected, len(delivered), events, acquired


def main():
    parser = argparse.ArgumentParser(description="Writes the acquisition cases.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--model", action="store_true", help="also run the reference model")
    parser.add_argument("--bins", type=int, default=None)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    bins = arguments.bins or package_offset_bins()
    arguments.out.mkdir(parents=True, exist_ok=True)

    for name in arguments.names or CASES:
        case = CASES[name]()
        samples = case.samples()
        good, delivered, events, acquired = model_run(case, samples, bins)
        write_case(case, samples, arguments.out, bins, acquired)
        if arguments.model:
            verdict = "delivers" if good else "loses"
            print(f"{name}: model {verdict} ({delivered} of {len(case.expected)} frames); " + ", ".join(events))
    return 0


if __name__ == "__main__":
    sys.exit(main())
