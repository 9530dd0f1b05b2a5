# ------------------------------------------------------------------
# directed.py    Stimulus designed at the derotator output
# ------------------------------------------------------------------

import math

import numpy as np

from .backend import FrameStore, Host, host_frame
from .coding import encode, octet_bits
from .detector import Correlator, detect
from .frontend import DC_SHIFT
from .receiver import Channel, Settings
from .tables import COS64, SIN64, STATE_SEARCH, saturate
from .transmitter import data_phr, ppdu, psdu, shr_bits
from .viterbi import DECIDE, ViterbiDecoder

# ==================================================================
# Symbols
# ==================================================================

# Each symbol is a list of eight complex eighths, as the correlator is
# to see them. A real symbol has no quadrature part, so every pair of
# lanes mirrored about zero frequency (t, b) and (3 - t, 2 * B0 - b)
# gets exactly the same magnitude.


def tone(t, amplitude):
    frequency = (2 * t - 3) / 2
    return [amplitude * complex(math.cos(2 * math.pi * frequency * n / 8),
                                math.sin(2 * math.pi * frequency * n / 8)) for n in range(8)]


def level(amplitude):
    return [complex(amplitude, 0)] * 8


def pair(upper, lower):
    # t2 at one amplitude and t1 at another, for a chosen 2-FSK soft value
    return [a + b for a, b in zip(tone(2, upper), tone(1, lower))]


def correlation(values, bins):
    s_i = [int(round(v.real)) for v in values]
    s_q = [int(round(v.imag)) for v in values]
    return Correlator(bins).correlate(s_i, s_q)


# ==================================================================
# Equal-magnitude search symbol
# ==================================================================

# The third search symbol after a reset has eight real eighths, chosen
# so that lanes (t0, B0) and (t0, B0 + 1) have exactly equal
# magnitudes, and by symmetry (t3, B0) and (t3, B0 - 1) as well, above
# every other search lane. The first symbol's window holds two entries
# that no sample has written since the reset, so the tie is kept out of
# it and made large enough to outrank whatever those entries hold.
def equal_search_symbol(bins, amplitude=480, seed=7):
    centre = bins // 2
    correlator = Correlator(bins)

    def magnitudes(values):
        corr_re, corr_im, _, _ = correlator.correlate(values, [0] * 8)
        return [max(abs(int(r)), abs(int(i))) + min(abs(int(r)), abs(int(i))) // 2
                for r, i in zip(corr_re, corr_im)]

    def margin(mags):
        others = [mags[b] for b in range(bins) if b not in (centre, centre + 1)]
        others += [mags[3 * bins + b] for b in range(bins) if b not in (centre, centre - 1)]
        return min(mags[centre], mags[centre + 1]) - max(others)

    start = None
    for frequency in np.linspace(-1.7, -1.2, 26):
        for phase in np.linspace(0, 2 * math.pi, 24, endpoint=False):
            values = [int(round(amplitude * math.cos(2 * math.pi * frequency * n / 8 + phase)))
                      for n in range(8)]
            score = margin(magnitudes(values))
            if start is None or score > start[0]:
                start = (score, values)

    rng = np.random.default_rng(seed)
    for _ in range(200000):
        values = [max(-500, min(500, v + int(rng.integers(-6, 7)))) for v in start[1]]
        mags = magnitudes(values)
        if mags[centre] == mags[centre + 1] and margin(mags) > 0:
            return values
    raise RuntimeError("no equal-magnitude search symbol found")


# ==================================================================
# Designer
# ==================================================================

class Designer:
    """Runs one channel of the model and picks each input sample so that
    the derotator puts out the planned eighths."""

    def __init__(self, bins, step, four_fsk, rsc, threshold):
        self.bins = bins
        settings = Settings(step, four_fsk, rsc)
        self.channel = Channel(0, bins, settings, 64, threshold, [], FrameStore(Host()), trace=True)
        self.channel.backend.in_reset = False
        self.channel.release(0)
        self.symbols = 0
        self.acquired_at = None
        self.records = []
        original = self.channel.symbol

        def symbol(completed, index, time):
            state = self.channel.state
            window = self.channel.frontend.window(completed[0])
            original(completed, index, time)
            self.records.append((state, window, self.channel.trace[-1]))
            self.symbols += 1
            if state == STATE_SEARCH and self.channel.state != STATE_SEARCH and self.acquired_at is None:
                self.acquired_at = self.symbols

        self.channel.symbol = symbol

    def _input(self, wanted):
        # Input sample that gives the wanted derotator output, with the
        # gain at unity (64) so that z is the DC-free input itself.
        fe = self.channel.frontend
        k = fe.phase >> 10
        c = COS64[k]
        s = SIN64[k]
        want_i = int(round(wanted.real))
        want_q = int(round(wanted.imag))
        norm = c * c + s * s
        guess_i = (want_i * c - want_q * s) * 128 / norm
        guess_q = (want_i * s + want_q * c) * 128 / norm
        best = None
        for z_i in range(int(math.floor(guess_i)) - 3, int(math.floor(guess_i)) + 5):
            for z_q in range(int(math.floor(guess_q)) - 3, int(math.floor(guess_q)) + 5):
                if not (-512 <= z_i <= 511 and -512 <= z_q <= 511):
                    continue
                d_i = saturate((z_i * c + z_q * s) >> 7, 10)
                d_q = saturate((z_q * c - z_i * s) >> 7, 10)
                error = (abs(d_q - want_q), abs(d_i - want_i))
                if best is None or error < best[0]:
                    best = (error, z_i, z_q)
        _, z_i, z_q = best
        x_i = z_i + (fe.dc_i >> DC_SHIFT)
        x_q = z_q + (fe.dc_q >> DC_SHIFT)
        return x_i, x_q

    # plan(acquired, serial, eighth) gives the wanted eighth value, where
    # serial counts symbols from the start (acquired False) or from the
    # acquisition (acquired True), and eighth is the position within it.
    def run(self, plan, count):
        samples = np.zeros((count, 2), dtype=np.int64)
        for n in range(count):
            fe = self.channel.frontend
            if self.acquired_at is None:
                wanted = plan(False, self.symbols, fe.count)
            else:
                wanted = plan(True, self.symbols - self.acquired_at, fe.count)
            x_i, x_q = self._input(wanted)
            if not (-512 <= x_i <= 511 and -512 <= x_q <= 511):
                raise RuntimeError(f"designed sample {n} out of range: {x_i} {x_q}")
            samples[n] = (x_i, x_q)
            self.channel.sample(x_i, x_q, n)
        return samples

    def frames(self):
        return [frame for frame in self.channel.backend.store.frames if "commit" in frame]

    def window(self, serial):
        # Window and trace of a symbol counted from the acquisition
        return self.records[self.acquired_at + serial]


# ==================================================================
# Equal magnitudes in 4-FSK
# ==================================================================

# A 4-FSK frame whose acquisition and bits rest on ties. The search
# round's best symbol has equal magnitudes on four lanes, so the lane
# order alone sets b* and with it the acquired frequency. Every SHR 1
# is sent as a real symbol (M3 equal to M0, s = 0), which reads as a 1
# only at that frequency, and some data symbols 10 are sent as real
# symbols (M2 equal to M1, s0 = 0).
EQUAL_PAYLOAD = bytes([0x3C, 0xA5, 0x96, 0x0F])
TONE_LEVEL = 180
SHR_LEVEL = 150


def equal_magnitude_frame(bins, count, step):
    tie = equal_search_symbol(bins)
    tones, octets = ppdu(True, 1, EQUAL_PAYLOAD, crc16=True)
    shr = [1 if t == 3 else 0 for t in tones[:24]]
    data = tones[24:]
    levels = {k: SHR_LEVEL for k, t in enumerate(data) if t == 2 and k >= 8}

    # SHR ones alternate between a constant and a real tone at 1.5625
    # cycles per symbol. Moved by one bin either way, one kind or the
    # other turns into a 0.
    def shr_symbol(k):
        if not shr[k]:
            return tone(0, TONE_LEVEL)
        if sum(shr[:k]) % 2:
            return [complex(SHR_LEVEL * math.cos(2 * math.pi * 1.5625 * n / 8), 0) for n in range(8)]
        return level(SHR_LEVEL)

    def plan(acquired, serial, eighth):
        if not acquired:
            if serial == 1 and eighth >= 4:
                return complex(tie[eighth - 4], 0)
            return complex(tie[2 + eighth], 0) if serial == 2 and eighth < 6 else 0j
        if serial == 0:
            return tone(0, TONE_LEVEL)[eighth % 8]
        k = serial - 1
        if k < len(shr):
            return shr_symbol(k)[eighth % 8]
        k -= len(shr)
        if k < len(data):
            return (level(levels[k]) if k in levels else tone(data[k], TONE_LEVEL))[eighth % 8]
        return 0j

    # Each real data symbol must also have bit 3 set in |im| of lane
    # (t2, B0), so that a fault in that bit shows in s0.
    centre = bins // 2
    for _ in range(64):
        designer = Designer(bins, step, 1, 0, 0)
        samples = designer.run(plan, count)
        moved = False
        for k in levels:
            _, (s_i, s_q), _ = designer.window(1 + len(shr) + k)
            corr_re, corr_im, _, _ = Correlator(bins).correlate(s_i, s_q)
            if any(s_q) or not (abs(int(corr_im[2 * bins + centre])) >> 3) & 1:
                levels[k] += 1
                moved = True
        if not moved:
            break
    else:
        raise RuntimeError("real data symbols not settled")
    frames = designer.frames()
    if [frame["octets"] for frame in frames] != [list(octets)] or not frames[0]["good"]:
        raise RuntimeError("designed 4-FSK frame not received")
    return samples, [host_frame(frames[0])]


# ==================================================================
# Close path metrics in the decoder
# ==================================================================

# A coded 2-FSK frame whose soft values are set symbol by symbol. Part
# of the PSDU carries random soft values, chosen so that at a decision
# from the best state another state is 1 or 2 above it in path metric
# and traces back to other bits. The PHR still decodes as sent.
CLOSE_PAYLOAD = bytes([0x5A, 0x33, 0xC1])
SEARCH_TONE_LEVEL = 480


class CloseMetricDecoder(ViterbiDecoder):
    close = False

    def _best_state(self):
        best = super()._best_state()
        time = len(self.survivors)
        first = self.decided
        chosen = self._traceback(best, time, first, first + DECIDE)
        for state in range(8):
            gap = (self.metrics[state] - self.metrics[best]) & 0xFF
            if 0 < gap <= 2 and self._traceback(state, time, first, first + DECIDE) != chosen:
                self.close = True
        return best


def decode_as_received(softs):
    decoder = CloseMetricDecoder(False)
    bits = []
    for count in range(16, len(softs) + 1, 16):
        while True:
            decided = decoder.advance(softs[:count])
            bits += decided
            if len(bits) >= 16 and decoder.end_steps is None:
                length = sum(bits[5 + i] << (10 - i) for i in range(11))
                decoder.set_end(16 + 8 * length + 3, 16 + 8 * length)
            if not decided:
                break
    return bits, decoder.close


def close_metric_softs(code, phr, seed):
    rng = np.random.default_rng(seed)
    clean = [7 if bit else -7 for bit in code]
    while True:
        softs = list(clean)
        for j in range(40, 112):
            if rng.random() < 0.5:
                softs[j] = int(rng.integers(-7, 8))
        bits, close = decode_as_received(softs)
        if close and bits[:16] == phr:
            return softs


def soft_symbol(bins, soft):
    # t2 and t1 amplitudes, nearest a sum of 300, that give the soft value
    best = None
    for upper in range(0, 302, 2):
        for lower in range(0, 302 - upper, 2):
            det = detect(correlation(pair(upper, lower), bins), bins, False, True)
            if det.soft0 == soft and (best is None or abs(upper + lower - 300) < abs(sum(best) - 300)):
                best = (upper, lower)
    if best is None:
        raise RuntimeError(f"no symbol for soft value {soft}")
    return pair(*best)


def close_metric_frame(bins, count, step, seed=2):
    octets = psdu(CLOSE_PAYLOAD, True)
    bits = data_phr(len(octets), True, False) + octet_bits(octets)
    code = encode(bits, False)
    softs = close_metric_softs(code, bits[:16], seed)
    symbols = {soft: soft_symbol(bins, soft) for soft in set(softs)}
    shr = shr_bits(1, True)

    def plan(acquired, serial, eighth):
        if not acquired:
            if serial == 1 and eighth >= 4:
                return tone(2, SEARCH_TONE_LEVEL)[eighth - 4]
            return tone(2, SEARCH_TONE_LEVEL)[2 + eighth] if serial == 2 and eighth < 6 else 0j
        if serial == 0:
            return tone(1, TONE_LEVEL)[eighth % 8]
        k = serial - 1
        if k < len(shr):
            return tone(2 if shr[k] else 1, TONE_LEVEL)[eighth % 8]
        k -= len(shr)
        if k < len(softs):
            return symbols[softs[k]][eighth % 8]
        return 0j

    designer = Designer(bins, step, 0, 0, 0)
    samples = designer.run(plan, count)
    received = [designer.window(1 + len(shr) + k)[2]["soft0"] for k in range(len(softs))]
    if received != softs:
        raise RuntimeError("designed soft values not received")
    frames = designer.frames()
    if len(frames) != 1:
        raise RuntimeError("designed coded frame not received")
    return samples, [host_frame(frames[0])]
