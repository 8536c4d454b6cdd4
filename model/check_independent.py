#!/usr/bin/env python3
"""Compare parts of the reference model with the py3gpp implementation."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nr_coding  # noqa: E402
import nr_phy  # noqa: E402
import ultx_model  # noqa: E402

try:
    import py3gpp
except ImportError as error:
    print("FAIL import py3gpp: %s" % error)
    print("0 passed, 1 failed")
    sys.exit(1)

results = []


def report(name, ok, detail=""):
    results.append(ok)
    print("%s %s%s" % ("PASS" if ok else "FAIL", name, (": " + detail) if detail else ""))


def random_bits(generator, count):
    return [generator.getrandbits(1) for _ in range(count)]


def check_crc(generator):
    for name, lengths in (("6", range(12, 20)), ("11", (20, 21, 47, 100, 360, 507, 853))):
        mismatches = 0
        trials = 0
        for length in lengths:
            for _ in range(8):
                bits = random_bits(generator, length)
                ours = nr_coding.crc(bits, name)
                theirs = py3gpp.nrCRCEncode(np.array(bits), name).flatten().tolist()
                trials += 1
                mismatches += ours != theirs
        report("crc%s against nrCRCEncode" % name, mismatches == 0,
               "%d of %d blocks differ" % (mismatches, trials))


def repetition_cases(generator):
    # nrPolarEncode and nrRateMatchPolar cover neither parity-check bits
    # nor puncturing or shortening, so only blocks with E >= N are compared
    cases = []
    for A in (20, 21, 33, 64, 100, 150, 250, 359):
        K = A + 11
        for E in (K + 8, 2 * K, 3 * K + 5, 8 * K + 2, 1024, 1100, 1500, 4000):
            N = nr_coding.polar_size(K, E)
            if E >= N:
                cases.append((random_bits(generator, A), E))
    return cases


def check_polar(generator, reliability):
    mismatches = 0
    cases = repetition_cases(generator)
    for bits, E in cases:
        c = nr_coding.crc(bits, "11")
        N = nr_coding.polar_size(len(c), E)
        ours = nr_coding.polar_encode_block(c, E, reliability)
        theirs = py3gpp.nrPolarEncode(np.array(c), E, nmax=N.bit_length() - 1).tolist()
        mismatches += ours != theirs
    report("polar encoding against nrPolarEncode", mismatches == 0 and len(cases) >= 20,
           "%d of %d codewords differ" % (mismatches, len(cases)))


def check_rate_match(generator):
    mismatches = 0
    trials = 0
    for N in (32, 64, 128, 256, 512, 1024):
        for E in (N, N + 1, N + 17, 2 * N + 30):
            d = random_bits(generator, N)
            ours = nr_coding.polar_rate_match(d, 10, E, interleave=False)
            theirs = py3gpp.nrRateMatchPolar(np.array(d), 10, E).tolist()
            trials += 1
            mismatches += ours != theirs
    report("sub-block interleaver and repetition against nrRateMatchPolar", mismatches == 0,
           "%d of %d blocks differ" % (mismatches, trials))


def check_chain(generator, reliability):
    mismatches = 0
    cases = repetition_cases(generator)
    for bits, E in cases:
        c = nr_coding.crc(bits, "11")
        d = nr_coding.polar_encode_block(c, E, reliability)
        ours = nr_coding.polar_rate_match(d, len(c), E, interleave=False)
        block = py3gpp.nrCRCEncode(np.array(bits), "11").flatten()
        N = nr_coding.polar_size(len(block), E)
        codeword = py3gpp.nrPolarEncode(block, E, nmax=N.bit_length() - 1)
        theirs = py3gpp.nrRateMatchPolar(codeword, len(block), E).tolist()
        mismatches += ours != theirs
    report("CRC11, polar and rate matching chain against py3gpp", mismatches == 0,
           "%d of %d blocks differ" % (mismatches, len(cases)))


def check_gold(generator):
    mismatches = 0
    c_inits = [0, 1, 77, (1234 << 15) + 77, (65535 << 15) + 1023, generator.getrandbits(31)]
    for c_init in c_inits:
        length = 5000
        ours = nr_phy.gold(c_init, length)
        theirs = py3gpp.nrPRBS(c_init, length).tolist()
        mismatches += ours != theirs
    report("Gold sequence against nrPRBS", mismatches == 0,
           "%d of %d sequences differ" % (mismatches, len(c_inits)))


def check_modulation():
    names = {2: "qpsk", 4: "16qam", 6: "64qam", 8: "256qam"}
    for qm, name in names.items():
        bits = []
        for value in range(1 << qm):
            bits += [(value >> (qm - 1 - index)) & 1 for index in range(qm)]
        ours = nr_phy.modulate(bits, qm)
        points = py3gpp.nrSymbolModulate(np.array(bits), name) * nr_phy.IQ_SCALE
        theirs = [(int(np.floor(p.real + 0.5)), int(np.floor(p.imag + 0.5))) for p in points]
        mismatches = sum(a != b for a, b in zip(ours, theirs))
        report("%s mapping against nrSymbolModulate" % name, mismatches == 0 and len(ours) == 1 << qm,
               "%d of %d points differ" % (mismatches, 1 << qm))


def check_layers(generator):
    mismatches = 0
    trials = 0
    for qm in (2, 4, 6, 8):
        for layers in (1, 2):
            symbols = 2 * generator.randrange(1, 50)
            bits = random_bits(generator, symbols * qm)
            split = nr_phy.split_layers(bits, qm, layers)
            shape = py3gpp.nrLayerMap(np.ones((symbols, 1)), layers)
            trials += 1
            mismatches += [len(split[0]) // qm, len(split)] != shape[0].tolist()
    # nrLayerMap returns only the layer shape, so the bit order is not compared
    report("layer split sizes against nrLayerMap", mismatches == 0,
           "%d of %d shapes differ" % (mismatches, trials))


def check_data_slot(generator):
    # a slot without UCI puts the stream in order on every data RE, so its
    # beats follow from nrPRBS, nrSymbolModulate and 38.211 layer mapping
    grant = {"prb_count": 3, "symbols": 4, "qm": 4, "layers": 2, "dmrs_type": 2, "cdm_groups": 1,
             "dmrs_mask": [1], "n_rnti": 4321, "n_id": 99}
    data_in_dmrs = (2, 3, 4, 5, 8, 9, 10, 11)
    subcarriers = 36
    data = []
    for symbol in range(4):
        data.append([k for k in range(subcarriers) if symbol != 1 or k % 12 in data_in_dmrs])
    g_sch = 8 * sum(len(carriers) for carriers in data)
    bits = random_bits(generator, g_sch)
    slot = ultx_model.Slot(grant, sch_bits=bits)

    c_init = 4321 * 32768 + 99
    scrambled = (np.array(bits) + py3gpp.nrPRBS(c_init, g_sch)) % 2
    symbols = py3gpp.nrSymbolModulate(scrambled, "16qam") * nr_phy.IQ_SCALE
    expected = []
    offset = 0
    for symbol in range(4):
        count = len(data[symbol])
        for layer in range(2):
            values = symbols[offset + layer:offset + 2 * count:2]
            row = [(0, 0)] * subcarriers
            for k, value in zip(data[symbol], values):
                row[k] = (int(np.floor(value.real + 0.5)), int(np.floor(value.imag + 0.5)))
            for pair in range(subcarriers // 2):
                lower, higher = row[2 * pair], row[2 * pair + 1]
                tdata = ((lower[0] & 0xFFFF) | (lower[1] & 0xFFFF) << 16
                         | (higher[0] & 0xFFFF) << 32 | (higher[1] & 0xFFFF) << 48)
                tuser = symbol | layer << 4 | int(symbol == 1) << 5 | int(symbol == 0 and layer == 0 and pair == 0) << 7
                expected.append((tdata, int(pair == subcarriers // 2 - 1), tuser))
        offset += 2 * count
    beats = slot.beats()
    mismatches = sum(a != b for a, b in zip(beats, expected)) + abs(len(beats) - len(expected))
    report("data-only slot beats against nrPRBS, nrSymbolModulate and layer mapping", mismatches == 0,
           "%d of %d beats differ" % (mismatches, len(expected)))


def main():
    generator = random.Random(2024)
    reliability = nr_coding.reliability_sequence()
    report("reliability sequence read from py3gpp", len(reliability) == 1024,
           "%d entries" % len(reliability))
    check_crc(generator)
    check_polar(generator, reliability)
    check_rate_match(generator)
    check_chain(generator, reliability)
    check_gold(generator)
    check_modulation()
    check_layers(generator)
    check_data_slot(generator)

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
