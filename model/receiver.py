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

# Round acceptance: "lead" takes a round when every symbol of its first
# window passes the threshold, or its first symbol and every symbol of
# the best symbol's window do; "every" when every symbol of the round
# does, and "best" tests the best symbol alone.
ROUND_RULE = "lead"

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

# ==================================================================
# SYNC exits and the half-cycle step
# ==================================================================

# Equal SHR bits in a row that end SYNC; neither SFD holds six
RUN_LIMIT = 6

# Repeated SHR bits before the first alternating octet that end SYNC
REPEAT_LIMIT = 2

# Repeated SHR bits since the last alternating octet that end SYNC after
# the first match (0 leaves only the timeout after it)
REPEAT_AFTER = 3

# SFD guard: rules 5 and 6 do not end SYNC while the register's newest
# p bits, GUARD_BITS <= p <= 15, are the first p bits of an SFD, so that
# an acquisition late in the preamble still reaches the SFD (0 turns
# the guard off)
GUARD_BITS = 3

# Preamble bits that must precede the SFD's first bits for the guard
GUARD_CONTEXT = 4
PREAMBLE_TAIL = 0xAAAA

# Gap: a round is not taken when a symbol after its best symbol has
# M* >>> 3 below ACQ_THRESH >>> GAP_SHIFT, as the signal of the best
# symbol has ended (None turns the rule off)
GAP_SHIFT = 2

# Restart flag: True refuses the first round after every SYNC exit, as
# release 1.5 did (experiments only)
RESTART_ROUND = False

# 4-FSK symbols decided on the inner tone beside the SHR tone before the
# channel reacquires half a cycle over
HALF_LIMIT = 3
HALF_STEP = 4
HALF_NEAR = 2

# Timing step: SHR symbols in a row whose two SHR tones differ by less
# than half the largest decision-tone magnitude, after which the boundary moves
# by half a symbol (0 turns the rule off)
STRADDLE_LIMIT = 2
STRADDLE_LENGTH = 4
STRADDLE_STEPS = 1

# Timing trim: symbols in a row whose half sums of lane (t^, B0) differ
# by more than a factor of 2 the same way, after which the boundary
# moves by TRIM_MOVE eighths (0 turns the rule off)
TRIM_LIMIT = 2
TRIM_MOVE = 2

# Bin step: net count of SHR symbols whose SHR tone is stronger one bin
# up than one bin down (or the reverse) by more than 1/4 of its centre
# magnitude, after which the channel reacquires one bin over (0 turns
# the rule off)
SLOPE_LIMIT = 3
SLOPE_SHIFT = 2

# The DC estimate is held while the channel tracks at an acquired offset
# of this or lower, where a tone lies within a bin of the centre
HOLD_OFFSET = -3

# In 2-FSK search the estimate is also held from a symbol with a tone
# contrast whose best lane lies this many bins or more from the channel
# centre, until a symbol below the threshold (False turns the hold off)
SEARCH_HOLD = True
SEARCH_HOLD_BINS = 3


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
        self.half_steps = 0
        self.timing_steps = 0
        self.timing_trims = 0
        self.bin_steps = 0
        self.sfds = 0
        self.state = STATE_RESET
        self.setting = config
        self.switched = False
        self.switch_sfd = False
        self.switch_eighths = 0
        self.switch_pending = None
        self.coded = False
        self.dropped = False
        self.reset_pending = False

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
        self.restart = False
        self.acquired_offset = 0
        self.search_hold = False

    # A frame in PHR or PSDU at a back-end reset keeps it until the
    # channel's next symbol, so a pulse that falls between two symbols
    # still ends the frame there.
    def backend_reset(self, time):
        self.backend.reset(time)
        if self.state in (STATE_PHR, STATE_PSDU):
            self.reset_pending = True

    def backend_release(self, time):
        self.backend.release(time)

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
        sfd = self.sfd_match(det)

        if self.state == STATE_SEARCH:
            self.update_search_hold(det)
        command, offset, next_length, bits = self.control(det, end_eighth, length, time)
        if state_before == STATE_SYNC and self.state == STATE_SEARCH and RESTART_ROUND:
            self.restart = True
        freq, adjust, next_length = self.loop.update(det, command, offset, next_length, self.setting.step)
        if command == SEARCH:
            hold = self.search_hold
        else:
            hold = self.acquired_offset <= HOLD_OFFSET
            self.search_hold = False
        fe.schedule(index, freq, adjust, next_length, self.setting.step, tracking=command != SEARCH, hold=hold)

        if self.trace is not None:
            self.trace.append({
                "sample": index, "time": time, "eighth": end_eighth, "length": length,
                "state": state_before, "sfd": sfd, "best_tone": det.best_tone, "best_bin": det.best_bin,
                "best_mag": det.best_mag, "rank": det.rank, "decision": det.decision, "centre_mag": det.centre_mag,
                "lower": det.lower_mag, "upper": det.upper_mag, "h1": det.first_half,
                "h2": det.second_half, "soft0": det.soft0, "soft1": det.soft1,
                "hard0": det.hard0, "hard1": det.hard1, "command": command,
                "freq": freq, "integral": self.loop.integral, "count": self.loop.count,
                "adjust": adjust, "next_length": next_length, "bits": bits,
                "tphase": fe.tphase,
            })

    # A 2-FSK preamble near the lower span edge has its '1' tone within a
    # bin of the channel centre, which the DC removal would learn during
    # the search and so blank the lane that finds the preamble. A symbol
    # whose best lane lies SEARCH_HOLD_BINS or more from the centre holds
    # the estimate until the input falls below the threshold. A front
    # end's own DC shows on the lanes near the centre and is still learned.
    def update_search_hold(self, det):
        if (det.best_mag >> 3) < self.threshold:
            self.search_hold = False
            return
        lane_offset = window_centre(self.bins, self.round // 4) + det.best_bin - self.centre
        from_centre = 4 * (2 * det.best_tone - 3) + lane_offset
        if SEARCH_HOLD and not self.setting.four_fsk and det.rank > 0 and abs(from_centre) >= SEARCH_HOLD_BINS:
            self.search_hold = True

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

    def sfd_match(self, det):
        if self.state != STATE_SYNC:
            return False
        return ((self.shift << 1) | det.hard0) & 0xFFFF in (SFD_UNCODED, SFD_CODED)

    # A symbol ends the frame in progress while the back end is in reset,
    # and also after a reset that came and went since the channel's last
    # symbol. A symbol that completes an SFD is refused only while the
    # reset is held. Either way the frame counts as dropped once. The
    # model moves a reset edge only between sample bursts, when no PHR
    # answer is pending, so an answer given up in the reset does not
    # arise here.
    def refused(self, det):
        if self.state in (STATE_PHR, STATE_PSDU):
            return self.backend.in_reset or self.reset_pending
        return self.backend.in_reset and self.sfd_match(det)

    def control(self, det, end_eighth, length, time):
        bits = []
        refused = self.refused(det)
        self.reset_pending = False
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
            return self.sync(det, time) + (bits,)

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

    # An SFD match comes first. The other rules run in this order, and
    # the first that ends SYNC or steps ends the symbol. SHR bits count
    # from the acquisition or the last timing step.
    def sync(self, det, time):
        self.shift = ((self.shift << 1) | det.hard0) & 0xFFFF
        self.bits_seen += 1
        if self.shift in (SFD_UNCODED, SFD_CODED):
            self.start_frame(self.shift == SFD_CODED, time)
            return TRACK, 0, 8

        # 1. Weak symbol
        if (det.best_mag >> 3) < self.threshold:
            return self.start_search()

        # 2. Timing step. A window across two SHR symbols shows little
        # contrast between the SHR tones. Before the first match, two
        # such symbols in a row move the boundary by half a symbol, once
        # per acquisition, and SYNC starts again on the same offset.
        m = det.tone_mags
        low, high = (0, 3) if self.setting.four_fsk else (1, 2)
        if STRADDLE_LIMIT and self.straddle_stepped < STRADDLE_STEPS and not self.matched:
            if abs(m[high] - m[low]) < (det.centre_mag >> 1):
                self.straddles += 1
            else:
                self.straddles = 0
            if self.straddles >= STRADDLE_LIMIT:
                self.straddle_stepped += 1
                self.timing_steps += 1
                self.enter_sync(self.acquired_offset)
                return ACQUIRE, self.acquired_offset, STRADDLE_LENGTH

        # 2. Timing trim. A window that ends late holds the next symbol
        # in its second half, one that ends early the previous symbol in
        # its first half. Until the SFD, two symbols in a row with one
        # half below half the other move the boundary by 2 eighths; the
        # loop alone takes 4 symbols for 1/64 of a symbol.
        if TRIM_LIMIT:
            if det.second_half < (det.first_half >> 1):
                side = -1
            elif det.first_half < (det.second_half >> 1):
                side = 1
            else:
                side = 0
            self.trims = self.trims + 1 if side and side == self.trim_side else int(side != 0)
            self.trim_side = side
            if self.trims >= TRIM_LIMIT:
                self.clear_evidence()
                self.timing_trims += 1
                return ACQUIRE, self.acquired_offset, 8 + side * TRIM_MOVE

        # 3. Bin step. On a symbol decided on the SHR tone of its bit, the
        # lanes one bin either side of the centre show the offset error.
        tone = high if det.hard0 else low
        if SLOPE_LIMIT and det.decision == tone:
            limit = det.centre_mag >> SLOPE_SHIFT
            slope = det.upper_mag - det.lower_mag
            if slope > limit:
                self.slope += 1
            elif -slope > limit:
                self.slope -= 1
            if abs(self.slope) >= SLOPE_LIMIT:
                target = max(-4, min(3, self.acquired_offset + (1 if self.slope > 0 else -1)))
                self.clear_evidence()
                if target != self.acquired_offset:
                    self.bin_steps += 1
                    self.acquired_offset = target
                    return ACQUIRE, target, 8

        # 4. A run of equal bits
        run_mask = (1 << RUN_LIMIT) - 1
        if self.bits_seen >= RUN_LIMIT and (self.shift & run_mask) in (0, run_mask):
            return self.start_search()

        guarded = self.sfd_in_progress()

        # An SFD in progress is not cut by rules 5 and 6, so that a channel
        # acquired a few symbols before the SFD still receives it.
        # 5. Repeats: the second before the first match, the third since
        # the last match after it, returns the channel to SEARCH.
        counted = not self.matched or REPEAT_AFTER
        if counted and self.bits_seen >= 2 and ((self.shift >> 1) & 1) == (self.shift & 1):
            self.repeats += 1
        if counted and self.repeats >= (REPEAT_AFTER if self.matched else REPEAT_LIMIT) and not guarded:
            return self.start_search()

        # 6. Preamble matches and timeouts
        if (self.shift & 0xFF) in (0x55, 0xAA):
            self.idle = 0
            self.matched = True
            self.repeats = 0
        else:
            self.idle += 1
            early = EARLY_TIMEOUT and not self.matched and self.idle >= EARLY_TIMEOUT
            if (self.idle >= SYNC_TIMEOUT or early) and not guarded:
                return self.start_search()

        # 7. Half-cycle step. A 4-FSK search can take a line half a cycle
        # from the preamble, whose SHR still decodes, or a lane a few bins
        # off: an SHR 0 decided on t1 says the offset is too low, an SHR 1
        # decided on t2 that it is too high. The step is 4 bins where that
        # stays inside the span, else 2 bins, kept inside it.
        if self.setting.four_fsk:
            if det.hard0 == 0 and det.decision == 1:
                self.half_up += 1
            elif det.hard0 == 1 and det.decision == 2:
                self.half_down += 1
            if self.half_up >= HALF_LIMIT or self.half_down >= HALF_LIMIT:
                o = self.acquired_offset
                d = 1 if self.half_up >= HALF_LIMIT else -1
                target = o + d * HALF_STEP
                if not -4 <= target <= 3:
                    target = max(-4, min(3, o + d * HALF_NEAR))
                self.clear_evidence()
                if target != o:
                    self.half_steps += 1
                    self.acquired_offset = target
                    return ACQUIRE, target, 8
        return TRACK, 0, 8

    # The register's newest p bits are the first p bits of an SFD. Bits
    # from before the acquisition are the register's cleared bits.
    def sfd_in_progress(self):
        if not GUARD_BITS:
            return False
        for p in range(GUARD_BITS, 16):
            n = min(16, p + GUARD_CONTEXT)
            for sfd in (SFD_UNCODED, SFD_CODED):
                # preamble tail (..1010) then the SFD's first p bits
                shr = ((PREAMBLE_TAIL << p) | (sfd >> (16 - p))) & ((1 << n) - 1)
                if self.shift & ((1 << n) - 1) == shr:
                    return True
        return False

    # Near one span edge the other 2-FSK tone's lane at the opposite edge
    # lies about one bin from the true tone, so each round keeps the
    # largest magnitude of lanes (t1, -4) and (t2, +3), in units of 2^11.
    def edge_evidence(self, det, window):
        centre = window_centre(self.bins, window)
        low = -4 - centre + self.centre
        high = 3 - centre + self.centre
        span = self.search_bins[window]
        if self.round == 0:
            self.edge_low = 0
            self.edge_high = 0
        if low in span:
            self.edge_low = max(self.edge_low, det.mags[1 * self.bins + low] >> 11)
        if high in span:
            self.edge_high = max(self.edge_high, det.mags[2 * self.bins + high] >> 11)

    def search(self, det, end_eighth):
        window = self.round // 4
        if not self.setting.four_fsk:
            self.edge_evidence(det, window)
        passed = (det.best_mag >> 3) >= self.threshold
        if self.round == 0:
            self.lead_passed = passed
        if self.round % 4 == 0:
            self.window_passed.append(passed)
        else:
            self.window_passed[window] = self.window_passed[window] and passed
        if self.best is None or det.rank > self.best[0]:
            self.best = (det.rank, det.best_bin, window, end_eighth)
            self.gap_after_best = False
        elif GAP_SHIFT is not None and (det.best_mag >> 3) < (self.threshold >> GAP_SHIFT):
            self.gap_after_best = True
        last_round_symbol = self.round == 4 * self.windows - 1
        if not last_round_symbol:
            self.round += 1
            return SEARCH, window_centre(self.bins, self.round // 4), self.search_length(self.round)
        best_mag, best_bin, best_window, best_eighth = self.best

        # A round whose best symbol is followed by a symbol far below the
        # threshold saw the end of that symbol's signal: a transmission
        # and the gap after it, and at most the start of the next. It is
        # not taken, and the next round starts on what follows the gap.
        restart = self.restart
        self.restart = False
        if restart or (GAP_SHIFT is not None and self.gap_after_best):
            taken = False
        elif ROUND_RULE == "every":
            taken = all(self.window_passed)
        elif ROUND_RULE == "lead":
            taken = self.window_passed[0] or (self.lead_passed and self.window_passed[best_window])
        else:
            taken = (best_mag >> 3) >= self.threshold
        if taken:
            self.acquisitions += 1
            offset = window_centre(self.bins, best_window) + best_bin - self.centre
            if not self.setting.four_fsk:
                if offset == 3 and self.edge_low > self.edge_high:
                    offset = -4
                elif offset == -4 and self.edge_high > self.edge_low:
                    offset = 3
            align = ((best_eighth - end_eighth - 4) % 8) + 4
            self.enter_sync(offset)
            self.straddle_stepped = 0
            return ACQUIRE, offset, align
        return self.start_search()

    # An acquisition or a timing step starts the SHR afresh
    def enter_sync(self, offset):
        self.state = STATE_SYNC
        self.shift = 0
        self.idle = 0
        self.matched = False
        self.bits_seen = 0
        self.repeats = 0
        self.acquired_offset = offset
        self.clear_evidence()

    # Every step clears the evidence of rules 2, 3 and 7
    def clear_evidence(self):
        self.trims = 0
        self.trim_side = 0
        self.straddles = 0
        self.slope = 0
        self.half_up = 0
        self.half_down = 0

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
