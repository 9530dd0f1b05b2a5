# ------------------------------------------------------------------
# backend.py    PHR parsing, dewhitening, FCS check, frame store
# ------------------------------------------------------------------

from .coding import Crc, Whitener
from .tables import DESCRIPTORS, FRAME_WORDS

ACCEPTED = 0
DROPPED = 1
BAD = 2
SWITCH = 3


class Host:
    # Busy intervals (host_ready low or host interface in reset), in
    # sample periods; the host is taken to read a frame at once otherwise.
    def __init__(self, busy=()):
        self.busy = sorted(busy)

    def read_time(self, time):
        for start, end in self.busy:
            if start <= time < end:
                time = end
        return time


class FrameStore:
    def __init__(self, host):
        self.host = host
        self.frames = []

    def room(self, time, words):
        live = [f for f in self.frames if f["read"] > time]
        used = sum(f["words"] for f in live)
        return used + words <= FRAME_WORDS and len(live) < DESCRIPTORS

    def commit(self, frame, time):
        frame["commit"] = time
        frame["read"] = self.host.read_time(time)
        self.frames.append(frame)

    def clear(self, time):
        # Back-end reset: every frame the host has not read is lost.
        for frame in self.frames:
            if frame["read"] > time:
                frame["lost"] = True
                frame["read"] = time


class BackEnd:
    def __init__(self, channel, store):
        self.channel = channel
        self.store = store
        self.frames_dropped = 0
        self.phr_errors = 0
        self.in_reset = False
        self.idle = True
        self.frame = None

    def start(self, coded, time):
        assert not self.in_reset, "frame control started a frame in back-end reset"
        self.frame = None
        self.phr = []
        self.coded = coded
        self.idle = False

    def push(self, bit, time):
        assert not self.in_reset, "frame control passed a bit in back-end reset"
        assert not self.idle, "frame control passed a bit of a frame that a reset ended"
        if len(self.phr) < 16:
            self.phr.append(bit)
            if len(self.phr) == 16:
                return self._parse(time)
            return None
        frame = self.frame
        if frame is None:
            return None
        if frame["whitened"]:
            bit = frame["whitener"].apply(bit)
        frame["crc"].push(bit)
        frame["octet"] |= bit << frame["bit"]
        frame["bit"] += 1
        if frame["bit"] == 8:
            frame["octets"].append(frame["octet"])
            frame["octet"] = 0
            frame["bit"] = 0
            if len(frame["octets"]) == frame["length"]:
                self._commit(time)
        return None

    def _parse(self, time):
        phr = self.phr
        if phr[0]:
            parity = sum(phr) & 1
            entry = phr[1] | (phr[2] << 1)
            if parity:
                self.phr_errors = min(self.phr_errors + 1, 255)
                return (BAD, 0, entry, phr[3])
            return (SWITCH, 0, entry, phr[3])
        length = 0
        for i in range(5, 16):
            length = (length << 1) | phr[i]
        crc16 = phr[3]
        fcs_length = 2 if crc16 else 4
        if phr[1] or phr[2] or length < fcs_length:
            self.phr_errors = min(self.phr_errors + 1, 255)
            return (BAD, length, 0, 0)
        words = (length + 3) // 4
        if not self.store.room(time, words):
            self.count_drop()
            return (DROPPED, length, 0, 0)
        self.frame = {
            "channel": self.channel, "length": length, "crc16": crc16,
            "whitened": phr[4], "words": words, "octets": [], "octet": 0,
            "bit": 0, "crc": Crc(bool(crc16)), "whitener": Whitener(),
            "reserved": time, "read": float("inf"), "lost": False,
        }
        self.store.frames.append(self.frame)
        return (ACCEPTED, length, 0, 0)

    def _commit(self, time):
        frame = self.frame
        self.frame = None
        frame["good"] = frame["crc"].good()
        self.store.frames.remove(frame)
        self.store.commit(frame, time)

    def count_drop(self):
        self.frames_dropped = min(self.frames_dropped + 1, 0xFFFF)

    def _free(self):
        if self.frame is not None and self.frame in self.store.frames:
            self.store.frames.remove(self.frame)
        self.frame = None
        self.idle = True

    # Channel reset: the partial frame is freed, not counted
    def abort(self, time):
        self._free()

    # Back-end reset: the partial frame and every unread frame are lost
    # uncounted. Frame control counts the frames that it ends or refuses.
    def reset(self, time):
        self._free()
        self.in_reset = True
        self.store.clear(time)

    def release(self, time):
        self.in_reset = False


def host_frame(frame):
    header = [
        frame["channel"] | (frame["crc16"] << 3) | (int(frame["good"]) << 4) | (frame["whitened"] << 5),
        frame["length"] & 0xFF,
        frame["length"] >> 8,
    ]
    return header + frame["octets"]
