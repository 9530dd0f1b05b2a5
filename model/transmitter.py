# ------------------------------------------------------------------
# transmitter.py    PPDU builder and tone mapping
# ------------------------------------------------------------------

from .coding import Whitener, encode, fcs, interleave, octet_bits
from .tables import SFD_CODED, SFD_UNCODED

# Tone index of each 4-FSK data pair (b0, b1)
FOUR_FSK_TONE = {(0, 1): 0, (0, 0): 1, (1, 0): 2, (1, 1): 3}


def data_phr(length, crc16, whitened):
    bits = [0, 0, 0, int(crc16), int(whitened)]
    bits += [(length >> (10 - i)) & 1 for i in range(11)]
    return bits


def switch_phr(entry, rsc):
    bits = [1, entry & 1, (entry >> 1) & 1, int(rsc)] + [0] * 11
    bits.append(sum(bits) & 1)
    return bits


def shr_bits(preamble_octets, coded):
    sfd = SFD_CODED if coded else SFD_UNCODED
    return octet_bits([0x55] * preamble_octets) + [(sfd >> (15 - i)) & 1 for i in range(16)]


def shr_tones(bits, four_fsk):
    if four_fsk:
        return [3 if bit else 0 for bit in bits]
    return [2 if bit else 1 for bit in bits]


def data_tones(bits, four_fsk):
    if not four_fsk:
        return [2 if bit else 1 for bit in bits]
    assert len(bits) % 2 == 0
    return [FOUR_FSK_TONE[bits[i], bits[i + 1]] for i in range(0, len(bits), 2)]


def psdu(payload, crc16):
    return list(payload) + list(fcs(payload, crc16))


def ppdu(four_fsk, preamble_octets, payload=None, crc16=True, whitened=False,
         coded=False, rsc=False, switch=None):
    """Tone indices (0 to 3) of one PPDU, and the PSDU octets the host gets."""
    if switch is not None:
        entry, switch_rsc = switch
        tones = shr_tones(shr_bits(preamble_octets, False), four_fsk)
        tones += data_tones(switch_phr(entry, switch_rsc), four_fsk)
        return tones, None
    octets = psdu(payload, crc16)
    bits = data_phr(len(octets), crc16, whitened)
    body = octet_bits(octets)
    if whitened:
        whitener = Whitener()
        body = [whitener.apply(bit) for bit in body]
    bits += body
    if coded:
        code = encode(bits, rsc)
        bits = interleave(code) if rsc else code
    tones = shr_tones(shr_bits(preamble_octets, coded), four_fsk)
    tones += data_tones(bits, four_fsk)
    return tones, octets


def expected_header(channel, octets, crc16, whitened):
    length = len(octets)
    return [channel | (int(crc16) << 3) | (1 << 4) | (int(whitened) << 5), length & 0xFF, length >> 8] + list(octets)
