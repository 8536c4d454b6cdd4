"""UCI channel coding of 38.212 for the ULTX reference model."""

import functools

# CRC generator polynomials, 38.212 clause 5.1 (exponents of D)
CRC_POLYNOMIALS = {
    "6": (6, 5, 0),
    "11": (11, 10, 9, 5, 0),
}

# Sub-block interleaver pattern P(i), 38.212 Table 5.4.1.1-1
SUBBLOCK_PATTERN = (
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
)

# Basis sequences M(i, n) of the (32, A) code, 38.212 Table 5.3.3.3-1.
# Row i holds M(i, 0) to M(i, 10).
REED_MULLER_BASIS = (
    "11000000001",
    "11100000011",
    "10010010111",
    "10110000101",
    "11110001001",
    "11001011101",
    "10101010111",
    "10011001101",
    "11011001011",
    "10111010011",
    "10100111011",
    "11100110101",
    "10010101111",
    "11010101011",
    "10001101001",
    "11001111011",
    "11101110010",
    "10011100100",
    "11011111000",
    "10000110000",
    "10100010001",
    "11010000011",
    "10001001101",
    "11101000111",
    "11111011110",
    "11000111001",
    "10110100110",
    "11110101110",
    "10101110100",
    "10111111100",
    "11111111111",
    "10000000000",
)

POLAR_N_MAX = 10
POLAR_N_MIN = 5


class CodingError(ValueError):
    pass


@functools.lru_cache(maxsize=1)
def _py3gpp_sequence():
    # py3gpp keeps Table 5.3.1.2-1 as the frozen-position table of its
    # helper module, Q_0 (least reliable) first
    from py3gpp import helper
    sequence = tuple(int(value) for value in helper.frozen_pos_table)
    if sorted(sequence) != list(range(1024)):
        raise CodingError("py3gpp reliability table is not a permutation of 0..1023")
    return sequence


def reliability_sequence():
    """Q_0 to Q_1023 of 38.212 Table 5.3.1.2-1, in rising reliability."""
    return list(_py3gpp_sequence())


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def crc(bits, name):
    """Return bits followed by their CRC parity bits p_0 .. p_(L-1)."""
    exponents = CRC_POLYNOMIALS[name]
    length = exponents[0]
    polynomial = sum(1 << exponent for exponent in exponents)
    remainder = 0
    for bit in list(bits) + [0] * length:
        remainder = (remainder << 1) | int(bit)
        if remainder >> length:
            remainder ^= polynomial
    parity = [(remainder >> (length - 1 - index)) & 1 for index in range(length)]
    return [int(bit) for bit in bits] + parity


def reed_muller_encode(bits):
    """(32, A) block code of 38.212 clause 5.3.3.3, 3 <= A <= 11."""
    if not 3 <= len(bits) <= 11:
        raise CodingError("Reed-Muller code takes 3 to 11 bits, got %d" % len(bits))
    coded = []
    for row in REED_MULLER_BASIS:
        value = 0
        for index, bit in enumerate(bits):
            value ^= int(bit) & int(row[index])
        coded.append(value)
    return coded


def small_ack_encode(bits, qm, E):
    """1- or 2-bit HARQ-ACK with placeholders 'x' and 'y', repeated to E."""
    if qm not in (1, 2, 4, 6, 8):
        raise CodingError("bad modulation order %r" % qm)
    fill = ["x"] * (qm - 2) if qm > 2 else []
    if len(bits) == 1:
        block = [int(bits[0])]
        if qm >= 2:
            block += ["y"] + fill
    elif len(bits) == 2:
        c0 = int(bits[0])
        c1 = int(bits[1])
        c2 = c0 ^ c1
        if qm == 1:
            block = [c0, c1, c2]
        else:
            block = [c0, c1] + fill + [c2, c0] + fill + [c1, c2] + fill
    else:
        raise CodingError("small HARQ-ACK takes 1 or 2 bits, got %d" % len(bits))
    return [block[k % len(block)] for k in range(E)]


def subblock_indices(N):
    """J(n) of 38.212 clause 5.4.1.1."""
    part = N // 32
    return [SUBBLOCK_PATTERN[(32 * n) // N] * part + n % part for n in range(N)]


def polar_size(K, E, n_max=POLAR_N_MAX):
    """Mother code length N of 38.212 clause 5.3.1."""
    log_e = (E - 1).bit_length()
    # 8 E <= 9 x 2^(log_e - 1), written without the negative shift of E = 1
    if 16 * E <= 9 * (1 << log_e) and 16 * K < 9 * E:
        n1 = log_e - 1
    else:
        n1 = log_e
    n2 = (8 * K - 1).bit_length()
    return 1 << max(min(n1, n2, n_max), POLAR_N_MIN)


def rate_match_frozen(K, E, N):
    """Q_F,tmp: the bit indices frozen by puncturing or shortening."""
    frozen = set()
    if E >= N:
        return frozen
    indices = subblock_indices(N)
    if 16 * K <= 7 * E:
        frozen.update(indices[n] for n in range(N - E))
        if 4 * E >= 3 * N:
            frozen.update(range(ceil_div(3 * N - 2 * E, 4)))
        else:
            frozen.update(range(ceil_div(9 * N - 4 * E, 16)))
    else:
        frozen.update(indices[n] for n in range(E, N))
    return frozen


def polar_bit_sets(K, E, N, reliability, n_pc=0, n_pc_wm=0):
    """Information set Q_I and parity-check set Q_PC (38.212 clause 5.3.1.2)."""
    frozen = rate_match_frozen(K, E, N)
    usable = [index for index in reliability if index < N and index not in frozen]
    size = K + n_pc
    if len(usable) < size:
        raise CodingError("K = %d with %d parity bits does not fit E = %d, N = %d" % (K, n_pc, E, N))
    information = usable[len(usable) - size:]

    parity = set(information[:n_pc - n_pc_wm])
    if n_pc_wm:
        # the most reliable index of minimum row weight among the K best
        candidates = information[n_pc:]
        lowest = min(bin(index).count("1") for index in candidates)
        best = [index for index in candidates if bin(index).count("1") == lowest]
        parity.add(best[-1])
    return set(information), parity


def polar_transform(u):
    """d = u G_N with G_N the n-th Kronecker power of [[1, 0], [1, 1]]."""
    d = [int(bit) for bit in u]
    half = 1
    while half < len(d):
        for start in range(0, len(d), 2 * half):
            for index in range(start, start + half):
                d[index] ^= d[index + half]
        half *= 2
    return d


def polar_encode_block(c, E, reliability, parity_check=False, n_max=POLAR_N_MAX):
    """Polar-encode one code block c of K bits (CRC included) for E coded bits.

    Returns the N-bit codeword d.  With parity_check, three parity-check
    bits are added as for 12 <= A <= 19, one at the minimum-weight row
    when E - K + 3 > 192.
    """
    K = len(c)
    N = polar_size(K, E, n_max)
    n_pc = 3 if parity_check else 0
    n_pc_wm = 1 if parity_check and E - K + 3 > 192 else 0
    information, parity = polar_bit_sets(K, E, N, reliability, n_pc, n_pc_wm)

    u = [0] * N
    register = [0] * 5
    k = 0
    for n in range(N):
        register = register[1:] + register[:1]
        if n not in information:
            continue
        if n in parity:
            u[n] = register[0]
        else:
            u[n] = int(c[k])
            k += 1
            register[0] ^= u[n]
    return polar_transform(u)


def channel_interleave(e):
    """Coded-bit interleaver of 38.212 clause 5.4.1.3 (I_BIL = 1)."""
    E = len(e)
    T = 0
    while T * (T + 1) // 2 < E:
        T += 1
    rows = []
    k = 0
    for i in range(T):
        row = []
        for j in range(T - i):
            row.append(e[k] if k < E else None)
            k += 1
        rows.append(row)
    f = []
    for j in range(T):
        for i in range(T - j):
            if rows[i][j] is not None:
                f.append(rows[i][j])
    return f


def polar_rate_match(d, K, E, interleave=True):
    """Sub-block interleaving, bit selection and coded-bit interleaving."""
    N = len(d)
    y = [d[index] for index in subblock_indices(N)]
    if E >= N:
        e = [y[k % N] for k in range(E)]
    elif 16 * K <= 7 * E:
        e = y[N - E:]
    else:
        e = y[:E]
    if interleave:
        e = channel_interleave(e)
    return e


def segments(A, E):
    """Number of code blocks C for a payload of A >= 12 bits (clause 6.3.2.2)."""
    if A >= 1013 or (A >= 360 and E >= 1088):
        return 2
    return 1


def polar_fits(A, E):
    """True when every code block of the payload has room for its K + n_PC bits."""
    if A <= 11:
        return True
    C = segments(A, E)
    K = ceil_div(A, C) + (6 if A <= 19 else 11)
    E_r = E // C
    if E_r < 1:
        return False
    N = polar_size(K, E_r)
    n_pc = 3 if A <= 19 else 0
    frozen = rate_match_frozen(K, E_r, N)
    return N - len(frozen) >= K + n_pc


def uci_encode(payload_bits, E, reliability):
    """Coded, rate-matched and channel-interleaved bits of one UCI part, A >= 3."""
    A = len(payload_bits)
    if A < 3:
        raise CodingError("uci_encode takes A >= 3, got %d" % A)

    if A <= 11:
        coded = reed_muller_encode(payload_bits)
        return [coded[k % 32] for k in range(E)]

    C = segments(A, E)
    crc_name = "6" if A <= 19 else "11"
    filler = ceil_div(A, C) * C - A
    a = [0] * filler + [int(bit) for bit in payload_bits]
    block_length = len(a) // C
    E_r = E // C

    f = []
    for r in range(C):
        c = crc(a[r * block_length:(r + 1) * block_length], crc_name)
        d = polar_encode_block(c, E_r, reliability, parity_check=(A <= 19))
        f += polar_rate_match(d, len(c), E_r, interleave=True)
    return f
