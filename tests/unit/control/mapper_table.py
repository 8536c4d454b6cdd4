"""Expected mapper output for every Q_m and RE bit pattern, from the
modulation formulas of 38.211 clause 5.1."""

import math


def point(qm, bits):
    """Normalized complex point of one RE; bits[0] is b(0)."""
    b = [(bits >> k) & 1 for k in range(8)]
    if qm == 2:
        return complex(1 - 2 * b[0], 1 - 2 * b[1]) / math.sqrt(2)
    if qm == 4:
        return complex((1 - 2 * b[0]) * (2 - (1 - 2 * b[2])),
                       (1 - 2 * b[1]) * (2 - (1 - 2 * b[3]))) / math.sqrt(10)
    if qm == 6:
        return complex((1 - 2 * b[0]) * (4 - (1 - 2 * b[2]) * (2 - (1 - 2 * b[4]))),
                       (1 - 2 * b[1]) * (4 - (1 - 2 * b[3]) * (2 - (1 - 2 * b[5])))) / math.sqrt(42)
    return complex((1 - 2 * b[0]) * (8 - (1 - 2 * b[2]) * (4 - (1 - 2 * b[4]) * (2 - (1 - 2 * b[6])))),
                   (1 - 2 * b[1]) * (8 - (1 - 2 * b[3]) * (4 - (1 - 2 * b[5]) * (2 - (1 - 2 * b[7]))))) \
        / math.sqrt(170)


def scaled(qm, bits):
    value = point(qm, bits)
    real = int(math.floor(value.real * 8192 + 0.5))
    imag = int(math.floor(value.imag * 8192 + 0.5))
    return real & 0xFFFF, imag & 0xFFFF


def write_expected(path):
    """One line per qm_code and bit pattern: {Q, I} as 32-bit hex."""
    with open(path, "w") as handle:
        for qm_code in range(4):
            for bits in range(256):
                real, imag = scaled(2 * (qm_code + 1), bits)
                handle.write("%04x%04x\n" % (imag, real))
