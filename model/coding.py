# ------------------------------------------------------------------
# coding.py    Convolutional encoders, interleaver, PN9, CRCs
# ------------------------------------------------------------------

import zlib

from .viterbi import BLOCK, interleaved_position


def encode(bits, rsc):
    m1 = m2 = m3 = 0
    code = []
    for u in bits:
        if rsc:
            w = u ^ m2 ^ m3
            code += [u, w ^ m1 ^ m3]
            m1, m2, m3 = w, m1, m2
        else:
            code += [u ^ m1 ^ m3, u ^ m1 ^ m2 ^ m3]
            m1, m2, m3 = u, m1, m2
    for _ in range(3):
        if rsc:
            u = m2 ^ m3
            w = 0
            code += [u, w ^ m1 ^ m3]
            m1, m2, m3 = w, m1, m2
        else:
            code += [m1 ^ m3, m1 ^ m2 ^ m3]
            m1, m2, m3 = 0, m1, m2
    assert (m1, m2, m3) == (0, 0, 0)
    while len(code) % BLOCK:
        code.append(0)
    return code


def interleave(code):
    out = []
    for start in range(0, len(code), BLOCK):
        block = code[start:start + BLOCK]
        out += [block[interleaved_position(j)] for j in range(BLOCK)]
    return out


def coded_bits(length):
    total = 2 * (16 + 8 * length + 3)
    return (total + BLOCK - 1) // BLOCK * BLOCK


class Whitener:
    def __init__(self):
        self.state = [1] * 9

    def apply(self, bit):
        out = bit ^ self.state[0]
        feedback = self.state[0] ^ self.state[5]
        self.state = self.state[1:] + [feedback]
        return out


class Crc:
    def __init__(self, crc16):
        self.crc16 = crc16
        self.register = 0 if crc16 else 0xFFFFFFFF

    def push(self, bit):
        feedback = (self.register ^ bit) & 1
        self.register >>= 1
        if feedback:
            self.register ^= 0x8408 if self.crc16 else 0xEDB88320

    def good(self):
        return self.register == (0x0000 if self.crc16 else 0xDEBB20E3)


def octet_bits(octets):
    return [(octet >> i) & 1 for octet in octets for i in range(8)]


def fcs(payload, crc16):
    if crc16:
        crc = Crc(True)
        for bit in octet_bits(payload):
            crc.push(bit)
        return bytes([crc.register & 0xFF, crc.register >> 8])
    value = zlib.crc32(bytes(payload)) & 0xFFFFFFFF
    return value.to_bytes(4, "little")
