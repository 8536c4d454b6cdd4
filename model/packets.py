"""Packet words of the ULTX packet port, built and decoded."""

TYPE_CONFIG = 1
TYPE_SEQUENCE = 2
TYPE_GRANT = 3
TYPE_PAYLOAD = 4
TYPE_HARQ_ACK = 5

ACK_NONE = 0
ACK_RESERVED = 1
ACK_CODED = 2

PART_ACK = 0
PART_CSI1 = 1
PART_CSI2 = 2

QM_CODE = {2: 0, 4: 1, 6: 2, 8: 3}
QM_FROM_CODE = {code: qm for qm, code in QM_CODE.items()}

SEQUENCE_WORDS = 512
GRANT_WORDS = 6


class PacketError(ValueError):
    pass


class Packet:
    """Words of one packet; pkt_last goes with the final word."""

    def __init__(self, words, hold=False, origin=None):
        if not words:
            raise PacketError("a packet needs at least one word")
        self.words = [int(word) & 0xFFFFFFFF for word in words]
        self.hold = bool(hold)
        self.origin = origin

    def __repr__(self):
        return "Packet(%s%s)" % (" ".join("%08x" % word for word in self.words),
                                 ", hold" if self.hold else "")


def field(value, width, name):
    value = int(value)
    if not 0 <= value < (1 << width):
        raise PacketError("%s = %d does not fit %d bits" % (name, value, width))
    return value


def header(kind, slot, low=0):
    return (kind << 28) | (field(slot, 8, "slot") << 20) | field(low, 20, "header field")


def packet_type(word):
    return (word >> 28) & 0xF


def packet_slot(word):
    return (word >> 20) & 0xFF


def payload_words(bits):
    return (len(bits) + 31) // 32


def expected_length(word):
    """Words the header announces, or None for an unknown type."""
    kind = packet_type(word)
    if kind in (TYPE_CONFIG, TYPE_HARQ_ACK):
        return 1
    if kind == TYPE_SEQUENCE:
        return 1 + SEQUENCE_WORDS
    if kind == TYPE_GRANT:
        return GRANT_WORDS
    if kind == TYPE_PAYLOAD:
        return 1 + ((word & 0x7FF) + 31) // 32
    return None


def dmrs_mask_value(mask):
    if isinstance(mask, int):
        return mask
    value = 0
    for symbol in mask:
        value |= 1 << int(symbol)
    return value


# Configuration

def config_packet(irq_enable=0, slot_irq=False, clear=False, slot=0):
    low = field(irq_enable, 8, "irq_enable") | (int(bool(slot_irq)) << 8) | (int(bool(clear)) << 9)
    return Packet([header(TYPE_CONFIG, slot, low)])


def decode_config(word):
    return {"irq_enable": word & 0xFF, "slot_irq": (word >> 8) & 1, "clear": (word >> 9) & 1}


# Sequence load

def sequence_packet(sequence, slot=0):
    if len(sequence) != 2 * SEQUENCE_WORDS:
        raise PacketError("the reliability sequence has %d entries, not 1024" % len(sequence))
    words = [header(TYPE_SEQUENCE, slot)]
    for index in range(SEQUENCE_WORDS):
        low = field(sequence[2 * index], 10, "Q")
        high = field(sequence[2 * index + 1], 10, "Q")
        words.append(low | (high << 16))
    return Packet(words)


def decode_sequence(words):
    sequence = []
    for word in words[1:]:
        sequence.append(word & 0x3FF)
        sequence.append((word >> 16) & 0x3FF)
    return sequence


# Grant

def grant_packet(grant):
    """Six grant words from a grant dict (see ultx_model.normalize_grant)."""
    if grant["qm"] not in QM_CODE:
        raise PacketError("qm = %r has no code" % grant["qm"])
    if grant["layers"] not in (1, 2):
        raise PacketError("layers = %r cannot be sent" % grant["layers"])
    if grant["dmrs_type"] not in (1, 2):
        raise PacketError("dmrs_type = %r cannot be sent" % grant["dmrs_type"])
    word1 = (field(grant["prb_count"], 9, "prb_count")
             | field(grant["prb_start"], 9, "prb_start") << 9
             | field(grant["symbols"], 4, "symbols") << 18
             | QM_CODE[grant["qm"]] << 22
             | (grant["layers"] - 1) << 24
             | (grant["dmrs_type"] - 1) << 25
             | field(grant["cdm_groups"], 2, "cdm_groups") << 26
             | field(grant["ack_mode"], 2, "ack_mode") << 28)
    word2 = field(dmrs_mask_value(grant["dmrs_mask"]), 14, "dmrs_mask")
    word3 = field(grant["n_rnti"], 16, "n_rnti") | field(grant["n_id"], 10, "n_id") << 16
    word4 = field(grant["q_ack"], 16, "q_ack") | field(grant["q_csi1"], 16, "q_csi1") << 16
    word5 = field(grant["q_csi2"], 16, "q_csi2")
    return Packet([header(TYPE_GRANT, grant["slot"]), word1, word2, word3, word4, word5])


def decode_grant(words):
    word1 = words[1]
    return {
        "slot": packet_slot(words[0]),
        "prb_count": word1 & 0x1FF,
        "prb_start": (word1 >> 9) & 0x1FF,
        "symbols": (word1 >> 18) & 0xF,
        "qm": QM_FROM_CODE[(word1 >> 22) & 0x3],
        "layers": 1 + ((word1 >> 24) & 1),
        "dmrs_type": 1 + ((word1 >> 25) & 1),
        "cdm_groups": (word1 >> 26) & 0x3,
        "ack_mode": (word1 >> 28) & 0x3,
        "dmrs_mask": words[2] & 0x3FFF,
        "n_rnti": words[3] & 0xFFFF,
        "n_id": (words[3] >> 16) & 0x3FF,
        "q_ack": words[4] & 0xFFFF,
        "q_csi1": (words[4] >> 16) & 0xFFFF,
        "q_csi2": words[5] & 0xFFFF,
    }


# UCI payload

def payload_packet(slot, part, bits):
    """Header with part and A, then a_i at bit i mod 32 of word 1 + i / 32."""
    A = len(bits)
    words = [header(TYPE_PAYLOAD, slot, (field(part, 2, "part") << 18) | field(A, 11, "A"))]
    for start in range(0, A, 32):
        word = 0
        for index, bit in enumerate(bits[start:start + 32]):
            word |= (int(bit) & 1) << index
        words.append(word)
    return Packet(words)


def decode_payload(words):
    part = (words[0] >> 18) & 0x3
    A = words[0] & 0x7FF
    bits = [(words[1 + index // 32] >> (index % 32)) & 1 for index in range(A)]
    return part, A, bits


# Late HARQ-ACK

def harq_ack_packet(slot, bits=(), q=0, absent=False, hold=False):
    low = field(q, 16, "Q'_ACK")
    if absent:
        low |= 1 << 19
    else:
        if len(bits) not in (1, 2):
            raise PacketError("a late HARQ-ACK carries 1 or 2 bits, got %d" % len(bits))
        low |= (int(bits[0]) & 1) << 16
        if len(bits) == 2:
            low |= 1 << 18
            low |= (int(bits[1]) & 1) << 17
    return Packet([header(TYPE_HARQ_ACK, slot, low)], hold=hold)


def decode_harq_ack(word):
    two_bits = (word >> 18) & 1
    bits = [(word >> 16) & 1]
    if two_bits:
        bits.append((word >> 17) & 1)
    return {"absent": bool((word >> 19) & 1), "bits": bits, "q": word & 0xFFFF}
