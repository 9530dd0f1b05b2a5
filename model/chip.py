# ------------------------------------------------------------------
# chip.py    Eight channels, resets and the host, from case files
# ------------------------------------------------------------------

import numpy as np

from .backend import FrameStore, Host, host_frame
from .files import BURST_CYCLES, CHANNELS
from .receiver import Channel, Settings
from .tables import STATE_RESET

CONTROL_RESET = 0x0000FF07
HOST_HELD = 0x00000006

# A ring write reaches the core about 5 us after the bench starts it
# (40 ring bits at 10 MHz and the crossing). Only frames that a case
# declares lost depend on this figure.
RING_LATENCY_CYCLES = 144


def effective_burst(at):
    if at == 0:
        return 0
    return -(-(at + RING_LATENCY_CYCLES) // BURST_CYCLES)


def default_registers():
    registers = {0x01: CONTROL_RESET}
    for entry in range(4):
        registers[0x08 + entry] = 0
    for c in range(CHANNELS):
        registers[0x10 + 4 * c] = 0x00010000
        registers[0x11 + 4 * c] = 0x00100040
    return registers


class Chip:
    def __init__(self, actions, bins, trace=()):
        self.bins = bins
        self.registers = default_registers()
        self.timeline = []
        self.checks = []
        self.timed_checks = []
        self.timed_results = []
        self.offer_checks = []
        self.offer_results = []
        self.end_at = None
        host_low = []
        host_state_since = None
        control_events = []

        # Configuration before the stimulus, then timed actions
        for at, op, args in actions:
            if at == "after":
                if op == "R":
                    self.checks.append(tuple(int(a, 16) for a in args))
                continue
            at = int(at)
            if op == "W":
                address = int(args[0], 16)
                data = int(args[1], 16)
                if at == 0:
                    self.registers[address] = data
                    if address == 0x01:
                        control_events.append((0, data))
                elif address == 0x01:
                    control_events.append((effective_burst(at), data))
            elif op == "HOST":
                burst = at // BURST_CYCLES
                if args[0] == "0" and host_state_since is None:
                    host_state_since = burst
                elif args[0] != "0" and host_state_since is not None:
                    host_low.append((host_state_since, burst))
                    host_state_since = None
            elif op == "R":
                self.timed_checks.append((effective_burst(at), tuple(int(a, 16) for a in args)))
            elif op == "OFFER":
                self.offer_checks.append((at // BURST_CYCLES, int(args[0], 16)))
            elif op == "END":
                self.end_at = at
        if host_state_since is not None:
            host_low.append((host_state_since, float("inf")))

        # Reset intervals of each unit, in sample periods
        control = CONTROL_RESET
        self.changes = {}
        for burst, value in control_events:
            self.changes.setdefault(burst, []).append((control, value))
            control = value

        # HOST_RESET and BACKEND_RESET both hold the host interface
        busy = list(host_low)
        start = 0
        control = CONTROL_RESET
        for burst, value in control_events:
            if control & HOST_HELD and not value & HOST_HELD:
                busy.append((start, burst))
            if not control & HOST_HELD and value & HOST_HELD:
                start = burst
            control = value
        if control & HOST_HELD:
            busy.append((start, float("inf")))
        self.host = Host(busy)

        table = []
        for entry in range(4):
            word = self.registers[0x08 + entry]
            table.append((word & 0x1FFFF, (word >> 17) & 1))
        self.channels = []
        for c in range(CHANNELS):
            word = self.registers[0x10 + 4 * c]
            gain_word = self.registers[0x11 + 4 * c]
            settings = Settings(word & 0x1FFFF, (word >> 17) & 1, (word >> 18) & 1)
            channel = Channel(c, bins, settings, gain_word & 0xFF, gain_word >> 16, table,
                              FrameStore(self.host), trace=c in trace)
            self.channels.append(channel)
        self.control = CONTROL_RESET
        self.intake_reset = True
        self.backend_reset = True
        for channel in self.channels:
            channel.backend.in_reset = True

    def apply_control(self, burst, old, new):
        self.intake_reset = bool(new & 1)
        if (new >> 2) & 1 and not (old >> 2) & 1:
            for channel in self.channels:
                channel.backend_reset(burst)
        if not (new >> 2) & 1 and (old >> 2) & 1:
            for channel in self.channels:
                channel.backend_release(burst)
        for c, channel in enumerate(self.channels):
            held_before = (old >> (8 + c)) & 1
            held_now = (new >> (8 + c)) & 1
            if held_now and not held_before:
                channel.hold(burst)
            elif held_before and not held_now:
                channel.release(burst)

    def run(self, cycles, tags, values):
        bursts = cycles // BURST_CYCLES
        count = int(bursts[-1]) + 1 if len(bursts) else 0
        order = np.argsort(bursts, kind="stable")
        position = 0
        for burst in range(count):
            for old, new in self.changes.get(burst, []):
                self.apply_control(burst, old, new)
            for when, (address, data, mask) in self.timed_checks:
                if when == burst:
                    self.timed_results.append((address, data, mask, self.read(address)))
            for when, header in self.offer_checks:
                if when == burst:
                    self.offer_results.append((header, self.offered(burst)))
            while position < len(order) and bursts[order[position]] == burst:
                k = order[position]
                position += 1
                if self.intake_reset:
                    continue
                self.channels[int(tags[k])].sample(int(values[k, 0]), int(values[k, 1]), burst)
        for later in sorted(self.changes):
            if later >= count:
                for old, new in self.changes[later]:
                    self.apply_control(later, old, new)

    def frames(self):
        delivered = []
        for channel in self.channels:
            for frame in channel.backend.store.frames:
                if "commit" in frame and not frame["lost"] and frame["read"] != float("inf"):
                    delivered.append((frame["read"], frame["channel"], host_frame(frame)))
        delivered.sort(key=lambda item: (item[0], item[1]))
        return [octets for _, _, octets in delivered]

    # Frames go to the host in the order they were committed, so the
    # oldest committed frame not yet read waits on the bus.
    def offered(self, time):
        waiting = []
        for channel in self.channels:
            for frame in channel.backend.store.frames:
                if "commit" in frame and frame["commit"] <= time < frame["read"]:
                    waiting.append((frame["commit"], frame["channel"], host_frame(frame)[0]))
        return min(waiting)[2] if waiting else None

    def status(self, channel):
        return self.channels[channel].status()

    def read(self, address):
        if 0x12 <= address < 0x12 + 4 * CHANNELS and (address - 0x12) % 4 == 0:
            return self.status((address - 0x12) // 4)
        return self.registers.get(address, 0)
