# ------------------------------------------------------------------
# loop.py    Carrier and timing loop per channel
# ------------------------------------------------------------------

from .frontend import ADVANCE
from .tables import clamp, sign, wrap

SEARCH = 0
ACQUIRE = 1
TRACK = 2


class CarrierLoop:
    def __init__(self):
        self.reset()

    def reset(self):
        self.base = 0
        self.integral = 0
        self.count = 0
        self.freq = 0
        self.previous_decision = 0
        self.previous_half = 0
        self.last_error = 0
        self.last_timing = 0

    def offset_word(self, offset, step):
        return wrap((offset * step) >> 6, 16)

    # Returns the corrected words (freq, adjust, length) for the symbol.
    def update(self, det, command, offset, length, step):
        adjust = 0
        self.last_error = 0
        self.last_timing = 0
        if command == SEARCH:
            self.freq = self.offset_word(offset, step)
        elif command == ACQUIRE:
            self.base = self.offset_word(offset, step)
            self.integral = 0
            self.count = 0
            self.freq = self.base
        else:
            # Frequency error and PI filter
            error = sign(det.upper_mag - det.lower_mag)
            limit = step >> 4
            self.integral = clamp(self.integral + error * (step >> 11), -limit, limit)
            self.freq = wrap(self.base + self.integral + error * (step >> 9), 16)
            self.last_error = error

            # Timing error, at decision changes only
            if det.decision != self.previous_decision:
                timing = self.previous_half - det.first_half
                if abs(timing) > (det.centre_mag >> 3):
                    self.count += sign(timing)
                    self.last_timing = sign(timing)
            if self.count == 4:
                adjust = -ADVANCE
                self.count = 0
            elif self.count == -4:
                adjust = ADVANCE
                self.count = 0

        self.previous_decision = det.decision
        self.previous_half = det.second_half
        return self.freq, adjust, length
