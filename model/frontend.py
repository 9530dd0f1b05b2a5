# ------------------------------------------------------------------
# frontend.py    DC removal, gain, derotation and integrate-and-dump
# ------------------------------------------------------------------

from .detector import magnitude
from .tables import COS64, SIN64, saturate, wrap, data_shift

ADVANCE = 8192
SEARCH_LENGTH = 6

# DC removal shift of the specification, changed only by experiments
DC_SHIFT = 10

# Release 1.3's clear (DC_RULE "clear") took an estimate at least this
# far from 0 on the return to search (input LSB)
DC_CLEAR_LIMIT = 16

# "hold" keeps the estimate while the words loaded last carry the hold
# flag (a tracking symbol acquired near the lower span edge); "clear"
# (release 1.3) clears an estimate of DC_CLEAR_LIMIT or more at the
# first search word after tracking; "track" (release 1.2) does neither.
# Only "hold" is the specification's.
DC_RULE = "hold"

# False clips I and Q apart as release 1.4 did (experiments only)
LIMITER = True

# Limiter scale numerator: 511 x 8, so that a product of level m comes
# out below 512 in both parts
LIMIT_NUMERATOR = 4088


class FrontEnd:
    def __init__(self, step, gain):
        self.gain = gain
        self.reset(step)

    def reset(self, step):
        self.dc_i = 0
        self.dc_q = 0
        self.tracking = False
        self.hold = False
        self.phase = 0
        self.freq = 0
        self.tphase = 0
        self.adjust = 0
        self.acc_i = 0
        self.acc_q = 0
        self.step = step
        self.shift = data_shift(step)
        self.length = SEARCH_LENGTH
        self.count = 0
        self.eighths = 0
        self.index = 0
        self.write_index = 0
        self.store_i = [0] * 16
        self.store_q = [0] * 16
        self.pending = {}

    # Corrected words apply from the input sample two after the one
    # that completed the symbol.
    def schedule(self, sample, freq, adjust, length, step=None, tracking=False, hold=False):
        self.pending[sample + 2] = (freq, adjust, length, step, tracking, hold)

    # Release 1.3's rule, for experiments only
    def clear_dc(self, tracking):
        if DC_RULE == "clear" and self.tracking and not tracking:
            if abs(self.dc_i >> DC_SHIFT) >= DC_CLEAR_LIMIT or abs(self.dc_q >> DC_SHIFT) >= DC_CLEAR_LIMIT:
                self.dc_i = 0
                self.dc_q = 0
        self.tracking = tracking

    def sample(self, x_i, x_q):
        update = self.pending.pop(self.index, None)
        if update is not None:
            freq, adjust, length, step, tracking, hold = update
            self.clear_dc(tracking)
            self.hold = hold
            self.freq = freq
            self.adjust = adjust
            self.length = length
            if step is not None:
                self.step = step
                self.shift = data_shift(step)

        # DC removal. A frame acquired near the lower span edge has a tone
        # within a bin of the channel centre, which the estimate would
        # learn and give back after the frame, so it is held then.
        y_i = x_i - (self.dc_i >> DC_SHIFT)
        y_q = x_q - (self.dc_q >> DC_SHIFT)
        if not (DC_RULE == "hold" and self.hold):
            self.dc_i = saturate(self.dc_i + y_i, DC_SHIFT + 10)
            self.dc_q = saturate(self.dc_q + y_q, DC_SHIFT + 10)

        # Gain. A product beyond the 10-bit range is scaled down whole to
        # keep its phase, because clipping I and Q apart adds a tone at
        # -3 times the frequency, which the search lanes take for a tone.
        w_i = (y_i * self.gain) >> 6
        w_q = (y_q * self.gain) >> 6
        if LIMITER and not (-512 <= w_i <= 511 and -512 <= w_q <= 511):
            level = (magnitude(y_i, y_q) * self.gain) >> 6
            scale = LIMIT_NUMERATOR // ((level >> 6) + 1)
            w_i = (w_i * scale) >> 9
            w_q = (w_q * scale) >> 9
        z_i = saturate(w_i, 10)
        z_q = saturate(w_q, 10)

        # Derotation
        k = self.phase >> 10
        c = COS64[k]
        s = SIN64[k]
        d_i = saturate((z_i * c + z_q * s) >> 7, 10)
        d_q = saturate((z_q * c - z_i * s) >> 7, 10)
        self.phase = (self.phase + self.freq) & 0xFFFF

        # Integrate and dump
        self.acc_i = wrap(self.acc_i + d_i, 13)
        self.acc_q = wrap(self.acc_q + d_q, 13)
        t = self.tphase + self.step + self.adjust
        self.adjust = 0
        writes = 0
        if t >= 65536:
            writes = 2 if t >= 131072 else 1
        if t < 0:
            t = 0
        self.tphase = t & 0xFFFF

        completed = None
        if writes:
            value_i = saturate(self.acc_i >> self.shift, 10)
            value_q = saturate(self.acc_q >> self.shift, 10)
            self.acc_i = 0
            self.acc_q = 0
            for _ in range(writes):
                self.store_i[self.write_index] = value_i
                self.store_q[self.write_index] = value_q
                end_index = self.write_index
                self.write_index = (self.write_index + 1) & 15
                self.eighths += 1
                self.count += 1
                if self.count == self.length:
                    self.count = 0
                    completed = (end_index, self.eighths, self.length)
        sample_index = self.index
        self.index += 1
        return completed, sample_index, writes

    def window(self, end_index):
        entries = [(end_index - 7 + n) & 15 for n in range(8)]
        return [self.store_i[e] for e in entries], [self.store_q[e] for e in entries]
