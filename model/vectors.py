#!/usr/bin/env python3
"""Write the testbench vector files of one case: vectors.py CASE.json OUTDIR.

Case files follow the testbench's schema, with these extensions:

* "description" (top level): free text, ignored.
* "config" may hold "clear": 1 to send bit 9 (clear stat_err).
* A payload part ("ack" in coded mode, "csi1", "csi2") may hold
  "send": false, so that its packet is left out.
* A "raw_packets" entry is a list of words (integers or strings such as
  "0x30100000") or a dict {"words": [...], "at": ..., "hold": false}.
  "at" places it after the grant ("grant", the default), after the UCI
  payloads ("payloads") or after the slot's HARQ-ACK packet ("end").

Payload and shared-channel bits come from random.Random seeded with the
string "ultx-SEED-INDEX-STREAM", INDEX being the position of the slot in
"slots" (not its tag) and STREAM one of ack, csi1, csi2 and sch.  A
payload takes its A bits a_0 first, and the stream G_SCH bits and then
filler up to the end of its last beat, then any extra beats.  A grant
inside raw_packets takes random bits from STREAM raw-sch-N, N counting
such grants in the slot.  A grant the model rejects gets no beats.
"""

import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packets  # noqa: E402
import ultx_model  # noqa: E402

CASE_KEYS = {"seed", "config", "sequence_load", "slots", "description"}
CONFIG_KEYS = {"irq_enable", "slot_irq", "clear"}
SLOT_KEYS = {"slot", "prb_count", "prb_start", "symbols", "qm", "layers", "dmrs_type",
             "cdm_groups", "dmrs_mask", "n_rnti", "n_id", "ack", "csi1", "csi2", "sch_bits",
             "sch_extra_beats", "sch_short_beats", "raw_packets"}
SLOT_REQUIRED = {"prb_count", "symbols", "qm", "layers", "dmrs_type", "cdm_groups",
                 "dmrs_mask", "n_rnti", "n_id"}
CODED_ACK_KEYS = {"mode", "q", "a", "bits", "send"}
RESERVED_ACK_KEYS = {"mode", "q_rvd", "late"}
LATE_KEYS = {"absent", "bits", "q", "hold"}
CSI_KEYS = {"q", "a", "bits", "send"}
RAW_KEYS = {"words", "at", "hold"}
RAW_PLACES = ("grant", "payloads", "end")


class CaseError(ValueError):
    pass


def check_keys(item, allowed, where, required=()):
    if not isinstance(item, dict):
        raise CaseError("%s must be an object" % where)
    unknown = set(item) - set(allowed)
    if unknown:
        raise CaseError("%s: unknown keys %s" % (where, ", ".join(sorted(unknown))))
    missing = set(required) - set(item)
    if missing:
        raise CaseError("%s: missing keys %s" % (where, ", ".join(sorted(missing))))


def generator(seed, index, stream):
    return random.Random("ultx-%d-%d-%s" % (seed, index, stream))


def random_bits(source, count):
    return [source.getrandbits(1) for _ in range(count)]


def payload_bits(part, seed, index, stream, where):
    if "bits" in part:
        if "a" in part and part["a"] != len(part["bits"]):
            raise CaseError("%s: a and bits disagree" % where)
        return [int(bit) & 1 for bit in part["bits"]]
    if "a" not in part:
        raise CaseError("%s: needs a or bits" % where)
    return random_bits(generator(seed, index, stream), int(part["a"]))


def parse_word(word):
    return int(word, 0) if isinstance(word, str) else int(word)


def slot_grant(slot, index):
    where = "slot %d" % index
    grant = {key: slot[key] for key in SLOT_REQUIRED}
    grant["slot"] = slot.get("slot", index)
    grant["prb_start"] = slot.get("prb_start", 0)
    ack = slot.get("ack")
    if ack is None:
        grant["ack_mode"] = packets.ACK_NONE
        grant["q_ack"] = 0
    elif isinstance(ack, dict) and ack.get("mode") == "coded":
        check_keys(ack, CODED_ACK_KEYS, where + " ack", {"q"})
        grant["ack_mode"] = packets.ACK_CODED
        grant["q_ack"] = ack["q"]
    elif isinstance(ack, dict) and ack.get("mode") == "reserved":
        check_keys(ack, RESERVED_ACK_KEYS, where + " ack", {"q_rvd"})
        grant["ack_mode"] = packets.ACK_RESERVED
        grant["q_ack"] = ack["q_rvd"]
    else:
        raise CaseError("%s: ack mode must be coded or reserved" % where)
    for name in ("csi1", "csi2"):
        if slot.get(name) is not None:
            check_keys(slot[name], CSI_KEYS, "%s %s" % (where, name), {"q"})
        grant["q_" + name] = slot[name]["q"] if slot.get(name) else 0
    return ultx_model.normalize_grant(grant)


def build_packets(case):
    """Packets of the case in port order, each with the slot index it came from."""
    seed = int(case.get("seed", 0))
    result = []
    config = case.get("config")
    if config is not None:
        check_keys(config, CONFIG_KEYS, "config")
        result.append(packets.config_packet(config.get("irq_enable", 0), config.get("slot_irq", 0),
                                            config.get("clear", 0)))
    if case.get("sequence_load", False):
        result.append(packets.sequence_packet(ultx_model.nr_coding.reliability_sequence()))

    slots = case.get("slots")
    if not isinstance(slots, list) or not slots:
        raise CaseError("slots must be a non-empty list")
    for index, slot in enumerate(slots):
        where = "slot %d" % index
        check_keys(slot, SLOT_KEYS, where, SLOT_REQUIRED)
        grant = slot_grant(slot, index)
        tag = grant["slot"]

        raw = {place: [] for place in RAW_PLACES}
        for number, entry in enumerate(slot.get("raw_packets", [])):
            if isinstance(entry, dict):
                check_keys(entry, RAW_KEYS, "%s raw packet %d" % (where, number), {"words"})
                words, place, hold = entry["words"], entry.get("at", "grant"), entry.get("hold", False)
            else:
                words, place, hold = entry, "grant", False
            if place not in RAW_PLACES:
                raise CaseError("%s raw packet %d: at must be one of %s" % (where, number, ", ".join(RAW_PLACES)))
            raw[place].append(packets.Packet([parse_word(word) for word in words], hold=hold,
                                             origin=(index, "raw", number)))

        result.append(packets.Packet(packets.grant_packet(grant).words, origin=(index, "slot")))
        result.extend(raw["grant"])

        ack = slot.get("ack")
        parts = []
        if ack is not None and ack["mode"] == "coded":
            parts.append((packets.PART_ACK, ack, "ack"))
        for name, part in (("csi1", packets.PART_CSI1), ("csi2", packets.PART_CSI2)):
            if slot.get(name) is not None:
                parts.append((part, slot[name], name))
        for part, spec, name in parts:
            bits = payload_bits(spec, seed, index, name, "%s %s" % (where, name))
            if spec.get("send", True):
                result.append(packets.payload_packet(tag, part, bits))
        result.extend(raw["payloads"])

        if ack is not None and ack["mode"] == "reserved":
            late = ack.get("late")
            if late is not None:
                check_keys(late, LATE_KEYS, where + " late")
                if late.get("absent", False):
                    packet = packets.harq_ack_packet(tag, absent=True, q=late.get("q", 0),
                                                     hold=late.get("hold", False))
                else:
                    packet = packets.harq_ack_packet(tag, late["bits"], late.get("q", ack["q_rvd"]),
                                                     hold=late.get("hold", False))
                result.append(packet)
        result.extend(raw["end"])
    return result


def sch_source_for(case):
    """sch_source(origin, g_sch) for ultx_model.Block, driven by the case's settings."""
    seed = int(case.get("seed", 0))
    slots = case["slots"]
    raw_grants = {}

    def source(origin, g_sch):
        index = origin[0]
        slot = slots[index]
        beats = -(-g_sch // 64)
        if origin[1] == "slot":
            stream = generator(seed, index, "sch")
            mode = slot.get("sch_bits", "random")
            extra = int(slot.get("sch_extra_beats", 0))
            short = int(slot.get("sch_short_beats", 0))
        else:
            number = raw_grants.get(index, 0)
            raw_grants[index] = number + 1
            stream = generator(seed, index, "raw-sch-%d" % number)
            mode, extra, short = "random", 0, 0
        if mode not in ("random", "zeros"):
            raise CaseError("slot %d: sch_bits must be random or zeros" % index)
        if extra and short:
            raise CaseError("slot %d: sch_extra_beats and sch_short_beats together" % index)
        if short and short >= beats:
            raise CaseError("slot %d: sch_short_beats must leave at least one beat" % index)

        data = []
        for _ in range(beats - short + extra):
            data.append(stream.getrandbits(64) if mode == "random" else 0)
        return [(word, int(number == len(data) - 1)) for number, word in enumerate(data)]

    return source


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
    return len(lines)


def write_vectors(case, outdir):
    packet_list = build_packets(case)
    block = ultx_model.Block().run(packet_list, sch_source_for(case))
    os.makedirs(outdir, exist_ok=True)

    # a HARQ-ACK word whose slot is assembled and that punctures REs gets one stat_ack_merged pulse
    merging = {id(packet) for packet, record in block.merges if record.slot is not None}
    pkt_lines = []
    for packet in packet_list:
        merge = id(packet) in merging
        for number, word in enumerate(packet.words):
            last = number == len(packet.words) - 1
            pkt_lines.append("%09x" % (word | int(last) << 32 | int(packet.hold) << 33 | int(merge) << 34))
    sch_lines = ["%017x" % (data | last << 64) for data, last in block.sch_beats]
    ifft_lines = ["%019x" % (tdata | tlast << 64 | tuser << 65) for tdata, tlast, tuser in block.beats]

    counts = [write_lines(os.path.join(outdir, "pkt.hex"), pkt_lines),
              write_lines(os.path.join(outdir, "sch.hex"), sch_lines),
              write_lines(os.path.join(outdir, "ifft.hex"), ifft_lines)]
    write_lines(os.path.join(outdir, "expect.hex"), ["%08x" % block.expect_word])

    # every accepted grant: [31] completes, [23:8] index of its last beat in ifft.hex, [7:0] tag
    slot_lines = []
    end = 0
    for number, record in enumerate(block.records):
        word = record.tag
        if number < block.completed:
            end += record.beat_count
            word |= 1 << 31 | (end - 1) << 8
        slot_lines.append("%08x" % word)
    counts.append(write_lines(os.path.join(outdir, "slots.hex"), slot_lines))
    write_lines(os.path.join(outdir, "sizes.hex"), ["%08x" % count for count in counts])

    # grid words: slot, symbol, layer, bank pair (0 A, 1 B), address, before and after the merge
    grid_lines = []
    pair = 0
    for number, record in enumerate(block.records):
        if record.slot is None:
            break
        before = record.slot.grid(merged=False)
        after = record.slot.grid(merged=True)
        for symbol in sorted({key[0] for key in after}):
            for layer in range(record.slot.layers):
                for address, word in enumerate(after[(symbol, layer)]):
                    grid_lines.append("%x %x %x %x %02x %032x %032x" % (
                        number, symbol, layer, pair, address, before[(symbol, layer)][address], word))
            pair ^= 1
    write_lines(os.path.join(outdir, "grid.txt"), grid_lines)
    return block, counts


def main(argv):
    if len(argv) != 3:
        print("usage: vectors.py CASE.json OUTDIR", file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as handle:
            case = json.load(handle)
        check_keys(case, CASE_KEYS, "case", {"slots"})
        block, counts = write_vectors(case, argv[2])
    except Exception as error:
        print("vectors.py: %s: %s" % (argv[1], error), file=sys.stderr)
        return 1

    for record in block.records:
        if record.slot is not None:
            print("slot %d: G_SCH %d, %d beats%s" % (record.tag, record.layout.g_sch, record.beat_count,
                                                      "" if record.slot.complete else ", stops at a reserved symbol"))
    for note in block.notes:
        print(note)
    print("pkt %d, sch %d, ifft %d, slots %d lines, expect %08x" % (counts[0], counts[1], counts[2], counts[3],
                                                                    block.expect_word))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
