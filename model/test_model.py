#!/usr/bin/env python3
"""Self-tests of the reference model on hand-worked examples and interface rules."""

import json
import os
import random
import subprocess
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import nr_coding  # noqa: E402
import nr_phy  # noqa: E402
import packets  # noqa: E402
import ultx_model  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def small_grant(**changes):
    grant = {"slot": 5, "prb_count": 2, "symbols": 4, "qm": 2, "layers": 1, "dmrs_type": 1,
             "cdm_groups": 2, "dmrs_mask": [0], "n_rnti": 1, "n_id": 2}
    grant.update(changes)
    return grant


# Coding

@test
def small_ack_examples():
    # 1 bit at 16QAM is c0 y x x; 2 bits at QPSK repeat c0 c1 c2
    assert nr_coding.small_ack_encode([1], 4, 8) == [1, "y", "x", "x", 1, "y", "x", "x"]
    assert nr_coding.small_ack_encode([1, 1], 2, 8) == [1, 1, 0, 1, 1, 0, 1, 1]
    assert nr_coding.small_ack_encode([0, 1], 4, 12) == [0, 1, "x", "x", 1, 0, "x", "x", 1, 1, "x", "x"]


@test
def channel_interleaver_triangle():
    # E = 6 gives T = 3: rows e0 e1 e2 / e3 e4 / e5, read by column
    assert nr_coding.channel_interleave(list("abcdef")) == list("adfbec")
    # E = 5 leaves the last cell empty
    assert nr_coding.channel_interleave(list("abcde")) == list("adbec")


@test
def crc_remainder_is_zero():
    generator = random.Random(7)
    for name, length in (("6", 15), ("11", 200)):
        block = nr_coding.crc([generator.getrandbits(1) for _ in range(length)], name)
        assert nr_coding.crc(block, name)[-int(name):] == [0] * int(name)


@test
def reed_muller_rows():
    # a = 1 0 0 ... selects column M(i, 0), which is all ones
    assert nr_coding.reed_muller_encode([1, 0, 0]) == [1] * 32
    assert nr_coding.uci_encode([0, 1, 0, 0], 40, None)[:32] == [int(row[1]) for row in nr_coding.REED_MULLER_BASIS]


@test
def polar_sizes():
    # K = 18, E = 600: n1 = 10, n2 = 8, so N = 256
    assert nr_coding.polar_size(18, 600) == 256
    # E = 1100 and K = 31 give n1 = 10 by the 9/8 rule, n2 = 8
    assert nr_coding.polar_size(31, 1100) == 256
    assert nr_coding.polar_size(500, 1100) == 1024
    assert nr_coding.polar_size(500, 1000) == 1024
    assert nr_coding.segments(360, 1088) == 2 and nr_coding.segments(360, 1086) == 1
    assert nr_coding.segments(1013, 100) == 2


@test
def parity_check_positions():
    # A = 12, E = 600, N = 256: three parity bits, one at a minimum-weight row
    reliability = nr_coding.reliability_sequence()
    information, parity = nr_coding.polar_bit_sets(18, 600, 256, reliability, 3, 1)
    order = [index for index in reliability if index < 256]
    best = order[-21:]
    assert information == set(best)
    assert set(best[:2]) <= parity and len(parity) == 3
    weight = min(bin(index).count("1") for index in best[3:])
    extra = (parity - set(best[:2])).pop()
    assert bin(extra).count("1") == weight
    assert all(bin(index).count("1") > weight for index in best[best.index(extra) + 1:])


@test
def polar_inverse_transform():
    # G_N is its own inverse, so u = d G_N recovers the payload positions
    reliability = nr_coding.reliability_sequence()
    generator = random.Random(3)
    c = nr_coding.crc([generator.getrandbits(1) for _ in range(14)], "6")
    d = nr_coding.polar_encode_block(c, 150, reliability, parity_check=True)
    u = nr_coding.polar_transform(d)
    N = len(d)
    information, parity = nr_coding.polar_bit_sets(len(c), 150, N, reliability, 3, 0)
    assert [u[n] for n in range(N) if n in information and n not in parity] == c
    assert all(u[n] == 0 for n in range(N) if n not in information)


@test
def uci_lengths():
    reliability = nr_coding.reliability_sequence()
    generator = random.Random(5)
    for A, E in ((3, 20), (11, 100), (12, 96), (19, 400), (20, 64), (400, 2000), (1013, 4000), (1706, 16384)):
        bits = [generator.getrandbits(1) for _ in range(A)]
        assert len(nr_coding.uci_encode(bits, E, reliability)) == E, (A, E)


# Modulation and scrambling

@test
def constellation_values():
    assert nr_phy.modulate([0, 0], 2) == [(5793, 5793)]
    assert nr_phy.modulate([1, 0], 2) == [(-5793, 5793)]
    # 256QAM b = 0: level 8 - (4 - (2 - 1)) = 5, scaled by 8192 / sqrt(170)
    assert nr_phy.modulate([0] * 8, 8) == [(3141, 3141)]
    # corner 8192 x 15 / sqrt(170) = 9424.47
    corner = nr_phy.modulate([0, 0, 1, 1, 1, 1, 1, 1], 8)[0]
    assert corner == (9424, 9424)
    assert nr_phy.modulate([1, 1, 0, 0, 1, 1], 6) == [(-1264, -1264)]


@test
def placeholder_scrambling():
    c = [1, 0, 1, 1, 0, 1]
    assert nr_phy.scramble([0, "y", "x", "x", 1, "y"], c) == [1, 1, 1, 1, 1, 1]
    assert nr_phy.scramble([1, "y", "x", "x", 0, "y"], c) == [0, 0, 1, 1, 0, 0]


# Distribution and grid

@test
def place_rule():
    pool = [list(range(12))]
    # G - m = 10 bits of B = 2 into 12 REs: d = floor(24 / 10) = 2, n = 5
    assert ultx_model.place(pool, 10, 0, 2) == {0: [0, 2, 4, 6, 8]}
    assert ultx_model.place([list(range(4)), list(range(12))], 12, 0, 2) == {0: [0, 1, 2, 3], 1: [0, 6]}


@test
def distribution_counts():
    grant = small_grant(prb_count=3, symbols=10, qm=4, layers=2, dmrs_mask=[2, 7],
                        ack_mode="coded", q_ack=13, q_csi1=40, q_csi2=50)
    slot = ultx_model.Slot(grant, ack_coded=[0] * 104, csi1_coded=[1] * 320, csi2_coded=[0] * 400)
    labels = [label for symbol in slot.distribution() for label in symbol]
    assert labels.count("ack") == 13 and labels.count("csi1") == 40 and labels.count("csi2") == 50
    assert labels.count("dmrs") == 2 * 36
    assert slot.g_sch == 8 * labels.count("data")
    # HARQ-ACK starts at l1 = 3, CSI part 1 at symbol 0
    assert all(label != "ack" for symbol in slot.distribution()[:3] for label in symbol)
    assert "csi1" in slot.distribution()[0]


@test
def reserved_and_punctured():
    grant = small_grant(prb_count=1, symbols=6, qm=2, dmrs_mask=[1], ack_mode="reserved", q_ack=6, q_csi1=4)
    slot = ultx_model.Slot(grant, csi1_coded=[1] * 8, late_ack={"bits": [1], "q": 3})
    # l1 = 2, 12 REs a symbol: R(2) is every second RE, CSI part 1 takes d = 3 in symbol 0
    assert slot.reserved()[2] == [0, 2, 4, 6, 8, 10]
    distribution = slot.distribution()
    assert [k for k, label in enumerate(distribution[0]) if label == "csi1"] == [0, 3, 6, 9]
    assert [k for k, label in enumerate(distribution[2]) if label == "punctured"] == [0, 4, 8]
    before = slot.grid(merged=False)
    after = slot.grid(merged=True)
    changed = before[(2, 0)][0] ^ after[(2, 0)][0]
    assert changed & ~(0x3 | 0x3 << 8 | 0x3 << 16) == 0


@test
def grid_word_count():
    grant = small_grant(prb_count=273, symbols=2, qm=8, dmrs_mask=[0], cdm_groups=1)
    slot = ultx_model.Slot(grant)
    grid = slot.grid()
    assert len(grid[(1, 0)]) == 205
    assert len(grid[(0, 0)]) == ((273 * 6) + 15) // 16


@test
def beats_shape():
    grant = small_grant(prb_count=2, symbols=3, qm=6, layers=2, dmrs_mask=[0], cdm_groups=2)
    slot = ultx_model.Slot(grant, sch_bits=[1] * (12 * 24 * 2))
    beats = slot.beats()
    assert len(beats) == 3 * 2 * 12
    assert all(tdata == 0 for tdata, _, _ in beats[:24])
    assert [tuser for _, _, tuser in beats[:1]] == [0x20 | 0x80]
    assert beats[12][2] == 0x30 and beats[11][1] == 1 and beats[10][1] == 0
    assert beats[24][2] == 0x01


@test
def unresolved_harq_ack_stops_readout():
    grant = small_grant(symbols=4, dmrs_mask=[0], ack_mode="reserved", q_ack=2)
    slot = ultx_model.Slot(grant)
    assert not slot.complete and len(slot.beats()) == 12


# Packets and interface rules

@test
def grant_round_trip():
    grant = ultx_model.normalize_grant(small_grant(prb_start=300, ack_mode="reserved", q_ack=9, q_csi1=3))
    assert packets.decode_grant(packets.grant_packet(grant).words) == grant


@test
def payload_bit_order():
    bits = [1] + [0] * 31 + [1, 1]
    words = packets.payload_packet(7, 1, bits).words
    assert words == [0x40700000 | 1 << 18 | 34, 1, 3]
    assert packets.decode_payload(words) == (1, 34, bits)


def block_run(packet_list, beats_per_slot=None):
    def source(origin, g_sch):
        count = -(-g_sch // 64) if beats_per_slot is None else beats_per_slot
        return [(0, int(index == count - 1)) for index in range(count)]
    return ultx_model.Block().run(packet_list, source)


def grant_of(**changes):
    return packets.grant_packet(ultx_model.normalize_grant(small_grant(**changes)))


@test
def rejected_grant_and_payload():
    block = block_run([grant_of(dmrs_mask=[]), packets.payload_packet(5, 1, [1, 0, 1])])
    assert block.stat_err == 1 << 1 | 1 << 5 and block.completed == 0


@test
def payload_out_of_range_is_zero_coded():
    block = block_run([grant_of(q_csi1=4), packets.payload_packet(5, 1, [1, 1])])
    assert block.stat_err == 1 << 5 and block.completed == 1
    assert block.records[0].coded[1] == [0] * 8


@test
def harq_ack_rules():
    block = block_run([grant_of(ack_mode="reserved", q_ack=4), packets.harq_ack_packet(5, [1], q=6),
                       packets.harq_ack_packet(5, [1], q=1)])
    assert block.stat_err == 1 << 2 | 1 << 0 and block.completed == 1
    block = block_run([grant_of(ack_mode="coded", q_ack=4), packets.payload_packet(5, 0, [1, 0, 1]),
                       packets.harq_ack_packet(5, [1], q=1)])
    assert block.stat_err == 1 << 0


@test
def ordering_rule():
    block = block_run([grant_of(ack_mode="reserved", q_ack=4), grant_of(slot=6)])
    assert block.stat_err == 1 << 3 and block.completed == 2 and block.last_tag == 6


@test
def stream_length_errors():
    assert block_run([grant_of()], beats_per_slot=2).stat_err == 1 << 4
    assert block_run([grant_of()], beats_per_slot=9).stat_err == 1 << 4
    assert block_run([grant_of()]).stat_err == 0


@test
def malformed_and_clear():
    bad = packets.Packet(grant_of().words[:5])
    block = block_run([bad, packets.Packet([0x70000000]), grant_of()])
    assert block.stat_err == 1 << 0 and block.completed == 1
    block = block_run([bad, packets.config_packet(clear=True), grant_of()])
    assert block.stat_err == 0


@test
def wrong_length_payload_job():
    # A = 100 does not fit E = 80; A = 20 does
    full = packets.payload_packet(5, 1, [1] * 100).words
    fitting = packets.payload_packet(5, 1, [1] * 20)
    cases = [(full[:3], 1 << 0 | 1 << 5), (full + [0], 1 << 0 | 1 << 5), (full[:1], 1 << 0),
             (packets.payload_packet(5, 1, [1] * 40).words[:2], 1 << 0)]
    for words, flags in cases:
        block = block_run([grant_of(q_csi1=40), packets.Packet(words), fitting])
        assert block.stat_err == flags and block.completed == 1, (len(words), block.stat_err)


@test
def merge_expected():
    block = block_run([grant_of(ack_mode="reserved", q_ack=4), packets.harq_ack_packet(5, [1], q=0),
                       grant_of(slot=6, ack_mode="reserved", q_ack=4), packets.harq_ack_packet(6, [1], q=2),
                       packets.harq_ack_packet(6, [1], q=2)])
    assert [record.tag for packet, record in block.merges] == [6]


@test
def missing_payload_at_next_slot():
    block = block_run([grant_of(q_csi1=4), grant_of(slot=6)])
    assert block.stat_err == 1 << 5 and block.completed == 2


# Command line

def run_vectors(case, outdir):
    path = os.path.join(outdir, "case.json")
    with open(path, "w") as handle:
        json.dump(case, handle)
    environment = dict(os.environ, HOME=os.path.join(outdir, "empty-home"))
    return subprocess.run([sys.executable, os.path.join(HERE, "vectors.py"), path, outdir],
                          capture_output=True, text=True, env=environment)


CASE = {
    "seed": 3,
    "sequence_load": True,
    "slots": [{"prb_count": 4, "symbols": 6, "qm": 4, "layers": 2, "dmrs_type": 2, "cdm_groups": 1,
               "dmrs_mask": [1], "n_rnti": 99, "n_id": 5,
               "ack": {"mode": "reserved", "q_rvd": 10, "late": {"bits": [1, 0], "q": 7}},
               "csi1": {"q": 20, "a": 25}, "csi2": {"q": 12, "a": 5}, "sch_extra_beats": 2}],
}


@test
def vectors_files():
    with tempfile.TemporaryDirectory() as outdir:
        result = run_vectors(CASE, outdir)
        assert result.returncode == 0, result.stderr
        sizes = [int(line, 16) for line in open(os.path.join(outdir, "sizes.hex"))]
        lines = {}
        for name, width in (("pkt", 9), ("sch", 17), ("ifft", 19)):
            lines[name] = open(os.path.join(outdir, name + ".hex")).read().split()
            assert all(len(line) == width for line in lines[name])
        assert sizes == [len(lines["pkt"]), len(lines["sch"]), len(lines["ifft"]), 1]
        assert sizes[2] == 6 * 2 * 24
        assert open(os.path.join(outdir, "expect.hex")).read().strip() == "00010010"
        assert int(lines["pkt"][-1], 16) >> 32 == 0b101
        assert open(os.path.join(outdir, "slots.hex")).read().split() == ["80011f00"]


@test
def vectors_rejects_bad_case():
    with tempfile.TemporaryDirectory() as outdir:
        case = json.loads(json.dumps(CASE))
        case["slots"][0]["colour"] = 1
        assert run_vectors(case, outdir).returncode != 0


def main():
    failed = 0
    for function in TESTS:
        try:
            function()
            print("PASS %s" % function.__name__)
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=2, file=sys.stdout)
    print("%d passed, %d failed" % (len(TESTS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
