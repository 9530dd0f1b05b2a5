# ------------------------------------------------------------------
# single.py    One channel run on simulated samples
# ------------------------------------------------------------------

import numpy as np

from .backend import FrameStore, Host, host_frame
from .channel import channel_samples
from .receiver import Channel, Settings


def run_channel(samples, settings, threshold, bins, gain=64, mode_table=None, trace=False):
    table = mode_table or [(65536, 1)] * 4
    channel = Channel(0, bins, settings, gain, threshold, table, FrameStore(Host()), trace=trace)
    channel.backend.in_reset = False
    channel.release(0)
    for n in range(len(samples)):
        channel.sample(int(samples[n, 0]), int(samples[n, 1]), n)
    frames = [host_frame(f) for f in channel.backend.store.frames if "commit" in f]
    return channel, frames


def simulate(bursts, length, amplitude, snr_db, seed, dc=0.0):
    rng = np.random.default_rng(seed)
    return channel_samples(length, bursts, amplitude, snr_db, dc, rng)
