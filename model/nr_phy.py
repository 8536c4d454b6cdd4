"""Gold sequence, scrambling, modulation and layer split of 38.211."""

import math

import numpy as np

GOLD_OFFSET = 1600
IQ_SCALE = 8192

# normalization of 38.211 clause 5.1 by bits per symbol
MODULATION_SCALE = {2: math.sqrt(2), 4: math.sqrt(10), 6: math.sqrt(42), 8: math.sqrt(170)}


def gold(c_init, n):
    """c(0) .. c(n-1) of 38.211 clause 5.2.1."""
    total = n + GOLD_OFFSET + 31
    x1 = np.zeros(total, dtype=np.uint8)
    x2 = np.zeros(total, dtype=np.uint8)
    x1[0] = 1
    for index in range(31):
        x2[index] = (c_init >> index) & 1

    # x(n + 31) needs only x(n) to x(n + 3), so 28 new entries are
    # computed per slice
    for start in range(0, total - 31, 28):
        stop = min(start + 28, total - 31)
        x1[start + 31:stop + 31] = x1[start + 3:stop + 3] ^ x1[start:stop]
        x2[start + 31:stop + 31] = (x2[start + 3:stop + 3] ^ x2[start + 2:stop + 2]
                                    ^ x2[start + 1:stop + 1] ^ x2[start:stop])
    return (x1[GOLD_OFFSET:GOLD_OFFSET + n] ^ x2[GOLD_OFFSET:GOLD_OFFSET + n]).tolist()


def scramble(bits, c):
    """Scramble with the placeholder rules of 38.211 clause 6.3.1.1."""
    out = []
    for index, bit in enumerate(bits):
        if bit == "x":
            out.append(1)
        elif bit == "y":
            out.append(out[-1])
        else:
            out.append((int(bit) + c[index]) & 1)
    return out


def _level(bits):
    # amplitude from the bits of one axis, most significant first:
    # 1 - 2b0 for QPSK, (1 - 2b0)(2 - (1 - 2b2)) for 16QAM and so on
    sign = 1 - 2 * bits[0]
    if len(bits) == 1:
        return sign
    return sign * ((1 << (len(bits) - 1)) - _level(bits[1:]))


def _quantize(value):
    return int(math.floor(value * IQ_SCALE + 0.5))


def modulate(bits, qm):
    """16-bit (I, Q) pairs, 8,192 times the points of 38.211 clause 5.1."""
    if qm not in MODULATION_SCALE:
        raise ValueError("bad modulation order %r" % qm)
    if len(bits) % qm:
        raise ValueError("%d bits is not a whole number of symbols" % len(bits))
    scale = MODULATION_SCALE[qm]
    points = []
    for start in range(0, len(bits), qm):
        symbol = [int(bit) for bit in bits[start:start + qm]]
        points.append((_quantize(_level(symbol[0::2]) / scale),
                       _quantize(_level(symbol[1::2]) / scale)))
    return points


def split_layers(bits, qm, layers):
    """Layer mapping of 38.211 clause 7.3.1.3 on bits: symbol 2i to layer 0."""
    if layers == 1:
        return [list(bits)]
    if len(bits) % (2 * qm):
        raise ValueError("%d bits do not split over two layers" % len(bits))
    split = [[], []]
    for start in range(0, len(bits), qm):
        split[(start // qm) % 2].extend(bits[start:start + qm])
    return split
