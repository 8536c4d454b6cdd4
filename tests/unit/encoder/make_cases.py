#!/usr/bin/env python3
"""Write the encoder testbench's sequence, jobs and expected store words from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))

# (A, E) pairs chosen by hand; E = 0 marks a zero job of E = A bits
FIXED_CASES = [
    # Reed-Muller (32, A), with repetition and with E below 32
    (3, 24), (4, 32), (5, 40), (6, 64), (7, 100), (8, 18), (9, 200), (10, 330), (11, 1000),
    # parity-check range: K + 189 is 207 for A = 12 and 214 for A = 19
    (12, 24), (12, 48), (12, 150), (12, 206), (12, 208), (12, 300), (12, 16000),
    (13, 60), (14, 210), (15, 400), (16, 90), (17, 220), (18, 260), (19, 213), (19, 215), (19, 900),
    # CRC11 without segmentation: shortening, puncturing and repetition
    (20, 40), (20, 64), (20, 120), (32, 70), (33, 150), (64, 200), (100, 180),
    (100, 400), (100, 16384), (200, 300), (200, 700), (255, 1000), (300, 1087), (359, 5000),
    (500, 1000), (1012, 1087),
    # two code blocks, with and without the filler bit
    (360, 1088), (361, 2000), (500, 1200), (777, 3000), (1013, 2400), (1100, 1500),
    (1706, 4000), (1706, 16384), (1401, 2198),
]

ZERO_CASES = [0, 100, 1000, 16384]


def pack_words(bits):
    words = []
    for start in range(0, len(bits), 64):
        value = 0
        for offset, bit in enumerate(bits[start:start + 64]):
            value |= int(bit) << offset
        words.append(value)
    return words


def boundary_cases(nr_coding):
    """E at the edges of each rule: the smallest E that fits, E next to N,
    triangular E, and the puncturing, 3N/4 and segmentation thresholds."""
    cases = []
    for A in (12, 15, 19, 20, 21, 63, 64, 100, 359, 360, 1012, 1013, 1706):
        smallest = next(E for E in range(4, 40000, 2) if nr_coding.polar_fits(A, E))
        cases += [(A, smallest), (A, smallest + 2)]
        C = nr_coding.segments(A, smallest)
        K = -(-A // C) + (6 if A <= 19 else 11)
        # puncturing starts where 16 K <= 7 E_r
        edge = -(-16 * K // 7) * C
        cases += [(A, E) for E in (edge - 2, edge, edge + 2) if E >= smallest]
        for N in (32, 64, 128, 256, 512, 1024):
            for E_r in (N - 2, N, N + 2, 3 * N // 4, 3 * N // 4 + 2):
                E = E_r * C
                if E >= smallest and nr_coding.segments(A, E) == C and E <= 16384:
                    cases.append((A, E))
    # E just below and at K + 189 for every parity-check length
    for A in range(12, 20):
        K = A + 6
        cases += [(A, K + 188), (A, K + 190)]
    # triangular E_r, where the interleaver's last row is full
    for T in (8, 11, 15, 16, 20, 24, 31, 40, 63, 64, 127, 128, 180):
        cases.append((200, T * (T + 1) // 2 + (T * (T + 1) // 2) % 2))
    # the segmentation thresholds of clause 6.3.2.2
    cases += [(359, 1088), (360, 1086), (360, 1088), (1012, 1100), (1013, 1100)]
    # Reed-Muller at every length, short and long
    cases += [(A, E) for A in range(3, 12) for E in (2, 30, 34, 96)]
    # E = N_L x Q_m x Q' is always even
    cases = [(A, E + E % 2) for A, E in cases]
    return [(A, E) for A, E in cases if nr_coding.polar_fits(A, E)]


def random_cases(rng, nr_coding, count):
    cases = []
    while len(cases) < count:
        A = rng.choice([rng.randint(3, 11), rng.randint(12, 19), rng.randint(20, 400), rng.randint(360, 1706)])
        E = rng.choice([rng.randint(A, 3 * A + 40), rng.randint(20, 3000), rng.randint(1000, 16384)])
        E -= E % 2
        if E > 0 and nr_coding.polar_fits(A, E):
            cases.append((A, E))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for sequence.hex and jobs.hex")
    parser.add_argument("--root", default=ROOT, help="repository holding model/nr_coding.py")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=40, help="number of random jobs")
    parser.add_argument("--flip", type=int, default=-1, help="flip expected bit 0 of this job, to see the bench fail")
    args = parser.parse_args()

    sys.path.insert(0, args.root)
    from model import nr_coding

    rng = random.Random(args.seed)
    reliability = nr_coding.reliability_sequence()
    os.makedirs(args.out, exist_ok=True)

    # the ignored bits of every sequence word carry noise
    with open(os.path.join(args.out, "sequence.hex"), "w") as handle:
        for index in range(512):
            noise = rng.getrandbits(32) & 0xFC00FC00
            handle.write("%08x\n" % (noise | reliability[2 * index] | (reliability[2 * index + 1] << 16)))

    jobs = [(A, E, False) for A, E in FIXED_CASES]
    jobs += [(A, E, False) for A, E in boundary_cases(nr_coding)]
    jobs += [(0, E, True) for E in ZERO_CASES]
    jobs += [(A, E, False) for A, E in random_cases(rng, nr_coding, args.random)]
    # jobs that do not fit, sent as zeros, one of them with nothing to send
    # and two long enough to fill several words, one of them segmented
    jobs += [(40, 40, False), (20, 0, False), (200, 150, False), (1013, 1000, False)]

    lines = []
    for number, (A, E, zero) in enumerate(jobs):
        part = rng.randint(0, 2)
        # the store address wraps after word 255
        base = rng.randint(0, 255)
        bits = [rng.getrandbits(1) for _ in range(A)]
        unfit = not zero and not nr_coding.polar_fits(A, E)
        if zero or unfit:
            coded = [0] * E
        else:
            coded = nr_coding.uci_encode(bits, E, reliability)
        if len(coded) != E:
            raise SystemExit("model gave %d bits for E = %d" % (len(coded), E))
        if number == args.flip:
            coded[0] ^= 1

        payload = []
        for start in range(0, A, 32):
            value = rng.getrandbits(32)
            for offset, bit in enumerate(bits[start:start + 32]):
                value = (value & ~(1 << offset)) | (bit << offset)
            payload.append(value)
        expected = pack_words(coded)

        lines.append("%08x" % (A | (part << 12) | (int(unfit) << 14) | (int(zero) << 15) | (base << 16)))
        lines.append("%08x" % E)
        lines.append("%08x" % len(payload))
        lines.extend("%08x" % value for value in payload)
        lines.append("%08x" % len(expected))
        for value in expected:
            lines.append("%08x" % (value & 0xFFFFFFFF))
            lines.append("%08x" % (value >> 32))
    lines.append("ffffffff")

    with open(os.path.join(args.out, "jobs.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d jobs, %d words" % (len(jobs), len(lines)))


if __name__ == "__main__":
    main()
