# ------------------------------------------------------------------
# cases.py    Writes the test cases under tests/cases
# ------------------------------------------------------------------

import pathlib
import sys

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
    __package__ = "model"

import numpy as np

from model.channel import Burst, channel_samples, noise_sigma, quantize
from model.chip import effective_burst
from model.files import BURST_CYCLES, CHANNELS, format_frame, header, write_cfg, write_exp, write_fe
from model.directed import close_metric_frame, equal_magnitude_frame
from model.tables import (SAMPLE_RATE, STATE_PHR, STATE_PSDU, STATE_SYNC, data_shift,
                          package_offset_bins, step_word)
from model.transmitter import expected_header, ppdu

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "build" / "cases"
AMPLITUDE = 180.0
SNR_DB = 20.0
CYCLES_PER_US = SAMPLE_RATE * BURST_CYCLES / 1e6


def cycles(us):
    return int(round(us * CYCLES_PER_US))


def threshold(rate, amplitude=AMPLITUDE):
    # About 30% of the correlation of a clean symbol, well above noise.
    step = step_word(rate)
    eighth = amplitude * (65536 / step) / (1 << data_shift(step))
    eighth = min(eighth, 511)
    return int(0.3 * 8 * 15 * eighth / 8)


class Frame:
    def __init__(self, length, crc16=True, whitened=False, coded=False, rsc=False,
                 preamble=4, switch=None, survives=True, truncate=None, announce=None, snr=None):
        self.length = length
        self.crc16 = crc16
        self.whitened = whitened
        self.coded = coded
        self.rsc = rsc
        self.preamble = preamble
        self.switch = switch
        self.survives = survives
        self.truncate = truncate
        self.announce = announce
        self.snr = snr


# Random symbols of the transmission's modulation, sent with no SHR
class Foreign:
    def __init__(self, symbols):
        self.symbols = symbols


class Transmission:
    # Frames sent back to back from start (us) at one rate and modulation,
    # at the plan's offset unless given one of its own
    def __init__(self, start, rate, four_fsk, frames, offset=None):
        self.start = start
        self.rate = rate
        self.four_fsk = four_fsk
        self.frames = frames
        self.offset = offset


class ChannelPlan:
    # A front-end DC (complex, input LSB) replaces the small random one,
    # and a tone amplitude and SNR their defaults
    def __init__(self, rate=200e3, four_fsk=True, rsc=False, offset=0.0, ppm=0.0,
                 transmissions=(), thresh=None, dc=None, amplitude=None, snr=None):
        self.rate = rate
        self.four_fsk = four_fsk
        self.rsc = rsc
        self.offset = offset
        self.ppm = ppm
        self.transmissions = list(transmissions)
        self.thresh = thresh
        self.dc = dc
        self.amplitude = amplitude
        self.snr = snr


class DirectedPlan:
    # Input designed symbol by symbol at the derotator output
    def __init__(self, design, rate=200e3, four_fsk=True, rsc=False, thresh=0):
        self.design = design
        self.rate = rate
        self.four_fsk = four_fsk
        self.rsc = rsc
        self.thresh = thresh
        self.transmissions = []


class Case:
    def __init__(self, name, seed, duration, plans, mode_table=(), events=(), after=(),
                 host="1", drain=300, exact=False):
        self.name = name
        self.seed = seed
        self.duration = duration
        self.plans = plans
        self.mode_table = list(mode_table)
        self.exact = exact
        self.events = list(events)
        self.after = list(after)
        self.host = host
        self.drain = drain

# ==================================================================
# Stimulus
# ==================================================================


def random_octets(rng, count):
    return bytes(int(value) for value in rng.integers(0, 256, max(count, 0)))


def foreign_tones(rng, symbols, four_fsk):
    if four_fsk:
        return [int(tone) for tone in rng.integers(0, 4, symbols)]
    return [int(tone) + 1 for tone in rng.integers(0, 2, symbols)]


def symbols_before_psdu(frame, four_fsk):
    phr = 16 if frame.coded else 8 if four_fsk else 16
    return 8 * frame.preamble + 16 + phr


def build(case):
    rng = np.random.default_rng(case.seed)
    bursts_total = int(round(case.duration * 1e-6 * SAMPLE_RATE))
    samples = np.zeros((bursts_total, CHANNELS, 2), dtype=np.int64)
    expected = []
    for c in range(CHANNELS):
        plan = case.plans.get(c, ChannelPlan())
        if isinstance(plan, DirectedPlan):
            samples[:, c, :], frames = plan.design(package_offset_bins(), bursts_total, step_word(plan.rate))
            for frame in frames:
                expected.append((0.0, c, [(frame[0] & 0xF8) | c] + list(frame[1:]), True))
            continue
        bursts = []
        noisy = []
        for transmission in plan.transmissions:
            tones = []
            rate = transmission.rate * (1 + plan.ppm * 1e-6)
            for frame in transmission.frames:
                if isinstance(frame, Foreign):
                    tones += foreign_tones(rng, frame.symbols, transmission.four_fsk)
                    continue
                payload = random_octets(rng, frame.length - (2 if frame.crc16 else 4))
                frame_tones, octets = ppdu(transmission.four_fsk, frame.preamble, payload,
                                           crc16=frame.crc16, whitened=frame.whitened,
                                           coded=frame.coded, rsc=frame.rsc, switch=frame.switch)
                if frame.announce is not None:
                    frame_tones, _ = ppdu(transmission.four_fsk, frame.preamble,
                                          random_octets(rng, frame.announce - 2),
                                          crc16=True, coded=frame.coded, rsc=frame.rsc)
                if frame.truncate is not None:
                    frame_tones = frame_tones[:frame.truncate]
                if frame.snr is not None:
                    first = transmission.start * 1e-6 + (len(tones) + symbols_before_psdu(frame, transmission.four_fsk)) / rate
                    last = transmission.start * 1e-6 + (len(tones) + len(frame_tones)) / rate
                    noisy.append((int(first * SAMPLE_RATE), int(last * SAMPLE_RATE), frame.snr))
                tones += frame_tones
                if octets is not None and frame.survives and frame.announce is None:
                    sent = expected_header(c, octets, frame.crc16, frame.whitened)
                    expected.append((transmission.start, c, sent, frame.snr is None))
            offset = plan.offset if transmission.offset is None else transmission.offset
            bursts.append(Burst(transmission.start * 1e-6, tones, transmission.rate,
                                offset=offset, ppm=plan.ppm, phase=rng.uniform(0, 2 * np.pi)))
        dc = complex(rng.uniform(-6, 6), rng.uniform(-6, 6))
        if plan.dc is not None:
            dc = plan.dc
        if noisy:
            samples[:, c, :] = noisy_samples(bursts_total, bursts, noisy, dc, rng)
        else:
            amplitude = AMPLITUDE if plan.amplitude is None else plan.amplitude
            snr = SNR_DB if plan.snr is None else plan.snr
            samples[:, c, :] = channel_samples(bursts_total, bursts, amplitude, snr, dc, rng)
        for burst in bursts:
            assert burst.end() * 1e6 < case.duration, (case.name, c, burst.end() * 1e6)
    expected.sort(key=lambda item: (item[0], item[1]))
    return samples, [(frame, clean) for _, _, frame, clean in expected]


# Extra noise over the PSDU of a frame, so that the SHR and PHR still
# come through at SNR_DB.
def noisy_samples(length, bursts, noisy, dc, rng):
    signal = np.zeros(length, dtype=np.complex128)
    for burst in bursts:
        burst.add(signal, AMPLITUDE)
    sigma = noise_sigma(AMPLITUDE, SNR_DB)
    signal += sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    for first, last, snr in noisy:
        extra = np.sqrt(noise_sigma(AMPLITUDE, snr) ** 2 - sigma ** 2)
        count = last - first
        signal[first:last] += extra * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    signal += dc
    return quantize(signal)


def configuration(case):
    actions = []
    for entry, (rate, four_fsk) in enumerate(case.mode_table):
        actions.append(f"0 W {0x08 + entry:02x} {step_word(rate) | (int(four_fsk) << 17):08x}")
    for c in range(CHANNELS):
        plan = case.plans.get(c, ChannelPlan())
        word = step_word(plan.rate) | (int(plan.four_fsk) << 17) | (int(plan.rsc) << 18)
        thresh = plan.thresh if plan.thresh is not None else threshold(plan.rate)
        actions.append(f"0 W {0x10 + 4 * c:02x} {word:08x}")
        actions.append(f"0 W {0x11 + 4 * c:02x} {(thresh << 16) | 64:08x}")
    actions.append(f"0 HOST {case.host}")
    actions.append("0 W 01 00000000")
    for at_us, text in sorted(case.events, key=lambda item: item[0]):
        actions.append(f"{cycles(at_us)} {text}")
    actions.append(f"{cycles(case.duration)} END {case.drain}")
    for address, data, mask in case.after:
        actions.append(f"after R {address:02x} {data:08x} {mask:08x}")
    return actions

# ==================================================================
# Cases
# ==================================================================


def status_check(channel, state, dropped=0, errors=0, switched=0):
    return (0x12 + 4 * channel, dropped | (errors << 16) | (state << 24) | (switched << 27), 0x0FFFFFFF)


def workload():
    rng = np.random.default_rng(101)
    plans = {}
    start = 60.0
    for c in range(CHANNELS):
        offset = float(rng.uniform(-0.35, 0.35))
        ppm = float(rng.uniform(-40, 40))
        if c < 4:
            frames = [Frame(16 + 2 * c, crc16=c % 2 == 0, whitened=c in (1, 2), preamble=8),
                      Frame(18 + c, crc16=c % 2 == 1, whitened=c in (2, 3), preamble=8)]
        else:
            rsc = c >= 6
            frames = [Frame(16 + 2 * (c - 4), crc16=c % 2 == 0, whitened=c in (5, 6),
                            coded=True, rsc=rsc, preamble=8)]
        plans[c] = ChannelPlan(rsc=c >= 6, offset=offset, ppm=ppm,
                               transmissions=[Transmission(start, 200e3, True, frames)])
    after = [status_check(c, 1) for c in range(CHANNELS)]
    return Case("workload", 1, 1820.0, plans, after=after, host="R")


def fsk2():
    rates = [100e3, 72e3, 150e3, 137.5e3, 150e3, 137.5e3, 150e3, 137.5e3]
    setups = [
        dict(length=6, crc16=True),
        dict(length=3, crc16=True),
        dict(length=12, crc16=True, whitened=True),
        dict(length=10, crc16=False),
        dict(length=4, crc16=True, coded=True),
        dict(length=4, crc16=True, coded=True, rsc=True),
        dict(length=5, crc16=True, whitened=True, coded=True, rsc=True, preamble=5),
        dict(length=4, crc16=True, coded=True),
    ]
    offsets = [0.3, -0.25, 0.12, -0.33, 0.2, -0.1, 0.34, -0.2]
    ppms = [25, -30, 40, -12, 5, 33, -40, 18]
    plans = {}
    for c in range(CHANNELS):
        setup = dict(setups[c])
        setup.setdefault("preamble", 4)
        rsc = setup.get("rsc", False)
        start = 30.0 + 5.3 * c
        plans[c] = ChannelPlan(rate=rates[c], four_fsk=False, rsc=rsc, offset=offsets[c], ppm=ppms[c],
                               transmissions=[Transmission(start, rates[c], False, [Frame(**setup)])])
    after = [status_check(c, 1) for c in range(CHANNELS)]
    return Case("fsk2", 2, 1320.0, plans, after=after)


def modeswitch():
    table = [(200e3, True), (200e3, True), (150e3, False), (50e3, False)]
    plans = {}
    plans[0] = ChannelPlan(rate=150e3, four_fsk=False, rsc=False, offset=0.15, ppm=12, transmissions=[
        Transmission(30.0, 150e3, False, [Frame(0, switch=(1, True))]),
        Transmission(470.0, 200e3, True, [Frame(8, crc16=False, coded=True, rsc=True)]),
        Transmission(1170.0, 150e3, False, [Frame(4, crc16=True, whitened=True)]),
    ])
    plans[1] = ChannelPlan(rate=200e3, four_fsk=False, rsc=False, offset=-0.2, ppm=-20, transmissions=[
        Transmission(25.0, 200e3, False, [Frame(0, switch=(1, False))]),
        Transmission(1720.0, 200e3, False, [Frame(4, crc16=False)]),
    ])
    # Outcomes one cycle apart. The coded frames of channels 2 to 4 start
    # together, so the three are ready for the decoder in one sample
    # period and take turns of 106 cycles in channel order. Channel 4's
    # PHR then comes out 322 cycles after channel 2's symbol event, in the
    # cycle where channel 6, four sample periods and four slots after
    # channel 2, passes its last two PHR bits. The decoder waits for them,
    # and the outcome queue takes channel 4's outcome in the cycle that it
    # hands on channel 6's. The model has no cycles: a change of the turn
    # or of the slot timing moves the two apart without failing the run.
    for c, offset in zip((2, 3, 4), (0.18, -0.24, 0.07)):
        plans[c] = ChannelPlan(offset=offset, ppm=10 * c, transmissions=[
            Transmission(730.0, 200e3, True, [Frame(3, crc16=c != 3, coded=True)])])
    plans[6] = ChannelPlan(offset=-0.13, ppm=-15, transmissions=[
        Transmission(892.5, 200e3, True, [Frame(4, crc16=True, whitened=True)])])
    events = [(1000.0, "R 16 08000000 08000000")]
    after = [status_check(c, 1) for c in range(CHANNELS)]
    return Case("modeswitch", 3, 2240.0, plans, mode_table=table, events=events, after=after)


def backpressure():
    plans = {}
    plans[0] = ChannelPlan(offset=0.1, ppm=15, transmissions=[
        Transmission(40.0, 200e3, True, [
            Frame(8, crc16=False),
            Frame(0, announce=2044, truncate=32 + 16 + 8 + 8),
        ]),
    ])
    plans[1] = ChannelPlan(offset=-0.22, ppm=-25, transmissions=[
        Transmission(55.0, 200e3, True, [Frame(8, crc16=k % 2 == 0, whitened=k == 2, survives=k < 4)
                                         for k in range(5)]),
    ])
    events = [(2290.0, "HOST 1")]
    after = [status_check(0, 4, dropped=1), status_check(1, 1, dropped=1)]
    return Case("backpressure", 4, 2310.0, plans, host="0", events=events, after=after, drain=400)


def search():
    offsets = [-0.48, -0.33, -0.19, -0.04, 0.09, 0.21, 0.3, 0.37]
    plans = {}
    for c in range(CHANNELS):
        coded = c in (3, 6)
        frame = Frame(8 + c, crc16=c % 3 != 0, whitened=c in (2, 5), coded=coded, rsc=c == 6)
        start = 200.0 + 0.61 * c + 1.3 * (c % 4)
        plans[c] = ChannelPlan(rsc=c == 6, offset=offsets[c], ppm=(-1) ** c * 10.0 * c,
                               transmissions=[Transmission(start, 200e3, True, [frame])])
    after = [status_check(c, 1) for c in range(CHANNELS)]
    return Case("search", 5, 1170.0, plans, after=after)


# Channel 0 ends with a PHR for 2,000 octets (500 words). It must be
# taken once the 132-octet frame (33 words) has been read, and the
# channel reset then ends it without a drop. Channels 4 and 5 carry
# designed frames that are received only if equal magnitudes and close
# path metrics are resolved as specified.
def drift():
    plans = {
        0: ChannelPlan(offset=0.18, ppm=1000.0, transmissions=[
            Transmission(40.0, 200e3, True, [Frame(132, crc16=False),
                                             Frame(0, announce=2000, truncate=32 + 16 + 8 + 8)])]),
        1: ChannelPlan(offset=-0.27, ppm=-1000.0,
                       transmissions=[Transmission(53.0, 200e3, True, [Frame(80, crc16=True)])]),
        2: ChannelPlan(offset=0.05, ppm=500.0,
                       transmissions=[Transmission(61.0, 200e3, True, [Frame(80, crc16=False, whitened=True)])]),
        3: ChannelPlan(offset=-0.12, ppm=-500.0,
                       transmissions=[Transmission(44.0, 200e3, True, [Frame(80, crc16=True)])]),
        4: DirectedPlan(equal_magnitude_frame),
        5: DirectedPlan(close_metric_frame, four_fsk=False),
    }
    events = [
        (3290.0, "R 12 04000000 0700FFFF"),
        (3300.0, "W 01 00000100"),
        (3320.0, "W 01 00000000"),
    ]
    after = [status_check(c, 1) for c in range(4)]
    return Case("drift", 6, 3340.0, plans, events=events, after=after)


# The PSDU of most frames is sent at an SNR low enough for octet errors,
# so the expected frames are the model's own output and any difference
# in the datapath reaches the host.
def noisy():
    setups = [
        (200e3, True, False, -1.0, [Frame(20, crc16=True), Frame(12, crc16=False, whitened=True)]),
        (200e3, True, False, -5.0, [Frame(10, crc16=True, coded=True), Frame(4, crc16=False, coded=True, whitened=True)]),
        (200e3, True, True, -5.0, [Frame(10, crc16=True, coded=True, rsc=True), Frame(5, crc16=True, coded=True, rsc=True, whitened=True)]),
        (150e3, False, False, -4.0, [Frame(9, crc16=False, whitened=True)]),
        (200e3, True, False, -2.0, [Frame(24, crc16=False), Frame(12, crc16=True)]),
        (200e3, True, True, -6.0, [Frame(9, crc16=True, coded=True, rsc=True), Frame(4, crc16=False, coded=True, rsc=True)]),
        (200e3, True, False, -6.0, [Frame(9, crc16=True, coded=True), Frame(6, crc16=False, coded=True, whitened=True)]),
        (137.5e3, False, True, -5.0, [Frame(3, crc16=True, coded=True, rsc=True)]),
    ]
    clean = {(0, 1), (2, 1), (5, 1)}
    rng = np.random.default_rng(109)
    plans = {}
    for c, (rate, four_fsk, rsc, snr, frames) in enumerate(setups):
        for k, frame in enumerate(frames):
            frame.snr = None if (c, k) in clean else snr
        plans[c] = ChannelPlan(rate=rate, four_fsk=four_fsk, rsc=rsc, offset=float(rng.uniform(-0.3, 0.3)),
                               ppm=float(rng.uniform(-40, 40)),
                               transmissions=[Transmission(40.0 + 6.3 * c, rate, four_fsk, frames)])
    after = [status_check(c, 1) for c in range(CHANNELS)]
    return Case("noisy", 9, 1400.0, plans, after=after, exact=True)


def resets():
    # Channel 1's third frame announces 2,044 octets (511 words) while its
    # first frame waits unread, so the PHR finds no room and is counted.
    # The back-end reset then ends the frame in PSDU without a second count.
    def frame(k, c, survives=True):
        if (k, c) == (2, 1):
            return Frame(0, announce=2044, truncate=32 + 16 + 8 + 16)
        return Frame(6, crc16=(k + c) % 2 == 0, whitened=k == 3, survives=survives)
    offsets = [0.2, -0.15, 0.3, -0.3]
    ppms = [20, -35, 10, -5]
    plans = {c: ChannelPlan(offset=offsets[c], ppm=ppms[c]) for c in range(1, 4)}
    for c in range(1, 4):
        starts = [30.0 + 1.7 * c, 460.0 + 1.7 * c, 960.0 + 5.0 * c if c < 3 else 875.1, 1400.0 + 1.7 * c]
        for k, start in enumerate(starts):
            survives = True
            if k == 0 and c == 2:
                survives = False
            if k == 1:
                survives = False
            if k == 2 and c < 3:
                survives = False
            plans[c].transmissions.append(Transmission(start, 200e3, True, [frame(k, c, survives)]))

    # Long back-end reset: coded frames cut before and after the PHR is
    # decoded, an SFD found in the reset (channel 6, at 100 ksym/s), and
    # an SFD just after it
    plans[4] = ChannelPlan(offset=0.12, ppm=15, transmissions=[
        Transmission(1015.0, 200e3, True, [Frame(3, crc16=True, coded=True, survives=False)]),
        Transmission(1470.0, 200e3, True, [Frame(3, crc16=False, coded=True)]),
    ])
    plans[5] = ChannelPlan(rsc=True, offset=-0.21, ppm=-25, transmissions=[
        Transmission(815.0, 200e3, True, [Frame(6, crc16=True, coded=True, rsc=True, survives=False)]),
        Transmission(1450.0, 200e3, True, [Frame(5, crc16=True, whitened=True, coded=True, rsc=True)]),
    ])
    plans[6] = ChannelPlan(rate=100e3, four_fsk=False, offset=0.27, ppm=30, transmissions=[
        Transmission(850.0, 100e3, False, [Frame(6, crc16=True, survives=False, truncate=32 + 16 + 8)]),
    ])
    plans[7] = ChannelPlan(rate=200e3, four_fsk=False, offset=-0.06, ppm=-10, transmissions=[
        Transmission(1130.0, 200e3, False, [Frame(4, crc16=True)]),
        Transmission(1700.0, 200e3, False, [Frame(5, crc16=False, whitened=True)]),
    ])

    # Two short back-end resets, each two writes in a row. The first
    # comes over frames in PSDU at 50 ksym/s (channel 0) and 200 ksym/s
    # (2), and in PHR at 100 ksym/s (6) and 200 ksym/s (4, coded). It
    # falls between two symbols of channels 0 and 6, whose frames must
    # still end at their next symbol. The second also falls before
    # channel 0's next symbol, which still counts its frame once.
    # Channel 1's three-word frame waits on the host bus with host_ready
    # low and is lost uncounted. Channel 3's SFD ends in the first symbol
    # after the second reset, and its frame is the next one sent.
    pulse = 2278.5
    cut = Frame(9, crc16=False, survives=False)
    plans[0] = ChannelPlan(rate=50e3, offset=0.2, ppm=20, transmissions=[
        Transmission(1140.0, 50e3, True, [Frame(6, crc16=True, survives=False, truncate=32 + 16 + 8 + 4)]),
    ])
    plans[1].transmissions.append(Transmission(1804.0, 200e3, True, [cut]))
    plans[2].transmissions.append(Transmission(1960.2, 200e3, True, [Frame(6, crc16=True, survives=False)]))
    plans[3].transmissions.append(Transmission(2060.7, 200e3, True, [Frame(6, crc16=False)]))
    plans[4].transmissions.append(Transmission(2005.0, 200e3, True, [
        Frame(3, crc16=True, coded=True, survives=False, truncate=32 + 16 + 20)]))
    plans[6].transmissions.append(Transmission(1740.4, 100e3, False, [
        Frame(6, crc16=True, survives=False, truncate=32 + 16 + 16 + 2)]))

    offer = 1 | (int(cut.crc16) << 3) | 0x10 | (int(cut.whitened) << 5)
    events = [
        (200.0, "W 01 00000400"),
        (330.0, "W 01 00000000"),
        # Host held off from before the first frames commit until the
        # third frames' PHRs are answered, and read before the reset
        (400.0, "HOST 0"),
        (500.0, "W 01 00000001"),
        (700.0, "W 01 00000000"),
        (1262.0, "HOST 1"),
        # Long back-end reset. The frames' symbols end 0.875 or 1.5 us
        # after each write and 0.625 or 1.25 us after the model takes it,
        # outside the window of EDGE_EARLY_US and EDGE_LATE_US.
        (1303.5, "W 01 00000004"),
        (1363.5, "W 01 00000000"),
        (1700.0, "W 01 00000002"),
        (1850.0, "W 01 00000000"),
        # Short back-end resets, 4.9 us high and 4.9 us apart. Symbols
        # end 0.875 or 1.5 us after the first write and 0.625 or 1.25 us
        # after the model takes it, channel 6's 0.625 us after the model
        # takes the second write, and channel 0's and channel 3's SFD
        # 0.625 and 1.25 us after it takes the fourth.
        (2235.0, "HOST 0"),
        (pulse - 1.0, f"OFFER {offer:02x}"),
        (pulse, "W 01 00000004"),
        (pulse + 4.9, "W 01 00000000"),
        (pulse + 9.8, "W 01 00000004"),
        (pulse + 14.7, "W 01 00000000"),
        (pulse + 30.0, "HOST 1"),
    ]
    # Frames ended or refused by the two back-end resets
    dropped = [1, 1, 2, 0, 2, 1, 2, 0]
    after = [status_check(c, 1, dropped=dropped[c]) for c in range(CHANNELS)]
    return Case("resets", 8, 2480.0, plans, events=events, after=after)


# Frames at both ends of the search span in each modulation, a frame
# after an edge frame, frames straight after foreign transmissions and a
# 2-FSK channel with a front-end DC of 0.44 of the tone amplitude.
# Channels 0 and 1 hold 2-FSK edge frames that depend on the edge lanes,
# each way: at seed 29 channel 0's frame at the lower edge, sent at 335
# LSB with 2 LSB of noise, is lost without the move from +3 to -4, and
# channel 1's at the upper edge without the move from -4 to +3.
def acquisition():
    edges = [
        (150e3,   False, -0.4981,  -6.9, 97.72, 335.0),
        (137.5e3, False,  0.3731, -22.0, 43.7,  None),
        (200e3,   True,  -0.4979,   9.0, 47.4,  None),
        (200e3,   True,   0.3727, -31.0, 51.1,  None),
    ]
    plans = {}
    for c, (rate, four_fsk, offset, ppm, start, amplitude) in enumerate(edges):
        frame = Frame(4 + c, crc16=c % 2 == 0, whitened=c == 1)
        plans[c] = ChannelPlan(rate=rate, four_fsk=four_fsk, offset=offset, ppm=ppm,
                               transmissions=[Transmission(start, rate, four_fsk, [frame])])
        if amplitude is not None:
            plans[c].amplitude = amplitude
            plans[c].snr = 10 * np.log10(amplitude ** 2 / (2 * 2.0 ** 2))
            plans[c].thresh = threshold(rate, amplitude)

    # Edge frame, then a frame 9 symbol periods after it
    first = Transmission(46.0, 200e3, False, [Frame(6, crc16=True)])
    second = Transmission(air_end(first, 12.0) + 9 * 5.0, 200e3, False, [Frame(4, crc16=False)], offset=0.21)
    plans[4] = ChannelPlan(four_fsk=False, offset=-0.4996, ppm=12.0, transmissions=[first, second])

    # Foreign symbols, then a frame one symbol period or none after them
    foreign = Transmission(50.0, 150e3, True, [Foreign(60)], offset=0.104)
    frame = Transmission(air_end(foreign, -14.0) + 1e6 / 150e3, 150e3, True, [Frame(5, crc16=True)])
    plans[5] = ChannelPlan(rate=150e3, offset=-0.122, ppm=-14.0, transmissions=[foreign, frame])
    foreign = Transmission(44.0, 200e3, False, [Foreign(78)], offset=-0.019)
    frame = Transmission(air_end(foreign, 6.0), 200e3, False, [Frame(4, crc16=True, whitened=True)])
    plans[6] = ChannelPlan(four_fsk=False, offset=-0.021, ppm=6.0, transmissions=[foreign, frame])

    # Front-end DC from the release on
    plans[7] = ChannelPlan(four_fsk=False, offset=0.16, ppm=-9.0, dc=complex(-70.0, 38.0),
                           transmissions=[Transmission(600.0, 200e3, False, [Frame(4, crc16=True)])])
    after = [status_check(c, 1) for c in range(CHANNELS)]
    return Case("acquisition", 29, 1240.0, plans, after=after)


ALL = [workload, fsk2, modeswitch, backpressure, search, drift, noisy, resets, acquisition]

# ==================================================================
# Writer
# ==================================================================


def write_case(case, directory=CASES):
    directory.mkdir(parents=True, exist_ok=True)
    samples, expected = build(case)
    write_fe(directory / f"{case.name}.fe", samples)
    write_cfg(directory / f"{case.name}.cfg", configuration(case))
    if not case.exact:
        write_exp(directory / f"{case.name}.exp", [frame for frame, _ in expected])
        return [frame for frame, _ in expected], ""
    return write_model_exp(case, directory, expected)


# The expected frames of an exact case are what the model delivers,
# errors and bad FCS flags included. Frames sent clean must still come
# through unchanged.
def write_model_exp(case, directory, expected):
    from model.check import run_case
    from model.tables import package_offset_bins
    chip = run_case(directory, case.name, package_offset_bins())
    frames = [list(frame) for frame in chip.frames()]
    lines = header("Expected host frames")
    lines.append("# These are the model's own output for this stimulus, not the data")
    lines.append("# sent: most PSDUs are sent at low SNR and arrive with octet errors.")
    lines.append("# one frame a line: 3-octet header, PSDU with FCS")
    lines += [format_frame(frame) for frame in frames]
    (directory / f"{case.name}.exp").write_text("\n".join(lines) + "\n")

    sent_frames = [frame for frame, _ in expected]
    for frame, clean in expected:
        if clean and frame not in frames:
            raise SystemExit(f"{case.name}: clean frame of channel {frame[0] & 7} not delivered intact")
    differing = 0
    total = 0
    for frame in frames:
        channel = frame[0] & 7
        matches = [sent for sent in sent_frames if sent[0] & 7 == channel and len(sent) == len(frame)]
        total += len(frame) - 3
        if matches:
            differing += min(sum(a != b for a, b in zip(sent[3:], frame[3:])) for sent in matches)
        else:
            differing += len(frame) - 3
    bad = sum(1 for frame in frames if not frame[0] & 0x10)
    return frames, f", {bad} with bad FCS, {differing} of {total} octets differ from the data sent"


# ==================================================================
# Back-end reset margins
# ==================================================================

# The RTL takes a CONTROL write 4.1 to 4.2 us after the bench starts it
# and handles a symbol 0.6 to 1.1 us after the burst of its last sample.
# The model takes the write at the first burst 5 us after its start.
# After an intake reset a channel's symbols can also end one sample
# (0.625 us) away from the model's. A symbol that completes from 1.9 us
# after the write to 0.5 us after the model's edge could be taken on
# different sides of the edge. Near a rising edge that matters for a
# symbol in PHR or PSDU, which may be the frame's last, and for an SFD.
# Near a falling edge only an SFD matters, because a frame in PHR or
# PSDU ends at its next symbol either way.
EDGE_EARLY_US = 1.9
EDGE_LATE_US = 0.5

# A frame read within this time before a rising edge could still be in
# the decoder or on the host bus in the RTL, where the reset cuts it.
READ_EARLY_US = 10.0


def backend_edges(case):
    edges = []
    control = 0
    for at_us, text in sorted(case.events, key=lambda item: item[0]):
        fields = text.split()
        if fields[:2] != ["W", "01"]:
            continue
        value = int(fields[2], 16)
        if (value ^ control) & 0x4:
            model_edge = effective_burst(cycles(at_us)) * 1e6 / SAMPLE_RATE
            edges.append((at_us, at_us + EDGE_EARLY_US, model_edge + EDGE_LATE_US, bool(value & 0x4)))
        control = value
    return edges


def edge_problems(case, directory, bins):
    from model.check import run_case
    edges = backend_edges(case)
    if not edges:
        return []
    chip = run_case(directory, case.name, bins, trace=range(CHANNELS))
    problems = []
    for c in range(CHANNELS):
        plan = case.plans.get(c, ChannelPlan())
        spans = [(t.start, t.start + air_us(t)) for t in plan.transmissions]
        for at_us, first, last, rising in edges:
            if not any(start <= first and last <= end for start, end in spans):
                continue
            for record in chip.channels[c].trace:
                when = record["time"] * 1e6 / SAMPLE_RATE
                in_frame = record["state"] in (STATE_PHR, STATE_PSDU)
                if (record["sfd"] or (rising and in_frame)) and first <= when < last:
                    problems.append(f"channel {c} symbol at {when:.3f} us, back-end reset write at {at_us} us")
        for frame in chip.channels[c].backend.store.frames:
            if "commit" not in frame or frame["lost"]:
                continue
            read = frame["read"] * 1e6 / SAMPLE_RATE
            for at_us, first, last, rising in edges:
                if rising and at_us - READ_EARLY_US <= read < last:
                    problems.append(f"channel {c} frame read at {read:.3f} us, back-end reset write at {at_us} us")
    return problems


def air_us(transmission):
    symbols = 0
    for frame in transmission.frames:
        if isinstance(frame, Foreign):
            symbols += frame.symbols
            continue
        if frame.truncate is not None:
            symbols += frame.truncate
            continue
        payload = bytes(max(frame.length - (2 if frame.crc16 else 4), 0))
        tones, _ = ppdu(transmission.four_fsk, frame.preamble, payload, crc16=frame.crc16,
                        coded=frame.coded, rsc=frame.rsc, switch=frame.switch)
        symbols += len(tones)
    return symbols * 1e6 / transmission.rate


def air_end(transmission, ppm):
    return transmission.start + air_us(transmission) / (1 + ppm * 1e-6)


def main():
    from model.check import check_case
    from model.tables import package_offset_bins
    bins = package_offset_bins()
    failed = 0
    for make in ALL:
        case = make()
        expected, note = write_case(case)
        ok, message = check_case(CASES, case.name, bins)
        problems = edge_problems(case, CASES, bins)
        if problems:
            ok = False
            message += "; too near a back-end reset edge: " + "; ".join(problems)
        failed += not ok
        print(f"{case.name:<14}{len(expected):>4} frames  {message}{note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
