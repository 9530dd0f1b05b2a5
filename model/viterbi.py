# ------------------------------------------------------------------
# viterbi.py    Deinterleaver and K=4 soft Viterbi decoder
# ------------------------------------------------------------------

BLOCK = 16
DECIDE = 16
LOOKAHEAD = 24
START_METRIC = 64


def interleaved_position(j):
    return 4 * (j % 4) + j // 4


def branch_cost(code, soft):
    return 7 - soft if code else 7 + soft


def less(a, b):
    return ((a - b) & 0xFF) >= 128


def transition_codes(rsc):
    # Code bits and input bit for every (new state, m3 of predecessor).
    # State number is 4*m1 + 2*m2 + m3.
    table = {}
    for state in range(8):
        a = state >> 2
        b = (state >> 1) & 1
        c = state & 1
        for x in range(2):
            if rsc:
                u = a ^ c ^ x
                c0 = u
                c1 = a ^ b ^ x
            else:
                u = a
                c0 = a ^ b ^ x
                c1 = a ^ b ^ c ^ x
            table[state, x] = (c0, c1, u, ((state & 3) << 1) | x)
    return table


class Deinterleaver:
    def __init__(self, interleaved):
        self.interleaved = interleaved
        self.block = [0] * BLOCK
        self.fill = 0
        self.out = []

    def push(self, soft):
        position = interleaved_position(self.fill) if self.interleaved else self.fill
        self.block[position] = soft
        self.fill += 1
        if self.fill == BLOCK:
            self.out.extend(self.block)
            self.fill = 0


class ViterbiDecoder:
    def __init__(self, rsc):
        self.table = transition_codes(rsc)
        self.metrics = [0] + [START_METRIC] * 7
        self.survivors = []
        self.decided = 0
        self.end_steps = None
        self.info_steps = None

    def set_end(self, end_steps, info_steps):
        self.end_steps = end_steps
        self.info_steps = info_steps

    def _acs(self, soft0, soft1):
        new_metrics = [0] * 8
        choice = [0] * 8
        for state in range(8):
            best = None
            pick = 0
            for x in range(2):
                c0, c1, _, previous = self.table[state, x]
                metric = (self.metrics[previous] + branch_cost(c0, soft0) + branch_cost(c1, soft1)) & 0xFF
                if best is None or less(metric, best):
                    best = metric
                    pick = x
            new_metrics[state] = best
            choice[state] = pick
        self.metrics = new_metrics
        self.survivors.append(choice)

    def _run_to(self, softs, steps):
        while len(self.survivors) < steps:
            k = len(self.survivors)
            self._acs(softs[2 * k], softs[2 * k + 1])

    def _best_state(self):
        best = 0
        for state in range(1, 8):
            if less(self.metrics[state], self.metrics[best]):
                best = state
        return best

    def _traceback(self, state, time, first, last):
        bits = [0] * (last - first)
        for k in range(time - 1, first - 1, -1):
            x = self.survivors[k][state]
            _, _, u, previous = self.table[state, x]
            if k < last:
                bits[k - first] = u
            state = previous
        return bits

    # Decides what the rules allow; softs holds deinterleaved code bits.
    def advance(self, softs):
        available = len(softs) // 2
        bits = []
        while True:
            d = self.decided
            if self.end_steps is not None and self.end_steps <= d + DECIDE + LOOKAHEAD:
                if available < self.end_steps or d >= self.end_steps:
                    break
                self._run_to(softs, self.end_steps)
                last = min(self.end_steps, self.info_steps)
                bits += self._traceback(0, self.end_steps, d, max(last, d))
                self.decided = self.end_steps
                break
            if d > 0 and self.end_steps is None:
                break
            horizon = d + DECIDE + LOOKAHEAD
            if available < horizon:
                break
            self._run_to(softs, horizon)
            state = self._best_state()
            bits += self._traceback(state, horizon, d, d + DECIDE)
            self.decided = d + DECIDE
        return bits
