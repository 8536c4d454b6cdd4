"""Reference model of ULTX: slot layout, scrambled grid, IFFT beats and status."""

import nr_coding
import nr_phy
import packets
from packets import ACK_CODED, ACK_NONE, ACK_RESERVED, PART_ACK, PART_CSI1, PART_CSI2

MAX_PRB = 273
MAX_SYMBOLS = 14
MIN_PAYLOAD = 3
MAX_PAYLOAD = 1706
MEMORY_BITS = 16384
SUBCARRIERS_PER_PRB = 12
WORD_BITS = 128
BEAT_BITS = 64

# data subcarriers of a DMRS symbol within a PRB, by DMRS type and CDM groups without data
DMRS_DATA_SUBCARRIERS = {
    (1, 1): (1, 3, 5, 7, 9, 11),
    (1, 2): (),
    (2, 1): (2, 3, 4, 5, 8, 9, 10, 11),
    (2, 2): (4, 5, 10, 11),
    (2, 3): (),
}

# stat_err bits
ERR_MALFORMED = 0
ERR_GRANT = 1
ERR_ACK_OVER = 2
ERR_ACK_ABSENT = 3
ERR_STREAM = 4
ERR_PAYLOAD = 5

ACK_MODE_NAMES = {"none": ACK_NONE, "reserved": ACK_RESERVED, "coded": ACK_CODED}

GRANT_DEFAULTS = {
    "slot": 0, "prb_start": 0, "layers": 1, "dmrs_type": 1, "cdm_groups": 2,
    "n_rnti": 0, "n_id": 0, "ack_mode": ACK_NONE, "q_ack": 0, "q_csi1": 0, "q_csi2": 0,
}

GRANT_KEYS = set(GRANT_DEFAULTS) | {"prb_count", "symbols", "qm", "dmrs_mask"}


class GrantRejected(ValueError):
    pass


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def normalize_grant(grant):
    """Grant dict with defaults filled, the mask as a bit mask and ack_mode as its code."""
    unknown = set(grant) - GRANT_KEYS
    if unknown:
        raise KeyError("unknown grant keys: %s" % ", ".join(sorted(unknown)))
    result = dict(GRANT_DEFAULTS)
    result.update(grant)
    result["dmrs_mask"] = packets.dmrs_mask_value(result["dmrs_mask"])
    if isinstance(result["ack_mode"], str):
        result["ack_mode"] = ACK_MODE_NAMES[result["ack_mode"]]
    return result


def dmrs_symbols(grant):
    return [symbol for symbol in range(grant["symbols"]) if grant["dmrs_mask"] >> symbol & 1]


def first_symbol_after_dmrs(grant):
    """l1: the first symbol without DMRS after the first DMRS symbol."""
    dmrs = dmrs_symbols(grant)
    for symbol in range(dmrs[0] + 1, grant["symbols"]):
        if symbol not in dmrs:
            return symbol
    return grant["symbols"]


def part_sizes(grant):
    """E of every UCI part, and B x Q'_ACK,rvd, in bits."""
    B = grant["layers"] * grant["qm"]
    coded = grant["ack_mode"] == ACK_CODED
    reserved = grant["ack_mode"] == ACK_RESERVED
    return {
        "ack": B * grant["q_ack"] if coded else 0,
        "rsv": B * grant["q_ack"] if reserved else 0,
        "csi1": B * grant["q_csi1"],
        "csi2": B * grant["q_csi2"],
    }


def check_grant(grant):
    """The reason a grant is rejected (stat_err[1]), or None when it is accepted."""
    if not 1 <= grant["prb_count"] <= MAX_PRB:
        return "prb_count %d out of range" % grant["prb_count"]
    if not 1 <= grant["symbols"] <= MAX_SYMBOLS:
        return "symbols %d out of range" % grant["symbols"]
    if grant["qm"] not in packets.QM_CODE or grant["layers"] not in (1, 2):
        return "qm or layers out of range"
    if (grant["dmrs_type"], grant["cdm_groups"]) not in DMRS_DATA_SUBCARRIERS:
        return "DMRS type %d with %d CDM groups" % (grant["dmrs_type"], grant["cdm_groups"])
    if grant["ack_mode"] not in (ACK_NONE, ACK_RESERVED, ACK_CODED):
        return "ack_mode %d out of range" % grant["ack_mode"]
    if grant["dmrs_mask"] >> grant["symbols"]:
        return "DMRS mask has a symbol at or above symbols"
    if not dmrs_symbols(grant):
        return "DMRS mask has no symbol"
    if grant["ack_mode"] != ACK_NONE and grant["q_ack"] == 0:
        return "q_ack is 0 with a HARQ-ACK mode"
    if grant["q_csi2"] and not grant["q_csi1"]:
        return "q_csi2 without q_csi1"

    sizes = part_sizes(grant)
    if sizes["ack"] > MEMORY_BITS or sizes["rsv"] > MEMORY_BITS:
        return "HARQ-ACK memory bound"
    if 64 * ceil_div(sizes["csi1"], 64) + sizes["csi2"] > MEMORY_BITS:
        return "CSI memory bound"

    # UCI REs against the UCI-capable REs of the slot
    per_symbol = SUBCARRIERS_PER_PRB * grant["prb_count"]
    dmrs = dmrs_symbols(grant)
    l1 = first_symbol_after_dmrs(grant)
    total = per_symbol * (grant["symbols"] - len(dmrs))
    after_l1 = per_symbol * sum(1 for symbol in range(l1, grant["symbols"]) if symbol not in dmrs)
    q_ack = grant["q_ack"] if grant["ack_mode"] != ACK_NONE else 0
    q_ack_coded = grant["q_ack"] if grant["ack_mode"] == ACK_CODED else 0
    if q_ack > after_l1:
        return "HARQ-ACK REs do not fit from l1"
    if grant["q_csi1"] > total - q_ack:
        return "CSI part 1 REs do not fit"
    if grant["q_csi2"] > total - q_ack_coded - grant["q_csi1"]:
        return "CSI part 2 REs do not fit"
    return None


def place(available, G, first, B):
    """The PLACE rule: REs chosen per symbol for G bits, from symbol `first` on."""
    chosen = {}
    m = 0
    for symbol in range(first, len(available)):
        if m >= G:
            break
        pool = available[symbol]
        M = len(pool)
        if M == 0:
            continue
        if G - m >= M * B:
            step = 1
            count = M
        else:
            step = (M * B) // (G - m)
            count = ceil_div(G - m, B)
        chosen[symbol] = [pool[index * step] for index in range(count)]
        m += count * B
    if m < G:
        raise GrantRejected("%d of %d bits placed" % (m, G))
    return chosen


class Layout:
    """Steps 1 to 5 of the distribution: where every stream goes in the slot."""

    def __init__(self, grant):
        self.grant = grant
        self.qm = grant["qm"]
        self.layers = grant["layers"]
        self.B = self.layers * self.qm
        self.symbols = grant["symbols"]
        self.subcarriers = SUBCARRIERS_PER_PRB * grant["prb_count"]
        self.dmrs = set(dmrs_symbols(grant))
        self.l1 = first_symbol_after_dmrs(grant)
        self.sizes = part_sizes(grant)

        in_prb = DMRS_DATA_SUBCARRIERS[(grant["dmrs_type"], grant["cdm_groups"])]
        everything = list(range(self.subcarriers))
        dmrs_data = [k for k in everything if k % SUBCARRIERS_PER_PRB in in_prb]
        self.data_subcarriers = [dmrs_data if symbol in self.dmrs else everything
                                 for symbol in range(self.symbols)]
        uci = [[] if symbol in self.dmrs else everything for symbol in range(self.symbols)]

        def without(sets, *taken):
            result = []
            for symbol, pool in enumerate(sets):
                used = set()
                for chosen in taken:
                    used.update(chosen.get(symbol, ()))
                result.append([k for k in pool if k not in used])
            return result

        self.reserved = place(uci, self.sizes["rsv"], self.l1, self.B)
        self.ack = place(uci, self.sizes["ack"], self.l1, self.B)
        self.csi1 = place(without(uci, self.ack, self.reserved), self.sizes["csi1"], 0, self.B)
        self.csi2 = place(without(uci, self.ack, self.csi1), self.sizes["csi2"], 0, self.B)

        # content of every data-carrying RE before the late HARQ-ACK
        self.content = []
        data_count = 0
        for symbol in range(self.symbols):
            labels = {}
            for name, chosen in (("ack", self.ack), ("csi1", self.csi1), ("csi2", self.csi2)):
                for k in chosen.get(symbol, ()):
                    labels[k] = name
            for k in self.data_subcarriers[symbol]:
                if k not in labels:
                    labels[k] = "data"
                    data_count += 1
            self.content.append(labels)
        self.g_sch = self.B * data_count
        self.g_total = self.B * sum(len(pool) for pool in self.data_subcarriers)

    def reserved_symbols(self):
        return sorted(symbol for symbol, chosen in self.reserved.items() if chosen)

    def punctured(self, q_ack):
        """Step 6: the punctured REs for Q'_ACK REs of the late HARQ-ACK."""
        sets = [self.reserved.get(symbol, []) for symbol in range(self.symbols)]
        return place(sets, self.B * q_ack, self.l1, self.B)


_MODULATION_TABLES = {}


def modulation_table(qm):
    """(I, Q) of every Qm-bit value, bit 0 of the value being b(0)."""
    if qm not in _MODULATION_TABLES:
        table = []
        for value in range(1 << qm):
            table.append(nr_phy.modulate([(value >> bit) & 1 for bit in range(qm)], qm)[0])
        _MODULATION_TABLES[qm] = table
    return _MODULATION_TABLES[qm]


class Slot:
    """One accepted grant with its streams.

    Coded UCI comes from payload bits (ack_bits, csi1_bits, csi2_bits) or
    is given directly (ack_coded, csi1_coded, csi2_coded).  sch_bits holds
    G_SCH bits and defaults to zeros.  late_ack is None while the late
    HARQ-ACK of a reserved-mode grant is unresolved, {"absent": True}, or
    {"bits": [a0] or [a0, a1], "q": Q'_ACK}.
    """

    def __init__(self, grant, ack_bits=None, csi1_bits=None, csi2_bits=None, late_ack=None,
                 sch_bits=None, ack_coded=None, csi1_coded=None, csi2_coded=None, reliability=None):
        self.grant = normalize_grant(grant)
        reason = check_grant(self.grant)
        if reason:
            raise GrantRejected(reason)
        self.layout = Layout(self.grant)
        self.qm = self.layout.qm
        self.layers = self.layout.layers
        self.B = self.layout.B
        self.errors = 0
        if reliability is None and any(bits is not None for bits in (ack_bits, csi1_bits, csi2_bits)):
            reliability = nr_coding.reliability_sequence()

        sizes = self.layout.sizes
        self.coded = {}
        for name, bits, coded in (("ack", ack_bits, ack_coded),
                                  ("csi1", csi1_bits, csi1_coded),
                                  ("csi2", csi2_bits, csi2_coded)):
            E = sizes[name]
            if coded is None and bits is not None:
                coded = nr_coding.uci_encode(bits, E, reliability)
            if coded is None:
                if E:
                    raise ValueError("%s expected: give its payload or coded bits" % name)
                coded = []
            if len(coded) != E:
                raise ValueError("%s has %d coded bits, E is %d" % (name, len(coded), E))
            self.coded[name] = [int(bit) for bit in coded]

        if sch_bits is None:
            sch_bits = [0] * self.layout.g_sch
        if len(sch_bits) != self.layout.g_sch:
            raise ValueError("sch_bits has %d bits, G_SCH is %d" % (len(sch_bits), self.layout.g_sch))
        self.coded["data"] = [int(bit) for bit in sch_bits]

        # late HARQ-ACK
        self.reserved_mode = self.grant["ack_mode"] == ACK_RESERVED
        self.late_resolved = not self.reserved_mode or late_ack is not None
        self.punctured = {}
        self.late_coded = []
        if self.reserved_mode and late_ack is not None and not late_ack.get("absent"):
            q_ack = late_ack["q"]
            if q_ack > self.grant["q_ack"]:
                self.errors |= 1 << ERR_ACK_OVER
                q_ack = self.grant["q_ack"]
            self.punctured = self.layout.punctured(q_ack)
            self.late_coded = nr_coding.small_ack_encode(late_ack["bits"], self.qm, self.B * q_ack)

        self.c_init = self.grant["n_rnti"] * (1 << 15) + self.grant["n_id"]
        self._scrambled = {}

    @property
    def g_sch(self):
        return self.layout.g_sch

    def reserved(self):
        """R(l): the reserved subcarriers of every symbol."""
        return [list(self.layout.reserved.get(symbol, [])) for symbol in range(self.layout.symbols)]

    def distribution(self, merged=True):
        """Per symbol and subcarrier: ack, csi1, csi2, data, reserved, punctured or dmrs."""
        result = []
        for symbol in range(self.layout.symbols):
            reserved = set(self.layout.reserved.get(symbol, ()))
            punctured = set(self.punctured.get(symbol, ())) if merged else set()
            content = self.layout.content[symbol]
            labels = []
            for k in range(self.layout.subcarriers):
                if k in punctured:
                    labels.append("punctured")
                elif k not in content:
                    labels.append("dmrs")
                elif k in reserved and content[k] == "data":
                    labels.append("reserved")
                else:
                    labels.append(content[k])
            result.append(labels)
        return result

    def g_bits(self, merged=True):
        """The slot's bit sequence g before scrambling, with 'x' and 'y' placeholders."""
        position = {name: 0 for name in self.coded}
        late_position = 0
        g = []
        for symbol in range(self.layout.symbols):
            content = self.layout.content[symbol]
            punctured = set(self.punctured.get(symbol, ())) if merged else set()
            for k in self.layout.data_subcarriers[symbol]:
                name = content[k]
                start = position[name]
                bits = self.coded[name][start:start + self.B]
                position[name] = start + self.B
                if k in punctured:
                    bits = self.late_coded[late_position:late_position + self.B]
                    late_position += self.B
                g.extend(bits)
        return g

    def scrambled(self, merged=True):
        if merged not in self._scrambled:
            g = self.g_bits(merged)
            self._scrambled[merged] = nr_phy.scramble(g, nr_phy.gold(self.c_init, len(g)))
        return self._scrambled[merged]

    def layer_bits(self, merged=True):
        """Scrambled bits of every data-carrying symbol and layer, RE after RE."""
        bits = self.scrambled(merged)
        result = {}
        offset = 0
        for symbol in range(self.layout.symbols):
            count = len(self.layout.data_subcarriers[symbol])
            if count == 0:
                continue
            block = bits[offset:offset + count * self.B]
            for layer, part in enumerate(nr_phy.split_layers(block, self.qm, self.layers)):
                result[(symbol, layer)] = part
            offset += count * self.B
        return result

    def grid(self, merged=True):
        """128-bit bank words of every data-carrying symbol and layer."""
        per_word = WORD_BITS // self.qm
        result = {}
        for key, bits in self.layer_bits(merged).items():
            count = len(bits) // self.qm
            words = [0] * ceil_div(count, per_word)
            for re in range(count):
                value = 0
                for bit in range(self.qm):
                    value |= bits[re * self.qm + bit] << bit
                words[re // per_word] |= value << ((re % per_word) * self.qm)
            result[key] = words
        return result

    def readout_symbols(self):
        """Symbols the readout sends; it stops at a reserved symbol while the HARQ-ACK is unresolved."""
        if self.late_resolved:
            return list(range(self.layout.symbols))
        reserved = self.layout.reserved_symbols()
        return list(range(reserved[0])) if reserved else list(range(self.layout.symbols))

    @property
    def complete(self):
        return len(self.readout_symbols()) == self.layout.symbols

    def beats(self):
        """IFFT beats (tdata, tlast, tuser) in the order they are sent."""
        table = modulation_table(self.qm)
        layer_bits = self.layer_bits(merged=True)
        pairs = self.layout.subcarriers // 2
        result = []
        for symbol in self.readout_symbols():
            carries_dmrs = symbol in self.layout.dmrs
            positions = {k: index for index, k in enumerate(self.layout.data_subcarriers[symbol])}
            for layer in range(self.layers):
                bits = layer_bits.get((symbol, layer), [])
                points = []
                for k in range(self.layout.subcarriers):
                    if k in positions:
                        start = positions[k] * self.qm
                        value = 0
                        for bit in range(self.qm):
                            value |= bits[start + bit] << bit
                        points.append(table[value])
                    else:
                        points.append((0, 0))
                for pair in range(pairs):
                    lower = points[2 * pair]
                    higher = points[2 * pair + 1]
                    tdata = ((lower[0] & 0xFFFF) | (lower[1] & 0xFFFF) << 16
                             | (higher[0] & 0xFFFF) << 32 | (higher[1] & 0xFFFF) << 48)
                    first = symbol == 0 and layer == 0 and pair == 0
                    tuser = symbol | layer << 4 | int(carries_dmrs) << 5 | int(first) << 7
                    result.append((tdata, int(pair == pairs - 1), tuser))
        return result


class SlotRecord:
    """What the parser holds for one accepted grant."""

    def __init__(self, grant, origin):
        self.grant = grant
        self.origin = origin
        self.tag = grant["slot"]
        self.layout = Layout(grant)
        sizes = self.layout.sizes
        self.expected = {}
        if grant["ack_mode"] == ACK_CODED:
            self.expected[PART_ACK] = sizes["ack"]
        if grant["q_csi1"]:
            self.expected[PART_CSI1] = sizes["csi1"]
        if grant["q_csi2"]:
            self.expected[PART_CSI2] = sizes["csi2"]
        self.coded = {}
        self.awaiting_ack = grant["ack_mode"] == ACK_RESERVED
        self.late_ack = None
        self.sch_bits = []
        self.slot = None

    @property
    def missing(self):
        return [part for part in self.expected if part not in self.coded]


class Block:
    """Runs packets and shared-channel beats through the interface rules.

    sch_source(origin, g_sch) is called at every accepted grant, with the
    origin of its packet, and returns that slot's beats as (data, last).
    """

    def __init__(self, reliability=None):
        self.reliability = list(reliability) if reliability is not None else nr_coding.reliability_sequence()
        self.stat_err = 0
        self.irq_enable = 0
        self.slot_irq = 0
        self.records = []
        self.current = None
        self.sch_beats = []
        self.notes = []
        self.merges = []

    def error(self, bit, note):
        self.stat_err |= 1 << bit
        self.notes.append("stat_err[%d]: %s" % (bit, note))

    def run(self, packet_list, sch_source):
        for packet in packet_list:
            self.process(packet, sch_source)
        return self.finish()

    def end_waits(self, reason):
        record = self.current
        if record is None:
            return
        for part in record.missing:
            record.coded[part] = [0] * record.expected[part]
            self.error(ERR_PAYLOAD, "slot %d part %d missing at %s, encoded as zeros" % (record.tag, part, reason))
        if record.awaiting_ack:
            record.awaiting_ack = False
            record.late_ack = {"absent": True}
            self.error(ERR_ACK_ABSENT, "slot %d HARQ-ACK declared absent at %s" % (record.tag, reason))

    def process(self, packet, sch_source):
        words = packet.words
        kind = packets.packet_type(words[0])
        tag = packets.packet_slot(words[0])

        # ordering rule, at the header of every packet
        if self.current is not None and tag != self.current.tag:
            self.end_waits("a packet of slot %d" % tag)
        elif self.current is not None and kind == packets.TYPE_GRANT:
            self.end_waits("a grant with the same tag")

        length = packets.expected_length(words[0])
        if length is None or length != len(words):
            self.error(ERR_MALFORMED, "packet type %d with %d words" % (kind, len(words)))
            if kind == packets.TYPE_PAYLOAD and len(words) > 1:
                self.discarded_payload((words[0] >> 18) & 0x3, words[0] & 0x7FF)
            return

        if kind == packets.TYPE_CONFIG:
            config = packets.decode_config(words[0])
            self.irq_enable = config["irq_enable"]
            self.slot_irq = config["slot_irq"]
            if config["clear"]:
                self.stat_err = 0
                self.notes.append("stat_err cleared")
        elif kind == packets.TYPE_SEQUENCE:
            self.reliability = packets.decode_sequence(words)
        elif kind == packets.TYPE_GRANT:
            self.grant(packets.decode_grant(words), packet.origin, sch_source)
        elif kind == packets.TYPE_PAYLOAD:
            self.payload(*packets.decode_payload(words))
        elif self.harq_ack(packets.decode_harq_ack(words[0])):
            self.merges.append((packet, self.current))

    def grant(self, grant, origin, sch_source):
        reason = check_grant(grant)
        if reason:
            self.current = None
            self.error(ERR_GRANT, "slot %d grant rejected, %s" % (grant["slot"], reason))
            return
        record = SlotRecord(grant, origin)
        self.records.append(record)
        self.current = record

        # the slot's shared-channel beats, up to its sch_tlast
        g_sch = record.layout.g_sch
        expected = ceil_div(g_sch, BEAT_BITS)
        beats = list(sch_source(origin, g_sch))
        if not beats and expected:
            raise ValueError("no shared-channel beats for slot %d" % record.tag)
        bits = []
        for index, (data, last) in enumerate(beats):
            if index < expected:
                bits.extend((data >> bit) & 1 for bit in range(BEAT_BITS))
            if last and index != len(beats) - 1:
                raise ValueError("shared-channel beats of slot %d go on after sch_tlast" % record.tag)
        if beats and not beats[-1][1]:
            raise ValueError("shared-channel beats of slot %d end without sch_tlast" % record.tag)
        if len(beats) != expected:
            self.error(ERR_STREAM, "slot %d stream has %d beats, %d expected" % (record.tag, len(beats), expected))
        bits = bits[:g_sch]
        record.sch_bits = bits + [0] * (g_sch - len(bits))
        self.sch_beats.extend(beats)

    def payload(self, part, A, bits):
        record = self.current
        if record is None or part not in record.expected or part in record.coded:
            self.error(ERR_PAYLOAD, "payload part %d not expected" % part)
            return
        E = record.expected[part]
        if not MIN_PAYLOAD <= A <= MAX_PAYLOAD or not nr_coding.polar_fits(A, E):
            record.coded[part] = [0] * E
            self.error(ERR_PAYLOAD, "slot %d part %d with A = %d, E = %d, encoded as zeros" % (record.tag, part, A, E))
            return
        record.coded[part] = nr_coding.uci_encode(bits, E, self.reliability)

    def discarded_payload(self, part, A):
        """A payload of the wrong length with at least one payload word.

        Its job starts at the header when its part is open and A is in range,
        and the packet is only found malformed at its end. The part is owed
        again, but a job whose polar code block does not fit has already set
        stat_err[5].
        """
        record = self.current
        if record is None or part not in record.expected or part in record.coded:
            return
        if MIN_PAYLOAD <= A <= MAX_PAYLOAD and not nr_coding.polar_fits(A, record.expected[part]):
            self.error(ERR_PAYLOAD, "slot %d part %d with A = %d, E = %d, discarded, and its job did not fit"
                       % (record.tag, part, A, record.expected[part]))

    def harq_ack(self, late):
        """True when the HARQ-ACK punctures REs, so the grid pulses stat_ack_merged for it."""
        record = self.current
        if record is None or not record.awaiting_ack:
            self.error(ERR_MALFORMED, "HARQ-ACK packet not expected")
            return False
        record.awaiting_ack = False
        if not late["absent"] and late["q"] > record.grant["q_ack"]:
            self.error(ERR_ACK_OVER, "slot %d Q'_ACK %d above %d" % (record.tag, late["q"], record.grant["q_ack"]))
            late = dict(late, q=record.grant["q_ack"])
        record.late_ack = late
        return not late["absent"] and late["q"] > 0

    def finish(self):
        """Build every started slot; the readout stops at the first slot it cannot finish."""
        self.beats = []
        self.completed = 0
        self.last_tag = 0
        for record in self.records:
            if record.missing:
                break
            record.slot = Slot(record.grant, late_ack=record.late_ack, sch_bits=record.sch_bits,
                               ack_coded=record.coded.get(PART_ACK),
                               csi1_coded=record.coded.get(PART_CSI1),
                               csi2_coded=record.coded.get(PART_CSI2))
            beats = record.slot.beats()
            record.beat_count = len(beats)
            self.beats.extend(beats)
            if not record.slot.complete:
                break
            self.completed += 1
            self.last_tag = record.tag
        return self

    @property
    def expect_word(self):
        return self.stat_err | (self.last_tag << 8) | ((self.completed & 0xFFFF) << 16)
