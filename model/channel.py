# ------------------------------------------------------------------
# channel.py    Continuous-phase FSK channel with noise
# ------------------------------------------------------------------

import math

import numpy as np

from .tables import SAMPLE_RATE


class Burst:
    def __init__(self, start, tones, rate, offset=0.0, ppm=0.0, phase=0.0):
        self.start = start
        self.tones = tones
        self.rate = rate
        self.offset = offset
        self.ppm = ppm
        self.phase = phase

    def duration(self):
        return len(self.tones) / (self.rate * (1 + self.ppm * 1e-6))

    def end(self):
        return self.start + self.duration()

    def add(self, signal, amplitude):
        rate = self.rate * (1 + self.ppm * 1e-6)
        first = int(math.ceil(self.start * SAMPLE_RATE))
        last = min(int(math.floor(self.end() * SAMPLE_RATE)), len(signal) - 1)
        if last < first:
            return
        n = np.arange(first, last + 1)
        t = n / SAMPLE_RATE - self.start
        position = t * rate
        k = np.minimum(np.floor(position).astype(np.int64), len(self.tones) - 1)
        tones = np.asarray(self.tones, dtype=np.float64) - 1.5
        cumulative = np.concatenate(([0.0], np.cumsum(tones)))
        cycles = cumulative[k] + tones[k] * (position - k) + self.offset * self.rate * t
        signal[first:last + 1] += amplitude * np.exp(1j * (2 * math.pi * cycles + self.phase))


def noise_sigma(amplitude, snr_db):
    return amplitude / math.sqrt(2 * 10 ** (snr_db / 10))


def quantize(signal):
    i = np.clip(np.floor(signal.real + 0.5), -512, 511).astype(np.int64)
    q = np.clip(np.floor(signal.imag + 0.5), -512, 511).astype(np.int64)
    return np.stack([i, q], axis=-1)


def channel_samples(length, bursts, amplitude, snr_db, dc, rng):
    signal = np.zeros(length, dtype=np.complex128)
    for burst in bursts:
        burst.add(signal, amplitude)
    sigma = noise_sigma(amplitude, snr_db)
    signal += sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    signal += dc
    return quantize(signal)
