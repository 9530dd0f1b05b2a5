# ------------------------------------------------------------------
# detector.py    Correlator bank, magnitudes and soft symbols
# ------------------------------------------------------------------

import numpy as np

from .tables import REF_COS, REF_SIN, clamp


class Correlator:
    def __init__(self, bins, ref_cos=REF_COS, ref_sin=REF_SIN):
        self.bins = bins
        self.centre = bins // 2
        lanes = 4 * bins
        self.ref_cos = np.zeros((lanes, 8), dtype=np.int64)
        self.ref_sin = np.zeros((lanes, 8), dtype=np.int64)
        for tone in range(4):
            for b in range(bins):
                lane = tone * bins + b
                for n in range(8):
                    p = (n * (8 * tone - 12 + b - self.centre)) % 64
                    self.ref_cos[lane, n] = ref_cos[p]
                    self.ref_sin[lane, n] = ref_sin[p]

    def correlate(self, s_i, s_q):
        s_i = np.asarray(s_i, dtype=np.int64)
        s_q = np.asarray(s_q, dtype=np.int64)
        part_re = self.ref_cos * s_i + self.ref_sin * s_q
        part_im = self.ref_cos * s_q - self.ref_sin * s_i
        corr_re = part_re.sum(axis=1)
        corr_im = part_im.sum(axis=1)
        centre_lanes = [tone * self.bins + self.centre for tone in range(4)]
        half_re = part_re[centre_lanes, :4].sum(axis=1)
        half_im = part_im[centre_lanes, :4].sum(axis=1)
        return corr_re, corr_im, half_re, half_im


def magnitude(re, im):
    a = abs(int(re))
    b = abs(int(im))
    return max(a, b) + min(a, b) // 2


def soft_value(s, top):
    e = top.bit_length() - 1 if top > 0 else 0
    if e >= 2:
        scaled = s >> (e - 2)
    else:
        scaled = s << (2 - e)
    return clamp(scaled, -7, 7)


class Detection:
    __slots__ = ("best_tone", "best_bin", "best_mag", "rank", "decision", "centre_mag",
                 "lower_mag", "upper_mag", "first_half", "second_half",
                 "soft0", "soft1", "hard0", "hard1", "tone_mags", "mags")


def detect(corr, bins, four_fsk, data_mode, span=None, search_tones=None, contrast=False):
    corr_re, corr_im, half_re, half_im = corr
    centre = bins // 2
    tones = (0, 1, 2, 3) if four_fsk else (1, 2)
    mags = [magnitude(corr_re[lane], corr_im[lane]) for lane in range(4 * bins)]
    result = Detection()
    result.mags = mags
    searched = range(bins) if span is None else span

    # Lane maximum, lower lane on a tie
    maximum_tones = tones if search_tones is None else search_tones
    best_lane = maximum_tones[0] * bins + searched[0]
    for tone in maximum_tones:
        for b in searched:
            lane = tone * bins + b
            if mags[lane] > mags[best_lane]:
                best_lane = lane
    result.best_tone = best_lane // bins
    result.best_bin = best_lane % bins
    result.best_mag = mags[best_lane]
    result.rank = result.best_mag

    # 2-FSK search takes the bin of the largest tone contrast instead,
    # because a window across two preamble symbols has a strong lane
    # half a cycle from both tones. Lower bin on a tie.
    if contrast:
        best_bin = searched[0]
        best_contrast = -1
        for b in searched:
            value = abs(mags[2 * bins + b] - mags[bins + b])
            if value > best_contrast:
                best_bin = b
                best_contrast = value
        result.best_tone = 2 if mags[2 * bins + best_bin] > mags[bins + best_bin] else 1
        result.best_bin = best_bin
        result.rank = best_contrast

    # Decision at the centre bin
    tone_mags = [mags[tone * bins + centre] for tone in range(4)]
    decision = tones[0]
    for tone in tones:
        if tone_mags[tone] > tone_mags[decision]:
            decision = tone
    top = tone_mags[decision]
    result.decision = decision
    result.centre_mag = top
    result.tone_mags = tone_mags
    result.lower_mag = mags[decision * bins + centre - 1]
    result.upper_mag = mags[decision * bins + centre + 1]
    h1_re = int(half_re[decision])
    h1_im = int(half_im[decision])
    centre_lane = decision * bins + centre
    result.first_half = magnitude(h1_re, h1_im)
    result.second_half = magnitude(int(corr_re[centre_lane]) - h1_re, int(corr_im[centre_lane]) - h1_im)

    # Soft symbols
    m0, m1, m2, m3 = tone_mags
    if four_fsk and data_mode:
        s0 = max(m2, m3) - max(m0, m1)
        s1 = max(m0, m3) - max(m1, m2)
    elif four_fsk:
        s0 = m3 - m0
        s1 = 0
    else:
        s0 = m2 - m1
        s1 = 0
    result.soft0 = soft_value(s0, top)
    result.soft1 = soft_value(s1, top)
    result.hard0 = 1 if s0 >= 0 else 0
    result.hard1 = 1 if s1 >= 0 else 0
    return result
