# ------------------------------------------------------------------
# receiver.py    Frame control and one channel's receive chain
# ------------------------------------------------------------------

from .backend import ACCEPTED, BAD, DROPPED, SWITCH, BackEnd
from .coding import coded_bits
from .detector import Correlator, detect
from .frontend import SEARCH_LENGTH, FrontEnd
from .loop import ACQUIRE, SEARCH, TRACK, CarrierLoop
from .tables import (SFD_CODED, SFD_UNCODED, STATE_PHR, STATE_PSDU, STATE_RESET,
                     STATE_SEARCH, STATE_SYNC, window_centre, windows)
from .viterbi import Deinterleaver, ViterbiDecoder

SYNC_TIMEOUT = 32
SWITCH_TIMEOUT_EIGHTHS = 256 * 8

# A frame whose PHR is never answered runs as a 2,047-octet frame, in
# bits counted from the first PHR bit.
LONGEST_UNCODED = 16 + 8 * 2047
LONGEST_CODED = coded_bits(2047)

# ==================================================================
# Search rules
# ==================================================================

# Round acceptance: "first" takes a round when every symbol of its first
# window passes the threshold, "every" when every symbol of the round
# does, and "best" tests the best symbol alone.
ROUND_RULE = "first"

# Search lanes: "span" keeps the maximum to bins whose offset lies in the
# search span (-4 to +3); "all" uses every bin of the bank.
SEARCH_LANES = "span"

# Search tones: "shr" keeps a 4-FSK search to the outer tones that carry
# the SHR; "all" uses every tone of the modulation.
SEARCH_TONES = "shr"

# 2-FSK ranking: "contrast" ranks bins by |M(t2, b) - M(t1, b)|, "lane"
# by the largest lane magnitude.
SEARCH_METRIC = "contrast"

# Window start: "long" makes the first symbol of every window 8 eighths
# when there are several windows, "short" keeps it at 6.
WINDOW_START = "long"

# SYNC symbols allowed after an acquisition before the first alternating
# octet; 0 leaves only SYNC_TIMEOUT.
EARLY_TIMEOUT = 10


class Settings:
    def __init__(self, step, four_fsk, fec_rsc):
        self.step = step
        self.four_fsk = four_fsk
        self.fec_rsc = fec_rsc


class Channel:
    def __init__(self, number, bins, config, gain, threshold, mode_table, store, trace=False):
        self.number = number
        self.bins = bins
        self.centre = bins // 2
        self.windows = windows(bins)
        self.config = config
        self.threshold = threshold
        self.mode_table = mode_table
        self.correlator = Correlator(bins)
        self.search_bins = []
        for window in range(self.windows):
            centre = window_centre(bins, window)
            self.search_bins.append([b for b in range(bins) if -4 <= centre + b - self.centre <= 3])
        self.frontend = FrontEnd(config.step, gain)
        self.loop = CarrierLoop()
        self.backend = BackEnd(number, store)
        self.trace = [] if trace else None
        self.acquisitions = 0
        self.sfds = 0
        self.state = STATE_RESET
        self.setting = config
        self.switched = False
        self.switch_sfd = False
        self.switch_eighths = 0
        self.switch_pending = None
        self.coded = False
        self.dropped = False

    # ==================================================================
    # Resets
    # ==================================================================

    def hold(self, time):
        self.state = STATE_RESET
        self.backend.abort(time)

    def release(self, time):
        self.setting = self.config
        self.switched = False
        self.switch_pending = None
        self.frontend.reset(self.config.step)
        self.loop.reset()
        self.state = STATE_SEARCH
        self.round = 0
        self.best = None
        self.window_passed = []

    # ==================================================================
    # Samples and symbols
    # ==================================================================

    def sample(self, x_i, x_q, time):
        if self.state == STATE_RESET:
            return
        completed, index, writes = self.frontend.sample(x_i, x_q)
        if completed is not None:
            self.symbol(completed, index, time)

    def symbol(self, completed, index, time):
        end_index, end_eighth, length = completed
        fe = self.frontend
        s_i, s_q = fe.window(end_index)
        corr = self.correlator.correlate(s_i, s_q)
        state_before = self.state
        data_mode = self.state in (STATE_PHR, STATE_PSDU)
        span = None
        search_tones = None
        contrast = False
        if self.state == STATE_SEARCH:
            if SEARCH_LANES == "span":
                span = self.search_bins[self.round // 4]
            if SEARCH_TONES == "shr" and self.setting.four_fsk:
                search_tones = (0, 3)
            contrast = SEARCH_METRIC == "contrast" and not self.setting.four_fsk
        det = detect(corr, self.bins, self.setting.four_fsk, data_mode, span, search_tones, contrast)

        command, offset, next_length, bits = self.control(det, end_eighth, length, time)
        freq, adjust, next_length = self.loop.update(det, command, offset, next_length, self.setting.step)
        fe.schedule(index, freq, adjust, next_length, self.setting.step)

        if self.trace is not None:
            self.trace.append({
                "sample": index, "time": time, "eighth": end_eighth, "length": length,
                "state": state_before, "best_tone": det.best_tone, "best_bin": det.best_bin,
                "best_mag": det.best_mag, "rank": det.rank, "decision": det.decision, "centre_mag": det.centre_mag,
                "lower": det.lower_mag, "upper": det.upper_mag, "h1": det.first_half,
                "h2": det.second_half, "soft0": det.soft0, "soft1": det.soft1,
                "hard0": det.hard0, "hard1": det.hard1, "command": command,
                "freq": freq, "integral": self.loop.integral, "count": self.loop.count,
                "adjust": adjust, "next_length": next_length, "bits": bits,
                "tphase": fe.tphase,
            })

    # ==================================================================
    # Frame control
    # ==================================================================

    def start_search(self):
        self.state = STATE_SEARCH
        self.round = 0
        self.best = None
        self.window_passed = []
        return SEARCH, window_centre(self.bins, 0), self.search_length(0)

    # The correlation takes the last 8 eighths, so a 6-eighth symbol
    # after a window change mixes two window centres. The first symbol
    # of a window is made 8 eighths long to keep its hypothesis clean.
    def search_length(self, index):
        if WINDOW_START == "long" and self.windows > 1 and index % 4 == 0:
            return 8
        return SEARCH_LENGTH

    def end_frame(self):
        if self.switched:
            self.setting = self.config
            self.switched = False
        return self.start_search()

    # A symbol that finds the back end in reset ends the frame in
    # progress, or refuses the one whose SFD it completes, and the frame
    # counts as dropped once. The model moves a reset edge only between
    # sample bursts, when no PHR answer is pending, so an answer given up
    # in the reset does not arise here.
    def refused(self, det):
        if not self.backend.in_reset:
            return False
        if self.state in (STATE_PHR, STATE_PSDU):
            return True
        if self.state == STATE_SYNC:
            return ((self.shift << 1) | det.hard0) & 0xFFFF in (SFD_UNCODED, SFD_CODED)
        return False

    def control(self, det, end_eighth, length, time):
        bits = []
        refused = self.refused(det)
        if refused:
            # A frame whose PHR found no room was counted then
            counted = self.state in (STATE_PHR, STATE_PSDU) and self.dropped
            if not counted:
                self.backend.count_drop()
        if self.switched and not self.switch_sfd:
            self.switch_eighths += length
            if self.switch_eighths >= SWITCH_TIMEOUT_EIGHTHS:
                command, offset, next_length = self.end_frame()
                return command, offset, next_length, bits
        if refused:
            return self.end_frame() + (bits,)

        if self.state == STATE_SEARCH:
            return self.search(det, end_eighth) + (bits,)

        if self.state == STATE_SYNC:
            self.shift = ((self.shift << 1) | det.hard0) & 0xFFFF
            bits.append(det.hard0)
            if self.shift in (SFD_UNCODED, SFD_CODED):
                self.start_frame(self.shift == SFD_CODED, time)
            elif (self.shift & 0xFF) in (0x55, 0xAA):
                self.idle = 0
                self.matched = True
            else:
                self.idle += 1
                early = EARLY_TIMEOUT and not self.matched and self.idle >= EARLY_TIMEOUT
                if self.idle >= SYNC_TIMEOUT or early:
                    return self.start_search() + (bits,)
            return TRACK, 0, 8, bits

        # PHR and PSDU
        if self.setting.four_fsk:
            values = [(det.hard0, det.soft0), (det.hard1, det.soft1)]
        else:
            values = [(det.hard0, det.soft0)]
        done = False
        for hard, soft in values:
            if self.coded:
                bits.append(soft)
                done = self.code_bit(soft, time)
            else:
                bits.append(hard)
                done = self.plain_bit(hard, time)
            if done:
                break
        if self.switch_pending is not None:
            entry, rsc = self.switch_pending
            self.switch_pending = None
            step, four_fsk = self.mode_table[entry]
            command, offset, next_length = self.start_search()
            self.setting = Settings(step, four_fsk, rsc)
            self.switched = True
            self.switch_sfd = False
            self.switch_eighths = 0
            return command, offset, next_length, bits
        if done:
            return self.end_frame() + (bits,)
        return TRACK, 0, 8, bits

    def search(self, det, end_eighth):
        window = self.round // 4
        passed = (det.best_mag >> 3) >= self.threshold
        if self.round % 4 == 0:
            self.window_passed.append(passed)
        else:
            self.window_passed[window] = self.window_passed[window] and passed
        if self.best is None or det.rank > self.best[0]:
            self.best = (det.rank, det.best_bin, window, end_eighth)
        last_round_symbol = self.round == 4 * self.windows - 1
        if not last_round_symbol:
            self.round += 1
            return SEARCH, window_centre(self.bins, self.round // 4), self.search_length(self.round)
        best_mag, best_bin, best_window, best_eighth = self.best
        if ROUND_RULE == "every":
            taken = all(self.window_passed)
        elif ROUND_RULE == "first":
            taken = self.window_passed[0]
        else:
            taken = (best_mag >> 3) >= self.threshold
        if taken:
            self.acquisitions += 1
            offset = window_centre(self.bins, best_window) + best_bin - self.centre
            align = ((best_eighth - end_eighth - 4) % 8) + 4
            self.state = STATE_SYNC
            self.shift = 0
            self.idle = 0
            self.matched = False
            return ACQUIRE, offset, align
        return self.start_search()

    def start_frame(self, coded, time):
        self.sfds += 1
        self.state = STATE_PHR
        self.coded = coded
        self.frame_bits = 0
        self.frame_total = None
        self.dropped = False
        self.switch_pending = None
        if self.switched:
            self.switch_sfd = True
        self.backend.start(coded, time)
        if coded:
            rsc = self.setting.fec_rsc
            self.deinterleaver = Deinterleaver(rsc)
            self.decoder = ViterbiDecoder(rsc)
            self.decoded = 0

    def phr_outcome(self, outcome):
        status, length, entry, rsc = outcome
        if status == BAD:
            return True
        if status == SWITCH:
            self.switch_pending = (entry, rsc)
            return True
        self.state = STATE_PSDU
        self.dropped = status == DROPPED
        if self.coded:
            self.frame_total = coded_bits(length)
            self.decoder.set_end(16 + 8 * length + 3, 16 + 8 * length)
        else:
            self.frame_total = 16 + 8 * length
        return False

    def plain_bit(self, bit, time):
        self.frame_bits += 1
        outcome = self.backend.push(bit, time)
        if outcome is not None:
            if self.phr_outcome(outcome):
                return True
        elif self.frame_bits == 16:
            # unanswered PHR, given up
            self.state = STATE_PSDU
        return self.frame_bits >= (self.frame_total or LONGEST_UNCODED)

    def code_bit(self, soft, time):
        self.frame_bits += 1
        if self.frame_bits == 32:
            self.state = STATE_PSDU
        self.deinterleaver.push(soft)
        while True:
            decided = self.decoder.advance(self.deinterleaver.out)
            ended = False
            for bit in decided:
                outcome = self.backend.push(bit, time)
                if outcome is not None and self.phr_outcome(outcome):
                    # A coded PHR outcome ends the frame where it is decided.
                    ended = True
            if ended:
                return True
            if not decided:
                break
        return self.frame_bits >= (self.frame_total or LONGEST_CODED)

    # ==================================================================
    # Status
    # ==================================================================

    def status(self):
        return (self.backend.frames_dropped
                | (self.backend.phr_errors << 16)
                | (self.state << 24)
                | (int(self.switched) << 27))
